# Equivalence of placed netlists against the RTL

# The proof runs in two steps, each with the earlier design as golden: the RTL against the
# synthesized netlist, then that netlist against the placed one. Each step shows that every
# power-up of its candidate acts as one of its golden, so together they prove the placed
# netlist against the RTL. The direct proof found no register relation in 15 minutes.

EQUIV_SYNTH ?= $(TOP_DIR)/synth.v
EQUIV_NETLIST ?= $(TOP_DIR)/4_place.v
EQUIV_STAGES ?= $(TOP_DIR)/stages
EQUIV_LANE_SYNTH ?= $(LANE_DIR)/synth.v
EQUIV_LANE_NETLIST ?= $(LANE_DIR)/4_place.v
EQUIV_LANE_STAGES ?= $(LANE_DIR)/stages
EQUIV_WALL_S ?= 1200
EQUIV_THREADS ?= 4
LANE_RTL := rtl/lane_receiver.sv rtl/sync_cell.sv rtl/reset_sync.sv

# Every flavour that synthesis and repair may place, slow corner
EQUIV_LIBS := $(foreach vt,LVT RVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) $(SRAM_LIBS)

# One proof: name, top, synthesized netlist, placed netlist, stages folder, clocks, scan outputs,
# gatesyn options, sources. The checker refuses a path through a link and inputs in its own
# folder, so each step runs in the resolved build folder with its inputs one level down.
define equiv_proof
.PHONY: $(1)
$(1): $$(SRAM_LIBS)
	@for file in $(3) $(4); do test -f $$$$file || { echo "$(1): no netlist $$$$file"; exit 1; }; done
	@echo "$(1): reference of $(2) from the RTL"
	@folder=$$$$(realpath $(BUILD))/sdc/$(1); rm -rf $$$$folder && mkdir -p $$$$folder/rtl/in $$$$folder/place/in && \
	gatesyn ref --top $(2) $$(addprefix --lib ,$$(EQUIV_LIBS)) $(8) $$(addprefix --remove-port ,$(7)) \
	  --findings $$$$folder/rtl/in/findings.txt -o $$$$folder/rtl/in/ref.v $(9) > $$$$folder/ref.log 2>&1 \
	  || { tail -20 $$$$folder/ref.log; exit 1; }; \
	echo "$(1): netlists without their scan outputs"; \
	cp $(3) $$$$folder/rtl/in/net.v && cp $(4) $$$$folder/place/in/net.v && \
	for port in $(7); do for file in $$$$folder/rtl/in/net.v $$$$folder/place/in/net.v; do \
	  tools/equiv_strip_port.sh $$$$port $$$$file $$$$file.strip && mv $$$$file.strip $$$$file || exit 1; \
	done; done; \
	cp $$$$folder/rtl/in/net.v $$$$folder/place/in/ref.v && cp $$$$folder/rtl/in/ref.v.boxes $$$$folder/place/in/; \
	if [ -d $(5) ]; then cp -r $(5) $$$$folder/rtl/in/stages; else echo "$(1): no stages folder $(5), so the RTL step runs without hints"; fi; \
	tools/equiv_job.sh $$$$folder/rtl $(2) "$(6)" "$$(EQUIV_LIBS)" $$(EQUIV_WALL_S) $$(EQUIV_THREADS) true > $$$$folder/rtl/job.yaml; \
	tools/equiv_job.sh $$$$folder/place $(2) "$(6)" "$$(EQUIV_LIBS)" $$(EQUIV_WALL_S) $$(EQUIV_THREADS) false > $$$$folder/place/job.yaml; \
	for step in rtl place; do \
	  echo "$(1): proving the $$$$step step, at most $$(EQUIV_WALL_S) s"; \
	  (cd $$$$folder/$$$$step && eqcheck --config job.yaml > run.log 2>&1); status=$$$$?; \
	  grep -h "Verdict" $$$$folder/$$$$step/run.log; \
	  if [ $$$$status -ne 0 ]; then echo "$(1): FAIL in the $$$$step step (exit $$$$status)"; exit 1; fi; \
	done; \
	echo "$(1): PASS"
endef

$(eval $(call equiv_proof,equiv,$(TOP),$(EQUIV_SYNTH),$(EQUIV_NETLIST),$(EQUIV_STAGES),core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3,scan_out,--blackbox $(LANE) -G DIFFERENTIATOR_TAPS=$(DIFFERENTIATOR_TAPS),$(RTL_FILES)))
$(eval $(call equiv_proof,equiv-lane,$(LANE),$(EQUIV_LANE_SYNTH),$(EQUIV_LANE_NETLIST),$(EQUIV_LANE_STAGES),core_clk lane_clk,scan_out_lane scan_out_core,,$(LANE_RTL)))

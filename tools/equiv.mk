# Equivalence of placed netlists against the RTL

EQUIV_NETLIST ?= $(TOP_DIR)/4_place.v
EQUIV_STAGES ?= $(TOP_DIR)/stages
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

# One proof: name, top, netlist, stages folder, clocks, scan outputs, gatesyn options, sources.
# The checker refuses a path through a link and inputs in its own folder, so it runs in the
# resolved build folder with its inputs one level down.
define equiv_proof
.PHONY: $(1)
$(1):
	@test -f $(3) || { echo "$(1): no netlist $(3)"; exit 1; }
	@echo "$(1): reference of $(2) from the RTL"
	@folder=$$$$(realpath $(BUILD))/sdc/$(1); rm -rf $$$$folder && mkdir -p $$$$folder/in && \
	gatesyn ref --top $(2) $$(addprefix --lib ,$$(EQUIV_LIBS)) $(7) $$(addprefix --remove-port ,$(6)) \
	  --findings $$$$folder/in/findings.txt -o $$$$folder/in/ref.v $(8) > $$$$folder/ref.log 2>&1 \
	  || { tail -20 $$$$folder/ref.log; exit 1; }; \
	echo "$(1): $(3) without its scan outputs"; \
	cp $(3) $$$$folder/in/net.v && for port in $(6); do \
	  tools/equiv_strip_port.sh $$$$port $$$$folder/in/net.v $$$$folder/in/strip.v && mv $$$$folder/in/strip.v $$$$folder/in/net.v || exit 1; \
	done; \
	if [ -d $(4) ]; then cp -r $(4) $$$$folder/in/stages; else echo "$(1): no stages folder $(4), so the proof runs without hints"; fi; \
	tools/equiv_job.sh $$$$folder $(2) "$(5)" "$$(EQUIV_LIBS)" $$(EQUIV_WALL_S) $$(EQUIV_THREADS) > $$$$folder/job.yaml; \
	echo "$(1): proving, at most $$(EQUIV_WALL_S) s"; \
	cd $$$$folder && eqcheck --config job.yaml > run.log 2>&1; status=$$$$?; grep -h "Verdict" run.log; \
	if [ $$$$status -ne 0 ]; then echo "$(1): FAIL (exit $$$$status)"; exit 1; fi; \
	echo "$(1): PASS"
endef

$(eval $(call equiv_proof,equiv,$(TOP),$(EQUIV_NETLIST),$(EQUIV_STAGES),core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3,scan_out,--blackbox $(LANE) -G DIFFERENTIATOR_TAPS=$(DIFFERENTIATOR_TAPS),$(RTL_FILES)))
$(eval $(call equiv_proof,equiv-lane,$(LANE),$(EQUIV_LANE_NETLIST),$(EQUIV_LANE_STAGES),core_clk lane_clk,scan_out_lane scan_out_core,,$(LANE_RTL)))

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

# Release's RTL against release 1.2's, register by register
# Both RTLs are taken to generic gates, and each set of gates is first proved against its own RTL.
# The registers in the list are cut on both sides, so that their readers see one shared value and
# only their own loads go unproved. The lane partition is compared at its pins, so its RTL must
# be the same file for file.
EQUIV_RELEASE_GOLDEN_RTL ?=
EQUIV_RELEASE_LIST ?= tests/equiv/lowpower_left_to_simulation.txt
EQUIV_RELEASE_CLOCKS := core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3

.PHONY: equiv-rtl-release
equiv-rtl-release: $(SRAM_LIBS)
	@test -n "$(EQUIV_RELEASE_GOLDEN_RTL)" || { echo "equiv-rtl-release: FAIL give release 1.2's RTL folder as EQUIV_RELEASE_GOLDEN_RTL"; exit 1; }
	@ls $(EQUIV_RELEASE_GOLDEN_RTL)/*.sv > /dev/null || { echo "equiv-rtl-release: FAIL no RTL in $(EQUIV_RELEASE_GOLDEN_RTL)"; exit 1; }
	@test -f $(EQUIV_RELEASE_LIST) || { echo "equiv-rtl-release: FAIL no list $(EQUIV_RELEASE_LIST)"; exit 1; }
	@for file in $(LANE_RTL); do cmp -s $$file $(EQUIV_RELEASE_GOLDEN_RTL)/$$(basename $$file) \
	  || { echo "equiv-rtl-release: FAIL $$file differs from release 1.2's, and the lane partition is compared at its pins only"; exit 1; }; done
	@mkdir -p $(BUILD)/equiv_release
	@folder=$$(realpath $(BUILD))/equiv_release; rm -rf $$folder/candidate $$folder/release $$folder/registers.txt; \
	for side in golden candidate; do \
	  if [ $$side = golden ]; then sources="$$(ls $(abspath $(EQUIV_RELEASE_GOLDEN_RTL))/*.sv)"; else sources="$(abspath $(RTL_FILES))"; fi; \
	  sum=$$({ md5sum $$sources $(EQUIV_LIBS) tools/equiv_gates.tcl tools/equiv_rtl_job.sh | cut -c1-32; echo "$(DIFFERENTIATOR_TAPS)"; } | md5sum); \
	  if [ $$side = golden ] && [ -f $$folder/golden/proved ] && [ "$$(cat $$folder/golden/proved)" = "$$sum" ]; then \
	    echo "equiv-rtl-release: the golden gates were proved against the same RTL before, kept"; continue; \
	  fi; \
	  rm -rf $$folder/$$side && mkdir -p $$folder/$$side/in; \
	  echo "equiv-rtl-release: reference and generic gates of the $$side RTL"; \
	  gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --blackbox $(LANE) -G DIFFERENTIATOR_TAPS=$(DIFFERENTIATOR_TAPS) \
	    --findings $$folder/$$side/in/findings.txt -o $$folder/$$side/in/ref.v $$sources > $$folder/$$side/ref.log 2>&1 \
	    || { tail -20 $$folder/$$side/ref.log; echo "equiv-rtl-release: FAIL no reference of the $$side RTL"; exit 1; }; \
	  THREADS=$(EQUIV_THREADS) DESIGN=$(TOP) GATES_LIBS="$(EQUIV_LIBS)" GATES_PARAMETERS="DIFFERENTIATOR_TAPS $(DIFFERENTIATOR_TAPS)" \
	  GATES_BLACKBOXES=$(LANE) RTL_FILES="$$sources" GATES_OUT=$$folder/$$side/in/net.gates.v \
	    gatesyn tools/equiv_gates.tcl > $$folder/$$side/gates.log 2>&1 && test -s $$folder/$$side/in/net.gates.v \
	    || { tail -20 $$folder/$$side/gates.log; echo "equiv-rtl-release: FAIL no generic gates of the $$side RTL"; exit 1; }; \
	  tools/equiv_rtl_job.sh refine $(TOP) "$(EQUIV_RELEASE_CLOCKS)" "$(EQUIV_LIBS)" $(EQUIV_WALL_S) $(EQUIV_THREADS) > $$folder/$$side/job.yaml; \
	  echo "equiv-rtl-release: proving the $$side gates against their RTL, at most $(EQUIV_WALL_S) s"; \
	  (cd $$folder/$$side && eqcheck --config job.yaml > run.log 2>&1); status=$$?; \
	  grep -h "Verdict" $$folder/$$side/run.log | sed 's/^.*Verdict/Verdict/' | cut -c1-160; \
	  [ $$status -eq 0 ] || { echo "equiv-rtl-release: FAIL the $$side gates against their RTL (exit $$status)"; exit 1; }; \
	  echo "$$sum" > $$folder/$$side/proved; \
	done; \
	echo "equiv-rtl-release: cutting the registers of $(EQUIV_RELEASE_LIST)"; \
	mkdir -p $$folder/release/in && cp $$folder/golden/in/ref.v.boxes $$folder/release/in/boxes.v && \
	python3 tools/equiv_registers.py cut --list $(EQUIV_RELEASE_LIST) --golden $$folder/golden/in/net.gates.v \
	  --candidate $$folder/candidate/in/net.gates.v --out-golden $$folder/release/in/golden.gates.v \
	  --out-candidate $$folder/release/in/candidate.gates.v --table $$folder/release/registers.json || exit 1; \
	tools/equiv_rtl_job.sh paired $(TOP) "$(EQUIV_RELEASE_CLOCKS)" "$(EQUIV_LIBS)" $(EQUIV_WALL_S) $(EQUIV_THREADS) > $$folder/release/job.yaml; \
	echo "equiv-rtl-release: proving the release register by register, at most $(EQUIV_WALL_S) s"; \
	(cd $$folder/release && eqcheck --config job.yaml > run.log 2>&1); status=$$?; \
	grep -h "Verdict\|diagnosis" $$folder/release/run.log | sed 's/^.*\] //' | cut -c1-240; \
	python3 tools/equiv_registers.py result --table $$folder/release/registers.json --report $$folder/release/report.json \
	  --out $$folder/registers.txt 2>&1; result=$$?; \
	echo "equiv-rtl-release: every register and its outcome in $$folder/registers.txt"; \
	if [ $$status -ne 0 ] || [ $$result -ne 0 ]; then echo "equiv-rtl-release: FAIL (proof exit $$status)"; exit 1; fi; \
	echo "equiv-rtl-release: PASS"

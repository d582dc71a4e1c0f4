# Equivalence of the placed top against the RTL

EQUIV_NETLIST ?= $(TOP_DIR)/4_place.v
EQUIV_STAGES ?= $(TOP_DIR)/stages
EQUIV_CLOCKS := core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3
EQUIV_WALL_S ?= 1200
EQUIV_THREADS ?= 4

# Every flavour that synthesis and repair may place, slow corner
EQUIV_LIBS := $(foreach vt,LVT RVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) $(SRAM_LIBS)

# The checker refuses a path through a link and inputs in its own folder, so it runs
# in the resolved build folder with its inputs one level down.
EQUIV_DIR = $(realpath $(BUILD))/sdc/equiv

.PHONY: equiv equiv-inputs
equiv-inputs: $(EQUIV_NETLIST)
	@echo "equiv: reference of $(TOP) from the RTL"
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --blackbox $(LANE) \
	  -G DIFFERENTIATOR_TAPS=$(DIFFERENTIATOR_TAPS) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	@echo "equiv: placed netlist without its scan outputs"
	tools/equiv_strip_port.sh scan_out $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v
	@if [ -d $(EQUIV_STAGES) ]; then cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages; \
	  else echo "equiv: no stages folder at $(EQUIV_STAGES), so the proof runs without hints"; fi
	tools/equiv_job.sh $(EQUIV_DIR) $(TOP) "$(EQUIV_CLOCKS)" "$(EQUIV_LIBS)" $(EQUIV_WALL_S) $(EQUIV_THREADS) > $(EQUIV_DIR)/job.yaml

equiv: equiv-inputs
	@echo "equiv: proving $(EQUIV_NETLIST) against the RTL, at most $(EQUIV_WALL_S) s"
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h "Verdict" $(EQUIV_DIR)/run.log; \
	  if [ $$status -ne 0 ]; then echo "equiv: FAIL (exit $$status)"; tail -20 $(EQUIV_DIR)/run.log; exit 1; fi
	@echo "equiv: PASS"

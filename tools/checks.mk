# Project checks beyond sign-off: flat clocks, Gray buses, synchronizers, flat timing, SLVT share, scan shift, unknowns

CHECK_DIR := $(BUILD)/checks
CHECK_THREADS ?= 4
CHECK_CORNERS ?= SS FF
CHECK_MODES ?= func shift
# A run past the time limit ends with status 124, which fails its check
CHECK_TIMEOUT ?= 1800
CHECK_LAYOUT = timeout $(CHECK_TIMEOUT) laypnr -exit -no_init -no_splash -threads $(CHECK_THREADS)
CHECK_SIM = timeout $(CHECK_TIMEOUT) poppy sim --threads 1 --build-threads $(CHECK_THREADS) --seed 1

# Latest database of each level
CHECK_STAGES ?= 6_route 5_cts 4_place
latest_db = $(firstword $(wildcard $(foreach stage,$(CHECK_STAGES),$(1)/$(stage).odb)))
CHECK_TOP_DB ?= $(call latest_db,$(TOP_DIR))
CHECK_LANE_DB ?= $(call latest_db,$(LANE_DIR))

CHECK_TOP_OUT := $(CHECK_DIR)/$(TOP)
CHECK_LANE_OUT := $(CHECK_DIR)/$(LANE)
CHECK_ENV = PROJECT_DIR=$(CURDIR) TOP_PARASITICS=$(CHECK_TOP_OUT) LANE_PARASITICS=$(CHECK_LANE_OUT) \
  REPORT_DIR=$(CHECK_DIR)/reports

# Warn of a database older than an earlier stage's, which the flow has not yet rebuilt
stale_note = @newer=$$(find $(dir $(1)) -maxdepth 1 -name '[0-9]_*.odb' -newer $(1) -printf '%f '); \
	[ -z "$$newer" ] || echo "checks: NOTE $(1) is older than $$newer"

# Keep the lines that carry a result
check_lines = grep -E '^(FIGURE|SOURCE)|: (PASS|FAIL|MISS|NOTE)' $(1)

.PHONY: checks check-parasitics check-clocks check-gray check-sync check-flat check-vt check-scan check-xprop check-cells

# Netlist and parasitics of each level, from its latest database
$(CHECK_TOP_OUT)/parasitics.sum: FORCE
	@test -n "$(CHECK_TOP_DB)" || { echo "checks: no database of $(TOP) among $(CHECK_STAGES)"; exit 1; }
	$(call stamp,$(CHECK_TOP_DB) scripts/flat_parasitics.tcl,$(CHECK_TOP_DB))
$(CHECK_LANE_OUT)/parasitics.sum: FORCE
	@test -n "$(CHECK_LANE_DB)" || { echo "checks: no database of $(LANE) among $(CHECK_STAGES)"; exit 1; }
	$(call stamp,$(CHECK_LANE_DB) scripts/flat_parasitics.tcl,$(CHECK_LANE_DB))

$(CHECK_TOP_OUT)/$(TOP).spef: $(CHECK_TOP_OUT)/parasitics.sum
	@echo "checks: parasitics of $(TOP) from $(CHECK_TOP_DB)"
	$(call stale_note,$(CHECK_TOP_DB))
	LEVEL_DB=$(CHECK_TOP_DB) OUT_DIR=$(CHECK_TOP_OUT) $(CHECK_LAYOUT) scripts/flat_parasitics.tcl \
	  > $(CHECK_TOP_OUT)/parasitics.log 2>&1 || { tail -20 $(CHECK_TOP_OUT)/parasitics.log; rm -f $@; exit 1; }
$(CHECK_LANE_OUT)/$(LANE).spef: $(CHECK_LANE_OUT)/parasitics.sum
	@echo "checks: parasitics of $(LANE) from $(CHECK_LANE_DB)"
	$(call stale_note,$(CHECK_LANE_DB))
	LEVEL_DB=$(CHECK_LANE_DB) OUT_DIR=$(CHECK_LANE_OUT) $(CHECK_LAYOUT) scripts/flat_parasitics.tcl \
	  > $(CHECK_LANE_OUT)/parasitics.log 2>&1 || { tail -20 $(CHECK_LANE_OUT)/parasitics.log; rm -f $@; exit 1; }

check-parasitics: $(CHECK_TOP_OUT)/$(TOP).spef $(CHECK_LANE_OUT)/$(LANE).spef $(SRAM_VIEWS)

# Clock skew and insertion, flat, at each corner
check-clocks: check-parasitics
	@status=0; for corner in $(CHECK_CORNERS); do \
	  log=$(CHECK_DIR)/clocks_$$corner.log; echo "check-clocks: $$corner"; \
	  $(CHECK_ENV) CORNER=$$corner MODE=func $(CHECK_LAYOUT) scripts/clock_tree.tcl > $$log 2>&1 || status=1; \
	  $(call check_lines,$$log) || status=1; \
	  grep -q "^clock_tree: PASS" $$log || status=1; \
	done; exit $$status

# Gray pointer buses, flat, at each corner
check-gray: check-parasitics
	@status=0; for corner in $(CHECK_CORNERS); do \
	  log=$(CHECK_DIR)/gray_$$corner.log; echo "check-gray: $$corner"; \
	  $(CHECK_ENV) CORNER=$$corner MODE=func $(CHECK_LAYOUT) scripts/gray_buses.tcl > $$log 2>&1 || status=1; \
	  $(call check_lines,$$log) || status=1; \
	  grep -q "^gray_buses: PASS" $$log || status=1; \
	done; exit $$status

# Synchronizer settling time, flat, at each corner
check-sync: check-parasitics
	@status=0; for corner in $(CHECK_CORNERS); do \
	  log=$(CHECK_DIR)/sync_$$corner.log; echo "check-sync: $$corner"; \
	  $(CHECK_ENV) CORNER=$$corner MODE=func $(CHECK_LAYOUT) scripts/sync_settling.tcl > $$log 2>&1 || status=1; \
	  $(call check_lines,$$log) || status=1; \
	  grep -q "^sync_settling: PASS" $$log || status=1; \
	done; exit $$status

# Setup and hold, flat, in each mode and corner
check-flat: check-parasitics
	@status=0; for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	  log=$(CHECK_DIR)/flat_$${mode}_$$corner.log; echo "check-flat: $$mode $$corner"; \
	  $(CHECK_ENV) CORNER=$$corner MODE=$$mode $(CHECK_LAYOUT) scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	  $(call check_lines,$$log) || status=1; \
	  grep -q "^flat_timing: PASS" $$log || status=1; \
	done; done; exit $$status

# SLVT share of each level and the block
VT_LIMIT ?= 28
check-vt: check-parasitics
	python3 scripts/vt_share.py --top $(CHECK_TOP_OUT)/$(TOP).v --lane $(CHECK_LANE_OUT)/$(LANE).v --limit $(VT_LIMIT)

# Kit cell models for gate-level runs
# Each flavour gets a copy under its own suffix, and every flip-flop output 10 ps of delay,
# so that zero-delay clock buffers cannot race the data of the next flop.
CELL_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
$(CHECK_DIR)/cells/cells.f: $(CELL_MODELS)
	@mkdir -p $(@D)
	@for model in $(CELL_MODELS); do for vt in R L SL; do \
	  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" \
	      -e 's/buf (QN, int_fwire_IQN);/buf #(0.01) (QN, int_fwire_IQN);/' \
	      -e 's/buf (Q, int_fwire_IQ);/buf #(0.01) (Q, int_fwire_IQ);/' \
	      $$model > $(@D)/$${vt}_$$(basename $$model); \
	done; done
	@ls $(abspath $(@D))/*.v > $@
	@echo "checks: $$(wc -l < $@) cell model files"

check-cells: $(CHECK_DIR)/cells/cells.f

# Scan shift through all 16 chains of the stitched netlists
SCAN_DIR := $(CHECK_DIR)/scan
check-scan: check-parasitics $(CHECK_DIR)/cells/cells.f
	@mkdir -p $(SCAN_DIR)
	python3 tests/scan/chains.py --top $(CHECK_TOP_OUT)/$(TOP).v --lane $(CHECK_LANE_OUT)/$(LANE).v --output $(SCAN_DIR)/chains.svh
	@{ cat $(CHECK_DIR)/cells/cells.f; printf '%s\n' $(abspath $(wildcard rtl/models/fakeram*.sv) \
	  $(CHECK_LANE_OUT)/$(LANE).v $(CHECK_TOP_OUT)/$(TOP).v tests/scan/scan_tb.sv); } > $(SCAN_DIR)/files.f
	@echo "check-scan: shifting through the chains of $$(cat $(CHECK_TOP_OUT)/$(TOP).source | head -1)"
	@$(CHECK_SIM) -nospecify +incdir+$(SCAN_DIR) -f $(SCAN_DIR)/files.f --top scan_tb > $(SCAN_DIR)/sim.log 2>&1; status=$$?; \
	  grep -E '^(scan:|SCAN)' $(SCAN_DIR)/sim.log | grep -v 'shifts,'; \
	  [ $$status -eq 0 ] && grep -qx 'SCAN PASS' $(SCAN_DIR)/sim.log

# Unknown control outputs: RTL, synthesized netlists and layout netlists
XPROP_DIR := $(CHECK_DIR)/xprop
XPROP_RUNS ?= rtl synth layout
xprop_files_rtl = $(abspath $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard rtl/models/*.sv)))
xprop_files_synth = $(abspath $(wildcard rtl/models/fakeram*.sv) $(LANE_DIR)/synth.v $(TOP_DIR)/synth.v)
xprop_files_layout = $(abspath $(wildcard rtl/models/fakeram*.sv) $(CHECK_LANE_OUT)/$(LANE).v $(CHECK_TOP_OUT)/$(TOP).v)
xprop_options_rtl =
xprop_options_synth = -nospecify +define+XPROP_NETLIST
xprop_options_layout = -nospecify +define+XPROP_NETLIST

# Gate enables in the core reset, for a release whose every gate has a reset term
# The RTL run probes every instance of the clock gate wrapper and lists them. A netlist run finds
# each listed gate's cells by the instance path in their names, whatever cell they were mapped to,
# probes those cell types, and fails on a listed gate that has no probed cell.
XPROP_GATE_CHECK ?=
XPROP_GATE_WRAPPER := clock_gate
xprop_gate_files = $(if $(filter 1,$(XPROP_GATE_CHECK)),$(abspath tests/xprop/gate_check.sv) $(abspath $(XPROP_DIR))/$$run.binds.sv)
xprop_gate_options = $(if $(filter 1,$(XPROP_GATE_CHECK)),+define+XPROP_GATE_CHECK)
xprop_netlists_synth = $(TOP_DIR)/synth.v
xprop_netlists_layout = $(CHECK_TOP_OUT)/$(TOP).v
check-xprop: $(CHECK_DIR)/cells/cells.f $(if $(filter layout,$(XPROP_RUNS)),check-parasitics)
	@mkdir -p $(XPROP_DIR)
	@status=0; for run in $(XPROP_RUNS); do \
	  case $$run in \
	    rtl) printf '%s\n' $(xprop_files_rtl) ;; \
	    synth) cat $(CHECK_DIR)/cells/cells.f; printf '%s\n' $(xprop_files_synth) ;; \
	    layout) cat $(CHECK_DIR)/cells/cells.f; printf '%s\n' $(xprop_files_layout) ;; \
	  esac > $(XPROP_DIR)/$$run.f; \
	  gate_options=; \
	  if [ "$(XPROP_GATE_CHECK)" = 1 ]; then \
	    case $$run in \
	      rtl) rm -f $(XPROP_DIR)/rtl.gates; \
	        echo "bind $(XPROP_GATE_WRAPPER) gate_enable_probe u_enable_check (.CLK(clk), .ENA(enable));" > $(XPROP_DIR)/$$run.binds.sv; \
	        echo "check-xprop: rtl gate check, probes on every $(XPROP_GATE_WRAPPER) instance";; \
	      *) netlists=$$(case $$run in synth) echo "$(xprop_netlists_synth)";; layout) echo "$(xprop_netlists_layout)";; esac); \
	        test -s $(XPROP_DIR)/rtl.gates || { echo "check-xprop: $$run FAILED, no gate list of the RTL run in $(XPROP_DIR)/rtl.gates"; status=1; continue; }; \
	        python3 scripts/gate_cells.py --gates $(XPROP_DIR)/rtl.gates $$(printf ' --netlist %s' $$netlists) \
	          --binds $(XPROP_DIR)/$$run.binds.sv --list $(XPROP_DIR)/$$run.gates.sv \
	          || { echo "check-xprop: $$run FAILED, clock gates of the RTL missing from the netlist"; status=1; continue; }; \
	        echo "$(abspath $(XPROP_DIR))/$$run.gates.sv" >> $(XPROP_DIR)/$$run.f; \
	        gate_options=+define+XPROP_GATE_LIST;; \
	    esac; \
	  fi; \
	  printf '%s\n' $(xprop_gate_files) $(abspath tests/xprop/xprop_tb.sv) >> $(XPROP_DIR)/$$run.f; \
	  for file in $$(cat $(XPROP_DIR)/$$run.f); do test -f $$file || { echo "check-xprop: $$run is missing $$file"; status=1; continue 2; }; done; \
	  options=$$(case $$run in rtl) echo "$(xprop_options_rtl)";; synth) echo "$(xprop_options_synth)";; layout) echo "$(xprop_options_layout)";; esac); \
	  echo "check-xprop: $$run"; \
	  $(CHECK_SIM) $$options $(xprop_gate_options) $$gate_options -f $(XPROP_DIR)/$$run.f --top xprop_tb $(XPROP_ARGS) > $(XPROP_DIR)/$$run.log 2>&1; result=$$?; \
	  grep -E '^(xprop:|XPROP)|Error' $(XPROP_DIR)/$$run.log | grep -v 'responses,\|^xprop: gate [^ ]*$$'; \
	  if [ $$result -ne 0 ] || ! grep -qx 'XPROP PASS' $(XPROP_DIR)/$$run.log; then echo "check-xprop: $$run FAILED"; status=1; \
	  elif [ "$(XPROP_GATE_CHECK)" = 1 ] && [ $$run = rtl ]; then sed -n 's/^xprop: gate \([^ ]*\)$$/\1/p' $(XPROP_DIR)/rtl.log > $(XPROP_DIR)/rtl.gates; fi; \
	done; exit $$status

# Every check, each run even when one before it fails
# A release with spare cells also checks their inventory and reach (tools/spares.mk).
SPARE_CHECKS ?=
checks:
	@status=0; for target in check-clocks check-gray check-sync check-flat check-vt check-scan check-xprop $(if $(SPARE_CHECKS),check-spares); do \
	  $(MAKE) --no-print-directory $$target || { echo "checks: $$target FAILED"; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "checks: PASS"; else echo "checks: FAIL"; fi; exit $$status

# Measurement reports in doc/measurements, from the checks and the simulations
# Every measurement runs even when its check misses, because the report shows the miss. The
# logs are removed first, so that a run that breaks off leaves no old log for the generator.
REPORT_RUN ?=
REPORT_COMMIT ?= $(shell git describe --always --dirty --abbrev=7)
REPORT_OUT ?= doc/measurements
REPORT_STAGES ?= final 6_route
MEASURE = tclsh scripts/measurements.tcl
.PHONY: reports
reports:
	@test -n "$(REPORT_RUN)" || { echo "reports: FAIL give the run that built the databases, as REPORT_RUN=NAME"; exit 1; }
	@mkdir -p $(REPORT_OUT)
	@rm -f $(CHECK_DIR)/gray_*.log $(CHECK_DIR)/clocks_*.log $(CHECK_DIR)/flat_*.log \
	  $(SIM_DIR)/latency/run.log $(SIM_DIR)/restarts.log $(SIM_DIR)/restart/seed*.log
	-@$(MAKE) --no-print-directory -k check-gray check-clocks check-flat CHECK_CORNERS="SS FF" CHECK_MODES="func shift" \
	  CHECK_STAGES="$(REPORT_STAGES)"
	-@$(MAKE) --no-print-directory latency
	-@$(MAKE) --no-print-directory restart
	-@$(MAKE) --no-print-directory bench RUN=restarts
	@echo "reports: writing $(REPORT_OUT) for run $(REPORT_RUN) at $(REPORT_COMMIT)"
	$(MEASURE) gray $(REPORT_OUT)/gray_buses.rst "$(REPORT_RUN)" "$(REPORT_COMMIT)" $(CHECK_DIR)/gray_SS.log $(CHECK_DIR)/gray_FF.log
	$(MEASURE) clocks $(REPORT_OUT)/clocks.rst "$(REPORT_RUN)" "$(REPORT_COMMIT)" $(CHECK_DIR)/clocks_SS.log $(CHECK_DIR)/clocks_FF.log
	$(MEASURE) paths $(REPORT_OUT)/paths.rst "$(REPORT_RUN)" "$(REPORT_COMMIT)" \
	  $(foreach mode,func shift,$(foreach corner,SS FF,$(CHECK_DIR)/flat_$(mode)_$(corner).log))
	$(MEASURE) latency $(REPORT_OUT)/latency.rst "$(REPORT_RUN)" "$(REPORT_COMMIT)" $(SIM_DIR)/latency/run.log \
	  $(SIM_DIR)/restarts.log $(foreach seed,$(RESTART_SEEDS),$(SIM_DIR)/restart/seed$(seed).log)
	@echo "reports: PASS"

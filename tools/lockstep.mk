# Lockstep of a release against release 1.2 in Verilator

LOCKSTEP_DIR := $(BUILD)/lockstep
# Release 1.2's RTL is the grade's copy. The top make exports the path, so that
# its copies of the project take it as well.
LOCKSTEP_REFERENCE ?= $(abspath $(BUILD)/grade/tree/rtl)
export LOCKSTEP_REFERENCE
LOCKSTEP_CANDIDATE ?= rtl
LOCKSTEP_ALL_RUNS := bench_workload bench_restarts bench_resets bench_config bench_swaps bench_skew \
  bench_convergence_high bench_convergence_low short_reset scan_hold
# Listed differences: runs that must fail, with the first difference that the list names
# Release 1.3 sets scan_hold here. The RTL has no scan chains, so the run's "shift" is functional
# operation with scan_en high, which opens every gate: release 1.3's held and isolated banks then
# load values that release 1.2 never clocked into them, and its copies keep what they held when
# scan_en falls, so the two drift apart and stay apart until a reset. In silicon a shift overwrites
# every flip-flop of both releases, and functional operation starts from a core reset.
LOCKSTEP_LISTED ?=
# A release may add runs of its own testbench, and plusargs that every run takes
LOCKSTEP_EXTRA_RUNS ?=
LOCKSTEP_PLUSARGS ?=
LOCKSTEP_RUNS ?= $(filter-out $(LOCKSTEP_LISTED),$(LOCKSTEP_ALL_RUNS) $(LOCKSTEP_EXTRA_RUNS))
LOCKSTEP_SEED ?= 1
# The short-reset run starts both releases from their own random register values. The scan-hold run
# starts both from zeros, since after a shift without a reset they would differ by that start alone.
LOCKSTEP_RANDOM_RESET := +verilator+rand+reset+2
# Duplicate modules must stop the build, or one release could stand in for the other
LOCKSTEP_VERILATOR_FLAGS = $(VERILATOR_FLAGS) -Werror-MODDUP -Itests/lockstep -I$(LOCKSTEP_DIR)/src

.PHONY: lockstep lockstep-sources lockstep-build
ifeq ($(WITH_ECO),1)
lowpower-lockstep grade-lockstep: $(BUILD)/grade/tree/applied
endif

# Write both releases side by side, renamed
lockstep-sources:
	@rm -rf $(LOCKSTEP_DIR)/src && mkdir -p $(LOCKSTEP_DIR)
	python3 tests/lockstep/lockstep_sources.py --reference $(LOCKSTEP_REFERENCE) --candidate $(LOCKSTEP_CANDIDATE) \
	  --out $(LOCKSTEP_DIR)/src > $(LOCKSTEP_DIR)/sources.log 2>&1; status=$$?; cat $(LOCKSTEP_DIR)/sources.log; exit $$status

# Build the locked testbench and the directed one around the lockstep wrapper
lockstep-build: lockstep-sources
	@echo "lockstep: building the locked testbench on both releases"
	@rm -rf $(LOCKSTEP_DIR)/bench $(LOCKSTEP_DIR)/directed
	@start=$$(date +%s); \
	verilator $(LOCKSTEP_VERILATOR_FLAGS) --top-module kolding_cal_tb -f $(LOCKSTEP_DIR)/src/lockstep.f \
	  tests/lockstep/kolding_cal_lockstep.sv tb/lane_source.sv tb/kolding_cal_tb.sv \
	  --Mdir $(LOCKSTEP_DIR)/bench -o kolding_cal_tb > $(LOCKSTEP_DIR)/bench.log 2>&1 \
	  || { tail -30 $(LOCKSTEP_DIR)/bench.log; echo "lockstep: FAIL the locked testbench does not build"; exit 1; }; \
	echo "lockstep: locked testbench built in $$(( $$(date +%s) - start )) s"
	@echo "lockstep: building the directed testbench on both releases"
	@start=$$(date +%s); \
	verilator $(LOCKSTEP_VERILATOR_FLAGS) --top-module short_reset_tb -f $(LOCKSTEP_DIR)/src/lockstep.f \
	  tests/lockstep/kolding_cal_lockstep.sv tb/lane_source.sv tests/lockstep/short_reset_tb.sv \
	  --Mdir $(LOCKSTEP_DIR)/directed -o short_reset_tb > $(LOCKSTEP_DIR)/directed.log 2>&1 \
	  || { tail -30 $(LOCKSTEP_DIR)/directed.log; echo "lockstep: FAIL the directed testbench does not build"; exit 1; }; \
	echo "lockstep: directed testbench built in $$(( $$(date +%s) - start )) s"

# Run every bench run and the directed runs, and give one verdict
# A run passes on exit 0, its own PASS line and a LOCKSTEP PASS line, with no failure line.
lockstep: $(if $(LOCKSTEP_NO_BUILD),,lockstep-build)
	@status=0; ran=0; passed=0; failed=""; for run in $(LOCKSTEP_RUNS); do \
	  log=$(LOCKSTEP_DIR)/$$run.log; start=$$(date +%s.%N); ran=$$((ran + 1)); \
	  case $$run in \
	    bench_*) run=$${run#bench_}; $(bench_args); \
	      $(LOCKSTEP_DIR)/bench/kolding_cal_tb $$args $(LOCKSTEP_PLUSARGS) +verilator+seed+$(LOCKSTEP_SEED) +verilator+error+limit+1000 > $$log 2>&1; \
	      result=$$?; own="BENCH PASS"; run=bench_$$run;; \
	    scan_hold) $(LOCKSTEP_DIR)/directed/short_reset_tb +test=$$run +period_ns=$(BENCH_PERIOD_NS) \
	      +lockstep_shift_hold $(LOCKSTEP_PLUSARGS) +verilator+seed+$(LOCKSTEP_SEED) +verilator+error+limit+1000 > $$log 2>&1; \
	      result=$$?; own="DIRECTED PASS";; \
	    *) $(LOCKSTEP_DIR)/directed/short_reset_tb +test=$$run +period_ns=$(BENCH_PERIOD_NS) \
	      $(LOCKSTEP_RANDOM_RESET) $(LOCKSTEP_PLUSARGS) +verilator+seed+$(LOCKSTEP_SEED) +verilator+error+limit+1000 > $$log 2>&1; \
	      result=$$?; own="DIRECTED PASS";; \
	  esac; \
	  took=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$result -eq 0 ] && grep -qx "$$own" $$log && grep -q "^LOCKSTEP PASS" $$log \
	    && ! grep -q "BENCH FAIL\|DIRECTED FAIL\|LOCKSTEP FAIL\|%Error" $$log; then \
	    echo "lockstep: $$run passed in $${took} s, $$(grep -m1 '^LOCKSTEP PASS' $$log | cut -c15-)"; passed=$$((passed + 1)); \
	  else \
	    echo "lockstep: $$run FAILED in $${took} s (exit $$result), log $$log"; \
	    grep "BENCH FAIL\|DIRECTED FAIL\|%Error" $$log | head -6; grep "^LOCKSTEP FAIL" $$log; \
	    failed="$$failed $$run"; status=1; \
	  fi; \
	done; \
	for run in $(LOCKSTEP_LISTED); do \
	  log=$(LOCKSTEP_DIR)/$$run.log; \
	  $(LOCKSTEP_DIR)/directed/short_reset_tb +test=$$run +period_ns=$(BENCH_PERIOD_NS) \
	    +lockstep_shift_hold $(LOCKSTEP_PLUSARGS) +verilator+seed+$(LOCKSTEP_SEED) +verilator+error+limit+1000 > $$log 2>&1; \
	  if grep -q "^LOCKSTEP FAIL" $$log && grep -qx "DIRECTED PASS" $$log; then \
	    echo "lockstep: $$run differs as listed, $$(grep -m1 '^LOCKSTEP FAIL' $$log)"; \
	  else echo "lockstep: FAIL the listed run $$run no longer differs as listed, log $$log"; failed="$$failed $$run"; status=1; fi; \
	done; \
	if [ $$ran -eq 0 ]; then echo "lockstep: FAIL no run given"; status=1; fi; \
	if [ $$status -eq 0 ]; then echo "lockstep: PASS $$passed runs, $(LOCKSTEP_CANDIDATE) against $(LOCKSTEP_REFERENCE)"; \
	else echo "lockstep: FAIL$$failed, $(LOCKSTEP_CANDIDATE) against $(LOCKSTEP_REFERENCE)"; fi; exit $$status

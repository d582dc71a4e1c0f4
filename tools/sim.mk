# Testbench runs in the simulator and in Verilator

BUILD ?= build
SIM_DIR := $(BUILD)/bench
SIM_SEED ?= 1
SIM_THREADS ?= 4

# The kit-cell and SRAM models join the RTL in every simulation
# A model in tb/models replaces the one of its name, as in the sign-off's configurations.
SIM_MODELS := $(sort $(wildcard tb/models/*.sv))
SIM_RTL := $(sort $(wildcard rtl/*.sv)) \
  $(filter-out $(addprefix rtl/models/,$(notdir $(SIM_MODELS))),$(sort $(wildcard rtl/models/*.sv))) $(SIM_MODELS)
SIM_TB := tb/lane_source.sv tb/kolding_cal_tb.sv
SIM_TOP := kolding_cal_tb
# Core clock period of every bench run; a grade sets its own
BENCH_PERIOD_NS ?= 1
# The lane period is twice the core period at every grade
BENCH_LANE_PERIOD_NS ?= $(shell awk "BEGIN { print 2 * $(BENCH_PERIOD_NS) }")

# The sign-off bench runs, one plusargs entry each
BENCH_RUNS := workload restarts resets config swaps skew convergence_high convergence_low
RUN ?= $(BENCH_RUNS)
bench_args = case $$run in convergence_*) args="+test=convergence +level=$${run\#convergence_}";; *) args="+test=$$run";; esac; \
  args="$$args +lane_period_ns=$(BENCH_LANE_PERIOD_NS) +period_ns=$(BENCH_PERIOD_NS)"

VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique -j $(SIM_THREADS)
POPPY_FLAGS := --threads 1 --build-threads $(SIM_THREADS)

# Check a run's log: it passes on a last line of BENCH PASS before the simulator's own closing lines
bench_verdict = grep -v '^- ' $(1) | grep -v '^\s*$$' | tail -1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(1)

.PHONY: bench bench-sim bench-build latency restart

$(SIM_DIR)/bench.f: FORCE
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(SIM_RTL) $(SIM_TB) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SIM_DIR)/verilator/$(SIM_TOP): $(SIM_DIR)/bench.f $(SIM_RTL) $(SIM_TB)
	@echo "bench: building the testbench in Verilator"
	@rm -rf $(SIM_DIR)/verilator
	verilator $(VERILATOR_FLAGS) --top-module $(SIM_TOP) -f $(SIM_DIR)/bench.f \
	  --Mdir $(SIM_DIR)/verilator -o $(SIM_TOP) > $(SIM_DIR)/verilator.log 2>&1 || { tail -30 $(SIM_DIR)/verilator.log; exit 1; }

bench-build: $(SIM_DIR)/verilator/$(SIM_TOP)

# Every run in Verilator, as the sign-off runs them
bench: $(SIM_DIR)/verilator/$(SIM_TOP)
	@status=0; for run in $(RUN); do \
	  start=$$(date +%s.%N); $(bench_args); \
	  $(SIM_DIR)/verilator/$(SIM_TOP) $$args +verilator+seed+$(SIM_SEED) > $(SIM_DIR)/$$run.log 2>&1; \
	  took=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if $(call bench_verdict,$(SIM_DIR)/$$run.log); then echo "bench: $$run passed in $${took} s"; \
	  else echo "bench: $$run FAILED in $${took} s, log $(SIM_DIR)/$$run.log"; grep -m5 'BENCH FAIL\|Error' $(SIM_DIR)/$$run.log; status=1; fi; \
	done; exit $$status

# Every run in the four-state simulator
bench-sim: $(SIM_DIR)/bench.f
	@status=0; for run in $(RUN); do \
	  start=$$(date +%s.%N); $(bench_args); \
	  poppy sim $(POPPY_FLAGS) -f $(SIM_DIR)/bench.f --top $(SIM_TOP) --seed $(SIM_SEED) $$args \
	    > $(SIM_DIR)/$$run.sim.log 2>&1; \
	  took=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if $(call bench_verdict,$(SIM_DIR)/$$run.sim.log); then echo "bench-sim: $$run passed in $${took} s"; \
	  else echo "bench-sim: $$run FAILED in $${took} s, log $(SIM_DIR)/$$run.sim.log"; grep -m5 'BENCH FAIL\|Error\|FATAL' $(SIM_DIR)/$$run.sim.log; status=1; fi; \
	done; exit $$status

FORCE:

# Elastic-buffer read to output latency, probed at the lane partitions' read registers
LATENCY_TB := tb/lane_source.sv tests/latency/latency_tb.sv
LATENCY_ARGS ?=

$(SIM_DIR)/latency/latency_tb: $(SIM_RTL) $(LATENCY_TB)
	@rm -rf $(SIM_DIR)/latency && mkdir -p $(SIM_DIR)/latency
	verilator $(VERILATOR_FLAGS) --top-module latency_tb $(SIM_RTL) $(LATENCY_TB) \
	  --Mdir $(SIM_DIR)/latency -o latency_tb > $(SIM_DIR)/latency/build.log 2>&1 || { tail -30 $(SIM_DIR)/latency/build.log; exit 1; }

latency: $(SIM_DIR)/latency/latency_tb
	$(SIM_DIR)/latency/latency_tb +period_ns=$(BENCH_PERIOD_NS) $(LATENCY_ARGS) | tee $(SIM_DIR)/latency/run.log | grep -v '^- '
	@grep -q '^latency: PASS' $(SIM_DIR)/latency/run.log

# Restarts with synchronizers that resolve a random extra cycle late
RESTART_RTL := $(filter-out rtl/sync_cell.sv,$(SIM_RTL)) tests/restart/sync_cell.sv
RESTART_SEEDS ?= 1 2 3 4
RESTART_ARGS ?=

$(SIM_DIR)/restart/$(SIM_TOP): $(RESTART_RTL) $(SIM_TB)
	@rm -rf $(SIM_DIR)/restart && mkdir -p $(SIM_DIR)/restart
	verilator $(VERILATOR_FLAGS) --top-module $(SIM_TOP) $(RESTART_RTL) $(SIM_TB) \
	  --Mdir $(SIM_DIR)/restart -o $(SIM_TOP) > $(SIM_DIR)/restart/build.log 2>&1 || { tail -30 $(SIM_DIR)/restart/build.log; exit 1; }

restart: $(SIM_DIR)/restart/$(SIM_TOP)
	@status=0; for seed in $(RESTART_SEEDS); do \
	  $(SIM_DIR)/restart/$(SIM_TOP) +test=restarts +seed=$$seed +edge_lanes=0 +lane_period_ns=$(BENCH_LANE_PERIOD_NS) +period_ns=$(BENCH_PERIOD_NS) +verilator+seed+$$seed $(RESTART_ARGS) \
	    > $(SIM_DIR)/restart/seed$$seed.log 2>&1; \
	  grep -h 'FIGURE\|latency .* over' $(SIM_DIR)/restart/seed$$seed.log | sed "s/^/restart seed $$seed: /"; \
	  if $(call bench_verdict,$(SIM_DIR)/restart/seed$$seed.log); then echo "restart: seed $$seed PASS"; \
	  else echo "restart: seed $$seed FAIL, log $(SIM_DIR)/restart/seed$$seed.log"; grep -m5 'BENCH FAIL' $(SIM_DIR)/restart/seed$$seed.log; status=1; fi; \
	done; exit $$status

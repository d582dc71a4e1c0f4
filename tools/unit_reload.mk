# Reload strobe test of the correction pipeline, two-state and four-state

# The top Makefile includes this file as well, and sets its own BUILD and SHELL first
SHELL := /bin/bash
BUILD ?= build
LOWPOWER_RTL ?= build/lowpower/tree/rtl
GRADE_RTL ?= build/grade/tree/rtl

RELOAD_DIR := $(BUILD)/unit_reload
RELOAD_TAPS ?= 5 7 9 11
RELOAD_SEED ?= 1
RELOAD_THREADS ?= 4
RELOAD_ARGS ?=
RELOAD_TB := tests/correction/reload_tb.sv

# Duplicate modules must stop the build, or one release could stand in for the other
RELOAD_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique -Werror-MODDUP -j $(RELOAD_THREADS)
# Every register of the three pipelines starts from its own random value
RELOAD_RUN_FLAGS := +seed=$(RELOAD_SEED) +verilator+seed+$(RELOAD_SEED) +verilator+rand+reset+2

.PHONY: unit-reload unit-reload-sim unit-reload-sources

# Write both releases side by side, release 1.2's modules renamed, and stamp them by content
$(RELOAD_DIR)/sources.stamp: unit-reload-sources
	@mkdir -p $(RELOAD_DIR)
	@rm -rf $(RELOAD_DIR)/src
	@python3 tests/lockstep/lockstep_sources.py --reference $(GRADE_RTL) --candidate $(LOWPOWER_RTL) \
	  --out $(RELOAD_DIR)/src > $(RELOAD_DIR)/sources.log 2>&1 \
	  || { cat $(RELOAD_DIR)/sources.log; echo "unit-reload: FAIL the sources of $(LOWPOWER_RTL) and $(GRADE_RTL) were not written"; exit 1; }
	@cat $$(cat $(RELOAD_DIR)/src/lockstep.f) | md5sum > $(RELOAD_DIR)/sources.stamp.new
	@if cmp -s $(RELOAD_DIR)/sources.stamp.new $(RELOAD_DIR)/sources.stamp; then rm $(RELOAD_DIR)/sources.stamp.new; \
	  else mv $(RELOAD_DIR)/sources.stamp.new $(RELOAD_DIR)/sources.stamp; fi

unit-reload-sources:

# Build one testbench for each differentiator length
$(RELOAD_DIR)/taps%/reload_tb: $(RELOAD_DIR)/sources.stamp $(RELOAD_TB)
	@echo "unit-reload: building the testbench at $* taps"
	@rm -rf $(@D) && mkdir -p $(@D)
	@verilator $(RELOAD_VERILATOR_FLAGS) --top-module reload_tb -GDIFFERENTIATOR_TAPS=$* \
	  -f $(RELOAD_DIR)/src/lockstep.f $(RELOAD_TB) --Mdir $(@D) -o reload_tb > $(@D)/build.log 2>&1 \
	  || { tail -30 $(@D)/build.log; echo "unit-reload: FAIL the testbench at $* taps does not build"; exit 1; }

# Run every length, and pass on exit 0 with the PASS line and no FAIL line in each log
unit-reload: $(foreach taps,$(RELOAD_TAPS),$(RELOAD_DIR)/taps$(taps)/reload_tb)
	@start=$$(date +%s); failed=""; ran=0; \
	for taps in $(RELOAD_TAPS); do \
	  log=$(RELOAD_DIR)/taps$$taps.log; ran=$$((ran + 1)); \
	  $(RELOAD_DIR)/taps$$taps/reload_tb $(RELOAD_RUN_FLAGS) $(RELOAD_ARGS) 2>&1 | tee $$log | grep -v '^- '; \
	  status=$${PIPESTATUS[0]}; \
	  if ! { [ $$status -eq 0 ] && grep -q '^reload: PASS' $$log && ! grep -q 'FAIL' $$log; }; then \
	    failed="$$failed $$taps"; fi; \
	done; \
	took=$$(( $$(date +%s) - start )); \
	if [ $$ran -eq 0 ]; then echo "unit-reload: FAIL no differentiator length given"; exit 1; fi; \
	if [ -z "$$failed" ]; then \
	  echo "unit-reload: PASS at $(RELOAD_TAPS) taps, seed $(RELOAD_SEED), $(LOWPOWER_RTL) against $(GRADE_RTL), runs took $$took s"; \
	else \
	  echo "unit-reload: FAIL at$$failed taps, seed $(RELOAD_SEED), $(LOWPOWER_RTL) against $(GRADE_RTL), logs in $(RELOAD_DIR)"; \
	  exit 1; fi

# Four-state runs in poppy, built and run in one call, from unknown start values
unit-reload-sim: $(RELOAD_DIR)/sources.stamp $(RELOAD_TB)
	@start=$$(date +%s); failed=""; \
	for taps in $(RELOAD_TAPS); do \
	  log=$(RELOAD_DIR)/taps$$taps.sim.log; \
	  poppy sim --threads 1 --build-threads $(RELOAD_THREADS) --timescale 1ns/1ps --seed $(RELOAD_SEED) \
	    -G DIFFERENTIATOR_TAPS=$$taps -f $(RELOAD_DIR)/src/lockstep.f $(RELOAD_TB) --top reload_tb \
	    +seed=$(RELOAD_SEED) $(RELOAD_ARGS) 2>&1 | tee $$log | grep -v '^- '; \
	  status=$${PIPESTATUS[0]}; \
	  if ! { [ $$status -eq 0 ] && grep -q '^reload: PASS' $$log && ! grep -q 'FAIL' $$log; }; then \
	    failed="$$failed $$taps"; fi; \
	done; \
	took=$$(( $$(date +%s) - start )); \
	if [ -z "$$failed" ]; then \
	  echo "unit-reload-sim: PASS at $(RELOAD_TAPS) taps, seed $(RELOAD_SEED), four-state, runs took $$took s"; \
	else \
	  echo "unit-reload-sim: FAIL at$$failed taps, seed $(RELOAD_SEED), four-state, logs in $(RELOAD_DIR)"; exit 1; fi

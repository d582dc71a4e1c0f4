# Unit simulations of the estimator and the correction pipeline

UNIT_DIR := $(BUILD)/unit
UNIT_TAPS ?= 5 7 9 11
UNIT_SEED ?= 1
UNIT_THREADS ?= 4
UNIT_ARGS ?=

# The SRAM models join the RTL, and the benches include the case headers from the checkout root
UNIT_RTL := $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard rtl/models/*.sv))
UNIT_ESTIMATOR_TB := tests/estimator/estimator_tb.sv
UNIT_CORRECTION_TB := tests/correction/correction_tb.sv
UNIT_ESTIMATOR_CASES := tests/cases/estimator_block/case.svh
UNIT_CORRECTION_CASES := tests/cases/frozen_tone/case.svh tests/cases/frozen_random/case.svh

UNIT_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique -I. -j $(UNIT_THREADS)
UNIT_RUN_FLAGS := +verilator+rand+reset+2 +verilator+seed+$(UNIT_SEED)
UNIT_POPPY_FLAGS := --threads 1 --build-threads $(UNIT_THREADS) --timescale 1ns/1ps +incdir+. --seed $(UNIT_SEED)

# Pass a run on exit 0 with its PASS line and no FAIL line. Arguments: name, log, exit status.
unit_verdict = if [ $(3) -eq 0 ] && grep -q '^$(1): PASS' $(2) && ! grep -q 'FAIL' $(2); then \
  echo "unit: $(1) passed, log $(2)"; else echo "unit: $(1) FAILED, log $(2)"; exit 1; fi

.PHONY: unit unit-estimator unit-correction unit-sim unit-estimator-sim unit-correction-sim

unit: unit-estimator unit-correction
unit-sim: unit-estimator-sim unit-correction-sim

# Verilator builds, each in an empty folder
$(UNIT_DIR)/estimator/estimator_tb: $(UNIT_RTL) $(UNIT_ESTIMATOR_TB) $(UNIT_ESTIMATOR_CASES)
	@echo "unit: building the estimator bench in Verilator"
	@rm -rf $(@D) && mkdir -p $(@D)
	@verilator $(UNIT_VERILATOR_FLAGS) --top-module estimator_tb $(UNIT_RTL) $(UNIT_ESTIMATOR_TB) \
	  --Mdir $(@D) -o estimator_tb > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

$(UNIT_DIR)/correction%/correction_tb: $(UNIT_RTL) $(UNIT_CORRECTION_TB) $(UNIT_CORRECTION_CASES)
	@echo "unit: building the correction bench at $* taps in Verilator"
	@rm -rf $(@D) && mkdir -p $(@D)
	@verilator $(UNIT_VERILATOR_FLAGS) --top-module correction_tb -GDIFFERENTIATOR_TAPS=$* $(UNIT_RTL) \
	  $(UNIT_CORRECTION_TB) --Mdir $(@D) -o correction_tb > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

# Verilator runs
unit-estimator: $(UNIT_DIR)/estimator/estimator_tb
	@$< $(UNIT_RUN_FLAGS) $(UNIT_ARGS) 2>&1 | tee $(UNIT_DIR)/estimator.log | grep -v '^- '; \
	  status=$${PIPESTATUS[0]}; $(call unit_verdict,estimator,$(UNIT_DIR)/estimator.log,$$status)

unit-correction: $(foreach taps,$(UNIT_TAPS),$(UNIT_DIR)/correction$(taps)/correction_tb)
	@result=0; for taps in $(UNIT_TAPS); do \
	  log=$(UNIT_DIR)/correction$$taps.log; \
	  $(UNIT_DIR)/correction$$taps/correction_tb $(UNIT_RUN_FLAGS) $(UNIT_ARGS) 2>&1 | tee $$log | grep -v '^- '; \
	  status=$${PIPESTATUS[0]}; ( $(call unit_verdict,correction,$$log,$$status) ) || result=1; \
	done; exit $$result

# Four-state runs, built and run in one call
unit-estimator-sim: $(UNIT_RTL) $(UNIT_ESTIMATOR_TB)
	@mkdir -p $(UNIT_DIR)
	@printf '%s\n' $(UNIT_RTL) $(UNIT_ESTIMATOR_TB) > $(UNIT_DIR)/estimator.f
	@poppy sim $(UNIT_POPPY_FLAGS) -f $(UNIT_DIR)/estimator.f --top estimator_tb $(UNIT_ARGS) 2>&1 \
	  | tee $(UNIT_DIR)/estimator.sim.log | grep -v '^- '; \
	  status=$${PIPESTATUS[0]}; $(call unit_verdict,estimator,$(UNIT_DIR)/estimator.sim.log,$$status)

unit-correction-sim: $(UNIT_RTL) $(UNIT_CORRECTION_TB)
	@mkdir -p $(UNIT_DIR)
	@printf '%s\n' $(UNIT_RTL) $(UNIT_CORRECTION_TB) > $(UNIT_DIR)/correction.f
	@result=0; for taps in $(UNIT_TAPS); do \
	  log=$(UNIT_DIR)/correction$$taps.sim.log; \
	  poppy sim $(UNIT_POPPY_FLAGS) -G DIFFERENTIATOR_TAPS=$$taps -f $(UNIT_DIR)/correction.f --top correction_tb \
	    $(UNIT_ARGS) 2>&1 | tee $$log | grep -v '^- '; \
	  status=$${PIPESTATUS[0]}; ( $(call unit_verdict,correction,$$log,$$status) ) || result=1; \
	done; exit $$result

# Spare-cell checks of the top: inventory and reach

SPARE_CHECK_DIR := $(CHECK_DIR)/spares

.PHONY: check-spares check-spare-inventory check-spare-reach

# Run one check on the top's latest database
check-spare-inventory check-spare-reach: check-spare-%:
	@test -n "$(CHECK_TOP_DB)" || { echo "check-spare-$*: FAIL no database of $(TOP) among $(CHECK_STAGES)"; exit 1; }
	@mkdir -p $(SPARE_CHECK_DIR)
	@echo "check-spare-$*: $(CHECK_TOP_DB)"
	$(call stale_note,$(CHECK_TOP_DB))
	@log=$(SPARE_CHECK_DIR)/$*.log; \
	  LEVEL_DB=$(CHECK_TOP_DB) $(CHECK_LAYOUT) scripts/spare_$*.tcl > $$log 2>&1; status=$$?; \
	  $(call check_lines,$$log) | grep -v '^FIGURE spare_chain_'; \
	  [ $$status -eq 0 ] && grep -qx "spare_$*: PASS" $$log

# Run both, each even when the other fails
check-spares:
	@status=0; for target in check-spare-inventory check-spare-reach; do \
	  $(MAKE) --no-print-directory $$target || { echo "check-spares: $$target FAILED"; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "check-spares: PASS"; else echo "check-spares: FAIL"; fi; exit $$status

# Run the checks on bad copies of the top's database, each of which its check must fail
# Each case names the check that must fail on it.
SPARE_BAD_DIR := $(SPARE_CHECK_DIR)/bad
SPARE_BAD_CASES := flop_threshold:inventory gate_input:inventory cluster_removed:reach chain_short:inventory
.PHONY: check-spares-bad
check-spares-bad:
	@test -n "$(CHECK_TOP_DB)" || { echo "check-spares-bad: FAIL no database of $(TOP) among $(CHECK_STAGES)"; exit 1; }
	@mkdir -p $(SPARE_BAD_DIR)
	@status=0; for entry in $(SPARE_BAD_CASES); do \
	  case=$${entry%:*}; check=$${entry#*:}; \
	  LEVEL_DB=$(CHECK_TOP_DB) BAD_DIR=$(SPARE_BAD_DIR) BAD_CASE=$$case $(CHECK_LAYOUT) scripts/spare_bad_inputs.tcl \
	    > $(SPARE_BAD_DIR)/$$case.log 2>&1 || { echo "check-spares-bad: FAIL no bad database for $$case"; status=1; continue; }; \
	  LEVEL_DB=$(SPARE_BAD_DIR)/spare_$$case.odb SPARE_STAGE=full $(CHECK_LAYOUT) scripts/spare_$$check.tcl \
	    > $(SPARE_BAD_DIR)/$${case}_$$check.log 2>&1; result=$$?; \
	  grep -m3 "FAIL" $(SPARE_BAD_DIR)/$${case}_$$check.log; \
	  if [ $$result -ne 0 ] && grep -qx "spare_$$check: FAIL" $(SPARE_BAD_DIR)/$${case}_$$check.log; then \
	    echo "check-spares-bad: PASS spare_$$check fails on $$case"; \
	  else echo "check-spares-bad: FAIL spare_$$check passes on $$case"; status=1; fi; \
	done; exit $$status

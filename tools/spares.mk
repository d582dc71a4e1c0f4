# Spare-cell checks of the top: inventory and reach

SPARE_CHECK_DIR := $(CHECK_DIR)/spares

# A release made by a metal-only fix gives the list of spares that the fix uses
SPARE_USED ?=
spare_used_env = $(if $(SPARE_USED),SPARE_USED=$(abspath $(SPARE_USED)))

.PHONY: check-spares check-spare-inventory check-spare-reach

# Run one check on the top's latest database
check-spare-inventory check-spare-reach: check-spare-%:
	@test -n "$(CHECK_TOP_DB)" || { echo "check-spare-$*: FAIL no database of $(TOP) among $(CHECK_STAGES)"; exit 1; }
	@mkdir -p $(SPARE_CHECK_DIR)
	@echo "check-spare-$*: $(CHECK_TOP_DB)$(if $(SPARE_USED), with the used spares of $(SPARE_USED))"
	$(call stale_note,$(CHECK_TOP_DB))
	@log=$(SPARE_CHECK_DIR)/$*.log; \
	  LEVEL_DB=$(CHECK_TOP_DB) $(spare_used_env) $(CHECK_LAYOUT) scripts/spare_$*.tcl > $$log 2>&1; status=$$?; \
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
	  LEVEL_DB=$(SPARE_BAD_DIR)/spare_$$case.odb SPARE_STAGE=full $(spare_used_env) $(CHECK_LAYOUT) scripts/spare_$$check.tcl \
	    > $(SPARE_BAD_DIR)/$${case}_$$check.log 2>&1; result=$$?; \
	  grep -m3 "FAIL" $(SPARE_BAD_DIR)/$${case}_$$check.log; \
	  if [ $$result -ne 0 ] && grep -qx "spare_$$check: FAIL" $(SPARE_BAD_DIR)/$${case}_$$check.log; then \
	    echo "check-spares-bad: PASS spare_$$check fails on $$case"; \
	  else echo "check-spares-bad: FAIL spare_$$check passes on $$case"; status=1; fi; \
	done; exit $$status

# Run the inventory on bad copies of a release that uses spares, each of which it must fail as an unlisted use
# A case writes a bad copy of the list, of the database or of both, and the check reads the
# original where the case wrote none.
SPARE_BAD_USED_CASES := used_unlisted unused_input
.PHONY: check-spares-bad-used
check-spares-bad-used:
	@test -n "$(CHECK_TOP_DB)" || { echo "check-spares-bad-used: FAIL no database of $(TOP) among $(CHECK_STAGES)"; exit 1; }
	@test -n "$(SPARE_USED)" || { echo "check-spares-bad-used: FAIL no list of used spares, give it as SPARE_USED"; exit 1; }
	@mkdir -p $(SPARE_BAD_DIR)
	@status=0; for case in $(SPARE_BAD_USED_CASES); do \
	  rm -f $(SPARE_BAD_DIR)/spare_$$case.odb $(SPARE_BAD_DIR)/spare_$$case.txt; \
	  LEVEL_DB=$(CHECK_TOP_DB) $(spare_used_env) BAD_DIR=$(SPARE_BAD_DIR) BAD_CASE=$$case $(CHECK_LAYOUT) scripts/spare_bad_inputs.tcl \
	    > $(SPARE_BAD_DIR)/$$case.log 2>&1 || { echo "check-spares-bad-used: FAIL no bad input for $$case"; status=1; continue; }; \
	  grep "^spare_bad_inputs: " $(SPARE_BAD_DIR)/$$case.log; \
	  database=$(SPARE_BAD_DIR)/spare_$$case.odb; [ -f $$database ] || database=$(CHECK_TOP_DB); \
	  list=$(SPARE_BAD_DIR)/spare_$$case.txt; [ -f $$list ] || list=$(abspath $(SPARE_USED)); \
	  LEVEL_DB=$$database SPARE_USED=$$list SPARE_STAGE=full $(CHECK_LAYOUT) scripts/spare_inventory.tcl \
	    > $(SPARE_BAD_DIR)/$${case}_inventory.log 2>&1; result=$$?; \
	  grep -m3 "FAIL" $(SPARE_BAD_DIR)/$${case}_inventory.log; \
	  if [ $$result -ne 0 ] && grep -qx "spare_inventory: FAIL" $(SPARE_BAD_DIR)/$${case}_inventory.log \
	      && grep -q "^spare_inventory: FAIL used_unlisted " $(SPARE_BAD_DIR)/$${case}_inventory.log; then \
	    echo "check-spares-bad-used: PASS spare_inventory fails on $$case as an unlisted use"; \
	  else echo "check-spares-bad-used: FAIL spare_inventory does not fail on $$case as an unlisted use"; status=1; fi; \
	done; exit $$status

# Floorplan and scan check of the placed top

CHECK_DB ?= $(TOP_DIR)/4_place.odb

.PHONY: check-floorplan
check-floorplan:
	@test -f $(CHECK_DB) || { echo "check-floorplan: no placed database $(CHECK_DB)"; exit 1; }
	@mkdir -p $(BUILD)/sdc
	DB=$(CHECK_DB) TOP_SETUP=flow/$(TOP)/setup.tcl LANE_SETUP=flow/$(LANE)/setup.tcl \
	  $(LAYOUT) scripts/check_floorplan.tcl > $(BUILD)/sdc/check_floorplan.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|NOTE|check_floorplan)" $(BUILD)/sdc/check_floorplan.log; \
	  grep -q "^check_floorplan: PASS" $(BUILD)/sdc/check_floorplan.log && [ $$status -eq 0 ]

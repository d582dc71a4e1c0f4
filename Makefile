# Kolding-CAL build

SHELL := /bin/bash
.DEFAULT_GOAL := all

THREADS ?= 6
# A release build lays out with 6 threads, with which release 1.0's database was rebuilt exactly
ifdef RELEASE
override THREADS := 6
endif
# The ECO's copy of the project sets this empty, so that it makes no ECO of its own
WITH_ECO ?= 1
DIFFERENTIATOR_TAPS ?= 5
BUILD := build
TOP := kolding_cal
LANE := lane_receiver
TOP_DIR := $(BUILD)/$(TOP)
# A copy that reuses another build's lane partition names that partition's folder here. The copy then
# has no lane stages or lane view rules, so it can never rebuild or restamp that partition.
LANE_FROZEN ?=
LANE_DIR := $(or $(LANE_FROZEN),$(BUILD)/$(LANE))

export THREADS
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export PROJECT_DIR := $(CURDIR)

RTL_FILES := $(sort $(wildcard rtl/*.sv))
TOP_SDC := constraints/$(TOP).func.sdc
LANE_SDC := constraints/$(LANE).func.sdc
LANE_VIEWS := views/$(LANE).lef views/$(LANE)_ss.lib views/$(LANE)_tt.lib views/$(LANE)_ff.lib
LANE_VIEW_DIR := $(LANE_DIR)/views
BUILT_LANE_VIEWS := $(addprefix $(LANE_VIEW_DIR)/,$(notdir $(LANE_VIEWS)))

# Synthesize from standard cells at the slow corner, LVT and RVT unless a grade names others
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SYNTH_VTS ?= LVT RVT
SS_LIBS := $(foreach vt,$(SYNTH_VTS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# Scale the SRAMs' typical views to each corner
# The kit gives the SRAMs a typical view only. The script scales it by the kit's own cells
# between corners, and synthesis reads the slow view.
SRAMS := fakeram_256x64 fakeram7_256x32 fakeram7_128x64
export SRAM_VIEW_DIR := $(abspath $(BUILD)/views/sram)
SRAM_VIEWS := $(foreach m,$(SRAMS),$(foreach corner,ss tt ff,$(SRAM_VIEW_DIR)/$(m)_$(corner).lib))
SRAM_LIBS := $(foreach m,$(SRAMS),$(SRAM_VIEW_DIR)/$(m)_ss.lib)
SRAM_KIT_FILES := $(foreach m,$(SRAMS),$(LIB_DIR)/$(m).lib) \
  $(wildcard $(foreach corner,TT SS FF,$(LIB_DIR)/asap7sc7p5t_SEQ_RVT_$(corner)_nldm_*.lib $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$(corner)_nldm_*.lib.gz))

# Map flip-flops to DFFHQNx1 only, because its scan twin SDFHx1 replaces it after the floorplan
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

include $(sort $(wildcard tools/*.mk))

.PHONY: all sram-views synth floorplan power place cts route eco gds lane views update-views handoff signoff picture cluster-picture ci-place clean FORCE \
  eco-tree eco-synth eco-route eco-gds eco-handoff eco-scripts grade-tree
all: place

# Stamp a stage's inputs by content
# A stage reruns only when the sum of its inputs and settings changes, not when a date does.
define stamp
	@mkdir -p $(@D)
	@{ md5sum $(1) | cut -c1-32; echo '$(2)'; } | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

# Write the SRAM views of every corner
$(SRAM_VIEW_DIR)/views.sum: FORCE
	$(call stamp,scripts/sram_views.py $(SRAM_KIT_FILES),$(SRAMS))

$(SRAM_VIEWS) &: $(SRAM_VIEW_DIR)/views.sum
	python3 scripts/sram_views.py --kit $(LIB_DIR) --out $(SRAM_VIEW_DIR) $(addprefix --sram ,$(SRAMS)) \
	  > $(SRAM_VIEW_DIR)/views.log 2>&1 || { cat $(SRAM_VIEW_DIR)/views.log; exit 1; }
	@grep "^sram_views: PASS" $(SRAM_VIEW_DIR)/views.log

sram-views: $(SRAM_VIEWS)

# Synthesize the top with the lane partitions as black boxes
$(TOP_DIR)/synth.sum: $(SRAM_VIEWS) FORCE
	$(call stamp,$(RTL_FILES) $(TOP_SDC) tools/synth.tcl views/$(LANE)_ss.lib $(SRAM_LIBS),$(DIFFERENTIATOR_TAPS) $(SS_LIBS) $(DONT_USE_CELLS))

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.sum
	DESIGN=$(TOP) BLOCK_DIR=$(TOP_DIR) RTL_FILES="$(RTL_FILES)" SDC_FILE=$(TOP_SDC) \
	SYNTH_LIBS="$(SS_LIBS) $(SRAM_LIBS) views/$(LANE)_ss.lib" \
	SYNTH_PARAMETERS="DIFFERENTIATOR_TAPS $(DIFFERENTIATOR_TAPS)" SYNTH_BLACKBOXES="$(LANE)" \
	$(SYNTHESIZE) > $(TOP_DIR)/synth.log 2>&1 || { tail -30 $(TOP_DIR)/synth.log; exit 1; }
	@grep -A3 "FLOW-040" $(TOP_DIR)/synth.log || true

# Synthesize the lane partition
ifndef LANE_FROZEN
$(LANE_DIR)/synth.sum: FORCE
	$(call stamp,$(RTL_FILES) $(LANE_SDC) tools/synth.tcl,$(SS_LIBS) $(DONT_USE_CELLS))

$(LANE_DIR)/synth.v: $(LANE_DIR)/synth.sum
	DESIGN=$(LANE) BLOCK_DIR=$(LANE_DIR) RTL_FILES="$(RTL_FILES)" SDC_FILE=$(LANE_SDC) \
	SYNTH_LIBS="$(SS_LIBS)" SYNTH_PARAMETERS="" SYNTH_BLACKBOXES="" \
	$(SYNTHESIZE) > $(LANE_DIR)/synth.log 2>&1 || { tail -30 $(LANE_DIR)/synth.log; exit 1; }
	@grep -A3 "FLOW-040" $(LANE_DIR)/synth.log || true
endif

synth: $(TOP_DIR)/synth.v $(if $(LANE_FROZEN),,$(LANE_DIR)/synth.v)

# Run the layout stages of one level
# Each stage reads the database of the one before and saves its own. Arguments: level, build folder,
# constraints, and the further inputs of every stage (the partition's views at the top). run_stage
# takes the stage's script from flow/common unless a fifth argument names the level's own.
run_stage = DESIGN=$(1) BLOCK_DIR=$(2) SDC_FILE=$(3) \
	$(LAYOUT) $(or $(5),flow/common/$(4).tcl) > $(2)/$(4).log 2>&1 || { tail -40 $(2)/$(4).log; exit 1; }

define layout_stages
$(2)/2_floorplan.sum: $(2)/synth.v FORCE
	$$(call stamp,$(2)/synth.v $(3) $(4) flow/common/setup.tcl flow/common/floorplan.tcl flow/common/scan.tcl flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl $(wildcard flow/$(1)/pin_plan.tcl),)
$(2)/2_floorplan.odb: $(2)/2_floorplan.sum
	$$(call run_stage,$(1),$(2),$(3),floorplan)

$(2)/3_power.sum: FORCE
	$$(call stamp,flow/common/power.tcl flow/$(1)/setup.tcl,)
$(2)/3_power.odb: $(2)/2_floorplan.odb $(2)/3_power.sum
	$$(call run_stage,$(1),$(2),$(3),power)

$(2)/4_place.sum: FORCE
	$$(call stamp,flow/common/place.tcl flow/common/scan.tcl flow/$(1)/setup.tcl $(wildcard flow/$(1)/spares.tcl) $(3),)
$(2)/4_place.odb: $(2)/3_power.odb $(2)/4_place.sum
	$$(call run_stage,$(1),$(2),$(3),place)

$(2)/5_cts.sum: FORCE
	$$(call stamp,flow/common/cts.tcl flow/$(1)/setup.tcl flow/$(1)/clock.tcl $(wildcard flow/$(1)/spares.tcl) $(3) $(3:.func.sdc=.shift.sdc),)
$(2)/5_cts.odb: $(2)/4_place.odb $(2)/5_cts.sum
	$$(call run_stage,$(1),$(2),$(3),cts)

$(2)/6_route.sum: FORCE
	$$(call stamp,flow/common/route.tcl flow/$(1)/setup.tcl $(3) $(3:.func.sdc=.shift.sdc),)
$(2)/6_route.odb: $(2)/5_cts.odb $(2)/6_route.sum
	$$(call run_stage,$(1),$(2),$(3),route)

$(2)/7_eco.sum: FORCE
	$$(call stamp,flow/common/eco_cells.tcl flow/$(1)/eco.tcl flow/$(1)/setup.tcl $(3) $(3:.func.sdc=.shift.sdc),)
$(2)/final.odb: $(2)/6_route.odb $(2)/7_eco.sum
	$$(call run_stage,$(1),$(2),$(3),eco,flow/$(1)/eco.tcl)
	@grep "^eco: " $(2)/eco.log
# Give the ECO stage's other outputs a recipe, so that make reads their new dates and redoes the GDS
$(2)/final.def $(2)/final.v: $(2)/final.odb
	@test -s $$@ || { echo "$$@ is missing, though the ECO stage writes it"; exit 1; }

$(2)/final.gds: $(2)/final.def flow/common/merge_gds.py $(6)
	MERGE_LEFS="$(KIT_LEFS) $(5)" MERGE_GDS="$(KIT_GDS) $(6)" \
	$(PYTHON) flow/common/merge_gds.py $(2)/final.def $$@ > $(2)/merge.log 2>&1 || { tail -20 $(2)/merge.log; exit 1; }
endef

# Name the kit's views that the GDS merge reads
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SRAM_LEFS := $(foreach m,fakeram_256x64 fakeram7_256x32 fakeram7_128x64,$(PLATFORM_DIR)/lef/$(m).lef)
# Take a Python with the klayout module
PYTHON ?= $(or $(PYTHON_EXE),python3)

$(eval $(call layout_stages,$(TOP),$(TOP_DIR),$(TOP_SDC),views/$(LANE).lef views/$(LANE)_ss.lib $(SRAM_VIEWS),$(SRAM_LEFS) views/$(LANE).lef,$(LANE_DIR)/final.gds))
ifndef LANE_FROZEN
$(eval $(call layout_stages,$(LANE),$(LANE_DIR),$(LANE_SDC),,,))

# Write the lane views into the build folder, one session for each corner
# The top reads the committed copies in views/, and the sign-off holds them to these.
$(LANE_VIEW_DIR)/$(LANE).lef $(LANE_VIEW_DIR)/$(LANE)_ss.lib &: $(LANE_DIR)/final.odb flow/common/views.tcl
	CORNER=SS VIEW_DIR=$(abspath $(LANE_VIEW_DIR)) $(call run_stage,$(LANE),$(LANE_DIR),$(LANE_SDC),views)
$(LANE_VIEW_DIR)/$(LANE)_tt.lib: $(LANE_DIR)/final.odb flow/common/views.tcl
	CORNER=TT VIEW_DIR=$(abspath $(LANE_VIEW_DIR)) $(call run_stage,$(LANE),$(LANE_DIR),$(LANE_SDC),views)
$(LANE_VIEW_DIR)/$(LANE)_ff.lib: $(LANE_DIR)/final.odb flow/common/views.tcl
	CORNER=FF VIEW_DIR=$(abspath $(LANE_VIEW_DIR)) $(call run_stage,$(LANE),$(LANE_DIR),$(LANE_SDC),views)

views: $(BUILT_LANE_VIEWS)

# Copy the built lane views over the committed ones, ready for a commit
update-views: $(BUILT_LANE_VIEWS)
	cp $(BUILT_LANE_VIEWS) views/
	@echo "update-views: $(words $(BUILT_LANE_VIEWS)) views copied into views/, ready for a commit"
else
# Stop on a missing file of the frozen lane partition, which only its own build makes
$(LANE_FROZEN)/%:
	@echo "$@ is missing: the lane partition is taken as built from $(LANE_FROZEN), and this build never makes it"; exit 1

views: $(BUILT_LANE_VIEWS)
endif

# Write the hand-off views of one level from its ECO output, one session for each corner
HANDOFF_DIR := $(BUILD)/handoff
define handoff_views
$(HANDOFF_DIR)/$(1)/$(1)_$(4).lib: $(2)/final.odb flow/common/handoff.tcl $(6)
	@mkdir -p $(HANDOFF_DIR)/$(1)
	DESIGN=$(1) BLOCK_DIR=$(2) SDC_FILE=$(3) CORNER=$(5) HANDOFF_DIR=$(HANDOFF_DIR)/$(1) \
	$(LAYOUT) flow/common/handoff.tcl > $(HANDOFF_DIR)/$(1)/handoff_$(4).log 2>&1 || { tail -40 $(HANDOFF_DIR)/$(1)/handoff_$(4).log; exit 1; }
	@grep "^handoff: " $(HANDOFF_DIR)/$(1)/handoff_$(4).log
endef

define handoff_level
$(call handoff_views,$(1),$(2),$(3),ss,SS,$(4))
$(call handoff_views,$(1),$(2),$(3),tt,TT,$(4))
$(call handoff_views,$(1),$(2),$(3),ff,FF,$(4))
$(HANDOFF_DIR)/$(1)/$(1).gds: $(2)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@
HANDOFF_FILES += $(foreach corner,ss tt ff,$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib) $(HANDOFF_DIR)/$(1)/$(1).gds
endef

$(eval $(call handoff_level,$(LANE),$(LANE_DIR),$(LANE_SDC)))
$(eval $(call handoff_level,$(TOP),$(TOP_DIR),$(TOP_SDC),$(SRAM_VIEWS) $(LANE_VIEWS)))

# Copy the SRAM corner views into the hand-off set
$(HANDOFF_DIR)/sram/%.lib: $(SRAM_VIEW_DIR)/%.lib
	@mkdir -p $(@D)
	cp $< $@
HANDOFF_FILES += $(patsubst $(SRAM_VIEW_DIR)/%,$(HANDOFF_DIR)/sram/%,$(SRAM_VIEWS))

handoff: $(HANDOFF_FILES) $(if $(WITH_ECO),eco-handoff grade-handoff-views lowpower-handoff-views spare-handoff-views clip-handoff-views repair-handoff-views)
	@for level in $(LANE) $(TOP); do for file in $$level.gds $$level.lef $$level.v $$level.func.sdc $$level.shift.sdc \
	  $$level\_ss.lib $$level\_tt.lib $$level\_ff.lib $$level\_ss.spef $$level\_tt.spef $$level\_ff.spef; do \
	  test -s $(HANDOFF_DIR)/$$level/$$file || { echo "handoff: missing $(HANDOFF_DIR)/$$level/$$file"; exit 1; }; \
	done; done
	@for sram in $(SRAMS); do for corner in ss tt ff; do \
	  test -s $(HANDOFF_DIR)/sram/$${sram}_$$corner.lib || { echo "handoff: missing $(HANDOFF_DIR)/sram/$${sram}_$$corner.lib"; exit 1; }; \
	done; done
	@echo "handoff: every view of $(LANE), $(TOP) and the SRAMs is in $(HANDOFF_DIR)"

# Read the hand-off views back as an integrator would
# The netlist of each corner is read before the abstract and timing model, because the model's
# wrapper takes its clock arrivals from it. Every run goes on after a failure.
READBACK_DIR ?= $(HANDOFF_DIR)/readback
READBACK_LEVELS ?= $(LANE) $(TOP)
READBACK_CORNERS ?= SS TT FF
# Partition pins that the level ties to a constant (glob patterns), which the read-back lists as
# notes. Release 1.4.2 ties the lanes' core-side resets high.
READBACK_TIED_PINS ?=
.PHONY: handoff-readback
handoff-readback:
	@mkdir -p $(READBACK_DIR)
	@status=0; for level in $(READBACK_LEVELS); do \
	  for corner in $(READBACK_CORNERS); do for run in netlist:func netlist:shift model:func; do \
	    view=$${run%:*}; mode=$${run#*:}; log=$(READBACK_DIR)/$${level}_$${view}_$${mode}_$$corner.log; \
	    echo "handoff-readback: $$view views of $$level, $$mode at $$corner"; \
	    LEVEL=$$level VIEW=$$view MODE=$$mode CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) OUT_DIR=$(READBACK_DIR) \
	      READBACK_TIED_PINS="$(READBACK_TIED_PINS)" \
	      $(LAYOUT) scripts/handoff_readback.tcl > $$log 2>&1; result=$$?; \
	    grep -E '^(FIGURE|handoff_readback: (PASS|FAIL|MISS|NOTE))' $$log | grep -v 'typical view stands in'; \
	    [ $$result -eq 0 ] && grep -q '^handoff_readback: PASS' $$log || status=1; \
	  done; done; \
	  echo "handoff-readback: GDS of $$level"; \
	  $(PYTHON) scripts/handoff_gds.py --level $$level --handoff $(HANDOFF_DIR) || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "handoff-readback: PASS"; else echo "handoff-readback: FAIL"; fi; exit $$status

# Sign off every level from a clean build
# The lane partition is built and its views written first, so that both levels' sign-off runs can
# hold the committed views, which the top reads, to the rebuilt ones. Release 1.1's ECO follows
# from release 1.0's routed top, and release 1.3 follows the grade, whose lane partition it reuses. The sign-off runs go one at a time, because each takes most of
# the machine's memory. The project's checks read the ECO output of each level of release 1.0,
# and run again in the ECO's copy on release 1.1. Release 1.3's correction pipeline also runs the
# reload strobe test beside release 1.2's.
# RELEASE=1 applies the release bars, and REPORT_RUN=NAME writes the measurement pages and the
# pictures of release 1.1 from the run
SIGNOFF_SCRIPTS := checks latency restart unit check-floorplan handoff-readback
ECO_SIGNOFF_SCRIPTS := $(SIGNOFF_SCRIPTS) $(if $(REPORT_RUN),reports picture)
SIGNOFF_FLAGS := $(if $(RELEASE),--release)
signoff:
	$(MAKE) clean
	$(MAKE) lane
	$(MAKE) views
	$(MAKE) gds
	$(MAKE) eco-gds
	$(MAKE) grade-lane
	$(MAKE) grade-views
	$(MAKE) grade-gds
	$(MAKE) lowpower-gds
	$(MAKE) spare-gds
	$(MAKE) clip-synth
	$(MAKE) clip-gds
	$(MAKE) repair-synth
	$(MAKE) repair-gds
	$(MAKE) handoff
	@status=0; for level in $(LANE) $(TOP) $(if $(WITH_ECO),$(ECO) $(GRADE_CONFIGS) $(LOWPOWER_CONFIGS) $(SPARE_CONFIGS) $(CLIP_CONFIGS) $(REPAIR_CONFIGS)); do \
	  log=$(BUILD)/signoff/$$level.log; mkdir -p $(BUILD)/signoff; \
	  echo "signoff: running signoff/$$level.toml, log $$log"; \
	  signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) > $$log 2>&1; \
	  grep -E "^(FAIL|OPEN|ERROR) |^ +(fail|error)" $$log; tail -1 $$log; \
	  tail -1 $$log | grep -q "^SIGNOFF PASS" || status=1; \
	done; \
	for target in $(SIGNOFF_SCRIPTS); do \
	  $(MAKE) --no-print-directory $$target CHECK_STAGES="final 6_route" || { echo "signoff: $$target FAILED"; status=1; }; \
	done; \
	for target in $(if $(WITH_ECO),$(ECO_SIGNOFF_SCRIPTS)); do \
	  echo "signoff: $$target of release 1.1"; \
	  $(ECO_MAKE) $$target || { echo "signoff: $$target of release 1.1 FAILED"; status=1; }; \
	done; \
	for target in $(if $(WITH_ECO),$(GRADE_SIGNOFF_SCRIPTS)); do \
	  echo "signoff: $$target of the 4.8 GS/s grade"; \
	  $(GRADE_MAKE) $$target CHECK_STAGES="final 6_route" || { echo "signoff: $$target of the 4.8 GS/s grade FAILED"; status=1; }; \
	done; \
	for target in $(if $(WITH_ECO),$(LOWPOWER_SIGNOFF_SCRIPTS)); do \
	  echo "signoff: $$target of release 1.3"; \
	  $(LOWPOWER_MAKE) $$target CHECK_STAGES="final 6_route" || { echo "signoff: $$target of release 1.3 FAILED"; status=1; }; \
	done; \
	for target in $(if $(WITH_ECO),$(SPARE_SIGNOFF_SCRIPTS)); do \
	  echo "signoff: $$target of release 1.4"; \
	  $(SPARE_MAKE) $$target CHECK_STAGES="final 6_route" || { echo "signoff: $$target of release 1.4 FAILED"; status=1; }; \
	done; \
	for target in $(if $(WITH_ECO),$(CLIP_SIGNOFF_SCRIPTS)); do \
	  echo "signoff: $$target of release 1.4.1"; \
	  $(CLIP_MAKE) $$target || { echo "signoff: $$target of release 1.4.1 FAILED"; status=1; }; \
	done; \
	for target in $(if $(WITH_ECO),$(REPAIR_SIGNOFF_SCRIPTS)); do \
	  echo "signoff: $$target of release 1.4.2"; \
	  $(REPAIR_MAKE) $$target || { echo "signoff: $$target of release 1.4.2 FAILED"; status=1; }; \
	done; \
	if [ -n "$(WITH_ECO)" ]; then \
	  $(MAKE) --no-print-directory spare-netlist || { echo "signoff: spare-netlist of release 1.4 FAILED"; status=1; }; \
	  $(MAKE) --no-print-directory clip-used-spares-check || { echo "signoff: the used spares of release 1.4.1 FAILED"; status=1; }; \
	  $(MAKE) --no-print-directory repair-used-spares-check || { echo "signoff: the used spares of release 1.4.2 FAILED"; status=1; }; \
	  $(MAKE) --no-print-directory repair-bench-variants || { echo "signoff: the repair runs of release 1.4.2 FAILED"; status=1; }; \
	fi; \
	if [ -n "$(WITH_ECO)" ]; then \
	  echo "signoff: reload strobe test of release 1.3's correction pipeline"; \
	  $(MAKE) --no-print-directory unit-reload || { echo "signoff: unit-reload of release 1.3 FAILED"; status=1; }; \
	fi; \
	if [ -n "$(WITH_ECO)" ]; then \
	  echo "signoff: standard-cell power of release 1.3"; \
	  python3 scripts/power_target.py $(BUILD)/signoff/$(LOWPOWER_CONFIGS)/report.json --limit-mw $(LOWPOWER_POWER_LIMIT_MW) \
	    || { echo "signoff: the standard-cell power of release 1.3 FAILED"; status=1; }; \
	  echo "signoff: standard-cell power of release 1.4"; \
	  python3 scripts/power_target.py $(BUILD)/signoff/$(SPARE_CONFIGS)/report.json --limit-mw $(LOWPOWER_POWER_LIMIT_MW) --share '^spare_[0-9]+_' \
	    || { echo "signoff: the standard-cell power of release 1.4 FAILED"; status=1; }; \
	  echo "signoff: standard-cell power of release 1.4.1"; \
	  python3 scripts/power_target.py $(BUILD)/signoff/$(CLIP_CONFIGS)/report.json --limit-mw $(LOWPOWER_POWER_LIMIT_MW) --share '^spare_[0-9]+_' \
	    || { echo "signoff: the standard-cell power of release 1.4.1 FAILED"; status=1; }; \
	  echo "signoff: standard-cell power of release 1.4.2"; \
	  python3 scripts/power_target.py $(BUILD)/signoff/$(REPAIR_CONFIGS)/report.json --limit-mw $(LOWPOWER_POWER_LIMIT_MW) --share '^spare_[0-9]+_' \
	    || { echo "signoff: the standard-cell power of release 1.4.2 FAILED"; status=1; }; \
	fi; \
	if [ -n "$(REPORT_RUN)" ] && [ -n "$(WITH_ECO)" ]; then \
	  cp $(ECO_TREE)/runs/$(TOP)_layout.png runs/ && $(MAKE) --no-print-directory eco-picture || status=1; \
	  $(GRADE_MAKE) picture && cp $(GRADE_TREE)/runs/$(TOP)_layout.png runs/$(TOP)_$(GRADE)_layout.png || status=1; \
	  $(LOWPOWER_MAKE) picture && cp $(LOWPOWER_TREE)/runs/$(TOP)_layout.png runs/$(TOP)_$(GRADE)_lp_layout.png || status=1; \
	  $(SPARE_MAKE) picture cluster-picture && cp $(SPARE_TREE)/runs/$(TOP)_layout.png runs/$(TOP)_$(GRADE)_spare_layout.png \
	    && cp $(SPARE_TREE)/runs/$(TOP)_spares.png runs/$(TOP)_$(GRADE)_spare_clusters.png || status=1; \
	  $(MAKE) --no-print-directory clip-picture repair-picture || status=1; \
	fi; \
	if [ -n "$(WITH_ECO)" ]; then \
	  $(MAKE) --no-print-directory release-compare || { echo "signoff: release-compare FAILED"; status=1; }; \
	fi; \
	if [ $$status -eq 0 ]; then echo "signoff: PASS"; else echo "signoff: FAIL"; fi; exit $$status

# Release 1.1: a functional ECO on release 1.0's routed top
# Release 1.0's sources and scripts stay as they are. make copies the sources into the ECO's
# folder, applies the patches in eco/ in order and writes the copy's test cases from its patched
# model. The copy links to the project's scripts, and its build folder links back to the lane
# build, the SRAM views and the ECO's own folder, so that the project's scripts run in the copy on
# the patched RTL and the ECO's layout. A patch may touch the copied folders alone, since a change
# to a linked one would reach the project itself.
ECO := $(TOP)_eco
ECO_DIR := $(BUILD)/$(ECO)
ECO_TREE := $(ECO_DIR)/tree
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_COPY := rtl tb tests model
ECO_LINK := Makefile design.json scripts flow constraints tools views signoff
ECO_COPY_FILES = $(shell find $(ECO_COPY) -type f -not -name '*.pyc' | sort)

$(ECO_DIR)/tree.sum: FORCE
	$(call stamp,$(ECO_PATCHES) $(ECO_COPY_FILES),$(ECO_PATCHES))

$(ECO_TREE)/applied: $(ECO_DIR)/tree.sum
	@rm -rf $(ECO_TREE) && mkdir -p $(ECO_TREE)/build $(ECO_TREE)/runs
	@cp -r $(ECO_COPY) $(ECO_TREE)/
	@for item in $(ECO_LINK); do ln -s $(CURDIR)/$$item $(ECO_TREE)/$$item; done
	@find $(ECO_TREE) -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  for folder in $$(sed -n 's|^+++ b/\([^/]*\)/.*|\1|p' $$patch | sort -u); do \
	    case " $(ECO_COPY) " in *" $$folder "*) ;; *) echo "eco: FAIL $$patch changes $$folder, which the copy links"; exit 1;; esac; \
	  done; \
	  patch -p1 -s -d $(ECO_TREE) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@cd $(ECO_TREE) && python3 tests/cases/generate.py > build/cases.log 2>&1 || { tail -20 build/cases.log; exit 1; }
	@ln -s ../../../$(LANE) $(ECO_TREE)/build/$(LANE)
	@ln -s ../../../views $(ECO_TREE)/build/views
	@ln -s ../.. $(ECO_TREE)/build/$(TOP)
	@echo "$(ECO_PATCHES)" > $@
	@echo "eco: $(words $(ECO_PATCHES)) patches applied to the copy in $(ECO_TREE)"

eco-tree: $(ECO_TREE)/applied

# Synthesize the patched copy as release 1.0's top was synthesized
$(ECO_DIR)/synth.sum: $(ECO_TREE)/applied $(SRAM_VIEWS) FORCE
	$(call stamp,$$(ls $(ECO_TREE)/rtl/*.sv) $(TOP_SDC) tools/synth.tcl views/$(LANE)_ss.lib $(SRAM_LIBS),$(DIFFERENTIATOR_TAPS) $(SS_LIBS) $(DONT_USE_CELLS))

$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.sum
	DESIGN=$(TOP) BLOCK_DIR=$(ECO_DIR) RTL_FILES="$$(ls $(ECO_TREE)/rtl/*.sv)" SDC_FILE=$(TOP_SDC) \
	SYNTH_LIBS="$(SS_LIBS) $(SRAM_LIBS) views/$(LANE)_ss.lib" \
	SYNTH_PARAMETERS="DIFFERENTIATOR_TAPS $(DIFFERENTIATOR_TAPS)" SYNTH_BLACKBOXES="$(LANE)" \
	$(SYNTHESIZE) > $(ECO_DIR)/synth.log 2>&1 || { tail -30 $(ECO_DIR)/synth.log; exit 1; }

eco-synth: $(ECO_DIR)/synth.v

# Patch release 1.0's routed top with the changed logic
$(ECO_DIR)/eco.sum: FORCE
	$(call stamp,flow/kolding_cal/functional_eco.tcl scripts/eco_cone.py flow/common/eco_cells.tcl flow/common/setup.tcl flow/$(TOP)/setup.tcl $(TOP_SDC) $(TOP_SDC:.func.sdc=.shift.sdc),)

$(ECO_DIR)/final.odb: $(TOP_DIR)/final.odb $(ECO_DIR)/synth.v $(ECO_DIR)/eco.sum
	START_DB=$(abspath $(TOP_DIR)/final.odb) ECO_NETLIST=$(abspath $(ECO_DIR)/synth.v) \
	$(call run_stage,$(TOP),$(ECO_DIR),$(TOP_SDC),functional_eco,flow/$(TOP)/functional_eco.tcl)
	@grep "^functional_eco: " $(ECO_DIR)/functional_eco.log

$(ECO_DIR)/final.def $(ECO_DIR)/final.v: $(ECO_DIR)/final.odb
	@test -s $@ || { echo "$@ is missing, though the ECO stage writes it"; exit 1; }

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def flow/common/merge_gds.py $(LANE_DIR)/final.gds
	MERGE_LEFS="$(KIT_LEFS) $(SRAM_LEFS) views/$(LANE).lef" MERGE_GDS="$(KIT_GDS) $(LANE_DIR)/final.gds" \
	$(PYTHON) flow/common/merge_gds.py $(ECO_DIR)/final.def $@ > $(ECO_DIR)/merge.log 2>&1 || { tail -20 $(ECO_DIR)/merge.log; exit 1; }

eco-route: $(ECO_DIR)/final.odb
eco-gds: $(ECO_DIR)/final.gds

# Draw the region that the ECO changed, with the added cells highlighted
.PHONY: eco-picture
runs/$(ECO)_region.png: $(ECO_DIR)/final.def scripts/region_picture.tcl
	PICTURE_DEF=$(ECO_DIR)/final.def PICTURE_FILE=$(ECO_DIR)/region_large.png REGION_CELLS=$(ECO_DIR)/reports/added_cells.txt \
	PICTURE_LEFS="$(SRAM_LEFS) views/$(LANE).lef" \
	QT_QPA_PLATFORM=offscreen $(VIEWER) -gui scripts/region_picture.tcl > $(ECO_DIR)/picture.log 2>&1 || { tail -20 $(ECO_DIR)/picture.log; exit 1; }
	@grep "^region_picture: " $(ECO_DIR)/picture.log
	convert $(ECO_DIR)/region_large.png -resize 600x600 -colors 64 $@

eco-picture: runs/$(ECO)_region.png

# Run the project's scripts in the copy, on the patched RTL and the ECO's layout
# The layouts that the copy's build folder links to are made here, so the copy never remakes them.
ECO_HANDOFF_DIR := $(abspath $(BUILD))/handoff-1.1
ECO_KEEP := $(foreach level,$(TOP) $(LANE),$(foreach file,final.odb final.def final.v final.gds synth.v,-o build/$(level)/$(file)))
ECO_MAKE = $(MAKE) -C $(ECO_TREE) --no-print-directory $(ECO_KEEP) WITH_ECO= THREADS=$(THREADS) \
  HANDOFF_DIR=$(ECO_HANDOFF_DIR) CHECK_STAGES=final CHECK_DB=build/$(TOP)/final.odb \
  REPORT_OUT=$(CURDIR)/doc/measurements REPORT_COMMIT=$(REPORT_COMMIT) REPORT_RUN=$(REPORT_RUN)

# Write release 1.1's hand-off views, and hold its top's LEF to release 1.0's
eco-handoff: $(ECO_DIR)/final.gds $(HANDOFF_DIR)/$(TOP)/$(TOP)_ss.lib
	$(ECO_MAKE) handoff
	@cmp -s $(HANDOFF_DIR)/$(TOP)/$(TOP).lef $(ECO_HANDOFF_DIR)/$(TOP)/$(TOP).lef \
	  && echo "eco-handoff: the LEF of $(TOP) in release 1.1 equals release 1.0's" \
	  || { echo "eco-handoff: FAIL the LEF of $(TOP) in release 1.1 differs from release 1.0's"; \
	       diff $(HANDOFF_DIR)/$(TOP)/$(TOP).lef $(ECO_HANDOFF_DIR)/$(TOP)/$(TOP).lef | head -20; exit 1; }

eco-scripts:
	@status=0; for target in $(ECO_SIGNOFF_SCRIPTS); do \
	  $(ECO_MAKE) $$target || { echo "eco-scripts: $$target FAILED"; status=1; }; \
	done; exit $$status

# Draw the top's routed layout
runs/$(TOP)_layout.png: $(TOP_DIR)/final.def scripts/picture.tcl
	PICTURE_DEF=$(TOP_DIR)/final.def PICTURE_FILE=$(TOP_DIR)/layout_large.png \
	PICTURE_LEFS="$(foreach m,fakeram_256x64 fakeram7_256x32 fakeram7_128x64,$(PLATFORM_DIR)/lef/$(m).lef) views/$(LANE).lef" \
	QT_QPA_PLATFORM=offscreen $(VIEWER) scripts/picture.tcl > $(TOP_DIR)/picture.log 2>&1 || { tail -20 $(TOP_DIR)/picture.log; exit 1; }
	convert $(TOP_DIR)/layout_large.png -resize 600x600 -colors 64 $@

picture: runs/$(TOP)_layout.png

# Draw the top with its spare cells highlighted, for a release that has them
runs/$(TOP)_spares.png: $(TOP_DIR)/final.def scripts/region_picture.tcl
	sed -n '/^COMPONENTS/,/^END COMPONENTS/s/^ *- \(spare_[0-9]*_[a-z0-9]*\) .*/\1/p' $(TOP_DIR)/final.def > $(TOP_DIR)/spare_cells.txt
	PICTURE_DEF=$(TOP_DIR)/final.def PICTURE_FILE=$(TOP_DIR)/spares_large.png REGION_CELLS=$(TOP_DIR)/spare_cells.txt \
	PICTURE_LEFS="$(foreach m,fakeram_256x64 fakeram7_256x32 fakeram7_128x64,$(PLATFORM_DIR)/lef/$(m).lef) views/$(LANE).lef" \
	QT_QPA_PLATFORM=offscreen $(VIEWER) -gui scripts/region_picture.tcl > $(TOP_DIR)/spare_picture.log 2>&1 || { tail -20 $(TOP_DIR)/spare_picture.log; exit 1; }
	@grep "^region_picture: " $(TOP_DIR)/spare_picture.log
	convert $(TOP_DIR)/spares_large.png -resize 400x400 -colors 64 $@

cluster-picture: runs/$(TOP)_spares.png

# Take the top through placement from the committed lane views, for continuous integration
ci-place: $(TOP_DIR)/4_place.odb

floorplan: $(TOP_DIR)/2_floorplan.odb
power: $(TOP_DIR)/3_power.odb
place: $(TOP_DIR)/4_place.odb
cts: $(TOP_DIR)/5_cts.odb
route: $(TOP_DIR)/6_route.odb
eco: $(TOP_DIR)/final.odb
gds: $(TOP_DIR)/final.gds $(LANE_DIR)/final.gds
lane: $(LANE_DIR)/final.gds

# Release 1.2: the 4.8 GS/s grade
# The grade is release 1.1's function at 1.2 GHz core and 600 MHz lane clocks. make copies the
# sources into the grade's folder and applies the ECO's patches and then the grade's, which may
# change the RTL alone. The copy links to the project's scripts and takes the grade's own
# constraints, flow settings and lane views from grade/, so that the whole flow and every project
# script run there unchanged at the grade's clocks. Its build folder lies beside the copy, so that
# a new copy keeps the layouts, whose stages rerun by content as everywhere else.
GRADE := 4800
GRADE_DIR := $(BUILD)/grade
GRADE_TREE := $(GRADE_DIR)/tree
GRADE_PATCHES ?= $(sort $(wildcard grade/patches/*.patch))
GRADE_LINK := Makefile design.json designs scripts tools signoff
GRADE_OWN := constraints views
GRADE_LEVELS := $(TOP) $(LANE)
# Synthesis of the grade may take these thresholds
GRADE_SYNTH_VTS ?= LVT RVT
# Run the project's simulations at the grade's period, as the sign-off runs the bench
# The testbench runs 0.833 ns exactly, and the lane clocks at twice that period.
GRADE_BENCH_PERIOD_NS ?= 0.833

$(GRADE_DIR)/tree.sum: FORCE
	$(call stamp,$(ECO_PATCHES) $(GRADE_PATCHES) $(ECO_COPY_FILES),$(ECO_PATCHES) $(GRADE_PATCHES))

$(GRADE_TREE)/applied: $(GRADE_DIR)/tree.sum
	@rm -rf $(GRADE_TREE) && mkdir -p $(GRADE_TREE)/runs $(GRADE_TREE)/flow $(GRADE_DIR)/build
	@cp -r $(ECO_COPY) $(GRADE_TREE)/
	@for item in $(GRADE_LINK); do ln -s $(CURDIR)/$$item $(GRADE_TREE)/$$item; done
	@for item in $(GRADE_OWN); do ln -s $(CURDIR)/grade/$$item $(GRADE_TREE)/$$item; done
	@ln -s $(CURDIR)/flow/common $(GRADE_TREE)/flow/common
	@for level in $(GRADE_LEVELS); do ln -s $(CURDIR)/grade/flow/$$level $(GRADE_TREE)/flow/$$level; done
	@ln -s ../build $(GRADE_TREE)/build
	@find $(GRADE_TREE) -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(ECO_PATCHES) $(GRADE_PATCHES); do \
	  echo "grade: applying $$patch"; \
	  allowed="$(ECO_COPY)"; case $$patch in grade/*) allowed=rtl;; esac; \
	  for folder in $$(sed -n 's|^+++ b/\([^/]*\)/.*|\1|p' $$patch | sort -u); do \
	    case " $$allowed " in *" $$folder "*) ;; *) echo "grade: FAIL $$patch changes $$folder, which it may not"; exit 1;; esac; \
	  done; \
	  patch -p1 -s -d $(GRADE_TREE) < $$patch || { echo "grade: $$patch does not apply"; exit 1; }; \
	done
	@cd $(GRADE_TREE) && python3 tests/cases/generate.py > build/cases.log 2>&1 || { tail -20 build/cases.log; exit 1; }
	@echo "$(ECO_PATCHES) $(GRADE_PATCHES)" > $@
	@echo "grade: $(words $(ECO_PATCHES) $(GRADE_PATCHES)) patches applied to the copy in $(GRADE_TREE)"

grade-tree: $(GRADE_TREE)/applied

# Run any target of the project in the grade's copy, such as grade-gds, grade-handoff or grade-checks
GRADE_HANDOFF_DIR := $(abspath $(BUILD))/handoff-1.2
GRADE_MAKE = $(MAKE) -C $(GRADE_TREE) --no-print-directory WITH_ECO= THREADS=$(THREADS) \
  SYNTH_VTS="$(GRADE_SYNTH_VTS)" BENCH_PERIOD_NS=$(GRADE_BENCH_PERIOD_NS) HANDOFF_DIR=$(GRADE_HANDOFF_DIR) \
  LANE_PIN_PLAN=$(CURDIR)/views/$(LANE).lef
grade-%: $(GRADE_TREE)/applied FORCE
	$(GRADE_MAKE) $*

# Sign off both levels of the grade, and run every project script on them
GRADE_CONFIGS := $(LANE)_$(GRADE) $(TOP)_$(GRADE)
GRADE_SIGNOFF_SCRIPTS := $(SIGNOFF_SCRIPTS)

# Write the grade's hand-off views, and hold both abstracts to release 1.1's
# The grade keeps release 1.1's outline, pins and macro places, so integration takes no new LEF.
.PHONY: grade-handoff-views release-compare grade-pin-plan
grade-handoff-views: $(GRADE_TREE)/applied eco-handoff
	$(GRADE_MAKE) handoff
	@for level in $(TOP) $(LANE); do \
	  cmp -s $(ECO_HANDOFF_DIR)/$$level/$$level.lef $(GRADE_HANDOFF_DIR)/$$level/$$level.lef \
	    && echo "grade-handoff-views: the LEF of $$level in the 4.8 GS/s grade equals release 1.1's" \
	    || { echo "grade-handoff-views: FAIL the LEF of $$level in the 4.8 GS/s grade differs from release 1.1's"; \
	         diff $(ECO_HANDOFF_DIR)/$$level/$$level.lef $(GRADE_HANDOFF_DIR)/$$level/$$level.lef | head -20; exit 1; }; \
	done

# Write the grade's top pin plan from release 1.1's abstract
grade-pin-plan: eco-handoff
	python3 scripts/pin_plan.py $(ECO_HANDOFF_DIR)/$(TOP)/$(TOP).lef --macro $(TOP) \
	  --source "release 1.1's hand-off abstract (make grade-pin-plan)" > grade/flow/$(TOP)/pin_plan.tcl

# Hold the outputs of releases 1.0 to 1.4.1 to those of run r35
release-compare:
	python3 scripts/release_digests.py compare --build $(BUILD) --against runs/r35_digests.txt --releases 1.0 1.1 1.2 1.3 1.4 1.4.1

# Release 1.3: the 4.8 GS/s grade at lower power
# Release 1.3 is the grade with clock gates, a clock tree built for them and power recovery after
# routing. make copies the sources as for the grade and applies the ECO's patches, the grade's and
# then release 1.3's, which may change the RTL alone. The copy takes the grade's constraints, views
# and lane settings, and its own top settings from lowpower/. It reuses the grade's lane partition
# as built: the copy's patched RTL would change the lane's synthesis stamp and so rebuild it, so the
# copy runs with LANE_FROZEN and never makes a lane file. A patch may not touch the lane's sources.
LOWPOWER_DIR := $(BUILD)/lowpower
LOWPOWER_TREE := $(LOWPOWER_DIR)/tree
LOWPOWER_PATCHES ?= $(sort $(wildcard lowpower/patches/*.patch))
LOWPOWER_LINK := Makefile design.json designs scripts tools signoff
LOWPOWER_LANE := $(abspath $(GRADE_DIR)/build/$(LANE))
LOWPOWER_LANE_RTL := rtl/$(LANE).sv rtl/sync_cell.sv rtl/reset_sync.sv

$(LOWPOWER_DIR)/tree.sum: FORCE
	$(call stamp,$(ECO_PATCHES) $(GRADE_PATCHES) $(LOWPOWER_PATCHES) $(ECO_COPY_FILES),$(ECO_PATCHES) $(GRADE_PATCHES) $(LOWPOWER_PATCHES))

$(LOWPOWER_TREE)/applied: $(LOWPOWER_DIR)/tree.sum
	@rm -rf $(LOWPOWER_TREE) && mkdir -p $(LOWPOWER_TREE)/runs $(LOWPOWER_TREE)/flow $(LOWPOWER_DIR)/build
	@cp -r $(ECO_COPY) $(LOWPOWER_TREE)/
	@for item in $(LOWPOWER_LINK); do ln -s $(CURDIR)/$$item $(LOWPOWER_TREE)/$$item; done
	@for item in $(GRADE_OWN); do ln -s $(CURDIR)/grade/$$item $(LOWPOWER_TREE)/$$item; done
	@ln -s $(CURDIR)/flow/common $(LOWPOWER_TREE)/flow/common
	@ln -s $(CURDIR)/lowpower/flow/$(TOP) $(LOWPOWER_TREE)/flow/$(TOP)
	@ln -s $(CURDIR)/grade/flow/$(LANE) $(LOWPOWER_TREE)/flow/$(LANE)
	@ln -s ../build $(LOWPOWER_TREE)/build
	@find $(LOWPOWER_TREE) -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(ECO_PATCHES) $(GRADE_PATCHES) $(LOWPOWER_PATCHES); do \
	  echo "lowpower: applying $$patch"; \
	  allowed="$(ECO_COPY)"; case $$patch in grade/*|lowpower/*) allowed=rtl;; esac; \
	  for folder in $$(sed -n 's|^+++ b/\([^/]*\)/.*|\1|p' $$patch | sort -u); do \
	    case " $$allowed " in *" $$folder "*) ;; *) echo "lowpower: FAIL $$patch changes $$folder, which it may not"; exit 1;; esac; \
	  done; \
	  case $$patch in lowpower/*) \
	    for file in $$(sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $$patch | sort -u); do \
	      case " $(LOWPOWER_LANE_RTL) " in *" $$file "*) echo "lowpower: FAIL $$patch changes $$file, a source of the reused lane partition"; exit 1;; esac; \
	    done;; \
	  esac; \
	  patch -p1 -s -d $(LOWPOWER_TREE) < $$patch || { echo "lowpower: $$patch does not apply"; exit 1; }; \
	done
	@cd $(LOWPOWER_TREE) && python3 tests/cases/generate.py > build/cases.log 2>&1 || { tail -20 build/cases.log; exit 1; }
	@echo "$(ECO_PATCHES) $(GRADE_PATCHES) $(LOWPOWER_PATCHES)" > $@
	@echo "lowpower: $(words $(ECO_PATCHES) $(GRADE_PATCHES) $(LOWPOWER_PATCHES)) patches applied to the copy in $(LOWPOWER_TREE), $(words $(LOWPOWER_PATCHES)) of them release 1.3's"

lowpower-tree: $(LOWPOWER_TREE)/applied

# Run any target of the project in release 1.3's copy, at the grade's clocks and synthesis settings
LOWPOWER_HANDOFF_DIR := $(abspath $(BUILD))/handoff-1.3
LOWPOWER_MAKE = $(MAKE) -C $(LOWPOWER_TREE) --no-print-directory WITH_ECO= THREADS=$(THREADS) \
  SYNTH_VTS="$(GRADE_SYNTH_VTS)" BENCH_PERIOD_NS=$(GRADE_BENCH_PERIOD_NS) HANDOFF_DIR=$(LOWPOWER_HANDOFF_DIR) \
  LANE_FROZEN=$(LOWPOWER_LANE) XPROP_GATE_CHECK=1 LOCKSTEP_LISTED=scan_hold \
  EQUIV_RELEASE_GOLDEN_RTL=$(CURDIR)/$(GRADE_TREE)/rtl
lowpower-%: $(LOWPOWER_TREE)/applied FORCE
	$(LOWPOWER_MAKE) $*

LOWPOWER_CONFIGS := $(TOP)_$(GRADE)_lp
# Release 1.3's standard-cell power target: 90% of release 1.2's 47.57 mW (run r22 at 0b90ede)
LOWPOWER_POWER_LIMIT_MW := 42.81
LOWPOWER_SIGNOFF_SCRIPTS := $(SIGNOFF_SCRIPTS) lockstep equiv-rtl-release

# Write release 1.3's hand-off views, and hold both abstracts to release 1.2's
.PHONY: lowpower-tree lowpower-handoff-views
lowpower-handoff-views: $(LOWPOWER_TREE)/applied grade-handoff-views
	$(LOWPOWER_MAKE) handoff
	@for level in $(TOP) $(LANE); do \
	  cmp -s $(GRADE_HANDOFF_DIR)/$$level/$$level.lef $(LOWPOWER_HANDOFF_DIR)/$$level/$$level.lef \
	    && echo "lowpower-handoff-views: the LEF of $$level in release 1.3 equals release 1.2's" \
	    || { echo "lowpower-handoff-views: FAIL the LEF of $$level in release 1.3 differs from release 1.2's"; \
	         diff $(GRADE_HANDOFF_DIR)/$$level/$$level.lef $(LOWPOWER_HANDOFF_DIR)/$$level/$$level.lef | head -20; exit 1; }; \
	done

# Release 1.4: release 1.3 with spare cells
# Release 1.4 is built in a copy made as release 1.3's, from the same patches, so its RTL and netlist
# are release 1.3's. Its top settings come from spare/, which adds the spare-cell clusters after
# global placement and keeps them through every later step. It reuses the grade's lane partition
# as built, as release 1.3 does.
SPARE_DIR := $(BUILD)/spare
SPARE_TREE := $(SPARE_DIR)/tree

$(SPARE_DIR)/tree.sum: FORCE
	$(call stamp,$(ECO_PATCHES) $(GRADE_PATCHES) $(LOWPOWER_PATCHES) $(ECO_COPY_FILES),$(ECO_PATCHES) $(GRADE_PATCHES) $(LOWPOWER_PATCHES))

$(SPARE_TREE)/applied: $(SPARE_DIR)/tree.sum
	@rm -rf $(SPARE_TREE) && mkdir -p $(SPARE_TREE)/runs $(SPARE_TREE)/flow $(SPARE_DIR)/build
	@cp -r $(ECO_COPY) $(SPARE_TREE)/
	@for item in $(LOWPOWER_LINK); do ln -s $(CURDIR)/$$item $(SPARE_TREE)/$$item; done
	@for item in $(GRADE_OWN); do ln -s $(CURDIR)/grade/$$item $(SPARE_TREE)/$$item; done
	@ln -s $(CURDIR)/flow/common $(SPARE_TREE)/flow/common
	@ln -s $(CURDIR)/spare/flow/$(TOP) $(SPARE_TREE)/flow/$(TOP)
	@ln -s $(CURDIR)/grade/flow/$(LANE) $(SPARE_TREE)/flow/$(LANE)
	@ln -s ../build $(SPARE_TREE)/build
	@find $(SPARE_TREE) -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(ECO_PATCHES) $(GRADE_PATCHES) $(LOWPOWER_PATCHES); do \
	  patch -p1 -s -d $(SPARE_TREE) < $$patch || { echo "spare: $$patch does not apply"; exit 1; }; \
	done
	@cd $(SPARE_TREE) && python3 tests/cases/generate.py > build/cases.log 2>&1 || { tail -20 build/cases.log; exit 1; }
	@echo "$(ECO_PATCHES) $(GRADE_PATCHES) $(LOWPOWER_PATCHES)" > $@
	@echo "spare: release 1.3's $(words $(ECO_PATCHES) $(GRADE_PATCHES) $(LOWPOWER_PATCHES)) patches applied to the copy in $(SPARE_TREE)"

spare-tree: $(SPARE_TREE)/applied

# Run any target of the project in release 1.4's copy, with release 1.3's settings and the spare checks
SPARE_HANDOFF_DIR := $(abspath $(BUILD))/handoff-1.4
SPARE_MAKE = $(MAKE) -C $(SPARE_TREE) --no-print-directory WITH_ECO= THREADS=$(THREADS) \
  SYNTH_VTS="$(GRADE_SYNTH_VTS)" BENCH_PERIOD_NS=$(GRADE_BENCH_PERIOD_NS) HANDOFF_DIR=$(SPARE_HANDOFF_DIR) \
  LANE_FROZEN=$(LOWPOWER_LANE) XPROP_GATE_CHECK=1 LOCKSTEP_LISTED=scan_hold SPARE_CHECKS=1 \
  EQUIV_RELEASE_GOLDEN_RTL=$(CURDIR)/$(GRADE_TREE)/rtl
spare-%: $(SPARE_TREE)/applied FORCE
	$(SPARE_MAKE) $*

SPARE_CONFIGS := $(TOP)_$(GRADE)_spare
SPARE_SIGNOFF_SCRIPTS := $(LOWPOWER_SIGNOFF_SCRIPTS)

# Hold release 1.4's netlist to release 1.3's, and its abstracts to release 1.3's
.PHONY: spare-tree spare-handoff-views spare-netlist
spare-netlist: $(SPARE_TREE)/applied
	$(LOWPOWER_MAKE) synth
	$(SPARE_MAKE) synth
	@cmp -s $(LOWPOWER_DIR)/build/$(TOP)/synth.v $(SPARE_DIR)/build/$(TOP)/synth.v \
	  && echo "spare-netlist: the synthesized netlist of release 1.4 equals release 1.3's" \
	  || { echo "spare-netlist: FAIL the synthesized netlist of release 1.4 differs from release 1.3's"; exit 1; }

spare-handoff-views: $(SPARE_TREE)/applied lowpower-handoff-views
	$(SPARE_MAKE) handoff
	@for level in $(TOP) $(LANE); do \
	  cmp -s $(LOWPOWER_HANDOFF_DIR)/$$level/$$level.lef $(SPARE_HANDOFF_DIR)/$$level/$$level.lef \
	    && echo "spare-handoff-views: the LEF of $$level in release 1.4 equals release 1.3's" \
	    || { echo "spare-handoff-views: FAIL the LEF of $$level in release 1.4 differs from release 1.3's"; \
	         diff $(LOWPOWER_HANDOFF_DIR)/$$level/$$level.lef $(SPARE_HANDOFF_DIR)/$$level/$$level.lef | head -20; exit 1; }; \
	done

# Release 1.4.1: the output clipped flag, a metal-only fix on release 1.4's routed top
# make copies release 1.4's sources with the project's documents, applies release 1.3's patches and
# then the fix's one patch, which may change the RTL, the model, the testbench and the interface
# specification. The copy takes release 1.4's settings, and its build folder links its top to the
# fix's own folder, so that synthesis of the copy writes the netlist there and the project's
# scripts read the fix's layout. The round itself runs on release 1.4's routed top, with the copy
# as its project, and never lays the top out again.
CLIP_DIR := $(BUILD)/clip
CLIP_TREE := $(CLIP_DIR)/tree
CLIP_PATCH := eco/release_1_4_1/output_clipped.patch
CLIP_COPY := $(ECO_COPY) doc
CLIP_START := $(SPARE_DIR)/build/$(TOP)

$(CLIP_DIR)/tree.sum: FORCE
	$(call stamp,$(ECO_PATCHES) $(GRADE_PATCHES) $(LOWPOWER_PATCHES) $(CLIP_PATCH) $(ECO_COPY_FILES) $(shell find doc -type f | sort),$(CLIP_PATCH))

$(CLIP_TREE)/applied: $(CLIP_DIR)/tree.sum
	@rm -rf $(CLIP_TREE) && mkdir -p $(CLIP_TREE)/runs $(CLIP_TREE)/flow $(CLIP_TREE)/build
	@cp -r $(CLIP_COPY) $(CLIP_TREE)/
	@for item in $(LOWPOWER_LINK); do ln -s $(CURDIR)/$$item $(CLIP_TREE)/$$item; done
	@for item in $(GRADE_OWN); do ln -s $(CURDIR)/grade/$$item $(CLIP_TREE)/$$item; done
	@ln -s $(CURDIR)/flow/common $(CLIP_TREE)/flow/common
	@ln -s $(CURDIR)/spare/flow/$(TOP) $(CLIP_TREE)/flow/$(TOP)
	@ln -s $(CURDIR)/grade/flow/$(LANE) $(CLIP_TREE)/flow/$(LANE)
	@find $(CLIP_TREE) -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(ECO_PATCHES) $(GRADE_PATCHES) $(LOWPOWER_PATCHES); do \
	  patch -p1 -s -d $(CLIP_TREE) < $$patch || { echo "clip: $$patch does not apply"; exit 1; }; \
	done
	@for folder in $$(sed -n 's|^+++ b/\([^/]*\)/.*|\1|p' $(CLIP_PATCH) | sort -u); do \
	  case " $(CLIP_COPY) " in *" $$folder "*) ;; *) echo "clip: FAIL $(CLIP_PATCH) changes $$folder, which the copy links"; exit 1;; esac; \
	done
	@for file in $$(sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(CLIP_PATCH) | sort -u); do \
	  case " $(LOWPOWER_LANE_RTL) " in *" $$file "*) echo "clip: FAIL $(CLIP_PATCH) changes $$file, a source of the reused lane partition"; exit 1;; esac; \
	done
	@patch -p1 -s -d $(CLIP_TREE) < $(CLIP_PATCH) || { echo "clip: $(CLIP_PATCH) does not apply"; exit 1; }
	@cd $(CLIP_TREE) && python3 tests/cases/generate.py > $(abspath $(CLIP_DIR))/cases.log 2>&1 || { tail -20 $(CLIP_DIR)/cases.log; exit 1; }
	@ln -s ../.. $(CLIP_TREE)/build/$(TOP)
	@ln -s $(abspath $(SPARE_DIR))/build/views $(CLIP_TREE)/build/views
	@echo "$(ECO_PATCHES) $(GRADE_PATCHES) $(LOWPOWER_PATCHES) $(CLIP_PATCH)" > $@
	@echo "clip: release 1.3's $(words $(ECO_PATCHES) $(GRADE_PATCHES) $(LOWPOWER_PATCHES)) patches and $(CLIP_PATCH) applied to the copy in $(CLIP_TREE)"

.PHONY: clip-tree clip-taps clip-synth clip-round clip-gds
clip-tree: $(CLIP_TREE)/applied

# Run any target of the project in release 1.4.1's copy, with release 1.4's settings, on the fix's layout
# The copy's top layout files are the round's, so the copy never remakes them.
CLIP_HANDOFF_DIR := $(abspath $(BUILD))/handoff-1.4.1
CLIP_KEEP := $(foreach stage,2_floorplan 3_power 4_place 5_cts 6_route,-o build/$(TOP)/$(stage).odb) \
  $(foreach file,final.odb final.def final.v,-o build/$(TOP)/$(file))
CLIP_MAKE = $(MAKE) -C $(CLIP_TREE) --no-print-directory $(CLIP_KEEP) WITH_ECO= THREADS=$(THREADS) \
  SYNTH_VTS="$(GRADE_SYNTH_VTS)" BENCH_PERIOD_NS=$(GRADE_BENCH_PERIOD_NS) HANDOFF_DIR=$(CLIP_HANDOFF_DIR) \
  LANE_FROZEN=$(LOWPOWER_LANE) XPROP_GATE_CHECK=1 LOCKSTEP_LISTED= SPARE_CHECKS=1 \
  CHECK_STAGES=final CHECK_DB=build/$(TOP)/final.odb \
  LOCKSTEP_REFERENCE=$(abspath $(SPARE_TREE))/rtl LOCKSTEP_EXTRA_RUNS=bench_clip LOCKSTEP_PLUSARGS=+lockstep_response_transfers \
  SPARE_USED=$(CURDIR)/clip/used_spares.txt
clip-%: $(CLIP_TREE)/applied FORCE
	$(CLIP_MAKE) $*

# Synthesize the patched copy as release 1.4 was synthesized
$(CLIP_DIR)/synth.v: $(CLIP_TREE)/applied FORCE
	$(CLIP_MAKE) synth
clip-synth: $(CLIP_DIR)/synth.v

# Map the changed cones onto the spare cells' types
$(CLIP_DIR)/cones.sum: FORCE
	$(call stamp,clip/cones.v clip/cones.sdc tools/synth_cones.tcl,$(CLIP_CONE_CELLS))

$(CLIP_DIR)/cones_mapped.v: $(CLIP_DIR)/cones.sum
	CONE_RTL=clip/cones.v CONE_SDC=clip/cones.sdc CONE_OUT=$@ CONE_CELLS="$(CLIP_CONE_CELLS)" \
	  CONE_LIBS="$(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_LVT_SS_nldm_2*.lib.gz))" \
	  $(SYNTHESIZE_CONES) > $(CLIP_DIR)/cones.log 2>&1 || { tail -20 $(CLIP_DIR)/cones.log; exit 1; }
	@grep "^cones: " $(CLIP_DIR)/cones.log

# Prove the taps that the round names on release 1.4's final netlist
# The table is written by the script's search mode on that netlist, and the round reads it.
$(CLIP_DIR)/taps.sum: FORCE
	$(call stamp,clip/taps.txt scripts/clip_taps.py $(CLIP_START)/final.v,)

$(CLIP_DIR)/taps_proved.txt: $(CLIP_DIR)/taps.sum
	rm -rf $(CLIP_DIR)/tap_proofs
	python3 scripts/clip_taps.py --netlist $(CLIP_START)/final.v --def $(CLIP_START)/final.def --prove clip/taps.txt \
	  --out $@ --work $(CLIP_DIR)/tap_proofs --jobs 4 > $(CLIP_DIR)/taps.log 2>&1 || { tail -20 $(CLIP_DIR)/taps.log; exit 1; }
	@tail -1 $(CLIP_DIR)/taps.log

clip-taps: $(CLIP_DIR)/taps_proved.txt

# Make the fix in the metal and via layers of release 1.4's routed top
$(CLIP_DIR)/round.sum: FORCE
	$(call stamp,clip/round.tcl clip/settings.tcl clip/taps.txt flow/common/setup.tcl flow/common/eco_cells.tcl spare/flow/$(TOP)/setup.tcl grade/constraints/$(TOP).func.sdc grade/constraints/$(TOP).shift.sdc,)

$(CLIP_DIR)/final.odb: $(CLIP_START)/final.odb $(CLIP_DIR)/cones_mapped.v $(CLIP_DIR)/round.sum $(CLIP_DIR)/taps_proved.txt
	START_DB=$(abspath $(CLIP_START)/final.odb) CONES=$(abspath $(CLIP_DIR)/cones_mapped.v) \
	PROJECT_DIR=$(abspath $(CLIP_TREE)) SRAM_VIEW_DIR=$(abspath $(SPARE_DIR))/build/views/sram \
	$(call run_stage,$(TOP),$(CLIP_DIR),$(abspath $(CLIP_TREE))/constraints/$(TOP).func.sdc,round,clip/round.tcl)
	@grep "^round: " $(CLIP_DIR)/round.log

$(CLIP_DIR)/final.def $(CLIP_DIR)/final.v: $(CLIP_DIR)/final.odb
	@test -s $@ || { echo "$@ is missing, though the round writes it"; exit 1; }

$(CLIP_DIR)/final.gds: $(CLIP_DIR)/final.def flow/common/merge_gds.py $(LOWPOWER_LANE)/final.gds
	MERGE_LEFS="$(KIT_LEFS) $(SRAM_LEFS) grade/views/$(LANE).lef" MERGE_GDS="$(KIT_GDS) $(LOWPOWER_LANE)/final.gds" \
	$(PYTHON) flow/common/merge_gds.py $(CLIP_DIR)/final.def $@ > $(CLIP_DIR)/merge.log 2>&1 || { tail -20 $(CLIP_DIR)/merge.log; exit 1; }

# Hold the committed list of used spares, which the spare inventory reads, to the round's
# make clip-used-spares copies the round's list over it, ready for a commit.
.PHONY: clip-used-spares clip-used-spares-check
clip-used-spares: $(CLIP_DIR)/final.odb
	cp $(CLIP_DIR)/reports/used_spares.txt clip/used_spares.txt
clip-used-spares-check: $(CLIP_DIR)/final.odb
	@cmp -s $(CLIP_DIR)/reports/used_spares.txt clip/used_spares.txt \
	  && echo "clip-used-spares: clip/used_spares.txt equals the round's list, $$(grep -vc '^#' clip/used_spares.txt) spares" \
	  || { echo "clip-used-spares: FAIL clip/used_spares.txt differs from the round's list"; diff clip/used_spares.txt $(CLIP_DIR)/reports/used_spares.txt | head; exit 1; }

clip-round: $(CLIP_DIR)/final.odb
clip-gds: $(CLIP_DIR)/final.gds

# Draw the region that the fix changed, with the used spares and their nets highlighted
.PHONY: clip-picture
runs/$(TOP)_$(GRADE)_eco_region.png: $(CLIP_DIR)/final.def scripts/region_picture.tcl clip/used_spares.txt
	PICTURE_DEF=$(CLIP_DIR)/final.def PICTURE_FILE=$(CLIP_DIR)/region_large.png REGION_CELLS=clip/used_spares.txt \
	PICTURE_LEFS="$(SRAM_LEFS) grade/views/$(LANE).lef" \
	QT_QPA_PLATFORM=offscreen $(VIEWER) -gui scripts/region_picture.tcl > $(CLIP_DIR)/picture.log 2>&1 || { tail -20 $(CLIP_DIR)/picture.log; exit 1; }
	@grep "^region_picture: " $(CLIP_DIR)/picture.log
	convert $(CLIP_DIR)/region_large.png -resize 600x600 -colors 64 $@

clip-picture: runs/$(TOP)_$(GRADE)_eco_region.png

# Hold the testbench's clip run to release 1.4's RTL, case by case, and to mutants of the fix
# Each variant builds the bench in Verilator, so the target takes about half an hour of four cores
# and is run by hand, not by make signoff.
.PHONY: clip-bench-mutants
clip-bench-mutants: $(CLIP_TREE)/applied $(SPARE_TREE)/applied
	$(CLIP_MAKE) build/bench/bench.f
	python3 tests/clip/mutants.py --tree $(CLIP_TREE) --rtl $(CLIP_TREE)/rtl --base-rtl $(SPARE_TREE)/rtl \
	  --bench-list $(CLIP_TREE)/build/bench/bench.f --work $(CLIP_DIR)/bench_mutants --jobs $(CLIP_MUTANT_JOBS) --build-jobs 2
CLIP_MUTANT_JOBS ?= 2

CLIP_CONFIGS := $(TOP)_$(GRADE)_eco
CLIP_SIGNOFF_SCRIPTS := $(SIGNOFF_SCRIPTS) lockstep

# Write release 1.4.1's hand-off views, and hold its top's abstract to release 1.4's
.PHONY: clip-handoff-views
clip-handoff-views: $(CLIP_DIR)/final.gds spare-handoff-views
	$(CLIP_MAKE) handoff
	@cmp -s $(SPARE_HANDOFF_DIR)/$(TOP)/$(TOP).lef $(CLIP_HANDOFF_DIR)/$(TOP)/$(TOP).lef \
	  && echo "clip-handoff-views: the LEF of $(TOP) in release 1.4.1 equals release 1.4's" \
	  || { echo "clip-handoff-views: FAIL the LEF of $(TOP) in release 1.4.1 differs from release 1.4's"; \
	       diff $(SPARE_HANDOFF_DIR)/$(TOP)/$(TOP).lef $(CLIP_HANDOFF_DIR)/$(TOP)/$(TOP).lef | head -20; exit 1; }

# Release 1.4.2: the busy bit and the lanes' core reset, a second metal-only round on release 1.4.1
# make copies the sources as for release 1.4.1, applies release 1.3's patches, release 1.4.1's and
# then this release's one patch, under the same rules. The round runs on release 1.4.1's routed top,
# with the copy as its project, and takes spares only from the clusters that release 1.4.1 uses.
REPAIR_DIR := $(BUILD)/repair
REPAIR_TREE := $(REPAIR_DIR)/tree
REPAIR_PATCH := eco/release_1_4_2/repairs.patch
REPAIR_PATCHES := $(CLIP_PATCH) $(REPAIR_PATCH)

$(REPAIR_DIR)/tree.sum: FORCE
	$(call stamp,$(ECO_PATCHES) $(GRADE_PATCHES) $(LOWPOWER_PATCHES) $(REPAIR_PATCHES) $(ECO_COPY_FILES) $(shell find doc -type f | sort),$(REPAIR_PATCHES))

$(REPAIR_TREE)/applied: $(REPAIR_DIR)/tree.sum
	@rm -rf $(REPAIR_TREE) && mkdir -p $(REPAIR_TREE)/runs $(REPAIR_TREE)/flow $(REPAIR_TREE)/build
	@cp -r $(CLIP_COPY) $(REPAIR_TREE)/
	@for item in $(LOWPOWER_LINK); do ln -s $(CURDIR)/$$item $(REPAIR_TREE)/$$item; done
	@for item in $(GRADE_OWN); do ln -s $(CURDIR)/grade/$$item $(REPAIR_TREE)/$$item; done
	@ln -s $(CURDIR)/flow/common $(REPAIR_TREE)/flow/common
	@ln -s $(CURDIR)/spare/flow/$(TOP) $(REPAIR_TREE)/flow/$(TOP)
	@ln -s $(CURDIR)/grade/flow/$(LANE) $(REPAIR_TREE)/flow/$(LANE)
	@find $(REPAIR_TREE) -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(ECO_PATCHES) $(GRADE_PATCHES) $(LOWPOWER_PATCHES); do \
	  patch -p1 -s -d $(REPAIR_TREE) < $$patch || { echo "repair: $$patch does not apply"; exit 1; }; \
	done
	@for patch in $(REPAIR_PATCHES); do \
	  for folder in $$(sed -n 's|^+++ b/\([^/]*\)/.*|\1|p' $$patch | sort -u); do \
	    case " $(CLIP_COPY) " in *" $$folder "*) ;; *) echo "repair: FAIL $$patch changes $$folder, which the copy links"; exit 1;; esac; \
	  done; \
	  for file in $$(sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $$patch | sort -u); do \
	    case " $(LOWPOWER_LANE_RTL) " in *" $$file "*) echo "repair: FAIL $$patch changes $$file, a source of the reused lane partition"; exit 1;; esac; \
	  done; \
	  patch -p1 -s -d $(REPAIR_TREE) < $$patch || { echo "repair: $$patch does not apply"; exit 1; }; \
	done
	@cd $(REPAIR_TREE) && python3 tests/cases/generate.py > $(abspath $(REPAIR_DIR))/cases.log 2>&1 || { tail -20 $(REPAIR_DIR)/cases.log; exit 1; }
	@ln -s ../.. $(REPAIR_TREE)/build/$(TOP)
	@ln -s $(abspath $(SPARE_DIR))/build/views $(REPAIR_TREE)/build/views
	@echo "$(ECO_PATCHES) $(GRADE_PATCHES) $(LOWPOWER_PATCHES) $(REPAIR_PATCHES)" > $@
	@echo "repair: release 1.3's $(words $(ECO_PATCHES) $(GRADE_PATCHES) $(LOWPOWER_PATCHES)) patches, $(CLIP_PATCH) and $(REPAIR_PATCH) applied to the copy in $(REPAIR_TREE)"

.PHONY: repair-tree repair-synth repair-round repair-gds
repair-tree: $(REPAIR_TREE)/applied

# Run any target of the project in release 1.4.2's copy, with release 1.4's settings, on the round's layout
REPAIR_HANDOFF_DIR := $(abspath $(BUILD))/handoff-1.4.2
REPAIR_MAKE = $(MAKE) -C $(REPAIR_TREE) --no-print-directory $(CLIP_KEEP) WITH_ECO= THREADS=$(THREADS) \
  SYNTH_VTS="$(GRADE_SYNTH_VTS)" BENCH_PERIOD_NS=$(GRADE_BENCH_PERIOD_NS) HANDOFF_DIR=$(REPAIR_HANDOFF_DIR) \
  LANE_FROZEN=$(LOWPOWER_LANE) XPROP_GATE_CHECK=1 LOCKSTEP_LISTED="$(REPAIR_LOCKSTEP_LISTED)" SPARE_CHECKS=1 \
  CHECK_STAGES=final CHECK_DB=build/$(TOP)/final.odb \
  LOCKSTEP_REFERENCE=$(abspath $(CLIP_TREE))/rtl LOCKSTEP_EXTRA_RUNS="$(REPAIR_LOCKSTEP_RUNS)" LOCKSTEP_PLUSARGS=+lockstep_response_transfers \
  SPARE_USED=$(CURDIR)/repair/used_spares.txt READBACK_TIED_PINS="u_lane*/core_rst_n"
REPAIR_LOCKSTEP_RUNS := bench_clip
REPAIR_LOCKSTEP_LISTED :=
repair-%: $(REPAIR_TREE)/applied FORCE
	$(REPAIR_MAKE) $*

# Synthesize the patched copy as release 1.4 was synthesized
$(REPAIR_DIR)/synth.v: $(REPAIR_TREE)/applied FORCE
	$(REPAIR_MAKE) synth
repair-synth: $(REPAIR_DIR)/synth.v

# Make the repairs in the metal and via layers of release 1.4.1's routed top
$(REPAIR_DIR)/round.sum: FORCE
	$(call stamp,repair/round.tcl repair/settings.tcl clip/used_spares.txt flow/common/setup.tcl flow/common/eco_cells.tcl spare/flow/$(TOP)/setup.tcl grade/constraints/$(TOP).func.sdc grade/constraints/$(TOP).shift.sdc,)

$(REPAIR_DIR)/final.odb: $(CLIP_DIR)/final.odb $(REPAIR_DIR)/round.sum $(REPAIR_TREE)/applied
	START_DB=$(abspath $(CLIP_DIR)/final.odb) PROJECT_DIR=$(abspath $(REPAIR_TREE)) SRAM_VIEW_DIR=$(abspath $(SPARE_DIR))/build/views/sram \
	$(call run_stage,$(TOP),$(REPAIR_DIR),$(abspath $(REPAIR_TREE))/constraints/$(TOP).func.sdc,round,repair/round.tcl)
	@grep "^round: " $(REPAIR_DIR)/round.log

$(REPAIR_DIR)/final.def $(REPAIR_DIR)/final.v: $(REPAIR_DIR)/final.odb
	@test -s $@ || { echo "$@ is missing, though the round writes it"; exit 1; }

$(REPAIR_DIR)/final.gds: $(REPAIR_DIR)/final.def flow/common/merge_gds.py $(LOWPOWER_LANE)/final.gds
	MERGE_LEFS="$(KIT_LEFS) $(SRAM_LEFS) grade/views/$(LANE).lef" MERGE_GDS="$(KIT_GDS) $(LOWPOWER_LANE)/final.gds" \
	$(PYTHON) flow/common/merge_gds.py $(REPAIR_DIR)/final.def $@ > $(REPAIR_DIR)/merge.log 2>&1 || { tail -20 $(REPAIR_DIR)/merge.log; exit 1; }

repair-round: $(REPAIR_DIR)/final.odb
repair-gds: $(REPAIR_DIR)/final.gds

# Hold the committed list of used spares, which the spare inventory reads, to the round's
# make repair-used-spares copies the round's list over it, ready for a commit.
.PHONY: repair-used-spares repair-used-spares-check
repair-used-spares: $(REPAIR_DIR)/final.odb
	cp $(REPAIR_DIR)/reports/used_spares.txt repair/used_spares.txt
repair-used-spares-check: $(REPAIR_DIR)/final.odb
	@cmp -s $(REPAIR_DIR)/reports/used_spares.txt repair/used_spares.txt \
	  && echo "repair-used-spares: repair/used_spares.txt equals the round's list, $$(grep -vc '^#' repair/used_spares.txt) spares" \
	  || { echo "repair-used-spares: FAIL repair/used_spares.txt differs from the round's list"; diff repair/used_spares.txt $(REPAIR_DIR)/reports/used_spares.txt | head; exit 1; }

# Draw the region that the round changed, with the spares it took highlighted
.PHONY: repair-picture
runs/$(TOP)_$(GRADE)_repair_region.png: $(REPAIR_DIR)/final.def scripts/region_picture.tcl repair/used_spares.txt
	grep -v -F -f <(grep -v '^#' clip/used_spares.txt | cut -d' ' -f1 | sed 's/$$/ /') repair/used_spares.txt > $(REPAIR_DIR)/region_cells.txt
	PICTURE_DEF=$(REPAIR_DIR)/final.def PICTURE_FILE=$(REPAIR_DIR)/region_large.png REGION_CELLS=$(REPAIR_DIR)/region_cells.txt \
	PICTURE_LEFS="$(SRAM_LEFS) grade/views/$(LANE).lef" \
	QT_QPA_PLATFORM=offscreen $(VIEWER) -gui scripts/region_picture.tcl > $(REPAIR_DIR)/picture.log 2>&1 || { tail -20 $(REPAIR_DIR)/picture.log; exit 1; }
	@grep "^region_picture: " $(REPAIR_DIR)/picture.log
	convert $(REPAIR_DIR)/region_large.png -resize 600x600 -colors 64 $@

repair-picture: runs/$(TOP)_$(GRADE)_repair_region.png

REPAIR_CONFIGS := $(TOP)_$(GRADE)_repair
REPAIR_SIGNOFF_SCRIPTS := $(SIGNOFF_SCRIPTS) lockstep

# Run the repairs' two bench runs on release 1.4.2's RTL, which must pass both, and on release
# 1.4.1's, which must fail both, at the grade's period and at 1 ns
# The short_resets run takes tests/short_resets/short_resets_tb.sv as its top, which delays aligned
# inside the lane partitions, so it builds its own bench for each RTL.
.PHONY: repair-bench-variants
REPAIR_VARIANT_DIR := $(REPAIR_DIR)/variants
repair-bench-variants: $(REPAIR_TREE)/applied $(CLIP_TREE)/applied
	@rm -rf $(REPAIR_VARIANT_DIR) && mkdir -p $(REPAIR_VARIANT_DIR)
	@for variant in repaired:$(REPAIR_TREE) released:$(CLIP_TREE); do \
	  name=$${variant%%:*}; tree=$${variant#*:}; work=$(REPAIR_VARIANT_DIR)/$$name; mkdir -p $$work; \
	  models=$$(ls $(REPAIR_TREE)/tb/models/*.sv | xargs -n1 basename); \
	  { ls $$tree/rtl/*.sv; for model in $$tree/rtl/models/*.sv; do \
	      case " $$models " in *" $$(basename $$model) "*) ;; *) echo $$model;; esac; done; \
	    ls $(REPAIR_TREE)/tb/models/*.sv; \
	    echo $(REPAIR_TREE)/tb/lane_source.sv $(REPAIR_TREE)/tb/kolding_cal_tb.sv $(REPAIR_TREE)/tests/short_resets/short_resets_tb.sv | tr ' ' '\n'; \
	  } > $$work/bench.f; \
	  echo "repair-bench-variants: building the bench on $$name RTL from $$tree/rtl"; \
	  ( verilator $(VERILATOR_FLAGS) --top-module short_resets_tb -f $$work/bench.f --Mdir $$work/obj -o short_resets_tb \
	      > $$work/build.log 2>&1 || { echo "repair-bench-variants: FAIL the bench does not build on $$name RTL"; tail -20 $$work/build.log; exit 1; } ) & \
	done; wait
	@status=0; for name in repaired released; do for run in busy_edge short_resets; do for period in $(GRADE_BENCH_PERIOD_NS) 1; do \
	  log=$(REPAIR_VARIANT_DIR)/$$name/$$run.$$period.log; lane=$$(awk "BEGIN { print 2 * $$period }"); \
	  test -x $(REPAIR_VARIANT_DIR)/$$name/obj/short_resets_tb || { echo "repair-bench-variants: FAIL no bench on $$name RTL"; status=1; continue; }; \
	  $(REPAIR_VARIANT_DIR)/$$name/obj/short_resets_tb +test=$$run +cases=$(REPAIR_TREE)/tests/cases +period_ns=$$period \
	    +lane_period_ns=$$lane +verilator+seed+1 > $$log 2>&1; \
	  if $(call bench_verdict,$$log); then verdict=pass; elif grep -q 'BENCH FAIL' $$log; then verdict=fail; else verdict=broken; fi; \
	  misses=$$(grep -c 'BENCH FAIL' $$log); \
	  case $$name:$$verdict in \
	    repaired:pass|released:fail) echo "repair-bench-variants: $$run at $$period ns on $$name RTL: $$verdict as it must, $$misses failure lines";; \
	    *) echo "repair-bench-variants: FAIL $$run at $$period ns on $$name RTL: $$verdict, log $$log"; grep -m3 'BENCH FAIL\|Error' $$log; status=1;; \
	  esac; \
	done; done; done; \
	if [ $$status -eq 0 ]; then echo "repair-bench-variants: PASS"; else echo "repair-bench-variants: FAIL"; fi; exit $$status

# Write release 1.4.2's hand-off views, and hold its top's abstract to release 1.4.1's
.PHONY: repair-handoff-views
repair-handoff-views: $(REPAIR_DIR)/final.gds clip-handoff-views
	$(REPAIR_MAKE) handoff
	@cmp -s $(CLIP_HANDOFF_DIR)/$(TOP)/$(TOP).lef $(REPAIR_HANDOFF_DIR)/$(TOP)/$(TOP).lef \
	  && echo "repair-handoff-views: the LEF of $(TOP) in release 1.4.2 equals release 1.4.1's" \
	  || { echo "repair-handoff-views: FAIL the LEF of $(TOP) in release 1.4.2 differs from release 1.4.1's"; \
	       diff $(CLIP_HANDOFF_DIR)/$(TOP)/$(TOP).lef $(REPAIR_HANDOFF_DIR)/$(TOP)/$(TOP).lef | head -20; exit 1; }

clean:
	rm -rf $(TOP_DIR) $(if $(LANE_FROZEN),,$(LANE_DIR)) $(ECO_DIR) $(GRADE_DIR) $(LOWPOWER_DIR) $(SPARE_DIR) $(CLIP_DIR) $(BUILD)/flow $(HANDOFF_DIR) $(ECO_HANDOFF_DIR) $(GRADE_HANDOFF_DIR) $(LOWPOWER_HANDOFF_DIR) $(SPARE_HANDOFF_DIR) $(CLIP_HANDOFF_DIR) $(REPAIR_DIR) $(REPAIR_HANDOFF_DIR) $(SRAM_VIEW_DIR)

# ----------------------------------------------------------------------------
# Makefile
# Implementation flow of the lane partition and the top level
# ----------------------------------------------------------------------------

include tools/tools.mk

THREADS   ?= 4
export THREADS

LANE_RTL  := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/fdec_lane.json"))["files"]))')
TOP_RTL   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
LANE_SDC  := constraints/fdec_lane_func.sdc constraints/fdec_lane_shift.sdc
TOP_SDC   := constraints/fdec_func.sdc constraints/fdec_shift.sdc
COMMON    := flow/platform.tcl flow/tracks.tcl

LANE_VIEWS := build/lane/fdec_lane.lef build/lane/fdec_lane_slow.lib build/lane/fdec_lane_typ.lib \
              build/lane/fdec_lane_fast.lib

.PHONY: FORCE all lane top ci-flow \
        lane-synth lane-floorplan lane-scan lane-pdn lane-global-place lane-place \
        lane-check lane-timing lane-picture lane-equiv lane-early lane-abstract \
        top-synth top-floorplan top-scan top-pdn top-global-place top-place \
        top-check top-timing top-picture top-early

all: lane top

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the checksums of a stage's inputs and is rewritten only when
# they change, so a stage is redone when an input's content changes and not
# when only its date does.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# One layout stage: level, script, log name and further settings
define layout
	@echo "== $(1) $(3)"
	@$(4) LEVEL=$(1) BUILD=build/$(1) $(if $(filter top,$(1)),BLOCK_VIEWS="$(LANE_VIEWS)") \
	    $(PNR) flow/$(2).tcl > build/$(1)/$(3).log 2>&1 || (tail -30 build/$(1)/$(3).log; exit 1)
endef

# ----------------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------------

lane: lane-place lane-check lane-timing lane-picture

build/lane/synth.stamp: $(LANE_RTL) $(LANE_SDC) tools/synth.tcl FORCE
	$(stamp)
build/lane/synth/synth.v: build/lane/synth.stamp
	@echo "== lane synthesis"
	@mkdir -p $(@D)
	@RTL_FILES="$(LANE_RTL)" $(SYNTH) fdec_lane constraints/fdec_lane_func.sdc build/lane/synth \
	    > build/lane/synth/synth.log 2>&1 || (tail -30 build/lane/synth/synth.log; exit 1)

build/lane/1_floorplan.stamp: build/lane/synth/synth.v $(COMMON) flow/lane.tcl flow/floorplan_lane.tcl $(LANE_SDC) FORCE
	$(stamp)
build/lane/1_floorplan.odb: build/lane/1_floorplan.stamp
	$(call layout,lane,floorplan_lane,1_floorplan)

build/lane/2_scan.stamp: build/lane/1_floorplan.odb $(COMMON) flow/lane.tcl flow/scan_swap.tcl FORCE
	$(stamp)
build/lane/2_scan.odb: build/lane/2_scan.stamp
	$(call layout,lane,scan_swap,2_scan)

build/lane/3_pdn.stamp: build/lane/2_scan.odb $(COMMON) flow/lane.tcl flow/pdn_lane.tcl FORCE
	$(stamp)
build/lane/3_pdn.odb: build/lane/3_pdn.stamp
	$(call layout,lane,pdn_lane,3_pdn)

build/lane/4_global_place.stamp: build/lane/3_pdn.odb $(COMMON) flow/lane.tcl flow/global_place.tcl flow/scan_stitch.tcl FORCE
	$(stamp)
build/lane/4_global_place.odb: build/lane/4_global_place.stamp
	$(call layout,lane,global_place,4_global_place)

build/lane/5_detail_place.stamp: build/lane/4_global_place.odb $(COMMON) flow/lane.tcl flow/detail_place.tcl FORCE
	$(stamp)
build/lane/5_detail_place.odb build/lane/placed.def build/lane/placed.v: build/lane/5_detail_place.stamp
	$(call layout,lane,detail_place,5_detail_place)

lane-synth:        build/lane/synth/synth.v
lane-floorplan:    build/lane/1_floorplan.odb
lane-scan:         build/lane/2_scan.odb
lane-pdn:          build/lane/3_pdn.odb
lane-global-place: build/lane/4_global_place.odb
lane-place:        build/lane/5_detail_place.odb

# Checks of the placed lane
lane-check: build/lane/5_detail_place.odb
	$(call layout,lane,check_flow,check_flow_func,MODE=func)
	$(call layout,lane,check_flow,check_flow_shift,MODE=shift)
	$(call layout,lane,check_targets,check_targets)
	@grep -E "percent|^lane|^chain|check_" build/lane/check_targets.log

lane-timing: build/lane/5_detail_place.odb
	$(call layout,lane,report_timing,report_timing)
	@head -6 build/lane/reports/placed_timing.rpt

lane-picture: build/lane/placed.def
	@DEF=build/lane/placed.def IMAGE=build/lane/placed.png RESOLUTION=1.0 \
	    $(PICTURE) flow/picture.tcl > build/lane/picture.log 2>&1
	@echo "== lane picture build/lane/placed.png"

lane-equiv: build/lane/placed.v
	@echo "== lane equivalence"
	@$(EQUIV) lane fdec_lane build/lane/placed.v "clk_sym clk_dec" $(LANE_RTL)

lane-early: build/lane/placed.def
	@echo "== lane early sign-off"
	@$(SIGNOFF) signoff/fdec_lane.toml --early build/lane/placed.def --out build/lane/early \
	    > build/lane/early.log 2>&1; status=$$?; tail -8 build/lane/early.log; exit $$status

# Early views of the placed lane, for the top's floorplan and timing
lane-abstract: $(LANE_VIEWS)
$(LANE_VIEWS) &: build/lane/5_detail_place.odb flow/abstract.tcl
	$(call layout,lane,abstract,abstract_slow,CORNER=slow)
	$(call layout,lane,abstract,abstract_typ,CORNER=typ)
	$(call layout,lane,abstract,abstract_fast,CORNER=fast)

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

top: top-place top-check top-timing top-picture

build/top/synth.stamp: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl FORCE
	$(stamp)
build/top/synth/synth.v: build/top/synth.stamp
	@echo "== top synthesis"
	@mkdir -p $(@D)
	@RTL_FILES="$(TOP_RTL)" $(SYNTH) fdec constraints/fdec_func.sdc build/top/synth fdec_lane \
	    > build/top/synth/synth.log 2>&1 || (tail -30 build/top/synth/synth.log; exit 1)

build/top/1_floorplan.stamp: build/top/synth/synth.v $(LANE_VIEWS) $(COMMON) flow/top.tcl flow/floorplan_top.tcl $(TOP_SDC) FORCE
	$(stamp)
build/top/1_floorplan.odb: build/top/1_floorplan.stamp
	$(call layout,top,floorplan_top,1_floorplan)

build/top/2_scan.stamp: build/top/1_floorplan.odb $(COMMON) flow/top.tcl flow/scan_swap.tcl FORCE
	$(stamp)
build/top/2_scan.odb: build/top/2_scan.stamp
	$(call layout,top,scan_swap,2_scan)

build/top/3_pdn.stamp: build/top/2_scan.odb $(COMMON) flow/top.tcl flow/pdn_top.tcl FORCE
	$(stamp)
build/top/3_pdn.odb: build/top/3_pdn.stamp
	$(call layout,top,pdn_top,3_pdn)

build/top/4_global_place.stamp: build/top/3_pdn.odb $(COMMON) flow/top.tcl flow/global_place.tcl flow/scan_stitch.tcl FORCE
	$(stamp)
build/top/4_global_place.odb: build/top/4_global_place.stamp
	$(call layout,top,global_place,4_global_place)

build/top/5_detail_place.stamp: build/top/4_global_place.odb $(COMMON) flow/top.tcl flow/detail_place.tcl FORCE
	$(stamp)
build/top/5_detail_place.odb build/top/placed.def build/top/placed.v: build/top/5_detail_place.stamp
	$(call layout,top,detail_place,5_detail_place)

top-synth:        build/top/synth/synth.v
top-floorplan:    build/top/1_floorplan.odb
top-scan:         build/top/2_scan.odb
top-pdn:          build/top/3_pdn.odb
top-global-place: build/top/4_global_place.odb
top-place:        build/top/5_detail_place.odb

top-check: build/top/5_detail_place.odb
	$(call layout,top,check_flow,check_flow_func,MODE=func)
	$(call layout,top,check_flow,check_flow_shift,MODE=shift)
	$(call layout,top,check_targets,check_targets)
	@grep -E "percent|^top|^band|^chain|check_" build/top/check_targets.log

top-timing: build/top/5_detail_place.odb
	$(call layout,top,report_timing,report_timing)
	@head -8 build/top/reports/placed_timing.rpt

top-picture: build/top/placed.def $(LANE_VIEWS)
	@DEF=build/top/placed.def IMAGE=build/top/placed.png RESOLUTION=2.5 BLOCK_VIEWS="$(LANE_VIEWS)" \
	    $(PICTURE) flow/picture.tcl > build/top/picture.log 2>&1
	@echo "== top picture build/top/placed.png"

# The top is judged on its synthesized netlist, which CI builds without a
# layout
top-early: build/top/synth/synth.v
	@echo "== top early sign-off"
	@$(SIGNOFF) signoff/fdec.toml --early build/top/synth/synth.v --out build/top/early \
	    > build/top/early.log 2>&1; status=$$?; tail -8 build/top/early.log; exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The lane's flow through placement with its checks and the target check,
# equivalence of the placed netlist, and the early sign-off of both levels,
# the top's with the placed lane's views
ci-flow:
	$(MAKE) lane-place
	$(MAKE) lane-check
	$(MAKE) lane-equiv
	$(MAKE) lane-early
	$(MAKE) lane-abstract
	$(MAKE) top-early

# ----------------------------------------------------------------------------
# Makefile
# Implementation flow of the lane partition and the top level
# ----------------------------------------------------------------------------

include tools/tools.mk
include checks/checks.mk

THREADS   ?= 4
export THREADS

LANE_RTL  := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/fdec_lane.json"))["files"]))')
TOP_RTL   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
LANE_SDC  := constraints/fdec_lane_func.sdc constraints/fdec_lane_shift.sdc
TOP_SDC   := constraints/fdec_func.sdc constraints/fdec_shift.sdc
COMMON    := flow/platform.tcl flow/tracks.tcl
ROUTING   := flow/corners.tcl flow/clock_report.tcl tools/route_hooks.tcl

# The routing stages take the layout tool's own commands from here
ROUTE_HOOKS := tools/route_hooks.tcl
ECO_HOOKS   := tools/eco_hooks.tcl
export ROUTE_HOOKS ECO_HOOKS

PLATFORM  := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM      := RM_IHPSG13_2P_256x32_c2_bm_bist
GDS_MERGE  = $(or $(PYTHON_EXE),python3) flow/gds_merge.py --map $(PLATFORM)/sg13g2.map --active-fill \
             --lef $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(KIT)/sg13g2_sram/lef/$(SRAM).lef \
             --gds $(PLATFORM)/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/$(SRAM).gds

LANE_VIEWS := build/lane/fdec_lane.lef build/lane/fdec_lane_slow.lib build/lane/fdec_lane_typ.lib \
              build/lane/fdec_lane_fast.lib

.PHONY: FORCE all lane top ci ci-flow ci-function-top ci-function-lane \
        lane-synth lane-floorplan lane-scan lane-pdn lane-global-place lane-place \
        lane-check lane-timing lane-picture lane-equiv lane-early lane-abstract \
        lane-cts lane-global-route lane-fill lane-detail-route lane-eco lane-density-fill lane-gds lane-views \
        lane-routed lane-routed-timing lane-routed-picture lane-signoff \
        top-synth top-floorplan top-scan top-pdn top-global-place top-place \
        top-check top-timing top-picture top-early \
        top-cts top-global-route top-fill top-detail-route top-eco top-density-fill top-gds top-views \
        top-routed top-routed-timing top-routed-picture top-signoff floorplan-report signoff handoff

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

# One layout stage: level, script, log name, further settings and, for the
# ECO, a build folder other than the level's
define layout
	@echo "== $(1) $(3)"
	@$(4) LEVEL=$(1) BUILD=$(or $(5),build/$(1)) $(if $(filter top,$(1)),BLOCK_VIEWS="$(TOP_BLOCK_VIEWS)") \
	    $(PNR) flow/$(2).tcl > $(or $(5),build/$(1))/$(3).log 2>&1 || (tail -30 $(or $(5),build/$(1))/$(3).log; exit 1)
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
$(LANE_VIEWS) &: build/lane/5_detail_place.odb flow/lane_routing.tcl flow/abstract.tcl flow/abstract_layers.tcl
	$(call layout,lane,abstract,abstract_slow,CORNER=slow)
	$(call layout,lane,abstract,abstract_typ,CORNER=typ)
	$(call layout,lane,abstract,abstract_fast,CORNER=fast)

# ----------------------------------------------------------------------------
# Lane clock trees, routing and views
# ----------------------------------------------------------------------------

lane-routed: lane-views lane-routed-timing lane-routed-picture

build/lane/6_cts.stamp: build/lane/5_detail_place.odb $(ROUTING) flow/clock_trunks.tcl flow/lane.tcl flow/lane_routing.tcl \
        flow/cts_lane.tcl FORCE
	$(stamp)
build/lane/6_cts.odb: build/lane/6_cts.stamp
	$(call layout,lane,cts_lane,6_cts)

build/lane/7_global_route.stamp: build/lane/6_cts.odb $(ROUTING) flow/lane.tcl flow/lane_routing.tcl flow/global_route.tcl FORCE
	$(stamp)
build/lane/7_global_route.odb: build/lane/7_global_route.stamp
	$(call layout,lane,global_route,7_global_route)

build/lane/8_fill.stamp: build/lane/7_global_route.odb $(COMMON) flow/lane.tcl flow/lane_routing.tcl flow/fill.tcl FORCE
	$(stamp)
build/lane/8_fill.odb: build/lane/8_fill.stamp
	$(call layout,lane,fill,8_fill)

build/lane/9_detail_route.stamp: build/lane/8_fill.odb $(ROUTING) flow/lane.tcl flow/lane_routing.tcl flow/detail_route.tcl FORCE
	$(stamp)
build/lane/9_detail_route.odb: build/lane/9_detail_route.stamp
	$(call layout,lane,detail_route,9_detail_route)

build/lane/10_eco.stamp: build/lane/9_detail_route.odb $(ROUTING) flow/lane.tcl flow/lane_routing.tcl flow/eco.tcl FORCE
	$(stamp)
build/lane/10_eco.odb build/lane/final.v &: build/lane/10_eco.stamp
	$(call layout,lane,eco,10_eco)

# Decap cells and metal fill for the PDK's density rules. The GDS merge adds
# the Activ fill.
build/lane/11_density_fill.stamp: build/lane/10_eco.odb $(COMMON) flow/lane.tcl flow/lane_routing.tcl flow/density_fill.tcl FORCE
	$(stamp)
build/lane/11_density_fill.odb build/lane/final.def &: build/lane/11_density_fill.stamp
	$(call layout,lane,density_fill,11_density_fill)

lane-cts:          build/lane/6_cts.odb
lane-global-route: build/lane/7_global_route.odb
lane-fill:         build/lane/8_fill.odb
lane-detail-route: build/lane/9_detail_route.odb
lane-eco:          build/lane/10_eco.odb
lane-density-fill: build/lane/11_density_fill.odb

# Hand-off views of the routed lane: GDS, abstract, a timing view and SPEF
# for each corner, each written in a session of its own, netlist and the
# constraints of both modes
LANE_ROUTED_VIEWS := build/lane/views/fdec_lane.lef build/lane/views/fdec_lane_slow.lib \
                     build/lane/views/fdec_lane_typ.lib build/lane/views/fdec_lane_fast.lib \
                     build/lane/views/fdec_lane_latency_slow.txt build/lane/views/fdec_lane_latency_fast.txt

# The top is laid out on the routed lane's views, whose abstract carries the
# antenna figures of the lane's pins and whose timing views its fixed clock
# latency
TOP_BLOCK_VIEWS := $(LANE_ROUTED_VIEWS)

lane-gds: build/lane/views/fdec_lane.gds
build/lane/views/fdec_lane.gds: build/lane/final.def flow/gds_merge.py flow/active_fill.py
	@echo "== lane GDS"
	@mkdir -p $(@D)
	@$(GDS_MERGE) --def build/lane/final.def --top fdec_lane --out $@ --keep-out $(SRAM) > build/lane/gds_merge.log 2>&1 \
	    || (tail -20 build/lane/gds_merge.log; exit 1)

$(LANE_ROUTED_VIEWS) build/lane/views/fdec_lane.v &: build/lane/10_eco.odb flow/platform.tcl flow/lane.tcl flow/lane_routing.tcl flow/views.tcl flow/clock_report.tcl \
        flow/abstract_layers.tcl constraints/fdec_lane_func.sdc
	$(call layout,lane,views,views_slow,CORNER=slow)
	$(call layout,lane,views,views_typ,CORNER=typ)
	$(call layout,lane,views,views_fast,CORNER=fast)

lane-views: build/lane/views/fdec_lane.gds $(LANE_ROUTED_VIEWS) $(LANE_SDC)
	@cp $(LANE_SDC) build/lane/views/
	@ls build/lane/views

lane-routed-timing: build/lane/10_eco.odb
	$(call layout,lane,report_routed,report_routed_func,MODE=func)
	$(call layout,lane,report_routed,report_routed_shift,MODE=shift)
	@head -8 build/lane/reports/routed_func.rpt
	@head -6 build/lane/reports/routed_shift.rpt

lane-routed-picture: build/lane/final.def
	@DEF=build/lane/final.def IMAGE=build/lane/routed.png RESOLUTION=1.0 \
	    $(PICTURE) flow/picture.tcl > build/lane/routed_picture.log 2>&1
	@echo "== lane picture build/lane/routed.png"

# A whole sign-off run on the routed lane
lane-signoff: build/lane/final.def build/lane/views/fdec_lane.gds build/lane/synth/synth.v
	@echo "== lane sign-off"
	@$(SIGNOFF) signoff/fdec_lane.toml -j $(THREADS) $(SIGNOFF_ARGS) --out build/lane/signoff > build/lane/signoff.log 2>&1; \
	    status=$$?; tail -4 build/lane/signoff.log; exit $$status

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

build/top/1_floorplan.stamp: build/top/synth/synth.v $(TOP_BLOCK_VIEWS) $(COMMON) flow/top.tcl flow/floorplan_top.tcl $(TOP_SDC) FORCE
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

top-picture: build/top/placed.def $(TOP_BLOCK_VIEWS)
	@DEF=build/top/placed.def IMAGE=build/top/placed.png RESOLUTION=2.5 BLOCK_VIEWS="$(TOP_BLOCK_VIEWS)" \
	    $(PICTURE) flow/picture.tcl > build/top/picture.log 2>&1
	@echo "== top picture build/top/placed.png"

# The top is judged on its synthesized netlist, which CI builds without a
# layout, with the early views of the placed lane
top-early: build/top/synth/synth.v
	@echo "== top early sign-off"
	@$(SIGNOFF) signoff/fdec.toml -D lane_views=build/lane --early build/top/synth/synth.v --out build/top/early \
	    > build/top/early.log 2>&1; status=$$?; tail -8 build/top/early.log; exit $$status

# ----------------------------------------------------------------------------
# Top clock trees, routing and views
# ----------------------------------------------------------------------------

top-routed: top-views top-routed-timing top-routed-picture

build/top/6_cts.stamp: build/top/5_detail_place.odb $(TOP_BLOCK_VIEWS) $(ROUTING) flow/clock_trunks.tcl \
        flow/top.tcl flow/top_routing.tcl flow/cts_top.tcl FORCE
	$(stamp)
build/top/6_cts.odb: build/top/6_cts.stamp
	$(call layout,top,cts_top,6_cts)

build/top/7_global_route.stamp: build/top/6_cts.odb $(ROUTING) flow/top.tcl flow/top_routing.tcl flow/global_route.tcl FORCE
	$(stamp)
build/top/7_global_route.odb: build/top/7_global_route.stamp
	$(call layout,top,global_route,7_global_route)

build/top/8_fill.stamp: build/top/7_global_route.odb $(COMMON) flow/top.tcl flow/top_routing.tcl flow/fill.tcl FORCE
	$(stamp)
build/top/8_fill.odb: build/top/8_fill.stamp
	$(call layout,top,fill,8_fill)

build/top/9_detail_route.stamp: build/top/8_fill.odb $(ROUTING) flow/top.tcl flow/top_routing.tcl flow/detail_route.tcl FORCE
	$(stamp)
build/top/9_detail_route.odb: build/top/9_detail_route.stamp
	$(call layout,top,detail_route,9_detail_route)

# The top's ECO balances the lanes' clocks against the band's on routed
# wires, then repairs func, then hold in shift, each mode in a session of its
# own
build/top/10_eco.stamp: build/top/9_detail_route.odb $(ROUTING) $(ECO_HOOKS) flow/top.tcl flow/top_routing.tcl \
        flow/clock_edits.tcl flow/eco_top.tcl flow/eco_top_shift.tcl FORCE
	$(stamp)
build/top/10_eco.odb build/top/final.v &: build/top/10_eco.stamp
	$(call layout,top,eco_top,10_eco_func)
	$(call layout,top,eco_top_shift,10_eco)

build/top/11_density_fill.stamp: build/top/10_eco.odb $(TOP_BLOCK_VIEWS) $(COMMON) flow/top.tcl flow/top_routing.tcl \
        flow/density_fill.tcl FORCE
	$(stamp)
build/top/11_density_fill.odb build/top/final.def &: build/top/11_density_fill.stamp
	$(call layout,top,density_fill,11_density_fill)

top-cts:          build/top/6_cts.odb
top-global-route: build/top/7_global_route.odb
top-fill:         build/top/8_fill.odb
top-detail-route: build/top/9_detail_route.odb
top-eco:          build/top/10_eco.odb
top-density-fill: build/top/11_density_fill.odb

# Hand-off views of the routed top, as for the lane. The GDS takes the
# lane's GDS for its four instances.
TOP_ROUTED_VIEWS := build/top/views/fdec.lef build/top/views/fdec_slow.lib build/top/views/fdec_latency_slow.txt \
                    build/top/views/fdec_typ.lib build/top/views/fdec_fast.lib

top-gds: build/top/views/fdec.gds
build/top/views/fdec.gds: build/top/final.def build/lane/views/fdec_lane.gds build/lane/views/fdec_lane.lef flow/gds_merge.py \
        flow/active_fill.py
	@echo "== top GDS"
	@mkdir -p $(@D)
	@$(GDS_MERGE) --def build/top/final.def --top fdec --out $@ --keep-out $(SRAM) fdec_lane \
	    --lef build/lane/views/fdec_lane.lef --gds build/lane/views/fdec_lane.gds \
	    > build/top/gds_merge.log 2>&1 || (tail -20 build/top/gds_merge.log; exit 1)

$(TOP_ROUTED_VIEWS) build/top/views/fdec.v &: build/top/10_eco.odb flow/platform.tcl flow/top.tcl flow/top_routing.tcl \
        flow/views.tcl flow/abstract_layers.tcl flow/clock_report.tcl constraints/fdec_func.sdc
	$(call layout,top,views,views_slow,CORNER=slow)
	$(call layout,top,views,views_typ,CORNER=typ)
	$(call layout,top,views,views_fast,CORNER=fast)

top-views: build/top/views/fdec.gds $(TOP_ROUTED_VIEWS) $(TOP_SDC)
	@cp $(TOP_SDC) build/top/views/
	@ls build/top/views

top-routed-timing: build/top/10_eco.odb
	$(call layout,top,report_routed,report_routed_func,MODE=func)
	$(call layout,top,report_routed,report_routed_shift,MODE=shift)
	@head -10 build/top/reports/routed_func.rpt
	@head -6 build/top/reports/routed_shift.rpt

top-routed-picture: build/top/final.def $(TOP_BLOCK_VIEWS)
	@DEF=build/top/final.def IMAGE=build/top/routed.png RESOLUTION=2.5 BLOCK_VIEWS="$(TOP_BLOCK_VIEWS)" \
	    $(PICTURE) flow/picture.tcl > build/top/routed_picture.log 2>&1
	@echo "== top picture build/top/routed.png"

# A whole sign-off run on the routed top, after the lane's
top-signoff: build/top/final.def build/top/views/fdec.gds build/top/synth/synth.v $(LANE_ROUTED_VIEWS)
	@echo "== top sign-off"
	@$(SIGNOFF) signoff/fdec.toml -j $(THREADS) $(SIGNOFF_ARGS) --out build/top/signoff > build/top/signoff.log 2>&1; \
	    status=$$?; tail -4 build/top/signoff.log; exit $$status

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# The views of both routed levels for the chip, one folder a level with a
# list of its files. The abstracts are cut to the die outline. The
# constraints are written out on the routed layout with every port delay
# resolved, and each is read back on the netlist and Liberty alone.
STA          := sta -no_init -no_splash -exit
SLOW_LIBERTY := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib

handoff_views = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef _slow.lib _typ.lib _fast.lib .v _slow.spef _fast.spef \
                _func.sdc _shift.sdc _latency_slow.txt _latency_fast.txt)

# Written beside the timing views by the same sessions
build/lane/views/fdec_lane_slow.spef build/lane/views/fdec_lane_fast.spef: build/lane/views/fdec_lane_slow.lib ;
build/top/views/fdec_slow.spef build/top/views/fdec_fast.spef build/top/views/fdec_latency_fast.txt: \
        build/top/views/fdec_slow.lib ;

$(HANDOFF)/fdec_lane/%: build/lane/views/%
	@mkdir -p $(@D)
	@cp $< $@
$(HANDOFF)/fdec/%: build/top/views/%
	@mkdir -p $(@D)
	@cp $< $@

$(HANDOFF)/fdec_lane/fdec_lane.lef: build/lane/views/fdec_lane.lef build/lane/final.def flow/abstract_outline.py
	@mkdir -p $(@D)
	@python3 flow/abstract_outline.py --def build/lane/final.def $< $@
$(HANDOFF)/fdec/fdec.lef: build/top/views/fdec.lef build/top/final.def flow/abstract_outline.py
	@mkdir -p $(@D)
	@python3 flow/abstract_outline.py --def build/top/final.def $< $@

# Constraints of one mode: level, design, mode, output, Liberty of the
# level's hardened blocks and the build folder if not the level's. The
# read-back fails on any warning or error before the constraints are in,
# and on a reference to an installed file.
define handoff_sdc
	@mkdir -p $(@D)
	$(call layout,$(1),handoff_sdc,handoff_sdc_$(3),MODE=$(3) SDC_OUT=$(4),$(6))
	@LIBERTY="$(SLOW_LIBERTY) $(5)" NETLIST=$(or $(6),build/$(1))/views/$(2).v DESIGN=$(2) SDC=$(4) \
	    $(STA) flow/handoff_readback.tcl > $(or $(6),build/$(1))/handoff_readback_$(3).log 2>&1; \
	    status=$$?; log=$(or $(6),build/$(1))/handoff_readback_$(3).log; \
	    if [ $$status -ne 0 ] || ! grep -q "^read back: " $$log || sed '/^read back: /q' $$log | grep -q "Warning\|Error"; then \
	        echo "$(4) does not read back alone"; cat $$log; rm -f $(4); exit 1; fi; \
	    if grep -n "/opt/\|^source \|at_mean_arrival\|mean_clock_arrival\|::env" $(4); then \
	        echo "$(4) refers to an installed file or helper"; rm -f $(4); exit 1; fi; \
	    echo "== $(1) $(3) constraints read back: $$(grep -c "^set_\(input\|output\)_delay" $(4)) port delays"
endef

$(HANDOFF)/fdec_lane/fdec_lane_%.sdc: constraints/fdec_lane_%.sdc build/lane/10_eco.odb build/lane/views/fdec_lane.v \
        $(ROUTING) flow/lane.tcl flow/handoff_sdc.tcl flow/handoff_readback.tcl
	$(call handoff_sdc,lane,fdec_lane,$*,$@)
$(HANDOFF)/fdec/fdec_%.sdc: constraints/fdec_%.sdc build/top/10_eco.odb build/top/views/fdec.v $(LANE_ROUTED_VIEWS) \
        $(ROUTING) flow/top.tcl flow/handoff_sdc.tcl flow/handoff_readback.tcl
	$(call handoff_sdc,top,fdec,$*,$@,build/lane/views/fdec_lane_slow.lib)

handoff: $(call handoff_views,fdec_lane) $(call handoff_views,fdec)
	@python3 flow/handoff_list.py $(HANDOFF)/fdec_lane fdec_lane
	@python3 flow/handoff_list.py $(HANDOFF)/fdec fdec
	@$(MAKE) --no-print-directory check-lef-outline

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

# The test command: the model's own check and the cases generated from it,
# then the bench, its coverage and its mutants at both levels, beside the
# flow above, which share no file
ci: tools-check
	python3 model/check_model.py
	python3 model/gen_cases.py
	git diff --exit-code --stat -- tests/cases
	$(MAKE) -j3 ci-function-top ci-function-lane ci-flow

ci-function-top:
	@mkdir -p build/ci
	@$(SIGNOFF) signoff/fdec.toml --only lock,design,bench,coverage,mutants -j 6 --out build/ci/fdec \
	    > build/ci/fdec.log 2>&1; status=$$?; grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF)|^ +(fail|open) ' build/ci/fdec.log; exit $$status

ci-function-lane:
	@mkdir -p build/ci
	@$(SIGNOFF) signoff/fdec_lane.toml --only lock,design,bench,coverage,mutants -j 6 --out build/ci/fdec_lane \
	    > build/ci/fdec_lane.log 2>&1; status=$$?; grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF)|^ +(fail|open) ' build/ci/fdec_lane.log; exit $$status

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------

# The L outline, each region's utilization at the start of placement and the
# channels, from the target checks of both placed levels
floorplan-report: lane-check top-check
	@{ echo "Floorplan of fdec: outline, utilization at placement (target 52%) and channels"; \
	   echo; grep -h "^outline" build/top/check_targets.log; echo; \
	   printf "%-10s %12s %12s %8s\n" region area_um2 used_um2 percent; \
	   for lane in u_lane0 u_lane1 u_lane2 u_lane3; do \
	       grep "^lane " build/lane/check_targets.log | awk -v name=$$lane '{printf "%-10s %12s %12s %8s\n", name, $$2, $$3, $$4}'; \
	   done; \
	   grep "^band " build/top/check_targets.log | awk '{printf "%-10s %12s %12s %8s\n", $$1, $$2, $$3, $$4}'; echo; \
	   grep -h "^channel " build/top/check_targets.log; } > build/floorplan.txt
	@test $$(grep -c "^u_lane\|^band \|^channel \|^outline" build/floorplan.txt) -eq 10 \
	    || { echo "floorplan report incomplete"; cat build/floorplan.txt; exit 1; }
	@cat build/floorplan.txt

# Every level from its sources to GDS and views, the hand-off views, then
# the sign-off command on the lane and the top beside the project's own
# checks. The layouts and the hand-off views are built first, one target
# after the other, since each make refreshes the content stamps of the flow.
# Then the sign-off of both (the top's after the lane's, whose report it
# reads) runs beside the checks, which build nothing, stamp nothing and write
# only their own folder. Each part runs even if an earlier one failed, and
# the target fails if any did. SIGNOFF_ARGS=--record renews runs/signoff.csv
# from the run.
define signoff_chain
( status=0; for target in $(2); do \
      echo "== make $$target"; \
      $(MAKE) --no-print-directory $$target || { echo "make $$target FAILED"; status=1; }; \
  done; exit $$status ) > build/signoff_$(1).log 2>&1
endef

signoff:
	@status=0; \
	for target in lane-routed top-routed floorplan-report handoff; do \
	    echo "== make $$target"; \
	    $(MAKE) --no-print-directory $$target || { echo "make $$target FAILED"; status=1; }; \
	done; \
	echo "== make lane-signoff top-signoff, beside make checks (build/signoff_levels.log, build/signoff_checks.log)"; \
	$(call signoff_chain,levels,lane-signoff top-signoff) & levels=$$!; \
	$(call signoff_chain,checks,checks) || status=1; \
	wait $$levels || status=1; \
	cat build/signoff_levels.log build/signoff_checks.log; \
	echo "== summary"; \
	grep -h "FAILED$$" build/signoff_levels.log build/signoff_checks.log; \
	grep -h "^SIGNOFF" build/lane/signoff.log build/top/signoff.log || status=1; \
	exit $$status

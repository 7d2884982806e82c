# ----------------------------------------------------------------------------
# checks.mk
# Project checks beside sign-off
# ----------------------------------------------------------------------------

.PHONY: checks check-scan-lane check-scan-top check-reset-x check-divider check-flat-timing check-crossings \
        check-antenna check-equiv-top check-lef-outline check-liberty-top check-window-density check-fill-bound

# The top's build, hand-off and check folders, which the ECO's checks name
# in place of the base's
TOP_DIR     ?= build/top
HANDOFF     ?= build/handoff
CHECKS      ?= build/checks
CHECK_HOOKS := tools/check_hooks.tcl
export CHECK_HOOKS
CHECK_SIM   := tools/checks_sim.sh
CHECK_KIT   := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS := $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
               $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Every check runs, and the target fails if one of them did
checks:
	@status=0; \
	for check in check-scan-lane check-scan-top check-reset-x check-divider check-flat-timing check-crossings \
	             check-antenna check-equiv-top check-lef-outline check-liberty-top check-window-density \
	             check-fill-bound; do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

# Each level is checked on its routed views once they exist, else on its
# placed netlist with wires estimated from the placement
LANE_ROUTED  := $(wildcard build/lane/views/fdec_lane.v)
TOP_ROUTED   := $(wildcard $(TOP_DIR)/views/fdec.v)
LANE_NETLIST := $(if $(LANE_ROUTED),build/lane/views/fdec_lane.v,build/lane/placed.v)
TOP_NETLIST  := $(if $(TOP_ROUTED),$(TOP_DIR)/views/fdec.v,$(TOP_DIR)/placed.v)
BOTH_ROUTED  := $(and $(LANE_ROUTED),$(TOP_ROUTED))
CHECK_BLOCK_VIEWS = $(or $(TOP_BLOCK_VIEWS),$(LANE_VIEWS))

lane_spef = $(if $(LANE_ROUTED),build/lane/views/fdec_lane_$(1).spef,$(CHECKS)/parasitics/lane.spef)
top_spef  = $(if $(TOP_ROUTED),$(TOP_DIR)/views/fdec_$(1).spef,$(CHECKS)/parasitics/top.spef)

PARASITICS := lane $(if $(LANE_ROUTED),routed with extracted SPEF,placed with estimated wires), \
              top $(if $(TOP_ROUTED),routed with extracted SPEF,placed with estimated wires)
DELAYS     := $(if $(BOTH_ROUTED),delays from the extracted SPEF,ideal clocks with register delays from the timer)

# The checks never build the layouts they read, so that they cannot start
# flow stages in a build folder that the flow is using. A missing input fails.
define need
	@for file in $(1); do [ -f $$file ] || { echo "checks: $$file does not exist"; exit 1; }; done
endef

# Wire estimates of the placed levels, which serve both corners, since they
# come from the layers' resistance and capacitance alone
define estimate
	@mkdir -p $(CHECKS)/parasitics
	$(if $(LANE_ROUTED),,$(call need,build/lane/5_detail_place.odb))
	@$(if $(LANE_ROUTED),true,LEVEL=lane BUILD=build/lane PLACED=build/lane/5_detail_place.odb \
	    SPEF=$(CHECKS)/parasitics/lane.spef $(PNR) checks/parasitics.tcl > $(CHECKS)/parasitics/lane.log 2>&1) \
	    || (tail -20 $(CHECKS)/parasitics/lane.log; exit 1)
	$(if $(TOP_ROUTED),,$(call need,$(TOP_DIR)/5_detail_place.odb))
	@$(if $(TOP_ROUTED),true,LEVEL=top BUILD=build/top BLOCK_VIEWS="$(CHECK_BLOCK_VIEWS)" \
	    PLACED=$(TOP_DIR)/5_detail_place.odb SPEF=$(CHECKS)/parasitics/top.spef \
	    $(PNR) checks/parasitics.tcl > $(CHECKS)/parasitics/top.log 2>&1) \
	    || (tail -20 $(CHECKS)/parasitics/top.log; exit 1)
endef

# ----------------------------------------------------------------------------
# Delays for simulation
# ----------------------------------------------------------------------------

# SDF of a level for a mode and corner: level, mode, corner, whether it is
# routed. Before routing there is no clock tree, so gates and wires keep zero
# delay as ideal clocks and only registers and latches take theirs.
define write_sdf
	@mkdir -p $(CHECKS)/sdf
	@LEVEL=$(1) MODE=$(2) CORNER=$(3) BUILD=$(CHECKS) \
	    LANE_NETLIST=$(LANE_NETLIST) TOP_NETLIST=$(TOP_NETLIST) \
	    LANE_SPEF=$(call lane_spef,$(3)) TOP_SPEF=$(call top_spef,$(3)) \
	    SDF=$(CHECKS)/sdf/$(1)_$(2)_$(3)_full.sdf \
	    $(PNR) tools/checks_sdf.tcl > $(CHECKS)/sdf/$(1)_$(2)_$(3).log 2>&1 \
	    || (tail -20 $(CHECKS)/sdf/$(1)_$(2)_$(3).log; exit 1)
	@python3 checks/sdf_prepare.py $(if $(4),,--registers) \
	    $(CHECKS)/sdf/$(1)_$(2)_$(3)_full.sdf $(CHECKS)/sdf/$(1)_$(2)_$(3).sdf
	@rm $(CHECKS)/sdf/$(1)_$(2)_$(3)_full.sdf
endef

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# Placed netlists shift at zero delay. Routed ones take the delays of their
# clock trees, whose buffers can let a register see its neighbour's new value
# at zero delay.

check-scan-lane:
	@echo "== scan shift, lane ($(if $(LANE_ROUTED),routed with delays from its SPEF,placed at zero delay))"
	$(call need,$(LANE_NETLIST))
	$(estimate)
	@mkdir -p $(CHECKS)/scan_lane
	@python3 checks/scan_chains.py $(LANE_NETLIST) --top fdec_lane \
	    --json $(CHECKS)/scan_lane/chains.json --lengths $(CHECKS)/scan_lane/lengths.hex \
	    > $(CHECKS)/scan_lane/chains.txt || (cat $(CHECKS)/scan_lane/chains.txt; exit 1)
	$(if $(LANE_ROUTED),$(call write_sdf,lane,shift,slow,$(LANE_ROUTED)))
	@$(if $(LANE_ROUTED),SDF=$(CHECKS)/sdf/lane_shift_slow.sdf) $(CHECK_SIM) scan_lane_tb $(CHECKS)/scan_lane/sim.log "SCAN DONE" \
	    checks/scan_shift_tb.sv $(LANE_NETLIST) $(CELL_MODELS) +lengths=$(CHECKS)/scan_lane/lengths.hex
	@grep -E "^chain" $(CHECKS)/scan_lane/sim.log

check-scan-top:
	@echo "== scan shift, top ($(if $(BOTH_ROUTED),routed with delays from the SPEF,$(PARASITICS), zero delay))"
	$(call need,$(LANE_NETLIST) $(TOP_NETLIST))
	$(estimate)
	@mkdir -p $(CHECKS)/scan_top
	@python3 checks/scan_chains.py $(TOP_NETLIST) --top fdec --block $(LANE_NETLIST):fdec_lane \
	    --json $(CHECKS)/scan_top/chains.json --lengths $(CHECKS)/scan_top/lengths.hex \
	    > $(CHECKS)/scan_top/chains.txt || (cat $(CHECKS)/scan_top/chains.txt; exit 1)
	$(if $(BOTH_ROUTED),$(call write_sdf,top,shift,slow,$(BOTH_ROUTED)))
	@$(if $(BOTH_ROUTED),SDF=$(CHECKS)/sdf/top_shift_slow.sdf) $(CHECK_SIM) scan_top_tb $(CHECKS)/scan_top/sim.log "SCAN DONE" \
	    checks/scan_shift_tb.sv $(TOP_NETLIST) $(LANE_NETLIST) $(CELL_MODELS) +lengths=$(CHECKS)/scan_top/lengths.hex
	@grep -E "^chain|^lane reset" $(CHECKS)/scan_top/sim.log
	@echo "== scan shift, top, with rst_sym_n, rst_dec_n and rst_pkt_n held low"
	@$(if $(BOTH_ROUTED),SDF=$(CHECKS)/sdf/top_shift_slow.sdf) $(CHECK_SIM) scan_top_tb $(CHECKS)/scan_top/sim_resets_low.log \
	    "SCAN DONE" checks/scan_shift_tb.sv $(TOP_NETLIST) $(LANE_NETLIST) $(CELL_MODELS) \
	    +lengths=$(CHECKS)/scan_top/lengths.hex +resets_low
	@grep -E "^chain|^lane reset" $(CHECKS)/scan_top/sim_resets_low.log
	@echo "chain 16 passes $$(grep -c "passes the retiming" $(CHECKS)/scan_top/chains.txt) reset retiming registers"

# ----------------------------------------------------------------------------
# Reset from an unknown start
# ----------------------------------------------------------------------------

# The synthesized netlists run at zero delay
check-reset-x:
	@echo "== reset from unknown, synthesized netlists"
	$(call need,$(TOP_DIR)/synth/synth.v build/lane/synth/synth.v $(LANE_NETLIST) $(TOP_NETLIST))
	$(estimate)
	@mkdir -p $(CHECKS)/reset_x
	@$(CHECK_SIM) reset_x_tb $(CHECKS)/reset_x/synth.log "RESET DONE" \
	    checks/reset_x_tb.sv $(TOP_DIR)/synth/synth.v build/lane/synth/synth.v $(CELL_MODELS)
	@grep -E "samples unknown" $(CHECKS)/reset_x/synth.log
	@echo "== reset from unknown ($(PARASITICS), $(DELAYS))"
	$(call write_sdf,top,func,slow,$(BOTH_ROUTED))
	@SDF=$(CHECKS)/sdf/top_func_slow.sdf $(CHECK_SIM) reset_x_tb $(CHECKS)/reset_x/netlist.log "RESET DONE" \
	    checks/reset_x_tb.sv $(TOP_NETLIST) $(LANE_NETLIST) $(CELL_MODELS)
	@grep -E "samples unknown" $(CHECKS)/reset_x/netlist.log

# ----------------------------------------------------------------------------
# Divider across clk_sym resets
# ----------------------------------------------------------------------------

# Netlist run at one corner: corner, whether both levels are routed
define divider_netlist
	@echo "== divider, $(1) corner ($(PARASITICS), $(DELAYS))"
	$(call write_sdf,top,func,$(1),$(2))
	@SDF=$(CHECKS)/sdf/top_func_$(1).sdf $(CHECK_SIM) divider_tb $(CHECKS)/divider/netlist_$(1).log "DIVIDER DONE" \
	    checks/divider_tb.sv $(TOP_NETLIST) $(LANE_NETLIST) $(CELL_MODELS)
	@sed -n '/^phase/,/^DIVIDER/p' $(CHECKS)/divider/netlist_$(1).log > $(CHECKS)/divider/table_$(1).txt
	@echo "$$(grep -c ' pass$$' $(CHECKS)/divider/table_$(1).txt) cases pass, table $(CHECKS)/divider/table_$(1).txt"
endef

check-divider:
	@echo "== divider, synthesized netlists at zero delay"
	$(call need,$(TOP_DIR)/synth/synth.v build/lane/synth/synth.v $(LANE_NETLIST) $(TOP_NETLIST))
	$(estimate)
	@mkdir -p $(CHECKS)/divider
	@$(CHECK_SIM) divider_tb $(CHECKS)/divider/synth.log "DIVIDER DONE" \
	    checks/divider_tb.sv $(TOP_DIR)/synth/synth.v build/lane/synth/synth.v $(CELL_MODELS)
	@echo "$$(grep -c ' pass$$' $(CHECKS)/divider/synth.log) cases pass"
	$(call divider_netlist,slow,$(BOTH_ROUTED))
	$(call divider_netlist,fast,$(BOTH_ROUTED))
	@head -12 $(CHECKS)/divider/table_slow.txt

# ----------------------------------------------------------------------------
# Flat timing and crossings
# ----------------------------------------------------------------------------

# Slack with ideal clocks until both levels have their clock trees
FLAT_CLOCKS := $(if $(BOTH_ROUTED),propagated,ideal)

check-flat-timing:
	@echo "== flat timing ($(PARASITICS), $(FLAT_CLOCKS) clocks)"
	$(call need,$(LANE_NETLIST) $(TOP_NETLIST))
	$(estimate)
	@mkdir -p $(CHECKS)/timing
	@printf "%-6s %-5s %-11s %9s %10s %9s %10s  %s\n" mode corner clocks setup_wns setup_tns hold_wns hold_tns result \
	    > $(CHECKS)/timing/flat_timing.txt
	@status=0; \
	for mode in func shift; do for corner in slow fast; do \
	    case $$corner in slow) lane_spef=$(call lane_spef,slow); top_spef=$(call top_spef,slow);; \
	                     fast) lane_spef=$(call lane_spef,fast); top_spef=$(call top_spef,fast);; esac; \
	    MODE=$$mode CORNER=$$corner CLOCKS=$(FLAT_CLOCKS) BUILD=$(CHECKS) \
	        LANE_NETLIST=$(LANE_NETLIST) TOP_NETLIST=$(TOP_NETLIST) LANE_SPEF=$$lane_spef TOP_SPEF=$$top_spef \
	        SUMMARY=$(CHECKS)/timing/flat_timing.txt PATHS=$(CHECKS)/timing/paths_$${mode}_$$corner.txt \
	        $(PNR) checks/flat_timing.tcl > $(CHECKS)/timing/flat_$${mode}_$$corner.log 2>&1; \
	    result=$$?; \
	    if [ $$result -ne 0 ]; then status=1; fi; \
	    if ! grep -q "^$$mode *$$corner " $(CHECKS)/timing/flat_timing.txt; then \
	        echo "flat timing $$mode $$corner did not finish"; tail -5 $(CHECKS)/timing/flat_$${mode}_$$corner.log; \
	        status=1; \
	    fi; \
	done; done; \
	cat $(CHECKS)/timing/flat_timing.txt; exit $$status

check-crossings:
	@echo "== clock latency and crossings ($(PARASITICS))"
	$(call need,$(LANE_NETLIST) $(TOP_NETLIST))
	$(estimate)
	@mkdir -p $(CHECKS)/timing
	@status=0; \
	for corner in slow fast; do \
	    case $$corner in slow) lane_spef=$(call lane_spef,slow); top_spef=$(call top_spef,slow);; \
	                     fast) lane_spef=$(call lane_spef,fast); top_spef=$(call top_spef,fast);; esac; \
	    rm -f $(CHECKS)/timing/crossings_$$corner.txt; \
	    MODE=func CORNER=$$corner BUILD=$(CHECKS) PARASITICS="$(PARASITICS)" \
	        LANE_NETLIST=$(LANE_NETLIST) TOP_NETLIST=$(TOP_NETLIST) LANE_SPEF=$$lane_spef TOP_SPEF=$$top_spef \
	        REPORT=$(CHECKS)/timing/crossings_$$corner.txt \
	        $(PNR) checks/crossings.tcl > $(CHECKS)/timing/crossings_$$corner.log 2>&1 || status=1; \
	    if ! grep -q "^crossings: " $(CHECKS)/timing/crossings_$$corner.txt 2>/dev/null; then \
	        echo "crossings at the $$corner corner did not finish"; tail -5 $(CHECKS)/timing/crossings_$$corner.log; \
	        status=1; \
	    fi; \
	done; \
	cat $(CHECKS)/timing/crossings_slow.txt $(CHECKS)/timing/crossings_fast.txt > $(CHECKS)/timing/crossings.txt \
	    2>/dev/null; \
	grep -h "FAIL\|^crossings" $(CHECKS)/timing/crossings.txt | head -40; \
	echo "table: $(CHECKS)/timing/crossings.txt"; exit $$status

# ----------------------------------------------------------------------------
# Antennas across the lane's edge
# ----------------------------------------------------------------------------

# The kit's antenna deck, in the stricter form that checks/antenna_deck.py
# writes, on the top's GDS with the lanes merged in. The sign-off reads the
# lanes as black boxes at the top, so a net that crosses a lane's edge is
# judged there only by the antenna figures of its abstract. The deck is first
# run on the check's own three small layouts: one with no diode and one whose
# diode joins only at Metal2 must give markers, one whose diode joins at
# Metal1 must give none. Then any marker on the top fails the check. The
# deck writes a relative report path beside its input, so paths are absolute.
ANTENNA_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_RUN   = klayout -b -r $(CHECKS)/antenna/strict.drc -rd threads=4
ANTENNA_OUT   = $(abspath $(CHECKS))/antenna

check-antenna:
	@echo "== antennas, stricter form of the kit's deck, top GDS with the lanes"
	$(call need,$(TOP_DIR)/views/fdec.gds $(ANTENNA_DECK))
	@mkdir -p $(CHECKS)/antenna
	@python3 checks/antenna_deck.py $(ANTENNA_DECK) $(CHECKS)/antenna/strict.drc
	@for probe in bad late good; do \
	    $(or $(PYTHON_EXE),python3) checks/antenna_probe.py $$probe $(CHECKS)/antenna/probe_$$probe.gds || exit 1; \
	    $(ANTENNA_RUN) -rd input=$(CHECKS)/antenna/probe_$$probe.gds -rd topcell=probe \
	        -rd report=$(ANTENNA_OUT)/probe_$$probe.lyrdb -rd log=$(ANTENNA_OUT)/probe_$$probe.log \
	        > $(CHECKS)/antenna/probe_$$probe.out 2>&1 || { echo "antenna deck failed on probe $$probe"; exit 1; }; \
	    expect=$$([ $$probe = good ] || echo --expect-markers); \
	    python3 checks/antenna_report.py $(CHECKS)/antenna/probe_$$probe.lyrdb $$expect \
	        > $(CHECKS)/antenna/probe_$$probe.txt \
	        || { echo "antenna check misjudged probe $$probe"; cat $(CHECKS)/antenna/probe_$$probe.txt; exit 1; }; \
	    echo "probe $$probe: $$(head -1 $(CHECKS)/antenna/probe_$$probe.txt | cut -d, -f2) as expected"; \
	done
	@$(ANTENNA_RUN) -rd input=$(TOP_DIR)/views/fdec.gds -rd topcell=fdec \
	    -rd report=$(ANTENNA_OUT)/top.lyrdb -rd log=$(ANTENNA_OUT)/top.log \
	    > $(CHECKS)/antenna/top.out 2>&1 || { tail -5 $(CHECKS)/antenna/top.out; exit 1; }
	@python3 checks/antenna_report.py $(CHECKS)/antenna/top.lyrdb > $(CHECKS)/antenna/top.txt; \
	    status=$$?; cat $(CHECKS)/antenna/top.txt; exit $$status

# ----------------------------------------------------------------------------
# Routed top against the RTL
# ----------------------------------------------------------------------------

# The sign-off's RTL check of the top settles the packet CRC's compare points
# by random simulation only. This proves the routed top netlist equal to the
# RTL with the lanes and SRAMs compared at their pins and scan held off.
check-equiv-top:
	@echo "== equivalence, routed top netlist against the RTL, lanes as black boxes"
	$(call need,$(TOP_DIR)/final.v $(TOP_DIR)/synth/synth.v)
	@EQ_BLACKBOX=fdec_lane EQ_CONSTANTS="scan_en: 0, scan_mode: 0" \
	    $(EQUIV) top fdec $(TOP_DIR)/final.v "clk_sym scan_clk" $(TOP_RTL)

# ----------------------------------------------------------------------------
# Hand-off abstracts against the die outline
# ----------------------------------------------------------------------------

# Each level's hand-off abstract must carry its DEF's die outline on the
# OVERLAP layer and keep every pin and obstruction inside it, which at the
# top leaves the notch free. The check first runs on four faulty copies of
# the top's abstract that it writes itself, and each must fail.
OUTLINE_CHECK = $(or $(PYTHON_EXE),python3) checks/lef_outline.py

check-lef-outline:
	@echo "== hand-off abstracts against the die outline"
	$(call need,$(HANDOFF)/fdec/fdec.lef $(TOP_DIR)/final.def $(HANDOFF)/fdec_lane/fdec_lane.lef build/lane/final.def)
	@mkdir -p $(CHECKS)/outline
	@for probe in obstruction pin missing box; do \
	    $(OUTLINE_CHECK) --probe $$probe $(HANDOFF)/fdec/fdec.lef $(TOP_DIR)/final.def \
	        $(CHECKS)/outline/probe_$$probe.lef || exit 1; \
	    if $(OUTLINE_CHECK) $(CHECKS)/outline/probe_$$probe.lef $(TOP_DIR)/final.def > $(CHECKS)/outline/probe_$$probe.txt; then \
	        echo "outline check passed probe $$probe"; cat $(CHECKS)/outline/probe_$$probe.txt; exit 1; fi; \
	    echo "probe $$probe: $$(grep -m1 '^FAIL' $(CHECKS)/outline/probe_$$probe.txt)"; \
	done
	@status=0; \
	$(OUTLINE_CHECK) $(HANDOFF)/fdec/fdec.lef $(TOP_DIR)/final.def || status=1; \
	$(OUTLINE_CHECK) $(HANDOFF)/fdec_lane/fdec_lane.lef build/lane/final.def || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Top's Liberty view against the flat top
# ----------------------------------------------------------------------------

# Port slack of the top's slow and fast Liberty views, in a context that
# passes each port through with the stand-alone constraints, against the
# flat routed top in func at the same corner. The port delays that count
# from a reference register take the flat clock arrival at the register that
# the flat top chose. The check passes when every port agrees within 2% of
# the clk_sym period once the context puts back what a view cannot hold
# (Checks, Liberty View of the Top). The typical view in the slow context
# must fail first.
LIBERTY_LIMIT := 0.15
LIBERTY_CHECK  = python3 checks/liberty_context.py
LIBERTY_OUT   := $(CHECKS)/liberty

# Flat port slack at one corner, and the context's netlist and constraints
define liberty_flat
	@mkdir -p $(LIBERTY_OUT)/$(1)
	@MODE=func CORNER=$(1) CLOCKS=propagated BUILD=$(CHECKS) FLAT=$(LIBERTY_OUT)/$(1)/flat.txt \
	    LANE_NETLIST=build/lane/views/fdec_lane.v TOP_NETLIST=$(TOP_DIR)/views/fdec.v \
	    LANE_SPEF=build/lane/views/fdec_lane_$(1).spef TOP_SPEF=$(TOP_DIR)/views/fdec_$(1).spef \
	    $(PNR) checks/liberty_flat.tcl > $(LIBERTY_OUT)/$(1)/flat.log 2>&1 || (tail -20 $(LIBERTY_OUT)/$(1)/flat.log; exit 1)
	@$(LIBERTY_CHECK) wrap $(TOP_DIR)/views/fdec.v $(HANDOFF)/fdec/fdec_func.sdc $(LIBERTY_OUT)/$(1)/flat.txt \
	    $(LIBERTY_OUT)/$(1)
endef

# Port slack in the context: corner, Liberty view, constraint set, result
define liberty_context
	@CORNER=$(1) LIBERTY=$(2) CONTEXT_NETLIST=$(LIBERTY_OUT)/$(1)/context.v \
	    CONTEXT_SDC=$(LIBERTY_OUT)/$(1)/context_$(3).sdc PORTS=$(LIBERTY_OUT)/$(1)/ports_$(4).txt \
	    $(PNR) checks/liberty_context.tcl > $(LIBERTY_OUT)/$(1)/context_$(4).log 2>&1 \
	    || (tail -20 $(LIBERTY_OUT)/$(1)/context_$(4).log; exit 1)
endef

check-liberty-top:
	@echo "== top Liberty views in a context against the flat top, func, slow and fast corners"
	$(call need,$(HANDOFF)/fdec/fdec_slow.lib $(HANDOFF)/fdec/fdec_typ.lib $(HANDOFF)/fdec/fdec_fast.lib \
	    $(HANDOFF)/fdec/fdec_func.sdc $(TOP_DIR)/views/fdec.v build/lane/views/fdec_lane.v \
	    $(TOP_DIR)/views/fdec_slow.spef build/lane/views/fdec_lane_slow.spef \
	    $(TOP_DIR)/views/fdec_fast.spef build/lane/views/fdec_lane_fast.spef)
	$(call liberty_flat,slow)
	$(call liberty_context,slow,$(HANDOFF)/fdec/fdec_typ.lib,cycles,probe)
	@$(LIBERTY_CHECK) compare $(LIBERTY_OUT)/slow/flat.txt $(LIBERTY_OUT)/slow/ports_probe.txt \
	    $(LIBERTY_OUT)/slow/ports_probe.txt $(LIBERTY_OUT)/slow/table_probe.txt --limit $(LIBERTY_LIMIT) --expect-fail \
	    > $(LIBERTY_OUT)/slow/probe.txt \
	    || { echo "the typical view passed against the slow flat top"; cat $(LIBERTY_OUT)/slow/probe.txt; exit 1; }
	@echo "probe typical view: $$(grep -c '^beyond the limit (cycles)' $(LIBERTY_OUT)/slow/probe.txt) group figures beyond the limit, as expected"
	$(call liberty_context,slow,$(HANDOFF)/fdec/fdec_slow.lib,raw,raw)
	$(call liberty_context,slow,$(HANDOFF)/fdec/fdec_slow.lib,cycles,cycles)
	$(call liberty_flat,fast)
	$(call liberty_context,fast,$(HANDOFF)/fdec/fdec_fast.lib,raw,raw)
	$(call liberty_context,fast,$(HANDOFF)/fdec/fdec_fast.lib,cycles,cycles)
	@status=0; \
	for corner in slow fast; do \
	    echo "-- $$corner corner"; \
	    $(LIBERTY_CHECK) compare $(LIBERTY_OUT)/$$corner/flat.txt $(LIBERTY_OUT)/$$corner/ports_raw.txt \
	        $(LIBERTY_OUT)/$$corner/ports_cycles.txt $(LIBERTY_OUT)/$$corner/table.txt --limit $(LIBERTY_LIMIT) || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Window density of the top inside its outline
# ----------------------------------------------------------------------------

# The kit's density deck counts the notch as empty in every window that the
# notch cuts. The same windows and limits are taken here over the part of
# each window inside prBoundary. The check first runs on a layout of its own
# at 10% cover, which must fail.
DENSITY_CHECK = $(or $(PYTHON_EXE),python3) checks/window_density.py

check-window-density:
	@echo "== window density of the top inside its outline"
	$(call need,$(TOP_DIR)/views/fdec.gds)
	@mkdir -p $(CHECKS)/density
	@$(DENSITY_CHECK) --write-probe $(CHECKS)/density/probe.gds probe
	@if $(DENSITY_CHECK) $(CHECKS)/density/probe.gds probe > $(CHECKS)/density/probe.txt; then \
	    echo "the density check passed its probe at 10% cover"; cat $(CHECKS)/density/probe.txt; exit 1; fi
	@echo "probe at 10% cover: $$(grep -c 'FAIL$$' $(CHECKS)/density/probe.txt) rules failed, as expected"
	@$(DENSITY_CHECK) --windows $(TOP_DIR)/views/fdec.gds fdec > $(CHECKS)/density/fdec.txt; \
	    status=$$?; cat $(CHECKS)/density/fdec.txt; exit $$status

# ----------------------------------------------------------------------------
# Bound on the effect of metal fill on slack
# ----------------------------------------------------------------------------

# Each routed level is extracted with the shapes of its DEF's FILLS section
# removed, and with them turned into metal of the ground net, which loads a
# wire more than floating fill does, and is timed on both in each mode and
# corner. The top sees the lanes through their timing views. The grounded
# fill must raise the extracted capacitance, a DEF without fill fails, and
# so does a negative slack. FILL_LANE_DEF and FILL_TOP_DEF name other DEFs.
FILL_BOUND        := $(CHECKS)/fill_bound
FILL_LANE_DEF     ?= build/lane/final.def
FILL_TOP_DEF      ?= $(TOP_DIR)/final.def
FILL_BLOCK_VIEWS  := build/lane/views/fdec_lane.lef build/lane/views/fdec_lane_slow.lib \
                     build/lane/views/fdec_lane_fast.lib
FILL_BOUND_CHECK   = python3 checks/fill_bound.py

check-fill-bound:
	@echo "== bound on the effect of grounded metal fill on slack, both levels, modes and corners"
	$(call need,$(FILL_LANE_DEF) $(FILL_TOP_DEF) $(FILL_BLOCK_VIEWS) $(LANE_SDC) $(TOP_SDC))
	@rm -rf $(FILL_BOUND)
	@mkdir -p $(FILL_BOUND)/results
	@start=$$(date +%s); \
	for level in lane top; do \
	    case $$level in lane) design=fdec_lane; def=$(FILL_LANE_DEF); views=;; \
	                    top)  design=fdec; def=$(FILL_TOP_DEF); views="$(FILL_BLOCK_VIEWS)";; esac; \
	    LEVEL=$$level BUILD=$(FILL_BOUND) BLOCK_VIEWS="$$views" DEF=$$def OUT=$(FILL_BOUND) \
	        $(PNR) checks/fill_extract.tcl > $(FILL_BOUND)/extract_$$level.log 2>&1 \
	        || { echo "extraction of $$def failed"; tail -5 $(FILL_BOUND)/extract_$$level.log; exit 1; }; \
	    $(FILL_BOUND_CHECK) capacitance $$design $(FILL_BOUND)/$${design}_nofill.spef \
	        $(FILL_BOUND)/$${design}_asread.spef $(FILL_BOUND)/$${design}_fill.spef \
	        $(FILL_BOUND)/$${design}_capacitance.txt || exit 1; \
	    for mode in func shift; do for corner in slow fast; do for state in nofill fill; do \
	        name=$${level}_$${mode}_$${corner}_$$state; \
	        LEVEL=$$level MODE=$$mode CORNER=$$corner BUILD=$(FILL_BOUND) BLOCK_VIEWS="$$views" DEF=$$def \
	            SPEF=$(FILL_BOUND)/$${design}_$$state.spef RESULT=$(FILL_BOUND)/results/$$name.txt \
	            $(PNR) checks/fill_timing.tcl > $(FILL_BOUND)/results/$$name.log 2>&1 \
	            || { echo "timing of $$name failed"; tail -5 $(FILL_BOUND)/results/$$name.log; exit 1; }; \
	        grep -E "^$$design $$mode $$corner: " $(FILL_BOUND)/results/$$name.log | sed "s/$$/ ($$state)/"; \
	    done; done; done; \
	done; \
	$(FILL_BOUND_CHECK) table $(FILL_BOUND) $(FILL_LANE_DEF) $(FILL_TOP_DEF); status=$$?; \
	echo "run time $$(( $$(date +%s) - start )) s"; exit $$status

.. ----------------------------------------------------------------------------
.. signoff_flow.rst
.. The first make signoff from a clean checkout
.. ----------------------------------------------------------------------------

==========================
First Run of make signoff
==========================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a clean clone of
commit e7dac61 with an empty build folder on 2026-12-21, from 00:07 UTC.
Both levels were built from the sources to GDS and views in ten minutes,
and the routed timing of the top came out equal to that of the working
build. The figures recorded by the run are in ``signoff.csv``.

An earlier start on commit 87f1638 was stopped after its lane sign-off,
because that run's gatesim failure had been traced to the bench (section
3), and its floorplan report had failed on its own line count (fixed in
af6b2a3).

1. Results
==========

===================  ==================================================================
Part                 Result
===================  ==================================================================
lane-routed          Built; routed lane as in record ``lane_route``
top-routed           Built; func setup +1.573 ns and hold +0.386 ns, shift setup
                     +8.045 ns and hold +0.389 ns at the slow corner, fast hold
                     +0.143 ns (func) and +0.134 ns (shift)
floorplan-report     Passed (below)
lane-signoff         **SIGNOFF PASS fdec_lane**, 28 checks passed (excerpt in
                     ``lane_signoff_e7dac61.txt``)
top-signoff          SIGNOFF FAIL fdec: 28 checks passed, gatesim failed by a fault
                     of the bench (section 3), and drc ended in an error when its
                     last two tiles were stopped after 118 minutes (section 4)
                     (excerpt in ``top_signoff_e7dac61.txt``)
checks               All passed (below)
===================  ==================================================================

The floorplan report is shown below.

.. code-block:: text

   outline L area 7.331 mm2, bounding box 3585.60 x 2835.00 um, notch 2382.72 x 1189.44 um

   region         area_um2     used_um2  percent
   u_lane0         1351264       689799     51.0
   u_lane1         1351264       689799     51.0
   u_lane2         1351264       689799     51.0
   u_lane3         1351264       689799     51.0
   band            1480514       763857     51.6

   channel u_lane2  u_lane0   24.96 um
   channel u_lane0  u_lane1   24.96 um
   channel u_lane3  u_lane2   26.46 um
   channel lanes    band      26.46 um

The project's checks, run by ``make checks`` on the routed netlists and
SPEF of both levels, are shown below.

==================  ====================================================================
Check               Result
==================  ====================================================================
check-scan-lane     4 chains, every bit at its place
check-scan-top      20 chains, every bit at its place, no lane reset pulse
check-reset-x       No control output, ``out_valid`` or ``out_start`` unknown after
                    reset, synthesized and routed netlists
check-divider       65 cases pass at zero delay and at the slow and fast corners
check-flat-timing   func slow +1.425 / +0.263 ns, func fast +2.822 / +0.076 ns, shift
                    slow +6.935 / +0.245 ns, shift fast +7.288 / +0.038 ns (setup / hold)
check-crossings     Every limit met at both corners. Slow corner: insertion up to
                    4.347 ns, skew across the regions 0.594 (clk_sym), 0.589 (clk_dec)
                    and 0.546 ns (clk_pkt), worst crossing setup skew 0.576 ns and hold
                    skew 0.594 ns
==================  ====================================================================

The checks ran in a second ``make checks`` while the top's DRC decks were
still running, on the same netlists and SPEF.

2. Checks Seen to Fail
======================

The monitor of lane reset pins in ``check-scan-top`` now starts at the first
shift edge. With ``scan_mode`` tied low in a copy of the bench, it failed at
that edge and counted nine pulses during the shift. The phase check of
``clk_pkt_out`` in ``check-divider`` failed every case on the netlist of
9c6c469, whose forwarded clock had a chain of 19 buffers.

3. Gatesim
==========

On the first start (87f1638), the lane's gatesim failed run errors from
random start seed 2. The bench had held ``rst_sym_n`` low from time zero, so
the asynchronous clears of the clk_dec and clk_pkt reset synchronizers had
no falling edge in simulation, and those registers kept their random values
while their clocks were stopped: every lane's ``dec_rst_n`` stayed high and
the decoders counted junk events. The RTL failed the same way. The bench's
power-on reset now has a falling edge (869d081), and this run's lane gatesim
passed 24 of 24.

This run's top gatesim failed run reset_sym on the final netlist from
random start seed 1: the bench's stall assertion compared the first
``clk_pkt_out`` rise after the last clk_sym reset with a stalled rise from
before that reset, because the simulator evaluates its disable condition
only at the second rise. No output changed while ``pkt_ready`` was low. The
assertion now accepts a reset between the two rises (ac3f2df), and it still
fails on an RTL copy whose output stage loads while stalled. ``signoff run
--only gatesim`` with that bench then passed 24 of 24 at the top and 24 of
24 at the lane, on this run's netlists.

4. Not Run or Not Judged
========================

* The top's DRC decks ran the main rules, the well rules and the kit's
  extra rules in six tiles. The main rules, the well rules and tiles 1, 2,
  3 and 5 found no marker. Tiles 0 and 4, over the band, had run for 118
  minutes on one core each when the run was stopped to land its results,
  so the top has no DRC verdict. In the complete run of 9c6c469 (record
  top_eco) the wells and tile 0 had found the gaps that the missing fillers
  left; the wells are now clean, and tile 0 is the one not yet judged.

* The lane's DRC ran without the kit's extra rules and without its density
  rules, as ``signoff/fdec_lane.toml`` sets (``extra_rules = false`` above
  10,000 cells). A separate run of the extra rules on the lane, started
  at 21:09, was stopped by mistake after 2 hours 17 minutes on one core,
  when 76 of its rules had reported 0 errors. It gave no verdict.
* Density was not checked at either level. Neither level has metal fill.

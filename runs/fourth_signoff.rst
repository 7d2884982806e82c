.. ----------------------------------------------------------------------------
.. fourth_signoff.rst
.. make signoff of 0de1211 with the lane's TopMetal fill, and the release runs
.. ----------------------------------------------------------------------------

==========================
Fourth Run of make signoff
==========================

``make signoff SIGNOFF_ARGS=--record THREADS=4`` ran on a clean clone of
commit 0de1211 with an empty build folder on 2026-12-21 from 21:45 to 23:52
UTC. It is the first whole run with the lane's own TopMetal1 and TopMetal2
fill, the top's TopMetal2 straps on the lane's pitch of 33.285 um, and the
top's fill along the notch edges (floorplan and clocking document, Fill).
Both levels were rebuilt to GDS and views in eight minutes. Their DEF and
GDS files are byte-identical to those of the project's own build of the same
commit, on which the release runs of section 4 and the extra-rule runs of
record top_drc (section 7) were made.

Two runs before it were stopped:

* A clean clone of 1349b04 from 20:55, stopped during the lane's sign-off
  when the lane's extra rules found its TopMetal2 fill off the manufacturing
  grid (record top_drc, section 7). 0de1211 puts the fill on the grid.
* In the same session, a ``signoff run --release`` of the lane on the
  layout of 1349b04 was left running while its output folder was emptied
  for a new run; its report (mutants and IR errors on missing files) was
  discarded, and the run of section 4 replaced it.

1. Results
==========

===================  ==================================================================
Part                 Result
===================  ==================================================================
lane-routed          Built: routed func setup +1.217 ns (clk_sym, slow), hold
                     +0.114 ns (clk_sym, fast); shift hold +0.101 ns (fast)
top-routed           Built: routed func setup +1.603 ns (clk_sym, slow), hold
                     +0.143 ns (clk_sym, fast); shift hold +0.143 ns (fast)
floorplan-report     Passed: L of 7.331 mm2 in 3,585.60 x 2,835.00 um, lanes 51.0%,
                     band 51.7%, channels 24.96 and 26.46 um
handoff              Built: 12 files a level; both abstracts passed the outline
                     check, whose four faulty copies failed
checks               All passed (below)
lane-signoff         **SIGNOFF PASS fdec_lane**: 29 passed, 21:53 to 22:25
                     (excerpt in ``lane_signoff_0de1211.txt``)
top-signoff          **SIGNOFF OPEN fdec**: 29 passed, drc open only on the six
                     'tool:' rows of the density windows that the notch cuts,
                     22:25 to 23:52 (excerpt in ``top_signoff_0de1211.txt``)
===================  ==================================================================

The project's checks gave the figures below.

===================  ==================================================================
Check                Result
===================  ==================================================================
check-scan-lane,     Every chain of both routed netlists shifted with the slow
check-scan-top       corner's delays without a wrong bit (chain 16: 920 registers)
check-reset-x        No output or lane handshake unknown after reset, at zero delay
                     and with the routed delays
check-divider        65 of 65 cases at zero delay and at the slow and fast corners
                     (tables in ``divider_reset_0de1211.txt``); smallest spacing of
                     the divider reset from a clk_dec edge 3.93 ns (slow)
check-flat-timing    func setup +1.494 ns (slow), hold +0.082 ns (fast); shift
                     setup +6.981 ns (slow), hold +0.106 ns (fast)
check-crossings      Worst skew of a clock across the regions 0.562 ns (clk_sym,
                     slow), of a crossing 0.543 ns (clk_dec from the top into
                     ``u_lane0``, slow); 0.224 ns at the fast corner; 12 root paths
                     held as listed exceptions (report in ``crossings_0de1211.txt``)
check-antenna        31 rules, 0 markers on the merged top; probes 7, 7 and 0
check-equiv-top      Equivalent, lanes and SRAMs as black boxes
check-lef-outline    Both abstracts pass; four faulty copies fail
check-liberty-top    Every port within 0.15 ns of the flat top at both corners
check-window-density Every window of the top passes over its part inside the outline;
                     lowest 27.66% (Metal3, window at 1600, 400); the probe at 10%
                     cover failed six rules
===================  ==================================================================

Against the run of 3bb43c9 (section 3) the clock insertion from the
``clk_sym`` pin grew by about 0.6 ns at the slow corner, to 4.904 ns at the
latest register against the limit of 5.1 ns, the worst skew of clk_sym
across the regions rose from 0.521 to 0.562 ns, within the limit of 0.6 ns
and above the floorplan's aim of 0.55 ns, and the top's sign-off setup
slack fell from +1.821 to +1.191 ns. The commits between the two runs
changed the top's TopMetal2 pitch, the lane's TopMetal fill and abstract,
and the top's fill; the design did not change. The cause of the longer
insertion was not diagnosed: the top's clock trees and paths of the two
runs were not compared.

2. The Top's Sign-off
=====================

Every check of the top passed but drc: slack over both modes and all
corners (setup +1.191 ns, hold +0.072 ns), IR drop (0.38%, 4.5 mV), power
(95.4 mW on the workload at the typical corner, the lanes included), LVS
with the lanes as black boxes that the lane's run passed, levels, the
outline goals, bench, gatesim, coverage and mutants. The LVS check of the
lane's edge passed with the lane's TopMetal2 fill rows between the top's
straps, which no-net TopMetal2 under the straps had failed (record
third_signoff is of the layout before either).

.. code-block:: text

   OPEN  drc          3 of 9 items passed, 5219 s
           fail rule/AFil.g2: 13 of '5.6. AFil.g2: Min. Activ coverage ratio for any
                800.0 x 800.0 um2 chip area [%]: 25.00.' at (2400.00, 800.00) in fdec,
                (3185.60, 1200.00) in fdec, (3185.60, 800.00) in fdec and 10 more
                [open: tool: the PDK's density deck decides each window ...]
           (M1Fil.h to M5Fil.h the same, in the same 13 windows)

The deck marks all 13 windows that the notch cuts, on each of the six
rules. Its own report of those 78 windows, in ``drc/density.lyrdb`` of the
run, gives for each the area of the window inside the outline, the layer's
area there and a ratio from 27.66% (Metal3, window 1600, 400 to 2400, 1200)
to 52.87% (Metal4), with a gap of 0.000 to the limit of 25% on every one.
The deck therefore marks windows that its own figures pass, as the
pending rows say; ``check-window-density`` gives the same lowest figure.
The global densities of both levels passed and stand in the floorplan and
clocking document (Fill).

3. Figures against the Third Run
================================

=====================================  =================  =================
Figure                                 3bb43c9            0de1211
=====================================  =================  =================
Lane setup, hold (sign-off)            +0.925, +0.103 ns  +0.925, +0.103 ns
Top setup, hold (sign-off)             +1.821, +0.029 ns  +1.191, +0.072 ns
Flat setup, hold (checks)              +1.936, +0.085 ns  +1.494, +0.082 ns
Latest clock insertion, slow           4.283 ns           4.904 ns
Worst clock or crossing skew, slow     0.521 ns           0.562 ns
Top cell area                          435,512 um2        441,527 um2
Top power, typical                     94.4 mW            95.4 mW
Top IR drop                            0.31%              0.38%
Lane TopMetal1, TopMetal2 density      8.49%, 0%          33.77%, 26.02%
=====================================  =================  =================

``runs/signoff.csv`` holds this run's figures (``--record``).

4. Release Runs
===============

``signoff run --release`` ran at both levels on the project's own build of
0de1211, whose files equal those of the clean clone above.

=====================================  =============  ==================================================
Run                                    Time (UTC)     Result
=====================================  =============  ==================================================
``signoff run signoff/fdec_lane.toml   22:10-22:43    **SIGNOFF PASS fdec_lane**, 30 passed, record
--release -j 4``                                      compared with ``runs/signoff.csv`` within 2%
                                                      (excerpt in ``lane_release_0de1211.txt``)
``signoff run signoff/fdec.toml        22:46-00:22    **SIGNOFF FAIL fdec**, 30 passed, drc failed on the
--release -j 4 -D                                     six density window rules alone; record compared
lane_signoff=build/lane/release``                     within 2% (excerpt in ``top_release_0de1211.txt``)
=====================================  =============  ==================================================

A release run holds every item to its bar and allows no open item, so the
six 'tool:' rows that leave the top's ordinary run OPEN fail it. Every other
check of the top passed, LVS and levels with the lane's release run as the
lane's record. Where the sign-off command cannot judge an item, the
project keeps the item listed with its figure and cause and goes on to the
release from the best routed database. Release 1.0 is therefore made from
this database without SIGNOFF PASS of the top, and the README says that
the top is not signed off.

The surviving mutants of both release runs are those that the verification
plan lists with their verdicts (Surviving Mutants): top all 13, all 30 and
control 100; lane all 20, all 28, control 109 and control 110.

5. Not Run or Not Judged
========================

* The top is not signed off: its drc stays OPEN on the six 'tool:' rows
  (section 2), which ``check-window-density`` stands in for.
* The kit's extra rules are not part of ``make signoff``; they ran on the
  same layout in separate runs and passed at both levels (record top_drc,
  section 7).
* The bound on the effect of fill on slack (integration notes, Hand-off
  Views) was measured on the layout of a4cc9c4 and not again on this one,
  whose TopMetal1 and TopMetal2 fill over the lanes and fill along the
  notch edges are new.
* The integration notes' reference arrivals were renewed for this layout
  by ``flow/reference_arrivals.tcl`` on the clean clone's build, after the
  run; their power, forwarded clock and timing model figures are taken
  from this run.
* ``make ci`` passed on a clean clone of 0de1211 in CI's own environment in
  15 minutes 47 seconds, while the top's two sign-off runs ran beside it,
  and on one of 42cffb1, which records this run, in 13 minutes 57 seconds
  on an otherwise idle machine.

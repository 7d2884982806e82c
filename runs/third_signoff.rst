.. ----------------------------------------------------------------------------
.. third_signoff.rst
.. make signoff of 3bb43c9 with fill, density and the new clock root
.. ----------------------------------------------------------------------------

=========================
Third Run of make signoff
=========================

``make signoff`` ran on a clean clone of commit 3bb43c9 with an empty build
folder on 2026-12-21 from 12:40 UTC. It is the first whole run with the
clock root in the ``u_lane0``/``u_lane1`` channel (record top_clock_root),
metal and active fill at both levels, the kit's density rules in both
configurations, the outline goals of the limits, and every root path of the
crossing check judged. Both levels were rebuilt to GDS and views in ten
minutes. Their DEF and GDS files are byte-identical to those of the
project's own build of the same commit.

The sign-off part of that run was stopped during the lane's run and started
again in the same build as ``make lane-signoff top-signoff
SIGNOFF_ARGS=--record``, at 13:26. Without ``--record`` the check ``record``
compares the run's figures with ``runs/signoff.csv``, which held those of
a4cc9c4, and the new clock tree moved the top's slack by more than its 2%.
The hand-off views and ``make checks`` ran to the end in the first run.

A run of 9d0ac2a before it, with the hand-off views beside the sign-off,
failed the hand-off: two makes refreshed the flow's content stamp of the
lane's synthesis at once (``rm: cannot remove
'build/lane/synth.stamp.new'``). 3bb43c9 builds the hand-off views before
the parallel part, and that run was stopped.

1. Results
==========

The parts of the run gave the results below.

===================  ==================================================================
Part                 Result
===================  ==================================================================
lane-routed          Built: routed func setup +1.217 ns (clk_sym, slow), hold
                     +0.114 ns (clk_sym, fast)
top-routed           Built: routed func setup +1.981 ns (clk_sym, slow), hold
                     +0.142 ns (clk_sym, fast); shift hold +0.106 ns (fast)
floorplan-report     Passed: L of 7.331 mm2 in 3,585.60 x 2,835.00 um, lanes 51.0%,
                     band 51.7%, channels 24.96 and 26.46 um
handoff              Built: 12 files a level; both abstracts passed the outline
                     check, whose four faulty copies failed
checks               All passed (below)
lane-signoff         **SIGNOFF OPEN fdec_lane**: 28 passed, drc open on TM1.c and
                     TM2.c only (excerpt in ``lane_signoff_3bb43c9.txt``)
top-signoff          **SIGNOFF FAIL fdec**: 27 passed; drc failed six density window
                     rules and lvs one item, levels open (excerpt in
                     ``top_signoff_3bb43c9.txt``)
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
                     (tables in ``divider_reset_3bb43c9.txt``); smallest spacing of
                     the divider reset from a clk_dec edge 5.19 ns (slow)
check-flat-timing    func setup +1.936 ns (slow), hold +0.104 ns (fast); shift hold
                     +0.085 ns (fast)
check-crossings      Worst skew 0.521 ns (clk_sym to clk_dec in ``u_lane2``, slow),
                     0.211 ns fast; 12 root paths held as listed exceptions
                     (report in ``crossings_3bb43c9.txt``)
check-antenna        31 rules, 0 markers on the merged top; probes 7, 7 and 0
check-equiv-top      Equivalent, lanes and SRAMs as black boxes
check-lef-outline    Both abstracts pass; four faulty copies fail
check-liberty-top    Every port within 0.15 ns of the flat top at both corners
===================  ==================================================================

The top's sign-off ran from 14:16 to 16:38 UTC. Every check but three
passed: the outline goal (10,165,000 um2 against at most 10,200,000 um2),
slack over both modes and all corners (setup +1.821 ns, hold +0.029 ns in
shift at the fast corner, on ``rx0_sample_b[8]`` into ``u_lane0``), IR drop
(0.31%), power (94.4 mW on the workload at the typical corner, the lanes
included), bench, gatesim, coverage and mutants. The three are:

.. code-block:: text

   ERROR lvs          11 of 12 items passed, 1782 s
           error inside/fdec_lane: nothing shows that this macro is clean: give its SPICE as
                 netlist, or give its gds and sign that off first
   FAIL  drc          3 of 9 items passed, 8495 s
           fail rule/AFil.g2: 13 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x
                800.0 um2 chip area [%]: 25.00.' at (2400.00, 800.00) in fdec, ...
           (M1Fil.h to M5Fil.h the same, in the same 13 windows)
   OPEN  levels       0 of 1 items passed, 0 s
           fail fdec_lane: build/lane/signoff/report.json says OPEN [open: listed at the block's level]

The LVS item and levels follow from the lane's open density rules (section
2): the top takes a lane as clean only from a lane run that passed. The
lane's LVS passed on the same GDS. A run of ``--only lvs,levels`` on the
same layout with a pending row for the LVS item gave OPEN on both (commit
3bc748a).

2. Density
==========

The kit's density deck ran at both levels for the first time on a filled
layout. The lane's took 7 minutes and the top's 96 minutes, on one core
each.

On the lane every rule passed but TM1.c (TopMetal1 at 8.49% against at
least 25%) and TM2.c (TopMetal2 at 0%). The specification's layer plan
gives TopMetal2 to the top alone, and the top's straps cross the lanes with
gaps of 13.9 um, less than TopMetal2 fill needs, so the lane cannot meet
TM2.c by itself. Both rows stand in ``signoff/pending``. A trial build,
not committed, drew TopMetal1 fill in the lane outside the columns of the
top's signals and TopMetal2 straps of the lane's own under the top's. Its
lane met both rules (33.8% and 29.9% in the lane's DRC), but the lane's
TopMetal2 breaks the specification's layer plan and the lane's routing
limit, and the top's setup slack fell to +0.684 ns, so it was not taken.

On the top every global rule passed, TM1.c and TM2.c included, and so did
every window that lies wholly inside the L. The window rules of Activ and
Metal1 to Metal5 (AFil.g2, M1Fil.h to M5Fil.h, at least 25% in any window
of 800 by 800 um) failed in 13 windows each, the windows that the notch
cuts. The deck takes each window's cover over its part inside the outline,
and its report marks all 13, also those whose cover meets 25% (gap 0.000).
Below 25% are only the windows whose part in the L is a margin strip along
the notch edge, which fill keeps 2 um from, as the table shows. In the chip
the equalizer and its fill in the notch complete these windows. The six
items stand in ``signoff/pending`` with these figures. A first form of
their rows (39b5288) took the deck to count the notch in each window's
area and began with ``tool:``. The deck's own figures, read afterwards,
show that it does not. A trial measurement, not committed, over each
window's part inside the L gave the same figures.

==================  =============  ===============  =============================
Window, lower left  Share in the   Part in the L    Cover in the L below 25%
(um)                notch
==================  =============  ===============  =============================
(1200, 0)           99.6%          2,304 um2        Activ 3.6%, Metal1 2.1%,
                                                    Metal2 15.7%, Metal3 0.9%,
                                                    Metal4 23.9%, Metal5 16.9%
(1200, 400)         98.3%          10,722 um2       Metal3 22.3%, Metal5 20.9%
(1600, 400)         98.7%          8,448 um2        Metal3 24.97%, Metal5 21.7%
Other ten           48.5% to       8,448 to         none (lowest 28.7%, Activ)
                    98.7%          329,570 um2
==================  =============  ===============  =============================

3. Fill and Parasitics
======================

The extracted parasitics of both levels leave the fill out: the extraction
gives the same SPEF with and without it. The effect of the fill on slack was
bounded by one timing run of each level with its fill shapes tied to ground,
on the filled layout with the clock root of a4cc9c4 (integration notes,
Hand-off Views). Grounded shapes overstate the effect. In func the top
lost 31 ps of setup and 56 ps of hold at the slow corner, and 25 ps of hold
at the fast corner on ``pkt_data[30]``. The lane lost at most 47 ps of
setup, in shift, and no hold. The margins of this run exceed those losses.

4. Not Run or Not Judged
========================

* Neither level gave SIGNOFF PASS, for the density items above and the
  top's LVS item and levels that follow from the lane's.
* The sign-off part of ``make signoff`` was started again with
  ``--record``, as described at the top, so ``runs/signoff.csv`` now holds
  this run's figures. The run of the first start did not finish.
* ``make ci`` took 15 minutes 41 seconds on a clean clone of 3bc748a
  (CI's own environment, six bench runs at a time at each level), while the
  top's density deck ran on one core, and 14 minutes 7 seconds on one of
  d45c163 with one other process on one core. The machine was never wholly
  idle for it.
* The extracted parasitics leave out the fill (section 3).
* The sign-off's RTL check of the top settles 32 compare points of the
  packet CRC by random simulation, as its note says; ``check-equiv-top``
  proves the routed top equal to the RTL.

.. ----------------------------------------------------------------------------
.. eco1.rst
.. ECO 1 on the routed top and the sign-off of release 1.2
.. ----------------------------------------------------------------------------

=====================================
ECO 1 and the Sign-off of Release 1.2
=====================================

Release 1.2 keeps a counter event that meets the counter's clear (interface
document, Collisions). It is made as a functional ECO on the routed and
filled top of release 1.1, which make rebuilds from unchanged RTL, bench and
flow scripts. The RTL, model and bench changes are patches in ``eco/``
applied to a copy, the ECO is the stage ``flow/eco1.tcl`` on the rebuilt
database, and ``signoff/fdec_eco1.toml`` signs off the result with the top's
limits, a frozen table and the ECO's own goals. The plan is in the
floorplan and clocking document (ECO 1) and its review in the design review
(R30 to R34). The lane does not change.

1. Base
=======

``make top-routed`` on a clean clone of e91975b (release 1.1) and on the
ECO's commits gave a top DEF and GDS with the SHA-256 sums below, which
``eco/release_1_1.sha256`` holds and ``make eco-base`` checks. The sums were
equal in every build of this record, on the clone of e91975b, in the
project's own build and in ``make signoff`` (section 3).

====================================  ================================================================
File                                  SHA-256
====================================  ================================================================
build/top/final.def                   e1514eace34fe6632c876c28d175882de3949221a155e9df50f0a4eadb51b27d
build/top/views/fdec.gds              5a2e479619739e7c1a0ffc8aa89188637d1484469d14e44347f7d76dd8371723
====================================  ================================================================

2. Trials
=========

The stage was shaped by the trials below, each on the rebuilt base in the
project's own build, judged by its own log and by ``signoff run --only``
on the logic, layout and timing checks.

======  ================================================================  ================================================
Trial   Seen                                                              Change that followed
======  ================================================================  ================================================
1       The edit session took out every filler (ECO-0031, "The fillers    Every start cell is fixed for the session and
        are out"), which would have removed 98,000 start cells            set back afterwards
2       No access point for 146 pins of the new cells (DRT-0073,          Fill within 5 um of a new cell is removed before
        "Fixed metal, fill, blockages ... shut them in"): the router      routing and the area filled again afterwards
        takes metal fill as an obstruction, and the fill stage had
        covered the fillers' Metal1
3       First complete stage: 0 start cells moved, 177 nets rerouted,     The fill is removed only around the new cells
        but 84,367 fill shapes removed in boxes of 972,634 um2 around     and within 0.7 um of rerouted wires, and
        the changed nets' pins and old wires                              refilled there
4       The sign-off could not read the netlist: "Cannot add cell         The nets are named ``_d``, ``_term`` and
        \eco1_counter5_keep because a signal with the same name was       ``_low``
        already created"; cells and their nets shared names
5       equiv PASS, structure PASS, placement PASS; frozen FAIL:          The spare registers are dropped (floorplan
        "clock_tree: 16 changes: spare0_dfrbpq_1_8 (added) ..." and       and clocking document, Spare Cells), and the
        "606 frozen.except names that match no change" (the removed       frozen table excepts nothing
        fillers, which the check does not count)
6       electrical FAIL: "16 pins over; worst _16694_/Y 9 (at most 8)",   Taps only on nets below 8 loads; ten counters
        every clear or event tap had put a net at 9 loads                 then take an inverted term through a NOR and
                                                                          an OR (33 cells for the change)
7       "Utilization greater than 100%, impossible to legalize: 5 sites   Runs under a placement blockage or in a region
        short" (DPL-0038): a new cell in a run inside the region          are not used
        ``lane3_merge``
8       Review R31: the upper spare row lay in the SRAM blockages and     Group points below the SRAMs, runs within
        spares stood up to 500 um from their points                       100 um, and a longer run gives up its first
                                                                          cells where no exact run is that near
======  ================================================================  ================================================

Trial 7's database (33 change cells, 144 spares) passed equivalence with
the resynthesized RTL, structure, crossings, frozen, placement, macros,
grid, routing, antennas, corners, parasitics, slack, clocks, electrical,
sdc, constrained and exceptions in ``signoff run --only``, with setup
+1.542 ns and hold +0.092 ns. Its goals check could not judge the locked
bench goals, which that run did not measure. The RTL check passed on the
database of trial 5 (32 of 12,337 compare points on random runs). Review R30 found on it that the router's repair passes move
66 nets whose pins the ECO does not touch, 11 of them clock nets, which
costs 18 ps of setup on an untouched clk_sym path and moves the latest
register from 3.888 to 3.906 ns. That stays open in release 1.2.

3. Release Build
================

``make signoff SIGNOFF_ARGS=--record THREADS=4`` ran on a clean clone of
commit 9569fe9 with an empty build folder on 2026-12-22 from 18:12 UTC. It
rebuilt the lane and the base top, passed ``make eco-base`` (both sums
equal), wrote the patched sources and their cases, synthesized the patched
RTL, ran the ECO stage with its views, and built the hand-off views of both
tops. The ECO'd top's DEF and GDS are byte-identical to those of the
project's own build of the same commit, on which the release run of
section 4 was made. The abstract of the ECO'd top equals release 1.1's
(``make eco-handoff``: "the ECO'd top's abstract equals the base's").

The ECO stage's log gives the figures below.

=======================================  ==========================================
Item                                     Figure
=======================================  ==========================================
Cells of the change, spare cells         33, 144 in 16 groups (rows at 2,475.1 and
                                         2,609.5 um)
Start cells moved, removed               0, 0 (fill and decap cells aside)
Fill and decap cells removed, added      471, 98 (fillers beside cells placed in
                                         longer runs)
Nets rerouted                            182 (the sign-off counts 183)
Fill shapes removed around new cells,    3,220 and 315, each area filled again
near rerouted wires
Router violations, antenna violations    0, 0
=======================================  ==========================================

``make lane-signoff`` gave SIGNOFF PASS (29 passed). ``make eco-checks``
ran the project's checks on the ECO'd top beside it. The ECO'd top's own
sign-off in the chain (``make eco-signoff``) started only after the lane's
at 19:10 and would have ended after this session. It was stopped at 19:41,
and the same command (``signoff run signoff/fdec_eco1.toml -j 4
--record``) had been started at 18:44 in the same clone, with the lane's
report taken from the lane's release run on the same lane GDS
(``-D lane_signoff``, section 4). That run stands for the chain's in this
record, and ``make signoff`` therefore ended with "make eco-signoff
FAILED" for the stopped step alone.

That run (``runs/eco1_signoff_9569fe9.txt``, 18:44 to 20:18) gave SIGNOFF
FAIL with 30 passed. Its drc failed on the TM1Fil.c marker of section 4,
which the pending list of 9569fe9 did not hold, beside the six 'tool:'
items, on the same 13 windows as in release 1.1. Frozen (8 of 8) and goals
(7 of 7) passed, with 177 cells added, none moved, 183 nets rerouted,
setup +1.542 ns and hold +0.092 ns. Its ``--record`` wrote the 15 figures of
``fdec_eco1`` to ``runs/signoff.csv``, which is committed from it. With the
TM1Fil.c row now in ``signoff/pending`` the same layout gives OPEN.

Every project check passed on the ECO'd top in ``make eco-checks``: scan
shift through every chain with routed delays, reset from unknown, the
divider tables (65 cases at zero delay, slow and fast), flat timing (func
setup +1.605 ns slow, hold +0.106 ns fast), crossings (all limits met at
both corners), antennas across the lanes' edges (0 markers, probes as
expected), equivalence of the routed top with the patched RTL
(EQUIVALENT), the hand-off abstracts, the top's timing model against the
flat top (within the limit at both corners), window density inside the
outline (lowest 25.53%, Metal3, window at 1600, 400, as in release 1.1)
and the bound of fill on slack (no negative slack with or without fill).

The crossing report (``runs/crossings_9569fe9.txt``) differs from release
1.1's (``runs/crossings_e91975b.txt``) below its header in 109 lines, as
below. The clock cells, their places and sinks are unchanged (frozen
clock_tree passes), but the router moved 11 clock nets' wires (design
review R30). This is a finding and stays open.

===========================================  ===========  ===========
Figure, slow corner unless named             Release 1.1  Release 1.2
===========================================  ===========  ===========
Latest register, clk_sym pin to clock pin    3.888 ns     3.906 ns
clk_pkt latest register                      3.818 ns     3.855 ns
Worst crossing skew, slow                    0.443 ns     0.427 ns
Worst crossing skew, fast                    0.173 ns     0.170 ns
Pessimism removal credit on the clk_sym      0.091 ns     0.092 ns
root
===========================================  ===========  ===========

.. image:: ../doc/img/fdec_eco1_band.png

The map above (``make eco-plot``, written by ``flow/eco1_plot.py``) shows
the band with the SRAMs in grey, the change's cells in red near the
register unit and the 16 spare groups in blue.

4. Release Runs
===============

``signoff run --release`` ran on the lane and on ``fdec_eco1`` in the
project's own build of 9569fe9, whose ECO'd DEF and GDS are byte-identical
to those of section 3 (``runs/lane_release_9569fe9.txt``,
``runs/eco1_release_9569fe9.txt``). The lane gave SIGNOFF PASS (30 passed).
``fdec_eco1`` gave SIGNOFF FAIL with 30 passed: lock, size, design, bench,
coverage, mutants, gatesim, equiv, rtl, structure, crossings, frozen,
placement, macros, grid, routing, antenna, lvs, parasitics, slack, corners,
electrical, power, ir, clocks, constrained, exceptions, sdc, levels and
goals. Two failed::

    FAIL  drc          3 of 10 items passed, 5644 s
            fail rule/TM1Fil.c: 1 of '5.23. TM1Fil.c : Min. TopMetal1:filler space to TopMetal1 is 3.0 um' at (2394.91, 1599.33) in fdec
            fail rule/AFil.g2: 13 of '5.6. AFil.g2: Min. Activ coverage ratio ...' at (2400.00, 800.00) in fdec, ... [open: tool: ...]
            (M1Fil.h to M5Fil.h the same, 13 windows each)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for fdec_eco1: run once with --record, and commit it

The TM1Fil.c marker is a real fault of the ECO stage. After routing it
clears fill 0.7 um around rerouted wires, which meets the fill spacing of
Metal1 to Metal5 but not TopMetal1's 3.0 um, and a TopMetal1 wire that the
router moved in the channel between ``u_lane0`` and ``u_lane1`` came within
3 um of fill. The fix is a clearance per layer, as the fill stage keeps
(3.5 um on TopMetal1). It was found after the release build and needs a new
ECO run and a sign-off of about three hours, so it stands in
``signoff/pending`` as a real miss and is not made in release 1.2. The
record item failed because the release run started before ``fdec_eco1``
had rows in ``runs/signoff.csv``.

5. Before and After
===================

The table compares the ECO'd top (release run of 9569fe9) with the top of
release 1.1 (make signoff of e91975b, and ``signoff run --only slack`` of
the rebuilt base for the corners).

=========================================  ==============  ==============
Figure                                     Release 1.1     Release 1.2
=========================================  ==============  ==============
Cells added, removed, resized, moved       n/a             177, 0, 0, 0
Nets rerouted                              n/a             183
Setup, func slow, typical, fast (ns)       1.560, 2.279,   1.542, 2.268,
                                           2.644           2.636
Hold, func slow, typical, fast (ns)        0.283, 0.155,   0.270, 0.149,
                                           0.096           0.092
Setup, shift slow, typical, fast (ns)      6.996, 7.192,   6.996, 7.192,
                                           7.307           7.307
Hold, shift slow, typical, fast (ns)       0.434, 0.248,   0.434, 0.248,
                                           0.133           0.133
Flat timing, func setup slow, hold fast    1.634, 0.106    1.605, 0.106
Power, typical (mW), clock network         93.31, 3.90     93.31, 3.90
Static IR drop                             0.09%           0.09%
Wire length (um)                           1,628,250       1,633,505
Cell area (um2)                            432,644         434,326
Lowest window density inside the outline   25.53%          25.53%
=========================================  ==============  ==============

6. Not Run and Open
===================

- The kit's extra DRC rules were not run on the ECO'd top (left out of a
  release above 10,000 cells, over two hours a deck). They passed on the
  top of release 1.1.
- The TM1Fil.c marker (section 4) and the router's moves of untouched nets
  (R30) are open.
- The directed test's positions rest on a probe of this case without lane
  skew; REARMS is not tested against a clear, and the model's count of
  REARMS after a loss of lock differs from the specification (verification
  plan, Bench of Release 1.2).
- ``make ci``, which now runs lock, design and bench of ``fdec_eco1`` too,
  passed in CI's environment on a clean clone of b8b3f05 in 14.1 minutes
  alone on the machine (29.2 minutes on f5a54f4 beside three sign-off
  runs).

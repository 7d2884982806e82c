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

.. ----------------------------------------------------------------------------
.. top_eco.rst
.. Top clock balance, shift hold and the first complete top sign-off
.. ----------------------------------------------------------------------------

=====================================================
Top Clock Balance, Shift Hold and First Full Sign-off
=====================================================

The routed top of record ``top_route`` (commit fe62bd0) met func timing in
the sign-off's own run, but failed shift hold, flat timing and the crossing
skew limit. The runs below found the causes and closed them. Each was made
with ``make top-routed`` and ``make checks`` on eight or six threads on
2026-12-20, the lane unchanged from record ``lane_route``.

1. Flat Timing
==============

The project's flat timing read the SDC before the parasitics and without the
tree marked as built, so the port budgets were timed from the ideal clock
edge and not from the mean clock arrival, as the sign-off times them. Every
sample input then missed hold by about the insertion delay, and every
scan output missed setup. With the parasitics read first and
``::clock_tree_built`` set (``checks/flat_load.tcl``), the same layout gave
the figures below.

=====  ======  ==================  ==================
Mode   Corner  Before (setup/hold)  After (setup/hold)
=====  ======  ==================  ==================
func   slow    -1.345 / -3.184     +1.575 / +0.254
func   fast    +2.804 / -1.341     +2.867 / +0.041
shift  slow    +6.997 / -3.217     +6.997 / -1.855
shift  fast    +7.307 / -1.354     +7.307 / -0.802
=====  ======  ==================  ==================

The shift misses that remained were those that the sign-off had found:
``clk_pkt_out`` as data in shift, and the sample inputs into the lanes.

2. Clock Balance
================

The crossing report showed the lanes' registers about 0.35 ns ahead of the
band's clk_pkt registers on extracted wires, although the tree builder had
balanced them to within 0.1 ns on estimated wires. The band's leaf nets had
come out slower after routing than the trunks to the lane pins. With the
specification's 5% OCV on about 4 ns of unshared path, that offset put 16
crossings over 0.6 ns, up to 0.897 ns.

The new first ECO stage (``flow/eco_top.tcl``) measures every group of sinks
on the routed, extracted top at the slow corner: each lane clock pin plus the
lane's own latency (now written with its timing views), and the top's own
clk_sym and clk_dec registers. Each group that lies early gets a chain of
buffers, one for each 0.13 ns, and the changed nets are placed and routed in
detail at once. The mean late latency against the band's clk_pkt registers
is shown below.

==============  =======================  =======================
Group           Routed (ns)              After the chains (ns)
==============  =======================  =======================
Lane clk_sym    -0.323 to -0.388         -0.046 to +0.063
Lane clk_dec    -0.350 to -0.386         +0.012 to +0.041
Top clk_sym     -0.197                   -0.029
Top clk_dec     -0.173                   -0.037
==============  =======================  =======================

Every crossing then met 0.6 ns at both corners, the tightest being the
clk_pkt skew across the regions (0.598 ns). Its earliest sinks were five
control registers behind one clock gate, 0.12 ns ahead of the band. A
second round now gives each of the top's leaf nets that lies more than
0.08 ns early one small buffer, which took that skew to 0.546 ns.

3. Shift Hold
=============

In shift, scan_clk reached the clk_dec and clk_pkt muxes straight from the
port, but the clk_sym tree through the delay that its branch takes in place
of the divider. The band's and the lanes' clk_dec registers therefore
clocked about 1 ns before the clk_sym registers, and the sample inputs needed
that much hold delay. A first try let the routed hold repair add it in a
shift session. It put up to 2.7 ns of delay cells on the sample inputs, and
func setup then failed by 0.055 ns on ``rx2_sample_b[3]``.

The second ECO stage (``flow/eco_top_shift.tcl``) instead puts buffer chains
on the scan inputs of the clk_dec and clk_pkt muxes until the three trees
arrive together in shift, as in func. On the current layout that is 8 and 9
buffers, and the mean latencies went from 4.185, 3.198 and 3.091 ns to
4.207, 4.307 and 4.333 ns. The sample inputs then met shift hold without
any repair.

``clk_pkt_out`` carries scan_clk as data in shift, and its budget counts from
the mean register arrival, about 2 ns after the port left the root. Its
branch gets a delay in front of its port buffer until that hold is met at
both corners. The first chain of 19 buffers met it (+0.392 ns slow,
+0.125 ns fast) but cut the forwarded clock's high phase by 0.63 ns, which
the divider check caught. The chain is now built of inverter pairs, 24 of
them on the current layout, and the forwarded clock's phases pass the
divider check's 0.25 ns at both corners.

4. Rejected: Lane Clock Trunks
==============================

To bring the insertion delay nearer the plan's 2.5 ns, one run gave the lane
clock pins branches of their own, with a chain of ``sg13g2_buf_16`` every
900 um along the band's south rows, outside the tree builder. On estimated
wires the lane pins then arrived 1.58 to 3.04 ns after the clk_sym pin,
against 2.50 to 2.52 ns through the tree builder's tree, and matching the
groups took the band to 4.9 ns. The change was dropped. The insertion delay
stays about 4.3 ns, within the specification's 5.1 ns and above the plan's
2.5 ns.

5. First Complete Sign-off of the Top
=====================================

``signoff run signoff/fdec.toml`` ran whole on commit 9c6c469, from a clean
worktree, in 35 minutes on six jobs (excerpt in
``top_signoff_9c6c469.txt``). Its DRC decks finished for the first time.

==========  ======================================================================
Result      Checks
==========  ======================================================================
Passed      lock, size, design, placement, grid, antenna, structure, crossings,
            parasitics, corners, equiv, power, macros, exceptions, clocks,
            constrained, sdc, routing, ir, lvs, bench, rtl, gatesim, coverage,
            mutants, goals
Failed      slack and electrical, only for pending rows with nothing left under
            them (shift hold, output hold, the scan_clk port buffer), and record,
            for want of a row of the top in ``signoff.csv``
Open        drc (below), levels (the lane's last whole run was open)
==========  ======================================================================

DRC found 1,284 ``NW.b`` and 10 ``pSD.b`` markers, gaps of one 0.48 um site
between cells. The routed repair rounds had taken every filler out, and the
top's final layout held none. The shift ECO now lays fillers again at its
end (221,430 on the current layout). A DRC run of that layout is in record
``signoff_flow``.

6. Open
=======

* The crossing and skew margins are narrow: 0.594 ns for clk_sym across the
  regions and for the hold skew from the top's clk_sym registers to
  ``u_lane3``, against 0.6 ns. They rest on the 0.13 ns step of the chains.
* The insertion delay is about 4.3 ns at the slow corner against the plan's
  2.5 ns (section 4).

.. ----------------------------------------------------------------------------
.. top_route.rst
.. Top floorplan change and the first routed top
.. ----------------------------------------------------------------------------

=============================
Top Floorplan and First Route
=============================

The global route of record ``top_clock_tree`` overflowed at the inner corner
of the L. The floorplan was changed as described below, and the top was run
again from the floorplan by ``make top-floorplan`` through ``make top-eco``,
``make top-views`` and ``make top-routed-timing`` on 2026-12-20, eight
threads, on commit 62d651e with the routed lane's views. Five runs were
judged at global route. The last one routed without overflow, and detailed
routing ended with no violation.

1. Cause
========

The notch margins (11.34 and 12.48 um) lay outside the core, and the
channel between ``u_lane3`` and ``u_lane2`` had no rows, so the only rows
near the corner were in the channel between ``u_lane2`` and ``u_lane0``. The
port buffers of all four lanes' samples and of the scan ports, the clock
root and the repeaters of the ``u_lane3`` bus all stood there, and 287 nets
had to leave the channel over about 109 tracks.

2. Changes
==========

The changes, in the order in which they were tried, are listed below.

=====  ========================================================================  ==================
Run    Change                                                                    File
=====  ========================================================================  ==================
A      Notch margins of 20.16 um inside the core, with 17.76 um of rows          top.tcl,
       beside ``u_lane3`` and five rows below lanes 0 and 1. Rows in the         floorplan_top.tcl
       channel between ``u_lane3`` and ``u_lane2``. Scan pins 5.76 um
       apart from x 1,220.
A      The 38 output nets of ``u_lane3`` held from repair, so that they          pdn_top.tcl
       take no repeaters and cross ``u_lane2`` on TopMetal1
B      No rows in the channel between ``u_lane2`` and ``u_lane0``. The           floorplan_top.tcl,
       merge registers of the ``u_lane3`` bus held to a region at the            pdn_top.tcl
       band's south edge above the TopMetal1 column
C      Clock root moved from the crossing to the west margin beside the          cts_top.tcl
       ``clk_sym`` pin, 76 um further south
D      Notch pins 0.42 um inside the outline. TopMetal1 blocked in the           floorplan_top.tcl,
       channel between ``u_lane3`` and ``u_lane2`` while the grid is built       pdn_top.tcl
E      Pins of the notch's west edge drawn west of it, into the die              floorplan_top.tcl
=====  ========================================================================  ==================

Run A still overflowed, up to 146% near (1166.4, 2347.2) um. A count on its
database found 148 ``rebuffer`` cells, 31 slew buffers, 54 gates and the
merge registers of the ``u_lane3`` bus (``u_merge.cap_data``) in the channel
between ``u_lane2`` and ``u_lane0``: timing-driven placement had pulled the
merge registers toward ``u_lane3``'s pins, and the nearest rows were in that
channel. Run B left 39 tracks of overflow, all of it horizontal at the mouth
of the channel between ``u_lane3`` and ``u_lane2``, where the clock root's
cells had spread along the rows beside the 21 ``rx2`` sample nets. Run C
took the root out of that mouth.

Detailed routing of run C ended with 168 violations. Of these, 131 were pins
that touched the notch, which the router treats as an obstruction. The other
37 were TopMetal1 pads of the grid's via stacks in the channel between
``u_lane3`` and ``u_lane2``, too close to the TopMetal1 bridges of the other
supply (TopMetal1 spacing, TopVia1 minimum cut). Run D moved the pins off the
notch and kept the stacks off TopMetal1 in that channel, whose rails are now
fed through the west margin. It showed that the pins of the notch's west
edge had been drawn eastwards, into the notch (49 outside the die, 98
shorts), which run E corrected.

3. Results
==========

Global routing before and after is shown below. Overflow is in tracks over
the adjusted capacity, and short edges have more wires than free tracks.

=====================  ===============  ============  ===========  ===============
Run                    Overflow         Edges over    Short        Tightest
=====================  ===============  ============  ===========  ===============
top_clock_tree         7,688            not given     826          486%
A                      3,614            1,145         26           146%
B                      39               24            0            103%
C                      21               12            0            100%
D                      1                1             0            100%
E                      0                0             0            100%
=====================  ===============  ============  ===========  ===============

The tightest area of run E lies over ``u_lane2`` at its north edge, where
the TopMetal1 bus of ``u_lane3`` comes down beside the output pins of
``u_lane2``. After run E, the channel between ``u_lane2`` and ``u_lane0``
holds no cell, the west margin holds 45 input buffers and the clock root,
and the north margin 50 input and 20 output buffers. No buffer stands on the
38 nets of the ``u_lane3`` bus. Detailed routing took 20 s and ended with no
violation and no antenna violation, and so did the routing of the ECO stage.
The target check on the placed top passed, with every sample pin within
97.1 um of its lane pin.

Slack of run E is shown below: on placement estimates after the tree and
repair, on global routes after repair, and on extracted wires after the ECO
stage.

=============================  ===============  ==============
Stage                          Setup WNS (ns)   Hold WNS (ns)
=============================  ===============  ==============
After the tree (slow, fast)    +1.628           +0.101
Global route                   +1.755           +0.104
Routed, clk_sym slow           +1.721           +0.434
Routed, clk_dec slow           +2.389           +0.522
Routed, clk_pkt slow           +5.300           +0.390
Routed, clk_sym fast           +2.837           +0.140
Routed, clk_pkt fast           +6.194           +0.145
=============================  ===============  ==============

Clock latency on global routes at the slow corner was 3.656 to 3.777 ns on
the band's clk_pkt registers and 2.536 to 2.551 ns at the lanes' clock pins,
against 3.700 to 3.869 and 2.615 to 2.645 ns in record ``top_clock_tree``.

4. Open
=======

Shift mode was not repaired. Its routed hold slack is -1.891 ns (slow) and
-0.830 ns (fast) on ``clk_pkt_out`` and -0.500 ns (slow) on the lane 1
sample inputs into ``u_lane1``. GDS and views of the top were written by
``make top-views``.

5. Sign-off
===========

``make top-signoff`` was started on the routed top with six threads and
stopped after 47 minutes, while the ``drc`` decks were still running, so no
verdict exists. The checks that had ended are shown below.

==========  =======================================================================
Result      Checks
==========  =======================================================================
Passed      lock, size, design, structure, antenna, equiv, grid, placement,
            parasitics, corners, sdc, constrained, exceptions, clocks, bench,
            power, coverage, routing, macros, ir, lvs, rtl, gatesim
Failed      crossings, electrical, slack, mutants
Not ended   drc
==========  =======================================================================

The failures are listed below.

* crossings: the three reset inputs (``rst_sym_n``, ``rst_pkt_n`` and
  ``rst_dec_n``) reach their synchronizers with no ``[[crossing]]`` entry.
* electrical: the ``scan_clk`` port meets the clock muxes with no buffer.
* slack: hold in shift mode, as in section 4. ``clk_pkt_out`` misses by
  1.749 ns at the slow corner, and 85 sample inputs into the lanes by up to
  0.417 ns.
* mutants: 25 of 30 caught (83.3% against 85%).

The routing check (the router's checker, opens, shorts and pins inside the
die) passed. The static drop was within its limit with the supplies fed over
the TopMetal2 pins.

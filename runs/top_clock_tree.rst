.. ----------------------------------------------------------------------------
.. top_clock_tree.rst
.. Top clock trees and the first global route
.. ----------------------------------------------------------------------------

======================================
Top Clock Trees and First Global Route
======================================

The top was taken from its placement through clock tree synthesis and global
routing by ``make top-cts`` and ``make top-global-route`` on 2026-12-20, four
threads, with the routed lane's views (record ``lane_route.rst``). The top was
floorplanned and placed again on those views first, since the placed
database keeps the abstract that it was floorplanned with. Global routing
failed, so no detailed route, GDS or sign-off run of the top exists.

1. Clock Trees
==============

The root cells (the three scan clock muxes, both divider registers, the
divided clocks' buffers and the forwarded clock's buffer) were moved into the
channel crossing at the inner corner. Placement had put the divided clocks'
buffers beneath the band, 1.2 mm from their registers. Each clock's tree then
starts at a buffer of its own at the root, the forwarded clock keeps its own
branch off the clk_pkt mux, and six buffers on the clk_sym branch match the
divider, its buffer and its mux (1.517 ns against 1.439 ns at the slow
corner). Both clock gates were moved three stages up the clk_pkt tree, and
eight buffers at the clk_pkt root brought it onto the lanes' latency, which
the clk_sym and clk_dec trees reach through the lanes' views.

Latencies at the slow corner after repair, from the ``clk_sym`` pin, on
wires estimated from placement, are shown below. Lane registers are the lane
pins plus the lane's own routed latency (mean 1.049 ns on clk_sym and
0.976 ns on clk_dec, record ``lane_route.rst``), about 3.69 and 3.60 ns,
and are estimates.

===========  =======================  =========  =========  =========
Clock        Sinks                    Min (ns)   Mean (ns)  Max (ns)
===========  =======================  =========  =========  =========
clk_sym      13 top registers         3.794      3.800      3.814
clk_sym      4 lane pins              2.638      2.641      2.645
clk_dec      8 top registers          3.716      3.722      3.727
clk_dec      4 lane pins              2.615      2.622      2.632
clk_pkt      3,596 registers, SRAMs   3.700      3.768      3.869
===========  =======================  =========  =========  =========

The largest insertion, about 3.9 ns to the band and lane registers, is
within the specification's 5.1 ns but above the budget of 2.5 ns
(Dolomite-FDEC Floorplan and Clocking, section 6.2). The root alone takes
1.44 ns before the divided clocks' trees begin: the clk_sym mux (0.31 ns),
the divider register's clock to output, its buffer and the divided clock's
mux.

Setup slack after repair was +0.855 ns and hold +0.101 ns over both corners,
with 170 hold buffers at a margin of 0.1 ns.

2. Global Route
===============

Global routing ended with overflow, and the stage stopped:

.. code-block:: text

   Total   1210845   245663   20.29%   11 / 18 / 7688
   [WARNING GRT-9012] 1% of the die asks for more than detailed routing can fill,
   up to 486% near (1209.6, 1209.6) um.
   [WARNING GRT-1285] 287 nets must cross the edge of the area from (1173.6, 1216.8)
   to (1209.6, 2368.8) um, but at these settings the router counts 109 tracks across it

The crowded area is the channel between ``u_lane2`` and ``u_lane0`` and its
mouth at the inner corner. The floorplan keeps no rows in the channel between
``u_lane3`` and ``u_lane2``, in the crossing, or in the margins along the
notch (11.34 and 12.48 um wide, with no rows), so every cell that serves the
corner stands in the 25 um channel north of it: the port buffers of the
``rx2`` and ``rx3`` samples (those of ``rx3`` 1.2 mm north of their pins),
the repeaters of the ``u_lane3`` bus, the scan port buffers, the reset
retiming and the clock root. A count on the database after the tree found 103
repeaters, 53 input and 20 output buffers in the channel. The router can only
leave the channel through its ends, since the lanes close Metal1 to Metal5
and TopMetal1 runs along it. The sample ports of lanes 0 and 1 on the notch
edge meet the same lack of rows, and their nets crowd the strip under those
lanes.

A trial on a copy of the database that removed all 184 repeaters in the
channel up to the band (the 103 above among them) and held the 40 output and configuration nets of ``u_lane3`` to
TopMetal1 over ``u_lane2`` halved the crowded gcell edges (2,086 to 994),
which is not enough. Lower layer adjustments (0.3, 0.2 and 0 in place of
0.65, 0.5 and 0.15) did not change the figure.

3. Open
=======

The top needs rows near its sample pins and at the inner corner, which is a
change of the floorplan: margins that hold rows fed from the grid (20 um in
Dolomite-FDEC Floorplan and Clocking, section 1.2), rows in the crossing,
and the ``u_lane3`` bus held to TopMetal1 over ``u_lane2`` without repeaters
in the channel. Detailed routing, the top's views and its sign-off run were
not started.
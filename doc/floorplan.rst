.. ----------------------------------------------------------------------------
.. floorplan.rst
.. Floorplan, clocking and physical budgets
.. ----------------------------------------------------------------------------

========================================
Dolomite-FDEC Floorplan and Clocking
========================================

1. Outline
==========

Dolomite-FDEC is hardened as four copies of the partition ``fdec_lane`` under
the top level ``fdec``. The outline is an L, because the equalizer sits in the
missing south-east quadrant beside the converters at the die corner. The
sample pins face the equalizer on the two edges of the notch, and the packet
output leaves on the north edge toward the packet demultiplexer.

Coordinates are in um from the south-west corner of the bounding box. Layer
directions are those of the PDK: Metal1, Metal3, Metal5 and TopMetal2 are
horizontal, and Metal2, Metal4 and TopMetal1 are vertical.

1.1 Region Sizes
----------------

A lane holds 0.708 mm2 of cells and SRAMs (section 8), which needs a core of
1.362 mm2 at the start utilization of 52%. The smallest square that holds it
is 1,167 um on a side, rounded up to 1,170 um (1,170.24 by 1,171.80 um on
the site and row grid). The lane is placed four times without rotation or
mirroring. One abstract and one timing model then serve all four instances.

The top band runs along the north edge over the full core width of 3,560 um
and is 340 um high. Its rows continue into the channel beneath it, which
holds the capture registers of the merge next to the output pins of the
lanes.

Channels between neighbouring regions are planned at 25 um, against a limit
of 30 um. A margin of 20 um separates the regions from the outer edges of the
die and holds the pin buffers and the ends of the power straps.

1.2 Outline Derivation
----------------------

The bounding box and the notch follow from the region sizes as shown below.
The notch edges run along the centre lines of the channels that would
otherwise continue there. The inner corner of the L therefore falls on the
crossing of the channels between ``u_lane3``, ``u_lane2`` and ``u_lane0``,
12.5 um from each of them.

=============  ====================================  ===========
Dimension      Sum (um)                              Value (um)
=============  ====================================  ===========
Width          20 + 3 x 1,170 + 2 x 25 + 20          3,600
Height         20 + 2 x 1,170 + 2 x 25 + 340 + 20    2,770
Notch width    3,600 - (20 + 1,170 + 12.5)           2,397.5
Notch height   20 + 1,170 + 12.5                     1,202.5
=============  ====================================  ===========

The outline runs through (0, 0), (1,202.5, 0), (1,202.5, 1,202.5), (3,600,
1,202.5), (3,600, 2,770) and (0, 2,770). It covers 7.09 mm2 of the
9.97 mm2 bounding box.

2. Regions
==========

The regions are placed as listed below. Lanes 2, 0 and 1 form one row under
the top band, and ``u_lane3`` sits under ``u_lane2``.

=========  ================  ================  ==================================================
Region     Lower left (um)   Upper right (um)  Contents
=========  ================  ================  ==================================================
u_lane3    20, 20            1,190, 1,190      Lane 3, east edge along the notch
u_lane2    20, 1,215         1,190, 2,385      Lane 2, south-east corner at the inner corner
u_lane0    1,215, 1,215      2,385, 2,385      Lane 0, south edge along the notch
u_lane1    2,410, 1,215      3,580, 2,385      Lane 1, south edge along the notch
Top band   20, 2,410         3,580, 2,750      Packet logic, registers and the four buffer SRAMs
Channels                                       25 um between neighbouring regions
Notch      1,202.5, 0        3,600, 1,202.5    Outside the outline, left to the equalizer
=========  ================  ================  ==================================================

The clock root, the divider and the reset synchronizers are placed in the
channel crossing at the inner corner, where ``clk_sym``, the resets and the
test pins enter. The retiming register of each lane reset and its
``scan_mode`` gate are top cells, placed in the channel beside the reset pins
of that lane, because the lane has no ``scan_mode`` port.

3. Pins
=======

3.1 Top Level
-------------

The pins of ``fdec`` are grouped by interface as shown below. Each sample
pin lies within about 100 um of the matching sample pin of its lane.

================  ============================================  ========================  ==============================================
Interface         Ports                                         Edge                      Place (um)
================  ============================================  ========================  ==============================================
Lane 0 samples    rx0_sample_a, rx0_sample_b, rx0_block_start   North edge of the notch   x 2,315 to 2,380, below the lane pins
Lane 1 samples    rx1_sample_a, rx1_sample_b, rx1_block_start   North edge of the notch   x 3,510 to 3,575, below the lane pins
Lane 2 samples    rx2_sample_a, rx2_sample_b, rx2_block_start   West edge of the notch    y 1,135 to 1,200, just below the inner corner
Lane 3 samples    rx3_sample_a, rx3_sample_b, rx3_block_start   West edge of the notch    y 20 to 85, beside the lane pins
Clock             clk_sym                                       Inner corner              x 1,205 on the north edge of the notch
Resets and test   rst_sym_n, rst_dec_n, rst_pkt_n, scan_clk,    North edge of the notch   x 1,210 to about 1,305, next to clk_sym
                  scan_mode, scan_en, scan_in, scan_out
Packet output     pkt_data, pkt_valid, pkt_sop, pkt_eop,        North edge                Central gap between the buffer SRAMs, x 1,446
                  pkt_error, pkt_empty, pkt_type, pkt_ready,                              to 2,154
                  clk_pkt_out
================  ============================================  ========================  ==============================================

3.2 Lane
--------

The pins of ``fdec_lane`` are placed as shown below, at least 2 um apart.
The samples enter at the south-east corner, next to the slicer and the write
logic. All other pins are on the north edge, which faces the top band for
lanes 0 to 2. The clocks, resets and ``pkt_phase`` sit at its east end,
which lies next to the inner corner for ``u_lane3`` and next to the tap point
of the clock trunk for ``u_lane2`` (section 6). The pins of
``u_lane3`` face the channel under ``u_lane2``, and its output and
configuration nets reach the band on TopMetal1 over ``u_lane2`` (section 5).

=================  ============================================  ======  ============================================
Group              Ports                                         Edge    Place (um, lane coordinates)
=================  ============================================  ======  ============================================
Samples            rx_sample_a, rx_sample_b, rx_block_start      South   x 1,100 to 1,165, at the south-east corner
Clocks and resets  clk_sym, clk_dec, sym_rst_n, dec_rst_n,       North   x 1,100 to 1,165, at the north-east corner
                   pkt_phase, scan_en
Output and events  out_valid, out_start, out_data,               North   x 840 to 1,095
                   sts_corrected, sts_double, cfg_chase_en,
                   cfg_invert, scan_in, scan_out
=================  ============================================  ======  ============================================

4. Memories
===========

Each SRAM has its pins on its bottom edge and obstructions up to Metal4. A
placement halo of 10 um surrounds each SRAM.

Inside a lane the four SRAMs form one column against the west edge of the
core, centred on the height of the lane, with bank 0 below bank 1 and a gap
of 20 um between the banks. The two SRAMs of a bank face each other across a
shared pin channel of 80 um, the upper one in R0 and the lower one in MX. The
channel holds the write and read registers of both SRAMs and is kept at a
placement density of 50% at most, to leave room for the routes to the SRAM
pins. The column is 728 um high and leaves about 220 um of rows above and
below it. The slicer and the write logic are placed at the south-east, near
the sample pins. The decoders, the re-slicer and the lane output fill the
east and the north, toward the output pins.

In the top band the four buffer SRAMs lie along the north edge, two on each
side of a central gap of about 708 um. The output registers sit in that gap,
and the output bus reaches the north-edge pins through it. The gap lies over
the middle of ``u_lane0``.

The placements below are in lane coordinates for ``fdec_lane`` and in top
coordinates for ``fdec``.

=============  =========  ===========  ===============  ===============================
Instance       Level      Orientation  Lower left (um)  Pins face
=============  =========  ===========  ===============  ===============================
u_bank1_ram1   fdec_lane  R0           4.8, 814         South, into the bank 1 channel
u_bank1_ram0   fdec_lane  MX           4.8, 597         North, into the bank 1 channel
u_bank0_ram1   fdec_lane  R0           4.8, 440         South, into the bank 0 channel
u_bank0_ram0   fdec_lane  MX           4.8, 223         North, into the bank 0 channel
u_buffer_ram0  fdec       R0           30, 2,603        South, into the top logic
u_buffer_ram1  fdec       R0           743, 2,603       South, into the top logic
u_buffer_ram2  fdec       R0           2,154, 2,603     South, into the top logic
u_buffer_ram3  fdec       R0           2,867, 2,603     South, into the top logic
=============  =========  ===========  ===============  ===============================

5. Routing Layers and Power Grid
================================

The layers of each level are shown below.

==========  ====================  ================================================================================
Level       Signal routing        Power grid
==========  ====================  ================================================================================
fdec_lane   Metal1 to Metal5      Metal1 rails. Metal4 and Metal5 straps over the logic. Dense Metal5 straps over
                                  the SRAMs, joined to their Metal4 supply pins. TopMetal1 straps, which are the
                                  supply pins of the partition, with a strap-free column above the north pins.
fdec        Metal1 to TopMetal1   Metal1 rails in the band and the channels. Metal5 straps over the buffer SRAMs.
                                  TopMetal1 straps in the band. TopMetal2 straps over the whole outline, joined by
                                  vias to the TopMetal1 straps they cross.
==========  ====================  ================================================================================

The TopMetal1 straps of the lane leave a column free above the north pins,
from lane x 820 to the east edge. Over ``u_lane2`` this column carries the 40
output and configuration nets of ``u_lane3`` to the band, which need about 130
um at the TopMetal1 pitch of 3.28 um. All four lanes have the column, because
they share one abstract, and the grid analysis of the lane includes the
missing straps. The TopMetal2 straps of the top run horizontally across the
column and connect to the lane straps on either side of it.

The channels carry the clock trunks, the resets, ``pkt_phase`` and the scan
chains between the inner corner and the regions.

6. Clocks
=========

6.1 Structure
-------------

The three functional clocks are balanced as one family, because all
crossings among them are single-cycle paths of the faster clock. The clock
root is at the inner corner. ``clk_sym`` passes its scan multiplexer there
and clocks the divider, and each divided clock is taken from its divider
register through a clock buffer and its own scan multiplexer, also at the
root. The ``clk_sym`` branch passes a delay equal to the clock-to-output of
the divider, so that all three clocks leave the root together.

A trunk on TopMetal1 runs north from the root in the channel between
``u_lane2`` and ``u_lane0`` to a tap point in the channel beneath the band,
next to the clock pins of ``u_lane2``. A trunk on Metal5 runs from the tap
point east to ``u_lane0`` and ``u_lane1``, and ``u_lane3`` takes its clocks
beside the root. The tree of the band is fed from the tap point. All trunks
are routed with a non-default rule of double width and double spacing, except
that TopMetal1 keeps its minimum width of 1.64 um with double spacing.

The trunk lengths to the lane clock pins are shown below. ``u_lane1`` sets the
trunk delay, and the shorter branches are delayed to match it.

==============  ==============================================================  ============
Clock pins of   Route from the root                                             Length (um)
==============  ==============================================================  ============
u_lane3         Beside the root, across the channel between u_lane3 and         65
                u_lane2
u_lane2         North up the channel between u_lane2 and u_lane0 to the tap     1,235
                point
u_lane0         To the tap point, then east beneath the band                    2,350
u_lane1         To the tap point, then east past u_lane0                        3,545
Top band        To the tap point, then to the farthest register at the          up to 3,925
                north-east corner of the band
==============  ==============================================================  ============

The lane is hardened first, and its internal latency from the clock pins to
its registers and SRAM clock pins is then fixed. Both lane clock pins have the
same internal latency, because the deinterleaver crosses between them inside
the lane. The tree of the top is built to that latency. All lane clock pins
receive their edge at the same time, and the registers of the top are balanced
to that arrival plus the internal latency of the lane.

``clk_pkt_out`` is driven by its own branch from the ``clk_pkt`` root to its
pin in the central gap of the north edge, about 2,165 um of trunk. It is
tapped ahead of the band tree, so that the forwarded edge leaves before the
output registers switch. This gives the output bus its hold margin at the
receiver against the minimum output delay of 0 ns.

6.2 Insertion and Skew Budget
-----------------------------

The budget at the slow corner is shown below.

==============================================================================================  ============
Item                                                                                            Budget
==============================================================================================  ============
clk_sym pin to the lane clock pins, through the scan multiplexer or divider and the top trunks  1.3 ns
Lane clock pins to the registers and SRAM clock pins of the lane                                1.2 ns
clk_sym pin to any register or SRAM clock pin in any region (limit 5.1 ns)                      2.5 ns
Path shared by all regions and clocks (pin and scan multiplexer, up to the divider)             about 0.2 ns
Skew from the 5% OCV derate on about 2.3 ns of unshared path                                    0.23 ns
Physical skew inside a lane                                                                     0.1 ns
Physical skew between the clock pins of the four lanes                                          0.1 ns
Physical skew of the tree of the top against the lanes                                          0.1 ns
Skew on the worst crossing, lane register to top register (limit 0.6 ns)                        0.53 ns
==============================================================================================  ============

Setup and hold are timed with a 5% OCV derate. In a setup check of a crossing
the launch clock path is taken 5% slow and the capture path 5% fast. On the
parts of the two paths that are not shared, each of about the same delay d,
this opens a skew of 0.05 d + 0.05 d = 0.1 d, while the shared part is
credited back by common path pessimism removal. Every nanosecond of unshared
insertion therefore costs 0.1 ns of skew, and insertion is kept short. The
paths of different regions and of different clocks share only about 0.2 ns of
the 2.5 ns insertion, which leaves 0.23 ns of skew from OCV. With 0.1 ns of
physical skew in each of the three trees that a crossing from a lane to the
top passes through, the worst crossing is budgeted at 0.53 ns, 0.07 ns under
the limit.

At the fast corner all delays are shorter and the OCV part shrinks with it.
Same-edge hold on the crossings is the concern there. The delay that matches
the divider on the ``clk_sym`` branch does not track the divider precisely
across corners, and each crossing path must exceed the remaining skew and the
hold uncertainty of 50 ps. Hold buffers are added where it does not.

No clock tree has been built yet, and the figures above are budgets. The
measured values will come from the crossing latency report, which gives launch
and capture latency, early and late, for every crossing and region at both
corners, and from the netlist reset simulation of the dividers.

7. Static IR Drop
=================

The static drop limit of 3% per rail is shared between the levels as shown
below. The drops add, because a cell in a lane is fed through the grid of the
top first. The lane takes the larger share, because its current runs down
through thin layers, while the current of the top runs in the thick TopMetal2.

==========  ===========  ======================================================================
Level       Static drop  Where the drop arises
==========  ===========  ======================================================================
fdec_lane   2.0%         From the TopMetal1 straps of the lane down to the Metal1 rails and the
                         SRAM supply pins
fdec        1.0%         In the TopMetal2 straps, from the supply connection of the block to
                         the TopMetal1 straps of the lanes, and in the grid of the band
Sum         3.0%         Limit per rail for a cell in a lane
==========  ===========  ======================================================================

8. Area and Utilization
=======================

The cell counts are the estimates of the specification (Sizes and Margins).
Cell area is taken at about 19 um2 a cell with scan registers, and each SRAM
is 702.83 by 136.97 um (0.0963 mm2). The areas in mm2 and the start
utilization of each region are shown below.

=================================================  ======  ======  ======  ======  ===========
Region                                             Cells   SRAMs   Total   Area    Utilization
=================================================  ======  ======  ======  ======  ===========
fdec_lane, 1,170 by 1,170 um                       0.323   0.385   0.708   1.369   51.7%
Top band, 3,560 by 340 um                          0.247   0.385   0.632   1.210   52.2%
Top band and channel beneath it, 3,560 by 365 um   0.247   0.385   0.632   1.299   48.6%
=================================================  ======  ======  ======  ======  ===========

The top is judged over the band and the channel beneath it, where its rows
continue. Over the band alone it would start at 52.2%.

All figures are estimates until the first synthesis. At 1,170 um the lane
stays at 52% for up to about 17,200 cells, and each further 1,000 cells add
1.4 points of utilization. Each 10 um added to the side of the lane widens the
bounding box by 30 um and raises it by 20 um. The number of test patterns
(``CHASE_PATTERNS``) moves the lane area the most.

9. Test
=======

All registers are scan registers (``sg13g2_sdfrbpq_1``), and each clock gate
(``sg13g2_slgcp_1`` behind ``fdec_clock_gate``) takes ``scan_en`` on its test
input. The chains are stitched by location after the first global placement
of each level and are planned as shown below.

===================  =======  ======================  ===================  =================
Level                Chains   Top-level scan bits     Registers per chain  Registers at most
===================  =======  ======================  ===================  =================
u_lane0 to u_lane3   4 each   4N to 4N+3 for lane N   1,000                4,000 each
fdec, own registers  4        16 to 19                1,000                4,000
===================  =======  ======================  ===================  =================

The scan ports fix the number of chains. A lane can therefore hold at most
4,000 registers. The register count of each level will come from its first
synthesis.

In the shift mode ``scan_clk`` reaches the ``clk_sym``, ``clk_dec`` and
``clk_pkt`` branches with different latencies. The chains are therefore
planned within one clock domain each. A chain that must pass from one domain
to another does so through a lockup latch (``sg13g2_dllrq_1``). No chain ends
on the first stage of a synchronizer.

Each region forces its reset inactive with ``scan_mode`` after its retiming
register, so that no scan register drives a live reset during the shift.

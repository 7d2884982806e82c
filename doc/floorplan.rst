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

A lane holds 0.648 mm2 of cells and SRAMs after its first synthesis at 32
test patterns (section 8), which needs a core of 1.25 mm2 at the start
utilization of 52%. The lane was kept at 1,170.24 by 1,171.80 um on the site
and row grid, so it starts at 47.9%, which leaves room for the clock tree and
timing repair. The lane is placed four times without rotation or mirroring.
One abstract and one timing model then serve all four instances.

The top band runs along the north edge over the full core width of
3,560.64 um. The top synthesized to 19,200 cells, 0.328 mm2 of logic and
0.052 mm2 more once its registers take scan, so with 0.385 mm2 of SRAM the
band needs 1.47 mm2 at 52%. Over the core width that is 413 um, and 110 rows
give 415.8 um. The plan's 340 um rested on an estimate of 13,000 cells.

Channels between neighbouring lanes are 24.96 um across and 26.46 um
upright, on the site and row grid, against a limit of 30 um. A margin of
12.48 um (x) and 11.34 um (y) separates the core from the outer edges of the
die. Along the two edges of the notch the margin is 20.16 um and belongs to
the core. It holds 17.76 um of rows beside ``u_lane3`` and five rows
(18.90 um) below lanes 0 and 1, for the buffers of the sample, clock, reset
and scan ports, which would otherwise stand far from their pins.

1.2 Outline Derivation
----------------------

The bounding box and the notch follow from the region sizes as shown below.
The inner corner of the L lies one notch margin outside the east edge of
``u_lane3`` and one notch margin below the row of lanes 2, 0 and 1.

=============  ===============================================  ===========
Dimension      Sum (um)                                         Value (um)
=============  ===============================================  ===========
Width          2 x 12.48 + 3 x 1,170.24 + 2 x 24.96             3,585.60
Height         2 x 11.34 + 2 x 1,171.80 + 2 x 26.46 + 415.80    2,835.00
Notch width    3,585.60 - (12.48 + 1,170.24 + 20.16)            2,382.72
Notch height   11.34 + 1,171.80 + 26.46 - 20.16                 1,189.44
=============  ===============================================  ===========

The outline runs through (0, 0), (1,202.88, 0), (1,202.88, 1,189.44),
(3,585.60, 1,189.44), (3,585.60, 2,835.00) and (0, 2,835.00). It covers
7.33 mm2 of the 10.17 mm2 bounding box. The core follows the outline at the
outer margins and stops 2.40 um (x) and 1.26 um (y) short of the notch
edges, which leaves room for the pins.

2. Regions
==========

The regions are placed as listed below. Lanes 2, 0 and 1 form one row under
the top band, and ``u_lane3`` sits under ``u_lane2``.

=============  =====================  =====================  ==================================================
Region         Lower left (um)        Upper right (um)       Contents
=============  =====================  =====================  ==================================================
u_lane3        12.48, 11.34           1,182.72, 1,183.14     Lane 3, east edge along the notch
u_lane2        12.48, 1,209.60        1,182.72, 2,381.40     Lane 2, south-east corner at the inner corner
u_lane0        1,207.68, 1,209.60     2,377.92, 2,381.40     Lane 0, south edge along the notch
u_lane1        2,402.88, 1,209.60     3,573.12, 2,381.40     Lane 1, south edge along the notch
Top band       12.48, 2,407.86        3,573.12, 2,823.66     Packet logic, registers and the four buffer SRAMs
West margin    1,182.72, 11.34        1,200.48, 1,209.60     Rows for the port buffers of lanes 2 and 3, the
                                                             clock root and the corner pins
North margin   1,200.48, 1,190.70     3,573.12, 1,209.60     Rows for the port buffers of lanes 0 and 1 and the
                                                             scan ports
Channels                                                     24.96 um across, 26.46 um upright
Notch          1,202.88, 0            3,585.60, 1,189.44     Outside the outline, left to the equalizer
=============  =====================  =====================  ==================================================

The channel between ``u_lane2`` and ``u_lane0`` has no rows. It is the only
path for wires between the inner corner and the band, and cells placed there
had taken its tracks. The channel between ``u_lane3`` and ``u_lane2`` has
rows, which are fed through the west margin, since TopMetal1 in that channel
carries the bridges between the supply pins of the two lanes. The channel
between ``u_lane0`` and ``u_lane1`` and the channel beneath the band have
rows.

The clock root, the divider and the reset synchronizers are placed at the
inner corner: the root in the west margin beside the ``clk_sym`` pin, about
65 um south of the corner, and the synchronizers in the rows around the
corner. The retiming register of each lane reset and its ``scan_mode`` gate
are top cells, placed beside the reset pins of that lane, because the lane
has no ``scan_mode`` port.

The 38 output nets of ``u_lane3`` (``out_valid``, ``out_start``,
``out_data``, ``sts_corrected`` and ``sts_double``) take no repeaters, and
their merge registers are held to a region eight rows high at the south
edge of the band, from x 842.72 to 1,182.72, above the routing column of
``u_lane2`` (section 5).

3. Pins
=======

3.1 Top Level
-------------

The pins of ``fdec`` are grouped by interface as shown below. Each sample
pin lies within about 100 um of the matching sample pin of its lane.

================  ============================================  ========================  ==============================================
Interface         Ports                                         Edge                      Place (um)
================  ============================================  ========================  ==============================================
Lane 0 samples    rx0_sample_a, rx0_sample_b, rx0_block_start   North edge of the notch   x 2,308 to 2,373, below the lane pins
Lane 1 samples    rx1_sample_a, rx1_sample_b, rx1_block_start   North edge of the notch   x 3,503 to 3,568, below the lane pins
Lane 2 samples    rx2_sample_a, rx2_sample_b, rx2_block_start   West edge of the notch    Just below the inner corner
Lane 3 samples    rx3_sample_a, rx3_sample_b, rx3_block_start   West edge of the notch    Beside the lane pins, near y 11 to 80
Clock and resets  clk_sym, rst_sym_n, rst_dec_n, rst_pkt_n,     West edge of the notch    From y 1,120 downwards, 11.76 um apart, below
                  scan_clk, scan_mode, scan_en                                            the lane 2 samples
Scan chain ends   scan_in, scan_out                             North edge of the notch   From x 1,220 eastwards, 5.76 um apart
Packet output     pkt_data, pkt_valid, pkt_sop, pkt_eop,        North edge                Centred on x 1,793, in the gap between the
                  pkt_error, pkt_empty, pkt_type, pkt_ready,                              buffer SRAMs
                  clk_pkt_out
================  ============================================  ========================  ==============================================

Pins on the notch edges stand 0.42 um inside the outline, because the
router counts the notch as an obstruction and a pin that touches it is a
short. The placed top measured every sample pin within 97.1 um of its lane
pin (record top_route).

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
pin in the central gap of the north edge, about 2,165 um of trunk. In shift
the port carries scan_clk as data, with its budget counted from the mean
clock arrival at the registers, so the branch is delayed until the forwarded
edge leaves about when the band's registers are clocked (section 6.3). The
output bus keeps its hold margin at the receiver against the minimum output
delay of 0 ns, because its data leaves output registers of the band.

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

6.3 As Built
------------

The tree builder makes the trees of the top from the root's three branches,
with the lane clock pins as sinks that carry the lane's own latency. The
trunks of section 6.1 are its upper levels, held to Metal5 and TopMetal1
with the non-default rule, and not hand-placed routes. On
routed wires the band's leaf nets came out slower than the paths to the lane
pins, so the routed top is balanced again on extracted parasitics. Each lane
clock pin and the top's own clk_sym and clk_dec registers take a chain of
buffers of about 0.13 ns each until their mean latency lies within half a
buffer of the band's clk_pkt registers. Leaf nets of the top more than
0.08 ns early then take one small buffer.

In shift, scan_clk enters the clk_dec and clk_pkt multiplexers directly,
while the clk_sym branch keeps its divider delay. The scan inputs of those
two multiplexers take buffer chains until the three trees arrive together in
shift as they do in func. The forwarded clock's branch takes inverter pairs,
which keep its high and low phases even, until its shift hold is met at both
corners.

The measured values at the slow corner are compared with the budget below.
They come from the crossing report of ``make checks`` on the routed lane and
top, which gives launch and capture latency, early and late, for every
crossing and region at both corners.

=================================================================  ============  ===================
Item                                                               Budget        Measured
=================================================================  ============  ===================
clk_sym pin to the lane clock pins, func                           1.3 ns        about 3.0 ns
Lane clock pins to the registers and SRAM clock pins of the lane   1.2 ns        about 1.0 ns
clk_sym pin to any register or SRAM clock pin, late (limit 5.1)    2.5 ns        4.35 ns
Skew of each clock across the regions (limit 0.6 ns)                             up to 0.594 ns
Worst crossing, setup or hold skew (limit 0.6 ns)                  0.53 ns       0.594 ns
=================================================================  ============  ===================

The insertion delay is well above the plan. The root alone takes about
1.4 ns for the divided clocks (the clk_sym multiplexer, the divider register,
its buffer and the divided clock's multiplexer), and the distribution to the
lane pins, the balance chains included, about 1.6 ns more. The skew limit
is met, but with little margin, because the OCV part grows with the
unshared insertion. A run with hand-placed trunks to the lane pins was
slower than the tree builder's tree and was dropped.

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

The figures below come from the first synthesis of each level (record
first_count) and the first placement (record first_placement). Each SRAM is
702.83 by 136.97 um (0.0963 mm2). Cell areas include the scan registers'
extra area.

===========================================  =======  ======  ======  ======  ===========  ==========
Region                                       Cells    SRAMs   Total   Core    Start        Placed
===========================================  =======  ======  ======  ======  ===========  ==========
fdec_lane, 1,170.24 by 1,171.80 um           0.262    0.385   0.648   1.351   47.9%        51.0%
Top band, 3,560.64 by 415.80 um              0.380    0.385   0.765   1.480   52%          51.5%
===========================================  =======  ======  ======  ======  ===========  ==========

The plan estimated 17,000 cells for a lane and 13,000 for the top. The lane
has 16,805 logic cells at 32 test patterns, and the top 17,798, mainly
because of the merge's deskew FIFOs (1,024 registers), the gear and the 23
counters. The top's excess is taken up by the taller band rather than by
removing function.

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

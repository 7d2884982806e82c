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
West margin    1,182.72, 11.34        1,200.48, 1,209.60     Rows for the port buffers of lanes 2 and 3 and of
                                                             the corner pins
North margin   1,200.48, 1,190.70     3,573.12, 1,209.60     Rows for the port buffers of lanes 0 and 1, the
                                                             scan ports and the shared clock trunk
Clock root     2,380.32, 1,750.14     2,400.48, 1,829.52     21 rows of the channel between u_lane0 and
                                                             u_lane1, kept free until the clock trees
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

The clock root (the scan multiplexers, the divider and its control
registers) stands in its own site in the channel between ``u_lane0`` and
``u_lane1``, 1.90 mm or less along the channels from the clock pins of every
lane (section 6.1).
A placement blockage keeps the site free until the clock trees. The reset
synchronizers are placed in the rows around the inner corner. The retiming
register of each lane reset and its ``scan_mode`` gate are top cells, placed
beside the reset pins of that lane, because the lane has no ``scan_mode``
port.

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
which lies next to the inner corner for ``u_lane3`` and next to the channel
beneath the band for the other lanes (section 6). The pins of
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
                                  TopMetal2 fill between the places of the top's straps (section 5.1).
fdec        Metal1 to TopMetal1   Metal1 rails in the band and the channels. Metal5 straps over the buffer SRAMs.
                                  TopMetal1 straps in the band. TopMetal2 straps over the whole outline, joined by
                                  vias to the TopMetal1 straps they cross.
==========  ====================  ================================================================================

The TopMetal1 straps of the lane leave a column free above the north pins,
from lane x 775 to the east edge. Over ``u_lane2`` this column carries the 43
output, scan and configuration nets of ``u_lane3`` and ``u_lane2`` to the
band, which need about 140 um at the TopMetal1 pitch of 3.28 um. All four
lanes have the column, because they share one abstract, and the grid analysis
of the lane includes the missing straps. West of the column the lane's
abstract closes TopMetal1 between its supply pins, because the lane fills it
there. The TopMetal2 straps of the top run horizontally across the column and
connect to the lane straps on either side of it.

The TopMetal2 straps of the top are 5 um wide and repeat every 33.285 um for
each net. Over a lane they lie 11.70 um (VSS) and 28.34 um (VDD) above its
origin and every 33.285 um from there, 35 for each net. The step between the
two lane rows, the lane height plus the channel of 26.46 um, is 1,198.26 um
or 36 pitches, so ``u_lane3`` and the upper row see the straps at the same
offsets, and the lane can fill TopMetal2 between those places (section 5.1).

The channels carry the clock trunks, the resets, ``pkt_phase`` and the scan
chains between the inner corner and the regions.

5.1 Fill
--------

Both levels carry their fill in the database, the DEF and the GDS. It is
added after the routed repair by the density fill stage
(``flow/density_fill.tcl``), which writes ``final.def``, and by the GDS
merge, which adds the Activ fill. Extraction does not see the fill, as the
integration notes show (Hand-off Views).

The rows are filled with cells and fillers from edge to edge, which hold 31%
Activ against the PDK's global minimum of 35%, and the fillers' poly leaves
no room for Activ fill among them. The stage therefore replaces the middle of
each run of ``sg13g2_fill_2`` fillers with ``sg13g2_decap_4`` cells, which
hold 49% Activ. One filler is kept at each end of a run, because a decap cell
next to a logic cell breaks the Metal1 spacing rule M1.b. The lane takes
69,868 decap cells and the top 97,443.

Metal fill comes from the router's density fill in two passes. The first
fills Metal1 to Metal3 with 5 by 2 um and 2 by 2 um shapes, 0.5 um from wires
and 0.6 um from other fill, and TopMetal1 with 10 by 10 um and 5 by 5 um
shapes, 3.5 um from wires and 3 um from other fill (PDK rules TM1Fil.a1,
TM1Fil.b and TM1Fil.c). The second applies the flow platform's fill
rules, 2 by 5 um shapes on Metal1 to Metal5 and 5 by 10 um shapes on
TopMetal1 and TopMetal2, 1 um and 4.9 um from wires. The platform's rules
alone left Metal1 to Metal3 of the lane between 27% and 32%. The GDS merge
adds Activ fill squares of 3.4 um and 1.4 um in the SRAM halos, the channels
and the margins, with the spacings of the PDK's Activ fill rules, 2 um inside
the outline and 2 um clear of the SRAMs and the lanes.

Along the notch the density windows that the notch cuts hold only the
margin strip of the L, 2.88 um wide on the west edge and 10.56 um on the
north edge, so the fill comes closer to the notch edges there. In the
notch margins (from the lanes to the notch) Metal1 to Metal5 are filled
again after the keep-out, first with 2 um shapes 1.2 um apart and then with
1 um shapes, the PDK's minimum width, 0.6 um apart, 0.5 um from wires and
0.5 um from pins, up to 0.42 um from the notch edges (the fill spacing to
metal and to other fill, MFil.c and M1Fil.b to M5Fil.b). Activ fill comes
to 0.15 um of the notch edges, in bars of 1.0 by 3.4 um, because in the
2.4 um west margin a bar must also keep 1.01 um (AFil.d) from the rows'
NWell, which reaches 0.24 um past the row end. TopMetal1 and TopMetal2 fill
keeps 3 um from the notch edges (TM1Fil.c, TM2Fil.c). The block in the notch
must keep its shapes clear of this fill by the rest of each rule, as the
integration notes give.

The PDK's global minimums of TopMetal1 and TopMetal2 (rules TM1.c and TM2.c)
apply to the lane's GDS on its own, although both layers over a lane serve
the top. The lane therefore fills TopMetal1 west of its column and keeps
that fill 7.5 um inside its outline and the column, so that the top's wires
along the edge of the lane's obstruction stay 3 um from it. The top fills
TopMetal1 over a lane only in the column, where its own routes run.

The top's TopMetal2 straps cross the lane with gaps of 11.64 um (section 5).
The lane fills each gap, and the part below its first strap and above its
last, with one row of 5.6 by 10 um shapes 3 um apart, 3.02 um from the
straps and 3 um inside the outline (PDK rules TM2Fil.a1, TM2Fil.b and
TM2Fil.c): 71 rows, 26.0% of the lane. The abstract leaves TopMetal2 open,
so a level that places the lane must put its TopMetal2 straps exactly in
those places, as the top does, and the top places no TopMetal2 fill over the
lanes. A strap moved into a row would break TM2Fil.c in the top's DRC. An
earlier form drew TopMetal2 of no net under the top's straps instead, and
the sign-off's check of the lane's edge failed it at the top, with 280
places where a strap touches the lane's inner metal.

The layers are shared between the levels as shown below. No fill shape is
placed in the notch.

=========  =====================================  =============================================
Level      Layers filled                          Area
=========  =====================================  =============================================
fdec_lane  Activ (decap cells), Metal1 to Metal5  Whole core
fdec_lane  TopMetal1                              West of the column, 7.5 um inside the outline
fdec_lane  TopMetal2                              Between the top's straps, 3 um inside the outline
fdec       Activ (decap cells), Metal1 to Metal5  Band, channels and margins, outside the lanes
fdec       TopMetal1                              Outside the lanes, and each lane's column
fdec       TopMetal2                              Outside the lanes
=========  =====================================  =============================================

The GDS of each level carries its outline on prBoundary (189/0), so that the
density rules measure the top over its L of 7.33 mm2 and not over its
bounding box, which includes the notch. The global densities are listed
below against the PDK's limits, from the sign-off DRC of each level in
``make signoff`` of release 1.1 (commit e91975b, record fifth_signoff). In
the sign-off of release 1.3 (commit f02c213, record release13) every global
rule passed again at both levels. That run reports no figure for a rule that
passes, so the top's densities of release 1.3 are not listed.

==========  =========  =========  ============
Layer       fdec_lane  fdec       Limits
==========  =========  =========  ============
Activ       39.42%     39.17%     35% to 55%
GatPoly     23.57%     23.32%     15% minimum
Metal1      41.35%     41.00%     35% to 60%
Metal2      37.76%     37.56%     35% to 60%
Metal3      41.17%     40.32%     35% to 60%
Metal4      37.88%     37.38%     35% to 60%
Metal5      39.04%     37.30%     35% to 60%
TopMetal1   33.77%     46.75%     25% to 70%
TopMetal2   26.02%     49.17%     25% to 70%
==========  =========  =========  ============

The rules on windows of 800 by 800 um (AFil.g2, AFil.g3, MnFil.h, MnFil.k)
pass on the lane. At the top the window grid starts at the south-west
corner of the bounding box and covers the notch as well. Every window that
lies wholly inside the L passes. The PDK's deck decides each window with the
area outside the outline counted as empty, because KLayout's density check
takes no cover outside its boundary, so it marks all 13 windows that the
notch cuts. Its report of the same windows gives the cover over each
window's part inside the outline. ``check-window-density`` judges every
window over that part, and with the fill along the notch edges every window
passes. The lowest cover of a notch window is 28.59% (Metal3, window at
1600, 400). The deck's own report in the sign-off of release 1.3 gives the
same figures for the 78 windows it marks (13 windows on six rules), from
28.59% to 52.89%, each with a gap of 0.000. In the chip
the equalizer and its fill in the notch complete those windows.

The lane meets the TopMetal1 and TopMetal2 minimums (rules TM1.c and TM2.c)
on its own, with its TopMetal1 and TopMetal2 fill.

6. Clocks
=========

6.1 Structure
-------------

The three functional clocks are balanced as one family, because all
crossings among them are single-cycle paths of the faster clock. The skew of
a crossing grows with the clock path that its launch and capture do not
share. The clock root is therefore placed where the unshared paths to the
farthest lane clock pins are shortest, and the path from the ``clk_sym`` pin
to the root is one trunk, common to every clock and region.

The root stands in a site of 21 rows (x 2,380.32 to 2,400.48, y 1,750.14 to
1,829.52) in the channel between ``u_lane0`` and ``u_lane1``, which a
placement blockage keeps free until the clock trees. Every route from it runs
over rows, so each trunk can be buffered along its length, while the channel
between ``u_lane2`` and ``u_lane0`` has none (section 2). From the site the
clock pins of ``u_lane2`` and ``u_lane3`` are 1.90 and 1.89 mm away along the
lane trunks, those of ``u_lane1`` 1.73 mm and those of ``u_lane0`` 0.67 mm.

The root holds the three scan multiplexers, both divider registers, the
divided clocks' buffers, the counter's gates, the divider's reset gate and
the branch buffers. They are placed row by row, each divider register in the
row between its clock buffer and multiplexer and the ``clk_sym``
multiplexer. Only the two divider registers are clocked on the output net of
the ``clk_sym`` multiplexer, ahead of the ``clk_sym`` branch. The divider's
control registers (``u_clocks.u_run_sync`` and ``u_clocks.settle_delay``)
are clocked from the balanced ``clk_sym`` tree among the top's other
``clk_sym`` registers, so the root's only outputs are the divided clocks.
Its only inputs from balanced registers are the divider's enable and clear,
which launch a whole insertion delay after the root's edge and are captured
at its next edge, so that setup and recovery time that skew in full and
hold and removal gain it. With the control registers at the root tap, the
port budgets of the top, which count from the mean clock arrival at its own
registers, were pulled 1.6 ns early (record top_clock_root).

Each clock leaves the root through a ``sg13g2_buf_16`` branch buffer. From
the branches the sinks are reached in four kinds of group, so that the
tree builder never balances groups of very different reach against each
other:

* The lane clock pins of ``clk_sym`` and of ``clk_dec``. Each clock's four
  pins hang on one ``sg13g2_buf_16`` at the root, and each pin on a chain
  of ``sg13g2_buf_16`` trunk buffers at fixed points along the channels, no
  two more than about 490 um apart (table below). The tree builder is not
  used for them. It balanced the pins, which carry the lanes' own latency,
  against the top's registers through 13 to 22 levels (record
  clock_growth).
* The top's own ``clk_sym`` and ``clk_dec`` registers (13 and 8), on their
  branch with a tree of the builder.
* The band's ``clk_pkt`` registers, SRAM clock pins and clock gates, on
  the ``clk_pkt`` branch with one tree of the builder, 12 levels deep.
* The three ``clk_pkt`` registers at the inner corner (the ``rst_pkt_n``
  synchronizer and its retiming register), 1.2 mm south of the band, on a
  ``sg13g2_buf_4`` of their own at the root with a tree of the builder. On
  the band's tree they set its depth at 14 to 15 levels, since the builder
  balanced every band register against the way to them.

The band is matched to the lanes, so its own depth sets the number of
matching buffers at its root and not the insertion. Six taps along the
band with local trees of three levels, and a single tree without the
corner, were built as well (record clock_growth, attempts 2 and 3). They
put the band's delay into its matching buffers and raised the worst
crossing skew to 0.534 and 0.480 ns, so the single tree stays.

The lane trunks are listed below with their lengths along the channels
from the root. Every route runs over rows, so each buffer stands where it
is planned.

============  ======================================================  ===========  =============
Lane pins     Route from the root                                     Length (um)  Trunk buffers
============  ======================================================  ===========  =============
u_lane0       North up the u_lane0/u_lane1 channel                    674          1
u_lane1       North up the channel, east beneath the band             1,731        4
u_lane2       North up the channel, west beneath the band             1,895        4
u_lane3       South down the channel, west along the notch margin     1,885        4
              into the u_lane3/u_lane2 channel
============  ======================================================  ===========  =============

The ``clk_sym`` and ``scan_clk`` trunks from their pins to the root each
take a ``sg13g2_buf_16`` beside the pin and one at each of four points:
x 1,600, 2,000 and 2,390 on the north margin (y 1,200), and y 1,500 in the
channel. All trunk buffers are placed before the trees and kept from
repair. The builder uses ``sg13g2_buf_8``, ``sg13g2_buf_16``,
``sg13g2_inv_8`` and ``sg13g2_inv_16``. Trunks are routed on Metal5 and
TopMetal1 with a non-default rule of double width and double spacing,
except that TopMetal1 keeps its minimum width of 1.64 um with double
spacing.

The ``clk_sym`` branch passes a chain of ``sg13g2_buf_4`` equal to the
divider register, the divided clock's buffer and its multiplexer, so that
the three clocks leave the root together. The lane pins of each clock are
matched to the latest of them with ``sg13g2_buf_4`` in front of the pin.
The groups are then matched as one family. Each group's mean arrival at
its registers at the slow corner (for the lanes, the mean arrival at their
pins plus the lanes' own latency) is brought within half a buffer of the
latest by ``sg13g2_buf_4`` at the group's root. Each group counts with what
routing added to it in the first run with the lane trunks: 0.18 and
0.14 ns on the ``clk_sym`` and ``clk_dec`` trunks, 0.26 ns on the top's
own trees and the corner's, and 0.27 ns on the band's.

The lanes' and the corner's buffers at the root, the scan chains' lockup
latches and the buffer of ``clk_pkt_out`` are kept off the trees while
they are built, and each latch is then hung on the
nearest leaf net of its tree. Each clock gate is moved up the band's tree
until its registers arrive with the band. ``clk_pkt_out`` is taken from the leaf net of the band's tree nearest
its pin, so that the forwarded edge follows the band's registers at both
corners. In shift the port carries ``scan_clk`` as data, with its budget
counted from the mean clock arrival at the registers, and the forwarded
clock takes inverter pairs until its hold is met there. Each pair takes as
much from the output bus's hold in func, whose data leaves the band's
registers at about the same time, so the bus keeps its hold through the
delay gates of hold repair.

In shift, ``scan_clk`` runs along the ``clk_sym`` trunk to the root and
enters all three multiplexers there, so every group above serves shift as
well. The ``clk_sym`` branch keeps its divider delay, and the scan inputs
of the ``clk_dec`` and ``clk_pkt`` multiplexers take buffer chains where
the three trees would otherwise arrive apart. The root registers run
together inside the ``clk_sym`` part of scan chain 16, behind its first
register, so that the chain enters the root tap once and leaves it once.
Only the link out of the root needs hold delay.

6.2 Insertion and Skew Budget
-----------------------------

Setup and hold are timed with a 5% OCV derate. In a setup check of a
crossing the launch clock path is taken 5% slow and the capture path 5%
fast. On the parts of the two paths that are not shared, each of about the
same nominal delay d, this opens a skew of 0.1 d, while the shared part is
credited back by common path pessimism removal. The skew of a crossing is
therefore 0.1 d plus the physical skew between its two groups of sinks.
The paths of ``clk_sym`` and the divided clocks part at the ``clk_sym``
multiplexer, so every path after it counts as unshared.

The insertion is set by the lanes, whose path after the branch is a trunk
of five buffers and the lane's own tree. The band's tree takes about
1.2 ns after the branch and is matched to the lanes at its root. On routed
wires the groups are balanced again, and a lane pin that falls early takes
one ``sg13g2_buf_4`` of about 0.14 ns. The budget at the slow corner is
shown below, with late arrivals and the derate included, along the path to
the farthest lane registers.

=======================================================================  ============
Item                                                                     Budget
=======================================================================  ============
clk_sym pin to the clk_sym multiplexer output, shared by all             0.96 ns
Divider register, buffer, multiplexer and branch (clk_sym: matching)     0.90 ns
Lanes' buffer and trunk to the farthest lane clock pins                  0.65 ns
Balance buffer at a lane clock pin on routed wires                       0.14 ns
Lane clock pins to the registers and SRAM clock pins (late)              1.20 ns
clk_sym pin to any register or SRAM clock pin (limit 5.1 ns, at most     3.85 ns
4.0 ns)
Unshared path, late (nominal)                                            2.89 (2.75) ns
Skew from the 5% OCV derate, 0.1 of the nominal unshared path            0.28 ns
Physical skew inside a lane or the band                                  0.10 ns
Mean latencies of the groups after the routed balance, half a buffer     0.07 ns
Reserve for routing and extraction                                       0.05 ns
Skew on the worst crossing or domain (at most 0.50 ns, limit 0.6 ns)     0.50 ns
=======================================================================  ============

The earlier budget of 3.73 ns had no balance buffer at the lane pins and a
shorter shared part, and it is not met. The shared trunk lengthens the
insertion but adds no skew. The band (``clk_pkt``), the corner group and
the top's ``clk_sym`` and ``clk_dec`` registers end within the lanes'
arrival through their matching buffers, so their unshared paths are as long
as the lanes'. ``clk_pkt_out`` leaves from a leaf of the band and follows
the band's registers within the leaf net's wire.

At the fast corner the unshared path is about 1.2 ns, so the skew from OCV
is about 0.12 ns, and the physical skew brings the worst crossing to about
0.17 ns (0.173 ns in the run of record clock_growth, attempt 5). Same-edge
hold on the crossings needs each path to exceed that skew and the hold
uncertainty of 50 ps, about 0.22 ns. At that corner ``clk_sym`` arrives up
to 0.04 ns before the divided clocks, since the divider keeps a smaller
share of its slow delay than the ``clk_sym`` matching chain. Hold buffers
are added where a crossing falls short.

6.3 As Built
------------

The root, the shared trunks, the lane trunks and the branches are placed by
the clock tree stage as section 6.1 describes. The routed top is then
balanced again on extracted parasitics. Every lane clock pin, the top's own
``clk_sym`` and ``clk_dec`` registers and the ``clk_pkt`` branch are matched
to the latest of them, each early group taking a chain of buffers of
0.14 ns, the step measured in front of a lane clock pin, and leaf nets of
the top more than 0.08 ns early take one small buffer.

The measured values at the slow corner are compared with the budget below.
They come from the crossing report of ``make check-crossings`` on the
layout of release 1.3 (commit f02c213, ``runs/crossings_f02c213.txt``), on
the routed lane and top with extracted parasitics.

=================================================================  ============  ===================
Item                                                               Budget        Measured
=================================================================  ============  ===================
clk_sym pin to the divider registers, shared by all                0.96 ns       0.992 ns
clk_sym pin to any register or SRAM clock pin, late (limit 5.1)    3.85 ns       3.919 ns
Skew of each clock across the regions (limit 0.6 ns)               0.50 ns       up to 0.502 ns
Worst crossing, setup or hold skew (limit 0.6 ns)                  0.50 ns       0.483 ns
=================================================================  ============  ===================

The shared part is credited back as 0.094 ns of pessimism removal. The path
to the divider registers is 0.03 ns and the insertion 0.07 ns over budget,
and the insertion is 0.19 ns over the earlier aim of 3.73 ns. The latest registers
are those of ``clk_dec`` in ``u_lane2``, whose pin took one balance buffer on
routed wires. The worst skew is 0.502 ns for ``clk_dec`` across the regions,
from ``u_lane3`` (earliest) to ``u_lane2`` (latest), 2 ps over its budget.
The balance adds buffers of 0.14 ns, so the clk_dec pin of ``u_lane3``,
51 ps early on routed wires, took none, while the other lane pins, 71 to
136 ps early, took one each and came out 50 to 112 ps late. The worst
crossing has 0.483 ns of skew, from ``clk_dec`` in ``u_lane2`` to
``clk_pkt`` at the top. At the fast corner the worst skew is 0.201 ns
(``clk_dec`` across the regions) and the worst crossing 0.197 ns, with
1.591 ns of insertion.

The forwarded clock takes five inverter pairs, and its hold in shift is
0.214 ns at the fast corner in the ECO's own session. The output bus keeps
its hold in func through the delay gates of hold repair, which counts
0.25 ns of hold uncertainty on ``clk_pkt_out``, 0.2 ns above the
constraints', for the pairs that follow it.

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
``rst_sym_n`` is forced inactive in the same way before the clear of its
synchronizer, whose two registers are on chain 16, so the chains shift
whatever the reset ports hold.

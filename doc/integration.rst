.. ----------------------------------------------------------------------------
.. integration.rst
.. Notes for placing Dolomite-FDEC in the chip
.. ----------------------------------------------------------------------------

===================================
Dolomite-FDEC Integration Notes
===================================

1. Block
========

Dolomite-FDEC is delivered as one hard block, ``fdec``, which contains four
copies of the hardened lane ``fdec_lane``. Its outline is an L with a bounding
box of 3,585.6 by 2,835 um, from which a notch of 2,382.72 by 1,189.44 um is
missing at the south-east corner. The equalizer is placed in the notch at the
south-east corner, which faces the sample pins, and the packet demultiplexer
is placed north of the block, where the output bus leaves. The outline, the
pin positions and the power grid are given in the floorplan and clocking
document (Outline, Pins, and Routing Layers and Power Grid).

The block routes signals up to TopMetal1 and has its power straps on
TopMetal2. Chip routes must therefore go around it. The supplies are ``VDD``
and ``VSS``, reached on the TopMetal2 straps. The notch must stay free in the
abstract. The abstract that the layout tool writes covers the whole bounding
box, notch included, so the hand-off abstract is cut to the L and checked
for this before it is handed off (section 9.1).

The block's fill comes close to the notch edges, because the density
windows that the notch cuts hold only a thin strip of the block (floorplan
and clocking document, Fill). The block in the notch must therefore keep
the distances below from the notch edges, which with the block's fill make
up the PDK's fill spacings.

=================================  ===================  ===========================
Layer of the block in the notch    Distance from edge   Block's fill from the edge
=================================  ===================  ===========================
Activ and Activ fill               0.27 um              Activ fill at 0.15 um
GatPoly, Cont                      0.95 um              Activ fill at 0.15 um
NWell, nBuLay, TRANS               0.85 um              Activ fill at 0.15 um
PWell:block                        1.35 um              Activ fill at 0.15 um
Metal1 to Metal5, and their fill   none                 Metal fill at 0.42 um
TopMetal1 and TopMetal2            none                 TopMetal fill at 3 um
=================================  ===================  ===========================

2. Clocks
=========

The clocks at the ports of the block are listed below.

============  =========  ==========  ======================================================================
Clock         Direction  Frequency   Source and use
============  =========  ==========  ======================================================================
clk_sym       in         133.33 MHz  Timing recovery of the receiver. Also clocks the equalizer, which
                                     launches the samples on it.
scan_clk      in         25 MHz      Test controller. Asynchronous to clk_sym, and used only while
                                     scan_mode is high.
clk_pkt_out   out        33.33 MHz   Forwarded clk_pkt for the packet demultiplexer. Stops low while
                                     rst_sym_n is asserted.
============  =========  ==========  ======================================================================

The constraints reserve 3% of each period as setup uncertainty (0.225 ns on
``clk_sym``), which must cover the jitter of ``clk_sym`` as it arrives at the
pin. ``clk_sym`` must keep running while any reset is asserted and released,
because the divider and the reset synchronizers work on it. The sample inputs
are timed against ``clk_sym`` as it arrives at the block's registers, not at
its pin (section 4), so the chip clock tree must deliver ``clk_sym`` to the
equalizer about as late as the block's own tree delivers it to its registers.

3. Resets
=========

Each clock domain has its own active-low reset port, as listed below. What a
reset of one domain alone does to the others is given in the specification
(Resets), and no port accepts a transfer while the logic behind it is in
reset.

==========  ============================================================  ==================================================
Port        Taken into the block                                          Domains reset
==========  ============================================================  ==================================================
rst_sym_n   Asserts asynchronously. Release is synchronized to clk_sym.   Every domain. The divided clocks stop low.
rst_dec_n   Synchronized on both edges to clk_dec.                        Lane readers and decoders
rst_pkt_n   Synchronized on both edges to clk_pkt.                        Merge, packet logic, buffer, registers and output
==========  ============================================================  ==================================================

At power-up, ``rst_sym_n`` is held low with ``clk_sym`` running. The state of
``rst_dec_n`` and ``rst_pkt_n`` does not matter while ``rst_sym_n`` is low,
and the three ports may be released in any order and at any time, since each
release is synchronized inside the block.

The specification sets no minimum assertion time. The times below follow
from the divider and the synchronizers, and a shorter pulse may be missed.

==========  ====================================  ==============================================================
Port        Minimum assertion                     Reason
==========  ====================================  ==============================================================
rst_sym_n   16 clk_sym cycles, clk_sym running    Up to 8 cycles to the end of the next whole period of the
                                                  divider, 4 more to its counter reset, and margin
rst_dec_n   2 clk_dec periods (4 clk_sym cycles)  The synchronizer must capture the assertion with certainty
rst_pkt_n   2 clk_pkt periods (8 clk_sym cycles)  The synchronizer must capture the assertion with certainty
==========  ====================================  ==============================================================

A reset of the ``clk_pkt`` domain, alone or through ``rst_sym_n``, returns
all registers to their reset values. ``CONTROL`` then has Chase decoding on and
no lane inverted, and the counters are 0. A chip that runs with Chase
decoding off must write ``CONTROL`` again after such a reset. The invert
bits cannot serve a lane that needs them (section 4).

After any reset, packets resume once the merge has accepted a block and the
framer has locked, which takes two frames. With the wait for the next block
start and the latency of the pipeline, the first packet leaves about 2,200
``clk_sym`` cycles (16.5 us) after the release. This is an estimate from the
latency budget of the specification (Sizes and Margins).

4. Equalizer Interface
======================

Each lane takes two 10-bit samples and a block-start flag in each
``clk_sym`` cycle, on ``rxN_sample_a`` (the earlier symbol),
``rxN_sample_b`` and ``rxN_block_start``. The flag is high in the first cycle
of each interleaver block, and in steady state the blocks follow each other
without a gap. The line format and the sample coding are given in the
specification (Line Format).

The block starts of the four lanes may arrive up to 16 ``clk_sym`` cycles
apart. A block start missing on one lane makes the merge drop the block, and
``REARMS`` counts each drop. A drop leaves the block before it whole, even
when that block's last words are still in the pipeline. A larger skew may
still be accepted, up to about 23 cycles depending on the phase of
``clk_pkt``. A start that comes after the window of its block has closed
opens a window of its own, which is dropped and counted as well, so such a
block counts two drops (specification, Merge).

Each lane must arrive with its own polarity. An inverted lane complements
every bit it carries. On lanes 0 to 2 the sync word then fails and the framer
never locks, and on lane 3 every packet fails its CRC, so no register packet
is applied. Since the registers are reached only in-band (section 5), the
invert bits in ``CONTROL`` cannot then be set. Setting the invert bit of an
upright lane stops reception in the same way, until a reset of the ``clk_pkt``
domain clears it.

The samples are timed with a maximum input delay of 3.4 ns and a minimum of
0 ns, both counted from the arrival of ``clk_sym`` at the block's registers,
the reference register of section 9.2. That arrival comes 3.280 to 3.627 ns
after the edge at the ``clk_sym`` pin at the slow corner and 1.354 to
1.497 ns at the fast corner (early and late, with the 5% derate). Measured
from the edge at the pin, a sample may therefore change no earlier than
3.280 ns (slow) and 1.354 ns (fast) after the edge, and must be stable
7.027 ns (slow) and 4.897 ns (fast) after the edge that launched it. The
chip's clock tree must deliver ``clk_sym`` to the equalizer late enough that
its earliest output change falls after the first of these times, and early
enough that its latest falls before the second, at each corner. A tree that
delivers the same edge to the equalizer and to the block's pin, and an
equalizer that switches less than 1.354 ns after it, fails hold on every
sample input. While ``rst_sym_n`` is asserted the samples are ignored. While
``rst_dec_n`` alone is asserted they are still written into the
deinterleavers.

5. Packet Output
================

Packets leave on ``pkt_data`` with ``pkt_valid`` and are held until
``pkt_ready`` is high. All outputs and ``pkt_ready`` are timed against
``clk_pkt_out``, with the delays given in the interface document (Top Level
Ports) and a minimum output delay of 0 ns. The receiver must capture on the
rising edge of ``clk_pkt_out`` and not on a clock of its own. The forwarded
edge leaves the block shortly after the band's registers are clocked, 4.0
to 4.4 ns after the ``clk_sym`` edge at the pin at the slow corner and 1.6
to 1.8 ns at the fast corner, and before the outputs switch, which gives
the receiver its hold margin (0.46 ns at the slow corner and 0.14 ns at the
fast corner). These figures are those of the routed block of release 1.3
(commit f02c213), timed as in section 9.2.

Data packets leave as they were on the line, with ``pkt_type`` on
each word and ``pkt_empty`` and ``pkt_error`` on the ``pkt_eop`` word.
Status packets (type 4) carry the replies to register reads, which reach the
block in-band as control packets to destination 0xFD. The chip has no other
access to the registers.

A counter that is cleared by a write in the cycle in which it counts reads 1
afterwards, so software that reads a counter and then clears it loses no
event (interface document, Registers and Collisions). This can happen only
to LOCK_LOSSES, REARMS and the CW_EVENTS counters, since the events of the
others come from the same packet words as the write.

The receiver may hold ``pkt_ready`` low. The packet buffer of 256 words then
fills, and packets that find no room at their header are dropped whole and
counted in ``DROPS``.

A receiver that sees ``pkt_sop`` while a packet is open must close the open
packet as an error. This happens only when ``rst_pkt_n`` or ``rst_sym_n`` cuts
a packet off at the output. Any other cut-off packet is closed by the block
with ``pkt_eop`` and ``pkt_error``. While the ``clk_pkt`` domain is in reset,
``pkt_valid`` is 0 and ``pkt_ready`` is ignored.

6. Test
=======

With ``scan_mode`` high all clocks of the block are ``scan_clk`` and all
resets are held inactive. The reset ports then have no effect. ``scan_mode`` is
static during test and low in functional operation. ``scan_en`` selects shift.
The block has 20 chains of at most 1,000 registers each. Bits 4N to 4N+3 of
``scan_in`` and ``scan_out`` are planned for lane N and bits 16 to 19 for the
top.

Capture with ``scan_en`` low is not a separate constrained mode. Its paths are
the functional paths, timed in func at a higher frequency, and its clock
branches are those of func, because the scan multiplexers sit at the clock
root.

7. Power
========

The static drop limit of 3% per rail applies inside the block, from its
TopMetal2 straps to the cells of the lanes, and is shared between the levels
as the floorplan and clocking document shows (Static IR Drop). The drop in
the chip grid up to those straps comes on top of it.

The power and drop below come from the sign-off's workload, the sustained
workload run of the testbench on the final netlist with extracted
parasitics at the typical corner, in the sign-off of release 1.3 (commit
f02c213). The top's
figure includes the four lanes, which it takes from the lane's own sign-off.

=====================================  ==========  ==================
Item                                   Power (mW)  Static drop
=====================================  ==========  ==================
fdec_lane, each                        19.3        0.11% (1.4 mV)
fdec, own cells                        12.1
fdec, own four SRAMs                   4.2
fdec, whole block with four lanes      93.3        0.09% (1.1 mV)
=====================================  ==========  ==================

8. Constraint Modes
===================

The constraints of each level have two modes, as shown below. Setup
uncertainty is 3% of each period and hold uncertainty 50 ps. Both modes are
timed with a 5% OCV derate at the slow corner (1.08 V, 125 C) with maximum RC
and at the fast corner (1.32 V, -40 C) with minimum RC.

======  ============================================  ==============  ========================================================
Mode    Clocks                                        Case settings   Port constraints
======  ============================================  ==============  ========================================================
func    clk_sym (7.5 ns) on its port. clk_dec and     scan_mode 0     Samples on clk_sym. Packet outputs and pkt_ready on
        clk_pkt generated at the divider buffers.                     clk_pkt_out. Reset inputs bounded by a maximum delay of
        clk_pkt_out generated on its output port.                     7.5 ns into their synchronizers.
shift   scan_clk (40 ns) on its port, which reaches   scan_mode 1,    Scan ports with input and output delays of 10 ns, a
        all clock pins through the scan               scan_en 1       quarter of the period.
        multiplexers.
======  ============================================  ==============  ========================================================

In the constraints of ``fdec_lane``, ``clk_sym`` and ``clk_dec`` are defined
on the clock ports of the lane with their rising edges aligned, and
``scan_clk`` is defined on both ports in shift.

9. Hand-off Views
=================

``make handoff`` writes the views of each routed level into a folder of its
own, ``build/handoff/fdec/`` and ``build/handoff/fdec_lane/``, with a list of
the files in ``files.txt``. The top's outline, pins and the lanes' places are
those of the floorplan and clocking document, so the chip's floorplan does
not depend on the layout inside. On the layout of release 1.3 (commit
f02c213) the latest register is 3.919 ns from the ``clk_sym`` pin at the
slow corner, and the timing model passed its check against the flat top at
both corners. The views are not kept in the repository. The
Liberty models cover the corners slow_1p08V_125C, typ_1p20V_25C and
fast_1p32V_m40C. The SRAM model of the PDK for the fast corner is
characterized at -55 C. The fast views of both levels therefore combine it
with cells at -40 C.

The views of ``fdec`` are listed below. Those of ``fdec_lane`` are named in
the same way.

=====================  ==============================================================  ================
File                   Content                                                         Corner
=====================  ==============================================================  ================
fdec.gds               Layout with the four lanes merged in, filler cells in every     all
                       row
fdec.lef               Abstract with the L outline on OVERLAP, the pins, and           all
                       obstructions inside the outline
fdec_slow.lib          Timing model, func mode                                         slow_1p08V_125C
fdec_typ.lib           Timing model, func mode                                         typ_1p20V_25C
fdec_fast.lib          Timing model, func mode                                         fast_1p32V_m40C
fdec.v                 Routed netlist, with ``fdec_lane`` as a macro                   all
fdec_slow.spef         Extracted parasitics, maximum RC (capacitance scaled by 1.12)   slow_1p08V_125C
fdec_fast.spef         Extracted parasitics, minimum RC (capacitance scaled by 0.88)   fast_1p32V_m40C
fdec_func.sdc          Stand-alone constraints of func                                 slow and fast
fdec_shift.sdc         Stand-alone constraints of shift                                slow and fast
fdec_latency_slow.txt  Mean late clock latency from each clock pin to the registers    slow_1p08V_125C
fdec_latency_fast.txt  Mean late clock latency from each clock pin to the registers    fast_1p32V_m40C
=====================  ==============================================================  ================

The chip needs the views of ``fdec``. Those of ``fdec_lane`` are needed as
well for a flat netlist simulation or for flat timing, because the netlist of
the top instantiates the lane as a macro.

The GDS of both levels carries its fill: decap cells in the runs of fillers,
Activ fill, and metal fill from Metal1 to TopMetal2, as the floorplan and
clocking document describes (Fill). The outline of the block is drawn on
prBoundary (189/0). Over that outline the global density of ``fdec`` meets
every density rule of the PDK in the sign-off of release 1.3. The lane
``fdec_lane`` meets them on its own as well, with TopMetal1 fill west of its
column and TopMetal2 fill between the places of the top's straps. The lane's
GDS therefore holds TopMetal2 fill that its abstract does not show, and a
level that places the lane must put its TopMetal2 straps exactly where the
floorplan and clocking document gives them (Routing Layers and Power
Grid). The chip needs no fill
of its own over the block. The notch holds no fill. The PDK's density deck
marks the 13 windows of 800 by 800 um that the notch cuts on the grid of the
block's bounding box, because it counts the notch as empty. Over their part
inside the block these windows meet the PDK's minimum (the project's check
of window density). The equalizer and the chip's fill in the notch must
bring the whole windows to the PDK's minimum.

The SPEF views are extracted from the routed database before the metal
fill is added, so they leave the fill out. An extraction of the filled
layout counts the fill as floating metal and gives 3.3% (lane) and 4.1%
(top) more capacitance. ``make check-fill-bound`` bounds the effect on
slack: it extracts each routed level with its fill shapes removed and with
them tied to ground, and times both in each mode and corner. A grounded
shape loads a wire more than a floating one, so the changes below overstate
the effect. The top is timed with the lanes through their timing views,
which do not include the lanes' fill. The figures are those of the layout
of release 1.3 (commit f02c213), from ``make checks``.

=========  =====  ======  ===============  ===============  ===============  ===============
Level      Mode   Corner  Setup, no fill   Setup, fill      Hold, no fill    Hold, fill
=========  =====  ======  ===============  ===============  ===============  ===============
fdec_lane  func   slow    1.030 ns         0.994 ns         0.323 ns         0.330 ns
fdec_lane  func   fast    2.437 ns         2.426 ns         0.107 ns         0.111 ns
fdec_lane  shift  slow    25.160 ns        25.063 ns        0.323 ns         0.330 ns
fdec_lane  shift  fast    27.329 ns        27.300 ns        0.103 ns         0.111 ns
fdec       func   slow    2.308 ns         2.284 ns         0.400 ns         0.415 ns
fdec       func   fast    3.009 ns         3.000 ns         0.134 ns         0.139 ns
fdec       shift  slow    6.928 ns         6.907 ns         0.400 ns         0.415 ns
fdec       shift  fast    7.285 ns         7.279 ns         0.134 ns         0.139 ns
=========  =====  ======  ===============  ===============  ===============  ===============

Grounded fill costs at most 24 ps of setup at the top (func, slow) and
97 ps in the lane (shift, slow), and no hold slack falls with it. The worst
hold paths of the top end at the data inputs of the packet buffer's SRAMs
and, with fill at the fast corner, at a counter's scan input.

9.1 Abstract
------------

The abstract of ``fdec`` gives the bounding box as its SIZE of 3,585.60 by
2,835.00 um, and the L itself as a polygon on the OVERLAP layer through the
six corners given in the floorplan and clocking document (Outline
Derivation). Its obstructions cover the L only. The notch, from (1,202.88, 0)
to (3,585.60, 1,189.44), holds no pin and no obstruction, and the pins on
its edges stand 0.42 um inside the outline. ``make handoff`` checks both
abstracts against the DIEAREA of their DEF (``make check-lef-outline``) and
fails on any pin or obstruction shape outside the outline and on a missing
or wrong outline polygon. The abstract of ``fdec_lane`` is a rectangle and
keeps TopMetal1 open between its supply straps.

9.2 Constraints
---------------

The constraints of each mode are written out on the routed level with its
clock trees built, in the same way as for the routed timing reports. They
source no file and give every value as a number. Before hand-off each file
is read back alone with the netlist and the slow Liberty models, and on the
routed layout it gives the same worst setup and hold slack of every clock at
both corners as the routed timing reports of both levels.

The port delays of ``fdec`` count from the references listed below. A delay
with ``-reference_pin`` counts from the clock arrival at the named register,
the register whose arrival is nearest the mean of its clock at both corners,
and not from the ideal clock edge at the pin. The arrivals are those of the
routed top after the clock edge at its clock pin, early and late with the
5% derate. They were computed on the hand-off views of the layout of
release 1.3 (commit f02c213) by ``flow/reference_arrivals.tcl``, which OpenSTA runs from the project
root once for each mode and corner (``MODE=func CORNER=slow sta -no_init
-exit flow/reference_arrivals.tcl``). The edge is taken at the pin without
the driving cells of the stand-alone constraints, as in the latency files.
With the driving cell of those constraints on ``clk_sym`` the arrivals of
func come out about 0.05 ns later at the slow corner and 0.02 ns later at the
fast corner.

===============================  ===========  =============================================  ==============  ==============
Ports                            Clock        Counted from                                   Slow (ns)       Fast (ns)
===============================  ===========  =============================================  ==============  ==============
Samples, scan ports on clk_sym   clk_sym      ``u_clocks.settle_delay[0]$_DFF_P_/CLK``       3.280 to 3.627  1.354 to 1.497
Scan ports on clk_dec            clk_dec      ``u_clocks.pkt_phase$_DFF_PP1_/CLK``           3.339 to 3.694  1.377 to 1.524
Scan ports on clk_pkt            clk_pkt      ``u_buffer.marks[163][1]$_DFFE_PP0P_/CLK``     3.307 to 3.658  1.337 to 1.479
Packet outputs and pkt_ready     clk_pkt_out  Edge of clk_pkt_out at its pin                 4.019 to 4.445  1.633 to 1.806
Resets                           clk_sym      Ideal edge at the pin, bounded by
                                              set_max_delay -ignore_clock_latency
All ports in shift               scan_clk     ``u_buffer.marks[163][1]$_DFFE_PP0P_/CLK``     3.351 to 3.706  1.368 to 1.512
===============================  ===========  =============================================  ==============  ==============

A tool that does not take ``-reference_pin`` must add the arrival itself. An
input delay then takes the late arrival for its maximum and the early one for
its minimum, and an output delay loses the early arrival from its maximum and
the late one from its minimum. The lane's constraints count from registers
of the lane in the same way.

9.3 Timing Model
----------------

``make check-liberty-top`` times the slow and fast models of ``fdec`` in a
context that passes every port through, with the stand-alone func
constraints, and compares the slack of each port with that of the flat
routed top at the same corner. The model must be timed with ``clk_sym``
propagated. With an ideal clock the timer took the model's clock tree paths
off the clock pin, which moved the hold slack of the samples by the
insertion delay (4.1 ns at the slow corner on the layout of a4cc9c4). The setup and hold arcs
already hold the block's 5% derate, and the clock-to-output arcs take the
derate of the chip's constraints.

The samples then agree with the flat top as they are. The other ports need
constraints in the chip for what a timing model cannot hold, as listed
below.

============================  =====================================================================
Ports                         Constraint in the chip
============================  =====================================================================
Scan ports on clk_dec         Multicycle path of 2 clk_sym periods for setup and 1 for hold, at the
                              end for inputs and at the start for outputs
Packet outputs, pkt_ready,    Multicycle path of 4 clk_sym periods for setup and 3 for hold, at the
scan ports on clk_pkt         end for inputs and at the start for outputs
clk_pkt_out                   Generated clock of clk_sym divided by 4 on the pin, with the source
                              latency of the forwarded edge, since the model has no arc to this pin
Resets                        Bound of 7.5 ns less the clock arrival at the synchronizer, since the
                              model's setup arcs hold that latency
Inputs on clk_dec, clk_pkt    Setup uncertainty of the clock of the far register, since the model
                              captures on clk_sym
============================  =====================================================================

With these, every port agrees with the flat top within 0.15 ns, 2% of the
``clk_sym`` period, at both corners. The worst differences at the slow
corner are shown below, from ``make checks`` on the layout of release 1.3
(commit f02c213), and at the fast corner none exceeds 0.068 ns. The flat figures
leave out the credit for clock paths that the port's two registers share in
the block, which a model cannot hold either.

==============  =====  ==========  ==========  ===============  ==========  ==========  ===============
Ports           Count  Flat setup  Model       Worst setup      Flat hold   Model       Worst hold
                       (ns)        setup (ns)  difference (ns)  (ns)        hold (ns)   difference (ns)
==============  =====  ==========  ==========  ===============  ==========  ==========  ===============
Samples         84     2.222       2.232       +0.010           0.514       0.503       -0.011
Resets          3      6.903       6.887       -0.016
pkt_ready       1      8.395       8.405       +0.010           1.200       1.189       -0.010
Packet outputs  139    15.595      15.574      -0.021           0.108       0.118       +0.010
scan_in         20     3.057       3.059       -0.142           0.660       0.740       +0.127
scan_out        20     2.774       2.759       +0.102           0.805       0.690       -0.121
==============  =====  ==========  ==========  ===============  ==========  ==========  ===============

The hold of the packet outputs shows the cost of that credit. Through the
model it is 0.118 ns at the slow corner and 0.013 ns at the fast corner,
while the flat top with the credit has 0.463 ns and 0.142 ns (section 5).
The forwarded clock and the band's registers share most of their clock path
from the pin, and a timer that times the model cannot see that path. The
credit is 0.355 ns at the slow corner and 0.133 ns at the fast corner, the
flat hold with the credit less that without it. The chip's timing of the
packet outputs may give this credit, for example as a smaller hold
requirement on their output constraints. Without it the model leaves 13 ps
of hold at the fast corner. The shift mode has no timing model and
was not compared, and the typical model was not compared with a flat top.

10. Not Run
===========

The items below were not run, or not judged, for the views handed off.

- The SPEF views leave out the fill. Its effect on slack is bounded in
  section 9.
- The typical timing models were not compared with a flat top, and the
  shift mode has no timing model.
- The top has not given SIGNOFF PASS. The PDK's density deck marks the 13
  windows that the notch cuts, as it counts the notch as empty (section 9).
  The project's check judges them over their part inside the block.
- No chip-level check was run: the windows that reach into the notch, the
  supply feed from the chip grid, and timing with the chip's constraints.

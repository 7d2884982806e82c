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
box of 3,600 by 2,770 um. The equalizer is placed in the notch at the
south-east corner, which faces the sample pins, and the packet demultiplexer
is placed north of the block, where the output bus leaves. The outline, the
pin positions and the power grid are given in the floorplan and clocking
document (Outline, Pins, and Routing Layers and Power Grid).

The block routes signals up to TopMetal1 and has its power straps on
TopMetal2. Chip routes must therefore go around it. The supplies are ``VDD``
and ``VSS``, reached on the TopMetal2 straps. The notch must stay free in the
abstract. An abstract written over the whole bounding box covers the notch
with obstructions, and the first LEF of the top must be checked for this
before the equalizer is placed.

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
are timed against ``clk_sym`` at the pin of the block. The chip clock tree
must therefore deliver ``clk_sym`` to the equalizer and to the block with the
skew that the input delay of the samples allows.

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
no lane inverted, and the counters are 0. A chip that uses other settings
must write ``CONTROL`` again after such a reset.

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
apart. A larger skew, or a block start missing on one lane, makes the merge
drop the block, and ``REARMS`` counts each such drop. A lane whose samples
arrive with inverted polarity is corrected by its invert bit in ``CONTROL``.

The samples are timed with the input delay given in the interface document
(Top Level Ports), against the ``clk_sym`` edge at the pin, and with a
minimum input delay of 0 ns for hold. While ``rst_sym_n`` is asserted the
samples are ignored. While ``rst_dec_n`` alone is asserted they are still
written into the deinterleavers.

5. Packet Output
================

Packets leave on ``pkt_data`` with ``pkt_valid`` and are held until
``pkt_ready`` is high. All outputs and ``pkt_ready`` are timed against
``clk_pkt_out``, with the delays given in the interface document (Top Level
Ports) and a minimum output delay of 0 ns. The receiver must capture on the
rising edge of ``clk_pkt_out`` and not on a clock of its own. The forwarded
edge leaves the block about when the band's registers are clocked, 4.4 to
4.8 ns after the ``clk_sym`` edge at the pin at the slow corner and 1.8 to
2.0 ns at the fast corner, and before the outputs switch, which gives the
receiver its hold margin (0.27 ns at the slow corner on the routed block).

Data packets leave as they were on the line, with ``pkt_type`` on
each word and ``pkt_empty`` and ``pkt_error`` on the ``pkt_eop`` word.
Status packets (type 4) carry the replies to register reads, which reach the
block in-band as control packets to destination 0xFD. The chip has no other
access to the registers.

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
the chip grid up to those straps comes on top of it. The power of the block
will be taken from the sustained workload run of the testbench on the final
netlist. No figure exists yet.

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

Each level, ``fdec_lane`` and ``fdec``, hands off the views listed below.
``make lane-views`` and ``make top-views`` build them from a checkout, and
they are not kept in the repository. The Liberty models
cover the corners slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C. The
SRAM model of the PDK for the fast corner is characterized at -55 C. The fast
views of both levels therefore combine it with cells at -40 C.

========  ========================================================  ==========================
View      Content                                                   Location
========  ========================================================  ==========================
GDS       Layout of the level, with the lanes included at the top   ``build/<level>/views/``
LEF       Abstract with the outline, pins and obstructions          ``build/<level>/views/``
Liberty   Timing model for each corner                              ``build/<level>/views/``
Netlist   Final Verilog netlist                                     ``build/<level>/views/``
SPEF      Extracted parasitics for maximum and minimum RC           ``build/<level>/views/``
SDC       Constraints of func and of shift                          ``build/<level>/views/``
Latency   Mean clock latency to the registers, slow and fast        ``build/<level>/views/``
========  ========================================================  ==========================

The chip needs the views of ``fdec``. Those of ``fdec_lane`` are needed as
well for a flat netlist simulation or for flat timing, because the netlist of
the top instantiates the lane as a macro.

The GDS of both levels has filler cells in every row but no metal or active
fill, and the kit's density rules have not been run on it. Fill and the
density check must therefore be done at chip level, over the block as well.

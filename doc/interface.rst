.. ----------------------------------------------------------------------------
.. interface.rst
.. Ports and registers of fdec and fdec_lane
.. ----------------------------------------------------------------------------

===========================
Dolomite-FDEC Interface
===========================

1. Top Level Ports
==================

The ports of ``fdec`` are listed below. Input and output delays are the
specification's budgets at the slow corner.

===============  ===  =====  ==================  ============================================================
Port             Dir  Width  Timing              Function
===============  ===  =====  ==================  ============================================================
clk_sym          in   1      clock, 7.5 ns       Symbol clock
rst_sym_n        in   1      asynchronous        Reset of every domain, active low
rst_dec_n        in   1      asynchronous        Reset of the clk_dec domain alone, active low
rst_pkt_n        in   1      asynchronous        Reset of the clk_pkt domain alone, active low
rxN_sample_a     in   10     clk_sym, 3.4 ns     Earlier sample of lane N (N = 0 to 3)
rxN_sample_b     in   10     clk_sym, 3.4 ns     Later sample of lane N
rxN_block_start  in   1      clk_sym, 3.4 ns     First sample pair of an interleaver block
pkt_data         out  128    clk_pkt_out, 12 ns  Packet word
pkt_valid        out  1      clk_pkt_out, 12 ns  Word valid
pkt_sop          out  1      clk_pkt_out, 12 ns  Header word of a packet
pkt_eop          out  1      clk_pkt_out, 12 ns  Last word of a packet
pkt_error        out  1      clk_pkt_out, 12 ns  CRC failure or cut-off, with pkt_eop
pkt_empty        out  4      clk_pkt_out, 12 ns  Pad bytes of the last word, with pkt_eop
pkt_type         out  3      clk_pkt_out, 12 ns  Packet type, every word
pkt_ready        in   1      clk_pkt_out, 15 ns  Downstream ready
clk_pkt_out      out  1      clock               Forwarded clk_pkt
scan_clk         in   1      clock, 40 ns        Test clock
scan_mode        in   1      static              Test mode
scan_en          in   1      scan_clk            Shift enable
scan_in          in   20     scan_clk            Chain inputs, lane N on bits 4N to 4N+3, the top on 16 to 19
scan_out         out  20     scan_clk            Chain outputs, numbered as scan_in
===============  ===  =====  ==================  ============================================================

2. Lane Ports
=============

The ports of ``fdec_lane`` are listed below. Every ``out_`` and ``sts_``
register loads only at the end of a clk_dec cycle in which ``pkt_phase`` is
high, and the top samples it one clk_dec period later.

==============  ===  =====  ============  ==================================================
Port            Dir  Width  Clock         Function
==============  ===  =====  ============  ==================================================
clk_sym         in   1      clock         Symbol clock
clk_dec         in   1      clock         Decoder clock, clk_sym / 2
sym_rst_n       in   1      clk_sym       Synchronized clk_sym reset
dec_rst_n       in   1      clk_dec       Synchronized clk_dec reset
pkt_phase       in   1      clk_dec       High in the clk_dec cycle that begins with clk_pkt
rx_sample_a     in   10     clk_sym       Earlier sample
rx_sample_b     in   10     clk_sym       Later sample
rx_block_start  in   1      clk_sym       First sample pair of a block
out_valid       out  1      clk_dec       Word valid
out_start       out  1      clk_dec       First word of a block
out_data        out  32     clk_dec       Eight decoded symbols, symbol n in [4n+3:4n]
cfg_chase_en    in   1      quasi-static  Chase decoding on; off gives hard decisions
cfg_invert      in   1      quasi-static  Negate the samples
sts_corrected   out  2      clk_dec       Codeword corrected, one bit per level
sts_double      out  2      clk_dec       Double error detected, one bit per level
scan_en         in   1      scan_clk      Shift enable
scan_in         in   4      scan_clk      Chain inputs
scan_out        out  4      scan_clk      Chain outputs
==============  ===  =====  ============  ==================================================

3. Registers
============

Registers are 32 bits wide and are reached by register packets. A read of an
unlisted address returns 0, and a write to it or to a read-only register has
no effect. Counters are 16 bits, read as the low half, stop at 0xFFFF, and are
cleared by a write of any value. An event in the cycle of the write is kept,
so the counter then reads 1, also when it held 0xFFFF. The events of
PACKETS, CRC_ERRORS, DROPS, REG_ERRORS and ALIGN_ERRORS come from the same
packet words as the write itself and never fall in its cycle, while those of
LOCK_LOSSES, REARMS and CW_EVENTS can. Bits that the map does not name read
0. An invert bit in CONTROL must stay 0 for a lane that arrives upright, since
setting it stops reception until a reset of the clk_pkt domain, and it cannot
mend an inverted lane, whose packets never arrive (integration notes,
Equalizer Interface). STATUS[1] is set when the merge accepts a block and cleared when it drops
one. The register map is shown below.

=========  ===============  ====  ===========  ==============================================
Address    Name             Type  Reset        Function
=========  ===============  ====  ===========  ==============================================
0x00       ID               RO    0x46444543   Identifier
0x01       CONTROL          RW    0x00000001   [0] Chase decoding on, [7:4] invert lane 0 to 3
0x02       STATUS           RO    0x00000000   [0] frame locked, [1] merge accepting blocks
0x03       SCRATCH          RW    0x00000000   No function
0x08       LOCK_LOSSES      CNT   0            Losses of frame lock
0x09       REARMS           CNT   0            Blocks dropped by the merge
0x0A       PACKETS          CNT   0            Data packets admitted to the buffer
0x0B       CRC_ERRORS       CNT   0            Packets with a failed CRC, register packets too
0x0C       DROPS            CNT   0            Packets dropped for want of buffer space
0x0D       REG_ERRORS       CNT   0            Register packets without effect, reads without reply
0x0E       ALIGN_ERRORS     CNT   0            Offset mismatches and length errors
0x10-0x1F  CW_EVENTS        CNT   0            Address 0x10 + 4N + 2L + E: lane N, level L,
                                               E = 0 corrected, E = 1 double detected
=========  ===============  ====  ===========  ==============================================

4. Collisions
=============

The outcome where two requests meet on one register or resource is shown
below.

=====================================================  ============================================================
Case                                                   Outcome
=====================================================  ============================================================
Counter cleared by a write in the cycle it counts      The counter reads 1 afterwards: the event counts after the
                                                       clear
Two register packets in one frame                      Applied in line order, each after its own CRC
Read of a counter in the cycle it counts               The value before the increment is returned
Write to CONTROL while a block is decoded              Lanes see the new value from the next clk_sym or clk_dec edge
Reply ready at a boundary with a data packet waiting   The status packet is sent first
Two replies queued                                     The second is ready 29 clk_pkt cycles after the first
                                                       leaves, and data packets that reach the output before
                                                       then leave first. The queue stays full until the first
                                                       reply leaves
Third read with two replies queued                     Read dropped, REG_ERRORS counts it
Register packet cut off by a drop or a loss of lock    Not applied
Drop of the block after a block read whole             The block read whole leaves whole, its last packet and a
                                                       register packet in its last words included
=====================================================  ============================================================

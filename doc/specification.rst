.. ----------------------------------------------------------------------------
.. specification.rst
.. Dolomite-FDEC design specification
.. ----------------------------------------------------------------------------

==============================
Dolomite-FDEC Specification
==============================

1. Design
=========

Dolomite-FDEC is the PAM-16 frame decoder of an HDBaseT extender receiver,
built in IHP SG13G2 for 133.3 MHz. Four lanes of equalized samples enter at
two samples per lane and symbol-clock cycle. Each lane slices its samples,
deinterleaves them and corrects the two coded bit levels with Chase decoders.
The top level merges the four lanes, removes parity, descrambles, finds frames
and extracts packets through a packet buffer onto a 128-bit valid/ready bus.
Registers are reached in-band through packets addressed to the decoder, and
read replies leave as status packets on the same bus.

The design is one top level, ``fdec``, with four instances (``u_lane0`` to
``u_lane3``) of one hardened partition, ``fdec_lane``. Ports and registers are
listed in the interface document. This document defines the behaviour and the
arithmetic exactly, and the reference model in ``model/`` follows it bit for
bit.

1.1 Rates
---------

The rates follow from the clock and the block size, as shown below.

=============================  ==============================================
Quantity                       Value
=============================  ==============================================
clk_sym                        133.33 MHz (7.5 ns)
Symbols per lane and cycle     2, so 8 per cycle over four lanes
Coded bits per symbol          2 (levels 0 and 1), 2 uncoded (levels 2 and 3)
Interleaver block              1,024 symbols per lane, 512 clk_sym cycles
Payload per block              4 lanes x 16 codewords x 242 bits = 15,488
Frame                          121 words of 128 bits = one block
Packet words per frame         120 (word 0 is the frame header)
Line rate of packet words      120 x 128 bits / 512 cycles = 4,000 Mbit/s
Output slots per frame         128 (one word per clk_pkt cycle)
=============================  ==============================================

2. Line Format
==============

The transmitter builds the line in the order of this section: packets, the
packet stream, frames, scrambling, distribution over lanes and codewords,
extended Hamming encoding, interleaving and PAM-16 mapping. The decoder undoes
each step in reverse.

2.1 Packets
-----------

A packet is one header word, its payload, and a CRC-32, padded to whole
128-bit words. Bytes are numbered from 0 within a word, and byte n of a word
is bits [8n+7:8n]. The header word is laid out as follows.

========  ===========  =====================================================
Bits      Field        Meaning
========  ===========  =====================================================
[2:0]     type         0 video, 1 audio, 2 Ethernet, 3 control, 4 status,
                       5 idle, 6 and 7 reserved (carried as data)
[7:3]     reserved     0
[15:8]    destination  0xFD addresses the decoder's registers
[31:16]   length       Payload bytes L, 0 to 2,028
[47:32]   sequence     Transmitter's count, carried unchanged
[127:48]  reserved     0
========  ===========  =====================================================

The packet has W = 1 + ceil((L + 4) / 16) words, so W is 2 to 128. The
payload follows the header from byte 0 of word 1. Bytes 12 to 15 of the last
word hold the CRC, least significant byte first, and the bytes between the
payload and the CRC are zero. These pad bytes are counted by ``pkt_empty``,
which is 16 x (W - 1) - L - 4.

The CRC is the IEEE 802.3 CRC-32 (reflected polynomial 0xEDB88320, initial
value 0xFFFFFFFF, final inversion). It covers every byte of the packet ahead
of the CRC field, padding included, in byte order with each byte least
significant bit first. A decoder therefore checks whole words, and bytes 0 to
11 of the last word.

A length above 2,028 is a header error (section 4.5). Idle packets (type 5)
fill the line when the transmitter has no data, and are discarded by the
decoder after their CRC.

2.2 Frames
----------

The packet stream is the concatenation of all packets. It fills words 1 to
120 of consecutive frames, so packets may span frames. Word 0 of every frame
is the frame header, shown below.

=========  ==========  ======================================================
Bits       Field       Meaning
=========  ==========  ======================================================
[63:0]     sync        0xC3A50F96E14B7D28
[70:64]    offset      Index (1 to 120) of the first packet header that
                       starts in this frame, or 0 when none starts in it
[127:71]   reserved    0
=========  ==========  ======================================================

2.3 Scrambling
--------------

The 15,488 bits of a frame form a serial stream, bit k being bit (k mod 128)
of word (k div 128). The stream is scrambled by x^58 + x^39 + 1 in the
self-synchronizing form s[k] = d[k] ^ s[k-39] ^ s[k-58], and descrambled by
d[k] = s[k] ^ s[k-39] ^ s[k-58]. The history is zero at the start of every
frame (s[k] = 0 for k < 0), so that each frame descrambles on its own and no
error carries over a gap in the stream.

2.4 Distribution over Lanes
---------------------------

The scrambled frame is cut into 16 codeword slots of 968 bits. Slot c carries
codeword c of every lane. Each slot is cut into 8 groups of 8 symbol positions
(group t holds positions 8t to 8t+7), and each group is taken lane by lane,
lane 0 first. For one lane and group, positions are taken in order, and for
each position i the bits v0, v1, v2 and v3 of its symbol are taken in that
order, leaving out v0 and v1 where i is a parity position (section 2.5).

The group sizes therefore repeat in every slot, as shown below.

=====  ======================  ====================
Group  Parity positions        Payload bits (4 lanes)
=====  ======================  ====================
0      0, 1, 2, 4              96
1      8                       120
2      16                      120
3      none                    128
4      32                      120
5-7    none                    128 each
=====  ======================  ====================

2.5 Extended Hamming Code
-------------------------

Levels 0 and 1 of each lane and slot carry one extended Hamming (64,57)
codeword each, v0 on level 0 and v1 on level 1. Bit position i of the codeword
is symbol position i. Positions 0, 1, 2, 4, 8, 16 and 32 are parity, and the
57 other positions carry data in increasing order. The syndrome S of a word w
is the XOR of every index i (1 to 63) with w[i] = 1, and its parity P is the
XOR of all 64 bits. The encoder sets positions 1 to 32 so that S = 0 and
position 0 so that P = 0.

2.6 Interleaver
---------------

Symbol s (0 to 1,023) of a lane's block carries bit position i = s div 16 of
codeword c = s mod 16. Symbols are sent two per clk_sym cycle, s = 2j on
``sample_a`` and s = 2j + 1 on ``sample_b`` in cycle j, and
``rx_block_start`` is high in cycle 0.

2.7 PAM-16 Mapping
------------------

A symbol's value v = {v3, v2, v1, v0} (0 to 15) is sent as level v at the
amplitude 64v - 480 in units of the 10-bit sample. The transmitter's precoder
reduces the amplitude modulo 1,024, so the received sample is a 10-bit two's
complement value that wraps. Lanes may arrive up to 16 clk_sym cycles apart.

3. Lane
=======

3.1 Slicer and Demapper
-----------------------

Both samples of a cycle are sliced in parallel. Where ``cfg_invert`` is set,
the sample is negated modulo 1,024 first. The position p = (sample + 480) mod
1,024 is an unsigned 10-bit value in which level v sits at 64v.

The LLR of bit 0 uses r = p mod 128, d0 = min(r, 128 - r) and d1 = abs(r - 64).
The LLR of bit 1 uses r = p mod 256, d0 = min(r, abs(r - 64), 256 - r) and
d1 = min(abs(r - 128), abs(r - 192)). In both cases
LLR = clamp(floor((d1 - d0) / 4), -15, 15), a 5-bit two's complement value.
A positive LLR favours a 0. The hard decision is 1 where the LLR is negative
and 0 otherwise, and the reliability is abs(LLR) (0 to 15).

The folded sample is f = p div 16 (6 bits). Once the corrected bits b0 and b1
are known, the upper bits are u = {v3, v2} = ((f - 4b + 8) mod 64) div 16
with b = 2b1 + b0, so the symbol is v = 4u + b.

Each symbol is stored as 16 bits: LLR of bit 0 in [4:0], LLR of bit 1 in
[9:5] and the folded sample in [15:10].

3.2 Deinterleaver Write
-----------------------

The write side counts pairs j from 0 to 511 from ``rx_block_start``. A bank
holds one block in two SRAMs. The word holding bits 2m and 2m+1 of codeword c
(m = 0 to 31) is in SRAM (m + c) mod 2 of the bank at address 16c + (m div
2), bit 2m in [15:0] and bit 2m+1 in [31:16]. Pair j holds positions i = j
div 8 of codewords c = 2(j mod 8) and c + 1, which lie in different SRAMs, so
each cycle writes one half word into each SRAM under a bit mask.

A block starts only on ``rx_block_start``. It is complete after its 512th pair,
and its bank's completion toggle (a level, never a pulse) changes at the edge
that writes that pair. The writer then switches banks and waits for the next
start, which in steady state comes in the very next cycle. A start during a
block, up to and including the cycle that would carry pair 511, abandons that
block without a completion and restarts the same bank at pair 0. While the
clk_sym reset is asserted no write takes place and both toggles are 0. Each
symbol is written to both halves of the SRAM data word, and the active-high bit
mask selects the half.

3.3 Deinterleaver Read
----------------------

The read side runs on clk_dec and sees both toggles through two-stage
synchronizers. Reading a bank takes 256 cycles: codewords 0 to 15 in turn, and
for each codeword words k = 0 to 15, one word from each SRAM at address
16c + k. Each cycle thus delivers positions 4k to 4k+3 of codeword c, four
symbols of 16 bits, to both decoders and to the re-slicer.

A toggle that differs from its last-seen value marks a completion. A read
starts in the cycle after the completion is seen, and only when the reader is
idle in that cycle. The last cycle of a read (address 255) counts as idle,
because at full load the next completion is seen exactly 256 cycles after the
previous one. A completion seen while a read is running is skipped, and its
last-seen value is updated. Were both toggles ever to change in one cycle,
bank 0 would be read and bank 1 skipped. After the clk_dec reset is released the reader waits four
cycles, so that the synchronizers have been refilled from the clk_sym
toggles. The last-seen values follow the synchronizers through the wait, and
completions count from the fifth cycle. A read therefore never starts on a completion that happened
before the release.

3.3.1 Margin of the read window
...............................

A bank completes at cycle T (clk_sym). The other bank is written from T to
T + 512, and the block after that rewrites this bank from T + 512, codeword
14 and 15 word 0 at T + 519. Codeword 15 word 0 is read 480 clk_sym cycles
after the read starts, so the read must start by T + 38. The synchronizer and
the reader's own stage add at most 8 clk_sym cycles, which leaves 30 cycles of
margin.

3.4 Chase Decoder
-----------------

Each lane has two decoders, one for bit level 0 and one for level 1. A
decoder loads one codeword in 16 cycles (four positions a cycle), keeping the
hard decisions, the reliabilities, the syndrome and parity of the hard word,
and the five least reliable positions. The least reliable positions are the
five with the smallest reliability, a lower position winning a tie, in order
LRP0 (least reliable) to LRP4.

During the next 16 cycles, while the following codeword loads, the first
``CHASE_PATTERNS`` test patterns of the list below are evaluated in
parallel. Index 0 flips nothing, 1 to 5 flip one position, 6 to 15 two, 16 to
25 three, 26 to 30 four and 31 all five. Within a weight the sets are in
lexicographic order of LRP index, so index 6 is {0,1}, index 15 is {3,4},
index 16 is {0,1,2} and index 30 is {1,2,3,4}.

For each pattern, w is the hard word with the pattern's positions flipped. If
P(w) = 1, position S(w) is flipped as well (S = 0 flips position 0). If P(w) =
0 and S(w) = 0, nothing more is flipped. If P(w) = 0 and S(w) is not 0, the
pattern is invalid. The metric is the sum of the reliabilities of every
position in which the result differs from the hard word. The valid pattern
with the smallest metric wins, the lower index winning a tie. Pattern 1 or
pattern 0 is always valid, so a winner always exists.

A pattern whose extra flip lands on one of its own positions gives the same
word and metric as a lower-index pattern without that position, so it never
wins, and the decoder need not correct its metric.

The decoder reports two events for each codeword: corrected (the output
differs from the hard word) and double detected (the hard word has S not 0
and P = 0). With ``cfg_chase_en`` clear, the output is the hard word, corrected
is never reported and double detected still is. ``cfg_chase_en`` is sampled
once for each codeword, when its decision is taken, two cycles after its last
group. An LLR of -16 cannot come from the slicer, and would count as a hard 1
of reliability 0.

The corrected codeword leaves the decoder four positions a cycle, in position
order, each group ``CHASE_LATENCY`` (20) clk_dec cycles after it entered, so a
decoder accepts one codeword every 16 cycles at full load. A reset drops every
codeword in flight.

3.5 Re-slicer and Lane Output
-----------------------------

The re-slicer delays the folded samples to meet the decoders' output and forms
each symbol v from its corrected bits as in section 3.1. Only bits [5:2] of the
folded sample are kept after the SRAM, and u = ((f[5:2] - b + 2) mod 16) div 4,
which equals the rule of section 3.1. The lane output packs
eight symbols (positions 8g to 8g+7 of a codeword, symbol n in
``out_data[4n+3:4n]``) per clk_pkt period and loads ``out_valid``,
``out_start`` and ``out_data`` only at the end of a clk_dec cycle in which
``pkt_phase`` is high. ``out_start`` marks the first word of a block (codeword
0, positions 0 to 7). A block leaves as 128 consecutive words.

A read may start in any clk_dec cycle. When a block's first group arrives in a
``pkt_phase`` cycle, the lane output passes the whole block through one extra
register, so that groups 2g and 2g+1 always complete word g at a ``pkt_phase``
cycle. ``out_data`` is 0 whenever ``out_valid`` is 0.

The codeword events are loaded the same way: ``sts_corrected[l]`` and
``sts_double[l]`` are high for one clk_pkt period for each event of the
decoder of level l, one clk_pkt period before the first word of its
codeword.

While the clk_dec reset is asserted, ``out_valid``, ``out_start`` and the
event outputs are 0.

4. Top
======

4.1 Merge
---------

The merge captures each lane's outputs on clk_pkt and writes its words into a
deskew FIFO of 8 words from its ``out_start``. The first ``out_start`` of any
lane opens a window of 6 clk_pkt cycles (16 clk_sym cycles of lane skew, one
cycle of output phase and one of synchronizer jitter): starts in that cycle and
the next five are accepted. A block is accepted when all four starts fall
within that window, and the four FIFOs are then read in lock step for 128
words from the cycle after the last start. Otherwise the block is dropped and
the merge re-arms. A start on a lane that has not finished its 128 words, a
lane whose ``out_valid`` falls before it has finished, and the loss of frame
lock also drop the block. Every drop is counted in REARMS, and no start is
taken in the cycle of a drop. A clk_dec reset that falls in the gap between
two blocks causes no drop, and the parser's offset check then catches any
effect on the packet stream.

A drop concerns only the block in the window or being read. It passes to the
gear, the descrambler and the framer one stage a clk_pkt cycle behind the
words read before it, so a block that the merge has read whole leaves the
line side whole, all 121 words of it, whatever caused the drop.

A lane whose start comes more than 16 clk_sym cycles after the first may
still fall within the window, depending on the phase of clk_pkt, up to about
23 clk_sym cycles. A start after the window has closed opens a window of its
own, which expires and is dropped and counted as well, so such a skew gives
two drops for one block.

4.2 Gear
--------

The gear removes the parity bits of each group as in section 2.4 and appends
the remaining 96, 120 or 128 bits above those it already holds. It emits a
128-bit word whenever it holds 128 bits or more, and marks the first word of
each block as word 0 of a frame. A block gives exactly 121 words. A drop
clears the bits that the gear holds of a block not read whole, and leaves
every word already emitted.

4.3 Descrambler
---------------

The descrambler processes one 128-bit word a cycle as in section 2.3, with
its history cleared at word 0 of every frame.

4.4 Framer
----------

The framer compares bits [63:0] of word 0 with the sync pattern. It is locked
after two frames in a row with a correct pattern, and loses lock after three
frames in a row with a wrong one. The decision is taken on word 0 and comes
with that word. A drop reaches the framer after the last word that the merge
read before it. A drop while locked keeps the lock and the count of bad
frames, and cuts the packet that is still open after that word, so a packet
that ends in the last word of the block before the drop leaves whole. A drop
while unlocked clears the progress towards lock. A loss of lock is counted
and also cuts the open packet. Packets are parsed only while locked.

4.5 Packet Parsing
------------------

The parser follows the packet stream through words 1 to 120 of each frame.
On gaining lock it waits for the offset of the frame that completed the lock.
At word 0 of every frame it compares the offset with the position at which it
expects the next header: word 1 between packets, word 1 + R with R words of
the open packet left, or an offset of 0 when the open packet runs past the
end of the frame. When they differ, an open packet is closed with ``pkt_eop``
and ``pkt_error``, the mismatch is counted as an alignment error, and parsing
resumes at the offset. An offset of 0 or above 120 then makes the parser wait
for the next frame. One wrong length therefore loses at most the rest of one
frame. After a cut the parser waits for the next frame's offset and takes it
as it is.

At a header the parser takes W from the length and treats the packet in one
of these ways:

* a length above 2,028 is counted as an alignment error, and the parser waits
  for the next frame's offset;
* an idle packet is checked and discarded;
* a control packet to destination 0xFD is a register packet (section 4.8);
* any other packet is admitted to the buffer when the buffer has at least W
  free words at the header, and is otherwise dropped whole and counted.

The CRC is checked in cut-through. An admitted packet's words are written as
they arrive, and its last word carries ``pkt_eop`` with ``pkt_error`` set
when the CRC failed, which is counted.

A packet is cut off by a drop in the merge, a loss of lock, a reset of the
clk_dec domain seen through the lanes, or an alignment error. The parser then
writes one more word (zero data) marked end by cut into the buffer, so the
output closes the packet with ``pkt_eop``, ``pkt_error`` and a ``pkt_empty``
of 0. Its admission had reserved at least that word, and the rest of the
reservation is returned. A word that arrives in the cycle of a cut is
ignored. A register packet that is cut off is not applied and changes no
counter.

CRC_ERRORS counts every packet whose CRC fails, whether it is a data, idle or
register packet, or a packet dropped for want of space.

A counter increments by one in each clk_pkt cycle in which its event is
asserted, up to 0xFFFF. A register write to a counter loads it with its event
of the same cycle, so it reads 1 afterwards when an event met the write and
0 otherwise. The events of a register packet and of the packets around it
are registered from one word a cycle, so only LOCK_LOSSES, REARMS and the
CW_EVENTS counters can count in the cycle of a write to them. A reset of the
clk_pkt domain clears every counter at once, also in the cycle of a write.

4.6 Buffer
----------

The buffer is a FIFO of 256 words of 128 bits in the four top SRAMs (SRAM n
holds bits [32n+31:32n]), written on port A and read on port B, both on
clk_pkt. Beside each word, registers hold a two-bit mark: none, end, end with
a CRC error, or end by cut. Free space is 256 less the words written and not
yet read, less the words reserved by an admitted packet that is still
arriving. A word's space returns when it is read from the SRAM.

4.7 Output
----------

The output sends packets on ``pkt_data`` with ``pkt_valid``, holding each word
until ``pkt_ready`` is high. At each packet boundary it sends a pending status
packet first, and otherwise the next data packet from the buffer.
``pkt_sop`` marks a header word, and ``pkt_type`` gives the header's type for
every word of the packet. At ``pkt_eop``, ``pkt_empty`` gives the pad bytes of
the last word (0 for a packet closed by a cut-off) and ``pkt_error`` the
result of the CRC or the cut-off. Data packets leave exactly as on the line.
After a reset of the clk_pkt domain every ``pkt_`` output is 0 until the first
word is sent, and ``pkt_empty`` and ``pkt_error`` are 0 on every word without
``pkt_eop``.

A status packet waits for a data packet boundary at the output register.
Its ``pkt_empty`` is 4.

A receiver that sees ``pkt_sop`` while a packet is open must close the open
packet as an error. This happens only after the clk_pkt reset cuts a packet
off at the output itself.

4.8 Register Access
-------------------

A register packet has length 8, so two words. Word 1 holds the access, shown
below.

=========  =======  ===========================================================
Bits       Field    Meaning
=========  =======  ===========================================================
[7:0]      op       0x01 write, 0x02 read
[15:8]     address  Register address
[31:16]    tag      Echoed in the reply
[63:32]    data     Write data
=========  =======  ===========================================================

The packet is held until its CRC has been checked and is applied only if the
CRC passes. A register packet with another length or op, or a failed CRC, is
consumed without effect and counted. A read queues a reply, and a read that
finds the two-entry reply queue full is consumed without a reply and
counted. The queue is judged full at the start of a cycle, so a read is
dropped even when a reply leaves in that cycle. The reply is a status packet
of two words: a header of type 4, destination 0x00, length 8 and the count of
status packets sent as its sequence, then a word with op 0x02, the address,
the tag and the data read in the layout above, and the CRC. The CRC is
computed a byte a cycle over the reply at the head of the queue only, and
restarts when a reply leaves, because the header carries the sequence count
of that moment. A reply is therefore ready 29 clk_pkt cycles after it reaches
the head of the queue, when its read is applied to an empty queue or when the
reply ahead of it leaves. A second reply waits for the first to leave at a
data packet boundary and then for its own 29 cycles, and data packets that
reach the output in that time leave before it. With two replies queued the
queue stays full until the first leaves, so a third read that is applied
while the first reply still waits, behind a long data packet for example,
finds it full. The sequence count advances when the second word of a status
packet loads into the output register.

5. Clocks and Resets
====================

5.1 Clocks
----------

``clk_sym`` passes a scan clock multiplexer and drives a two-bit counter at
the clk_sym root. clk_dec is the inverse of the counter's bit 0 and clk_pkt
the inverse of bit 1, each taken from its register through a clock buffer
and its own scan multiplexer. Both divided clocks therefore rise together, on
a clk_sym rising edge, when the counter passes from 3 to 0. ``clk_pkt_out``
is a forwarded copy of clk_pkt from its own branch. In the shift mode every
clock is ``scan_clk``.

``pkt_phase`` is a clk_dec register that is high in every clk_dec cycle that
begins with a rising edge of clk_pkt. It toggles from a reset value of 1 and
is reset by the counter's own delayed reset (section 5.2), so a reset of the
clk_dec domain alone leaves it running in phase.

5.2 Resets
----------

Each domain has its own reset port, and each is synchronized at the top and
sent to each region through one retiming register, then forced inactive by
``scan_mode``. The clk_sym reset asserts the clk_dec and clk_pkt resets as
well. ``scan_mode`` also forces ``rst_sym_n`` inactive ahead of its
synchronizer, so no reset port has an effect in test.

``rst_sym_n`` is asserted asynchronously and released in step with clk_sym.
The counter's stop request passes a two-stage synchronizer. While it is
asserted the counter runs on until it reaches 3, at most three clk_sym cycles,
and holds there with both divided clocks low, so no pulse is cut short. A
four-stage delay line without reset then resets the counter to 3
asynchronously, which settles it from any starting state, including an
unknown one in simulation. The counter is released only once the release has
passed every stage. After release the first edges of clk_dec and clk_pkt rise
together with a clk_sym edge. The clk_sym reset asserts the clk_dec and
clk_pkt resets asynchronously, because those clocks stop. ``rst_sym_n`` must be
held low for at least 16 clk_sym cycles, and ``rst_dec_n`` and ``rst_pkt_n``
for at least two periods of their own clock.

``rst_dec_n`` and ``rst_pkt_n`` are synchronized on both edges to their own
running clock, so that a domain in reset changes its outputs only on its own
clock edges and the running neighbours never sample an asynchronous change.
The synchronizer and the retiming register delay the reset by up to three
edges of the domain's clock, so ``pkt_valid`` is 0 from the fourth clk_pkt
edge after ``rst_pkt_n`` falls, and a packet never continues after the
release.

What a reset of one domain alone does is shown below.

==============  ==================================================  ===========================================================
Reset           Domain in reset                                     Neighbours
==============  ==================================================  ===========================================================
rst_sym_n       Every domain. Writes stop, clocks stop low          Not applicable
rst_dec_n       Lane readers and decoders, outputs 0                Writers go on. The merge drops the block, packets are cut
                                                                    off. The reader waits for a completion after release
rst_pkt_n       Merge, packet logic, buffer, registers, output.     Lanes go on. The configuration returns to reset. 
                ``pkt_valid`` is 0 and ``pkt_ready`` is ignored     merge takes data again from the next four block starts
==============  ==================================================  ===========================================================

No port accepts a transfer while the logic behind it is in reset.

6. Test
=======

Every register is a scan register. Clock gates use the scan enable on their
test pin. Each lane has four chains and the top four, each of at most 1,000
registers, stitched by location after placement. A chain stays in one clock
domain or crosses it through a lockup latch, and no chain ends on a
synchronizer's first stage.

7. Sizes and Margins
====================

7.1 Area
--------

The plan's estimate assumed about 19 um2 a cell with scan registers and a
start utilization of 52%. The first synthesis at 32 test patterns gave the
figures in the last two columns below. The floorplan document derives the
outline from them.

==========  ============  ============  =========  ====================  ==================
Level       Plan (cells)  Plan (area)   SRAM area  Synthesized (logic)   Synthesized (area)
==========  ============  ============  =========  ====================  ==================
fdec_lane   17,000        0.32 mm2      0.385 mm2  16,805                0.262 mm2
Top level   13,000        0.25 mm2      0.385 mm2  17,798                0.328 mm2
==========  ============  ============  =========  ====================  ==================

``CHASE_PATTERNS`` was set from the first count. 32 patterns keep the lane
within 1.1% and the whole block within 5.0% of the plan (81,000 cells).

7.2 Latency
-----------

Latency is counted in clk_sym cycles from the cycle in which a sample enters
to the output word that carries its last payload bit, with ``pkt_ready``
high. The worst sample is position 0 of codeword 15, written in cycle 7 of its
block, and read 480 clk_sym cycles after its bank completes at cycle 512.

=================================================  ======  =============
Stage                                              Plan    Design
=================================================  ======  =============
Input registers and slicer                         8       4
Deinterleaver, completion to read start            990     985 + 11
Chase load and evaluation                          64      40
Re-slicer and lane output                          8       6 to 8
Merge, deskew and capture                          16      12 to 32
Gear, descrambler, framer, CRC, buffer and output  64      28 and more
Total (limit 1,200)                                1,150   1,087 measured
=================================================  ======  =============

The design column gives the stages' own depths. The measured total comes from
the workload run of the testbench, which prints it as ``latency_cycles``. The
last stage grows with the position of the sample's bit in its packet, because
a data packet leaves the buffer in order.

7.3 Port Budgets of the Lane
----------------------------

Each lane port budget is the top's share of the path across the lane's edge,
counted from the mean clock arrival at the registers of both levels. The
budgets are shown below.

=================  ======  =====================================================================
Ports              Budget  Derivation
=================  ======  =====================================================================
rx_*               4.0 ns  The top's 3.4 ns input budget, the top's port buffer and at most
                           100 um of wire (0.4 ns), and the skew between top and lane (0.2 ns)
sym_rst_n          3.0 ns  A retiming register beside the lane and its wire
dec_rst_n          4.0 ns  A retiming register beside the lane and its wire
pkt_phase          4.0 ns  A clk_dec register at the inner corner and up to 2 mm of buffered wire
cfg_*              4.0 ns  A clk_pkt register in the top band, taken on clk_sym
out_*, sts_*       7.0 ns  The top's wire to the merge registers, up to 1.6 mm for u_lane3 over
                           u_lane2, with their setup and skew
=================  ======  =====================================================================

The lane therefore keeps 3.3 ns of clk_sym after its sample pins and 7.55 ns
of clk_dec before its output pins.

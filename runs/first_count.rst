.. ----------------------------------------------------------------------------
.. first_count.rst
.. First synthesis cell counts and pattern count
.. ----------------------------------------------------------------------------

===========================================
First Count and the Number of Test Patterns
===========================================

The lane and the top were synthesized at the slow corner with the project's
synthesis script (``make lane-synth``, ``make top-synth``) on the RTL of
commit 7c7a7e2, and the lane once more with ``CHASE_PATTERNS`` set to 16, 24
and 28 in a scratch copy of the package. Logic cells exclude buffers, delay
cells, ties, SRAMs and the lanes.

The counts are shown below.

================  ==========  =======  ========  =====  ============  ==================
CHASE_PATTERNS    All cells   Buffers  Ties      SRAMs  Logic cells   Four lanes and top
================  ==========  =======  ========  =====  ============  ==================
16 (planned)      13,046      826      6         4      12,210        66,638
24                16,105      1,115    6         4      14,980        77,718
28                17,916      2,076    6         4      15,830        81,118
32 (chosen)       19,528      2,713    6         4      16,805        85,018
Top level         19,200      1,388    6         4      17,798
================  ==========  =======  ========  =====  ============  ==================

The plan sized the lane at 17,000 cells and the whole block at 81,000, with
13,000 at the top. At the planned 16 patterns the lane came out 28% short.
The top came out 37% over its estimate, mainly in the merge's deskew FIFOs
(1,024 registers), the gear and the 23 counters, so the two planned figures
can no longer be met together. 32 patterns leave the lane 1.1% short and the
whole block 5.0% over, while 28 would leave the block on target but the lane
6.9% short. 32 was chosen because it keeps both figures within 5%, and it is
also the complete list of patterns over the five least reliable positions.
The top's estimate is corrected in the floorplan (a taller top band), not by
removing function.

At 32 patterns synthesis estimated the lane's worst path at 0.71 ns inside
the 7.5 ns clock, and placement later confirmed +1.70 ns on clk_dec (record
first_placement).

.. ----------------------------------------------------------------------------
.. clock_growth.rst
.. Cause of the clock growth and the new top trees
.. ----------------------------------------------------------------------------

===============================================
Clock Growth at the Top and the New Top Trees
===============================================

Between the sign-off runs of 3bb43c9 and 0de1211 the latest register moved
from 4.283 to 4.904 ns after the ``clk_sym`` pin at the slow corner, and
the worst skew from 0.521 to 0.562 ns (a crossing in 3bb43c9, ``clk_sym``
across the regions in 0de1211), with the same RTL, netlists and
lane timing views. Both commits were rebuilt from their own checkout in
build folders of their own (``make lane-views top-views`` and ``make
check-crossings``, four threads, on 2026-12-22). Both crossing reports came
out the same as the recorded ones (runs/crossings_3bb43c9.txt and
runs/crossings_0de1211.txt). The clock networks were compared on the
routed DEFs with ``flow/clock_network.py``, and on the clock reports of
the tree stage and the ECO.

1. Cause
========

The growth is made at the tree stage, on wires estimated from placement,
before any route exists. The three trees are built apart and then matched
as one family to the latest of them. In 0de1211 the ``clk_dec`` tree, with
12 sinks (8 top registers and the 4 lane pins, which carry the lanes' own
latency), came out with 117 buffers in 18 to 29 levels and ended at
4.337 ns. In 3bb43c9 it had 51 buffers in 8 to 16 levels and ended at
3.723 ns. The ``clk_sym`` branch and the band then took 9 and 7 matching
buffers, against 0 and 3 before. Routing, the ECO's balance and the
lanes' own trees added about the same in both.

The table gives the mean late arrival at the slow corner at each stage
(the lanes' registers: pin arrival plus the lanes' latency of 1.027 ns for
``clk_sym`` and 0.959 ns for ``clk_dec``).

=======================================================  ==========  ==========  ==========
Stage, slow corner                                       3bb43c9     0de1211     Change
=======================================================  ==========  ==========  ==========
clk_dec tree: buffers, levels                            51, 8-16    117, 18-29
clk_dec tree: latency after the branch (builder)         1.886 ns    2.422 ns    +0.536 ns
Band tree: buffers, levels                               708, 7      650, 14-15
Trees built, mean: clk_sym registers                     3.712 ns    3.227 ns
Trees built, mean: clk_dec registers                     3.723 ns    4.337 ns    +0.614 ns
Trees built, mean: clk_pkt registers                     2.981 ns    3.174 ns
Family match: buffers on clk_sym, clk_dec, clk_pkt       0, 0, 3     9, 0, 7
Band after the match (tree stage)                        3.448 ns    4.088 ns    +0.640 ns
Band routed                                              3.797 ns    4.368 ns    +0.571 ns
Reference of the routed balance (latest group)           4.015 ns    4.638 ns    +0.623 ns
Latest register, crossing report (late)                  4.283 ns    4.904 ns    +0.621 ns
Worst skew of a clock across the regions                 0.505 ns    0.562 ns    +0.057 ns
Worst crossing skew, slow                                0.521 ns    0.543 ns    +0.022 ns
Worst crossing skew, fast                                0.211 ns    0.224 ns    +0.013 ns
=======================================================  ==========  ==========  ==========

Why the builder made another tree: the inputs of the top's placement
changed. The lane's abstract closes TopMetal1 west of its column and the
top's TopMetal2 straps moved to a pitch of 33.285 um, so the floorplan
database differs, and 22,275 of the 22,519 placed instances stand
elsewhere. The synthesized netlists of both levels and the lanes' timing
views are identical in the two builds. The builder balances the lane pins,
which arrive 1 ns early by their own latency, against the top's registers,
and its result on a dozen far-apart sinks swings with their places.

The hypothesis of the README, that the lane's closed TopMetal1 sent the
trunks onto Metal5 or around the lanes, is ruled out as the cause. The
growth is there before routing (4.337 against 3.723 ns at the tree stage,
where wires are estimated on Metal5), and routing moved the band later by
0.280 ns in 0de1211 against 0.349 ns in 3bb43c9. On the routed wires the
lane paths did lose TopMetal1: on the ``clk_sym`` paths to lanes 0 to 2,
1,480 to 1,517 um of TopMetal1 became 1,178 to 1,208 um, with 1,500 to
1,600 um of Metal5 becoming about 2,000 um. The ``clk_dec`` paths got
shorter (2,579 to 3,941 um against 4,211 to 5,412 um). What doubled were
the levels: 9 to 10 cells on the ``clk_dec`` lane paths became 21 to 22,
and 12 to 13 on the band's paths became 23 to 24.

The paths from each root multiplexer, from ``flow/clock_network.py`` on
the routed DEFs (levels: cells on the path, balance: matching and balance
buffers among them, wire: routed length of the nets on the path):

====================  ==============  ==============  =================  =================
Group                 Levels 3bb43c9  Levels 0de1211  Wire 3bb43c9 (um)  Wire 0de1211 (um)
====================  ==============  ==============  =================  =================
u_lane0..2/clk_sym    19 (6 bal.)     24 (11 bal.)    3,190 to 3,405     3,527 to 3,558
u_lane3/clk_sym       19 (6 bal.)     25 (12 bal.)    2,361              2,608
u_lane0..3/clk_dec    9 to 10         21 to 22        4,211 to 5,412     2,579 to 3,941
Band registers        12 to 13 (5)    23 to 24 (9)    5,767 to 6,419     4,648 to 5,177
====================  ==============  ==============  =================  =================

2. Removal: Lane Trunks by Hand
===============================

The cause can be removed on its own: the lane pins leave the builder.
Each clock's four lane pins hang on one buffer at the root, and each pin
on a chain of ``sg13g2_buf_16`` at fixed points along the channels
(Floorplan and Clocking, section 6.1). The lanes' buffer is off its branch
while the builder builds the top's own trees, and the groups (the lanes,
the top's registers of each clock, the band) are matched to the latest as
one family, with the band matched 0.27 ns early for what routing adds to
its leaf nets, as before. This is attempt 1 in the table of section 4, and
the reference for the band's tree. Routing then added 0.14 to 0.18 ns to
the lane trunks and 0.26 to 0.27 ns to the builder's trees, the offsets
that attempts 2 to 5 match each group with.

3. The Band's Tree
==================

In attempt 1 the band's tree was still 14 to 15 levels deep (15 to 17 with
matching). Splitting the band by x into taps showed the cause: the group
that held x 1,100 to 1,480 um always came out 9 to 16 levels deep, the
others 3 to 5, and neither the clock gates nor the SRAM clock pins, taken
off in turn, changed that. Three ``clk_pkt`` registers stand at the inner
corner beside the reset pins, 1.2 mm south of the band (the ``rst_pkt_n``
synchronizer and ``top_pkt_retime``). The builder balanced the whole band
against the long way to them. With those three on a buffer of their own,
the band's single tree took 11 levels (attempt 3) and each of six local
trees under taps 3 levels (attempt 2).

4. Attempts
===========

Each attempt was built from the placement of 0de1211 in a build of its own
(``make top-views THREADS=3`` or ``4``, then ``make check-crossings``), and
judged by its crossing report on routed wires. Attempt 1 is commit 370f553.
Attempts 2 and 3 are the patch ``runs/config/clock_attempts.patch`` on it,
with six taps and with none. Attempt 4 is commit e91975b with
``band_reach_y`` at 0, which leaves no corner group, and attempt 5 is
e91975b. Insertion is the latest register after the ``clk_sym`` pin, and
the skews are the worst of a clock across the regions and of a crossing,
setup or hold.

=======  ===============================================  ===========  =========  =================  =================
Attempt  Top trees                                        Band levels  Insertion  Clock skew,        Crossing skew,
                                                          (builder)    slow (ns)  slow / fast (ns)   slow / fast (ns)
=======  ===============================================  ===========  =========  =================  =================
0de1211  Builder for every group, lanes included          14 to 15     4.904      0.562 / 0.206      0.543 / 0.224
1        Lane trunks by hand                              14 to 15     3.895      0.424 / 0.164      0.445 / 0.184
2        1, six band taps, corner group, gates off the    3 a tap      3.972      0.523 / 0.204      0.534 / 0.198
         trees, offsets by group
3        2 without taps                                   11           3.897      0.425 / 0.174      0.480 / 0.189
4        1 with offsets by group                          14 to 15     3.875      0.510 / 0.201      0.464 / 0.177
5        4 with the corner group (release)                12           3.888      0.413 / 0.159      0.443 / 0.173
=======  ===============================================  ===========  =========  =================  =================

Attempt 1 removed the cause and met both of the targets set for it (at most
4.0 ns and 0.50 ns), and is the reference for the band. The band's own
tree does not set the insertion any more: the lanes do, through the
divider, the trunk and the lanes' own 1.0 ns. A shorter band tree
therefore only moves the band's delay into its matching buffers at the
root, which every crossing into the band counts as unshared path. The
taps of attempt 2 also left the band spread wider (0.160 against 0.079 ns,
design review R25), and attempt 3 showed no gain without them. Offsets by
group (attempt 4) cut the lanes' balance buffers but left ``clk_pkt``
0.510 ns across the regions. Attempt 5 keeps the single band tree without
the corner registers, 12 levels against 14 to 15, and gives the lowest
skews of the five. It is the layout of release 1.1.

The aim of 3.73 ns for the insertion is missed by about 0.16 ns in every
attempt. The lanes' path after the branch (a buffer at the root, four
trunk buffers and, after routing, one balance buffer) and the lanes' own
1.2 ns with the derate set it, and the budget is now 3.85 ns (Floorplan
and Clocking, Insertion and Skew Budget).

5. Not Run or Not Judged
========================

* The builder's choices were not traced further than the inputs named
  above. Which placed instance made the ``clk_dec`` tree of 0de1211 so deep
  was not found.
* The attempts were judged on one placement each (that of 0de1211, whose
  inputs the new trees do not change).

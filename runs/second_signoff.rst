.. ----------------------------------------------------------------------------
.. second_signoff.rst
.. make signoff of a4cc9c4, both levels signed off
.. ----------------------------------------------------------------------------

==========================
Second Run of make signoff
==========================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a clean clone of
commit a4cc9c4 with an empty build folder on 2026-12-21, from 06:03 to
07:39 UTC. Both levels were rebuilt to GDS and views in about ten minutes.
Their GDS and DEF files are byte-identical to those of the first run
(record signoff_flow) and of the run of 20d1f80 (record top_drc).

Since the first run, the bench's stall assertion accepts a reset between
two rises (ac3f2df), the top's configuration leaves the kit's extra DRC
rules out as the lane's does (20d1f80), the pending DRC row is gone
(a4cc9c4), and ``make checks`` holds the antenna check across the lanes'
edges (a23f188).

1. Results
==========

Every part of the run passed, as shown below.

===================  ==================================================================
Part                 Result
===================  ==================================================================
lane-routed          Built, as in the first run
top-routed           Built, as in the first run
floorplan-report     Passed: lanes 51.0%, band 51.6%, channels 24.96 and 26.46 um
lane-signoff         **SIGNOFF PASS fdec_lane**, 28 checks passed (excerpt in
                     ``lane_signoff_a4cc9c4.txt``)
top-signoff          **SIGNOFF PASS fdec**, 30 checks passed (excerpt in
                     ``top_signoff_a4cc9c4.txt``)
checks               All passed, with the same figures as the first run: flat
                     timing func slow +1.425 / +0.263 ns, shift fast hold +0.038 ns,
                     crossing skew 0.594 ns worst, insertion 4.347 ns; no antenna
                     marker on the top
===================  ==================================================================

The sign-off figures equal those of the first run, so ``signoff.csv`` is
unchanged. The top's slack over all modes and corners is +1.536 ns setup
and +0.084 ns hold, the lane's +0.925 ns and +0.103 ns. Gatesim passed 24
of 24 at both levels.

2. Not Run or Not Judged
========================

* DRC at both levels ran without the kit's extra rules and density rules,
  as both configurations set. The extra rules passed on the lane in a
  separate run, and at the top two of their six decks have no verdict
  (record top_drc). Neither level has metal fill.
* ``check-equiv-top`` (baeb912) came after this commit. It passed on the
  same layout in the build of the first run.
* The sign-off's RTL check of the top settles 32 compare points of the
  packet CRC by random simulation, as its note says; ``check-equiv-top``
  proves them.

.. ----------------------------------------------------------------------------
.. top_drc.rst
.. DRC with the kit's extra rules, and antennas across the lanes' edges
.. ----------------------------------------------------------------------------

==============================================
DRC with the Kit's Extra Rules, and Antennas
==============================================

In ``make signoff`` of e7dac61 (record signoff_flow) the top's DRC gave no
verdict, because two of the decks of the kit's extra rules had not finished
after 118 minutes. That record called those decks tiles over the band. They
are groups of rules, each run over the whole layout on one core: deck 0
holds the well, implant, active, poly, contact and bipolar rules, and deck 4
the latch-up rules LU.c and LU.c1. The runs below settle the extra rules at
both levels, and add a check of antennas across the lanes' edges. All of
them read the layout of that make signoff. Clean rebuilds of 20d1f80 and
a4cc9c4 gave a byte-identical GDS and DEF at both levels, so the verdicts
stand for those commits too.

1. Runs
=======

The runs are listed below, all on 2026-12-21 (UTC).

====================================  =========  ============  ===============================================
Run                                   Commit     Time          Result
====================================  =========  ============  ===============================================
Top DRC with the extra rules,         25efaf5    03:07-06:16   Error: decks 0 and 4 reached the 180-minute
``signoff run --only drc -j 8``                                time-out; no marker in the other decks
Lane DRC with the extra rules, in a   25efaf5    03:09-04:18   PASS, 3 of 3 items, 4,129 s, no marker in any
copy of its configuration with                                 of the 862 rules; deck 0 took 3,101 s and
``extra_rules = true``                                         deck 4 3,913 s
``make check-antenna``                896923c    03:46-04:15   0 markers; probes as expected
Top sign-off in ``make signoff``      20d1f80    04:36-05:05   SIGNOFF FAIL: 29 passed, drc failed only on
                                                               its pending row, which had nothing under it
Top sign-off, same build              a4cc9c4    05:23-05:51   **SIGNOFF PASS fdec**, 30 passed
====================================  =========  ============  ===============================================

2. The Top's Extra Rules
========================

The sign-off ran the top's decks four at a time, each on one core over the
merged layout (the lanes' cells included, 91.5 MB of GDS). The main rules,
the well rules and extra-rule decks 1, 2, 3 and 5 found no marker. Decks 0
and 4 were stopped by the command's own time-out after 180 minutes, so the
check ended in an error and the top has no verdict for those rules:

.. code-block:: text

   OPEN  drc          2 of 3 items passed, 11336 s
           error run: klayout had not finished after 180 minutes (patience = 3
           triples every time-out); see .../so_drc/drc/extra4.log

On the lane alone the same decks took 52 and 65 minutes. The top's layout
holds about five times as many shapes, so both decks would need roughly
five to six hours on one core, which a run with ``patience`` raised to 7 or
more could allow. Such a run does not fit before a session's results must
land, so it has not been made. Inside the lanes these rules are judged by
the lane's run, which passed; at the top they are unjudged over the band,
the channels and the lanes' edges.

3. Configuration
================

From 20d1f80 the top's configuration leaves the extra rules out, as the
lane's already did and as a release run does above 10,000 cells
(``[decks] extra_rules = false``). Its DRC then ran 590 rules in 1,430 s
and found no marker. The extra rules are judged only by the separate runs
above, which are not part of ``make signoff``: at the lane completely, at
the top without decks 0 and 4.

4. Antennas Across the Lanes' Edges
===================================

At the top the sign-off reads the lanes as black boxes, and its antenna
check passed. ``check-antenna`` (checks README, section 2.3) runs a
stricter form of the kit's antenna deck on the merged GDS, in which a
diode counts only from the layer that joins it. It took 32 minutes on four
threads and 3.2 GB, and found no marker in any of its 31 rules. Its three
probe layouts gave 7, 7 and 0 markers, as required; the kit's own deck
gives none on the ``late`` probe, which the stricter form flags.

5. Not Run or Not Judged
========================

* Density was not checked at either level, and neither level has metal
  fill.
* The lane's extra-rule run used an uncommitted copy of its configuration
  in a scratch clone. The committed configuration leaves the rules out.

6. The Extra Rules on the Filled Layout
=======================================

Fill changed the layers that deck 0 checks (Activ and GatPoly fill, decap
cells in the filler runs), so the extra rules ran again at both levels on
the filled layout of 3bb43c9, in the project's own build, whose DEF and GDS
equal those of the clean clone of record third_signoff. Each run used a
configuration in ``runs/config/`` that equals the level's own but for the
extra rules switched on, the density deck left to the level's own run, and
time-outs raised (``patience``). All runs were on 2026-12-21 (UTC).

=======================================  =============  =================================================
Run                                      Time           Result
=======================================  =============  =================================================
Lane, ``signoff run                      13:09-13:40    PASS, 3 of 3 items, 1,862 s: no marker in any of
runs/config/fdec_lane_extra_rules.toml                  the 862 rules; deck 0 took 1,334 s and deck 4
--only drc -j 6``                                       613 s
Lane, the same with ``--only drc,lvs     13:47-14:18    PASS drc (1,866 s) and lvs (683 s); its report
-j 8``                                                  stood for the lane in the top's run below
Top, ``signoff run                       14:20-15:20    **PASS**, 3 of 3 items, 3,584 s: no marker in
runs/config/fdec_extra_rules.toml                       any of the 862 rules; deck 0 took 3,125 s and
--only drc -j 8``                                       deck 4 1,025 s
=======================================  =============  =================================================

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3584 s
           note: black boxes, not checked inside: fdec_lane (passed in .../lane-extra2/so/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

The top's run takes each lane as a black box that the lane's own run has
judged, so the two runs together cover the whole block. Decks 0 and 4,
which had no verdict at the top before, now pass over the band, the
channels and the lanes' edges. The lane's runs took less than half their
time before fill (4,129 s), and the top's deck 0 needed 52 minutes, far less
than the five to six hours estimated in section 2. Why the runs of section
1 took so much longer was not found. Sections 2 and 5 describe the layout
before fill and are kept as they were.

7. The Extra Rules on the Layout of 0de1211
===========================================

The lane's TopMetal1 and TopMetal2 fill and the top's fill along the notch
edges changed the layout after section 6, so the extra rules ran again at
both levels, in the project's own build, whose GDS and DEF of both levels
equal those of the clean clone of record fourth_signoff. All runs were on
2026-12-21 (UTC), with the configurations in ``runs/config/``.

=======================================  =========  =============  =================================================
Run                                      Commit     Time           Result
=======================================  =========  =============  =================================================
Lane, ``signoff run                      1349b04    21:06-21:31    FAIL, drc 3 of 4 items: rule
runs/config/fdec_lane_extra_rules.toml                             topmetal2_filler_Offgrid, 12,960 markers
--only drc -j 4``                                                  (below); no other rule marked
Lane, the same with ``--only drc,lvs``   0de1211    21:45-22:06    PASS drc (3 of 3 items, 1,246 s) and lvs
                                                                   (701 s); its report stood for the lane in the
                                                                   top's run below
Top, ``signoff run                       0de1211    22:10-22:55    **PASS**, 3 of 3 items, 2,703 s: no marker in
runs/config/fdec_extra_rules.toml                                  any of the 862 rules; deck 0 took 45 minutes
--only drc -j 4 -D                                                 on one core
lane_signoff=build/lane/extra``
=======================================  =========  =============  =================================================

.. code-block:: text

   fail rule/topmetal2_filler_Offgrid: 12960 of '3.1 topmetal2_filler_Offgrid:
        topmetal2_filler layer is Offgrid (All features are on a drawing grid
        of 5 nm)' at (1095.00, 1098.98) in fdec_lane, ...

The gaps between the top's TopMetal2 straps alternate between 11.640 and
11.645 um, and the fill stage centred each 5.6 um row in its gap, which put
the rows of every second gap 2.5 nm off the manufacturing grid. 0de1211
rounds the row's offset down to the grid. A count of the vertices of every
shape in the top cell of each level's GDS off the 5 nm grid, a scratch
script not kept, found 3,240 of the lane's 6,390 TopMetal2 fill shapes off
it before the change and no shape at either level after it.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2703 s
           note: black boxes, not checked inside: fdec_lane (passed in build/lane/extra/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

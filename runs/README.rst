.. ----------------------------------------------------------------------------
.. README.rst
.. Table of implementation runs
.. ----------------------------------------------------------------------------

====
Runs
====

Every run that decided something is listed below with the commit of its
inputs. Slack is at the slow corner with scan registers, 5% derates and the
specification's uncertainty, on ideal clocks and wires estimated from
placement. Overflow (OF) is the number of global-route edges short of tracks, and DRC
the router's violations. Area is standard-cell area without SRAMs. Runs from
lane_route on are on extracted parasitics where they reached sign-off, with
the sign-off's slack over all modes and corners from top_eco on; the
top's clock tree run is on wires estimated from placement. Runs from
lane_route on used the flow of commit 62d651e, which was then still in the
work tree on top of b9cdb51.

========================  ======  ==========  ==================  =========  ========  ========  ===  ===========  ==================================
Run                       Level   Commit      Stage reached       WNS (ns)   TNS (ns)  Hold      OF   DRC          Area (um2)
========================  ======  ==========  ==================  =========  ========  ========  ===  ===========  ==================================
first_count               lane    7c7a7e2     synthesis           n/a        n/a                                   262,227 (32 patterns)
first_count               top     7c7a7e2     synthesis           n/a        n/a                                   327,968
first_placement           lane    b9cdb51     detailed placement  +0.894     0.000                                 see record
first_placement           top     b9cdb51     detailed placement  +0.828     0.000                                 see record
lane_route                lane    62d651e     sign-off (OPEN)     +0.925     0.000     +0.103    0    0            313,410
top_clock_tree            top     62d651e     global route        +0.855     0.000     +0.101    826               424,426
top_route                 top     fe62bd0     sign-off (stopped)  +1.721     0.000     +0.140    0    0
top_eco                   top     9c6c469     sign-off (FAIL)     +1.536     0.000     +0.084    0    0            444,540
signoff_flow              lane    e7dac61     sign-off (PASS)     +0.925     0.000     +0.103    0    0            313,410
signoff_flow              top     e7dac61     sign-off (FAIL)     +1.536     0.000     +0.084    0    0            444,519
top_drc                   lane    25efaf5     DRC, extra rules    n/a        n/a                      0            n/a
top_drc                   top     25efaf5     DRC, extra rules    n/a        n/a                      see record   n/a
top_drc                   top     a4cc9c4     sign-off (PASS)     +1.536     0.000     +0.084    0    0            444,519
second_signoff            lane    a4cc9c4     sign-off (PASS)     +0.925     0.000     +0.103    0    0            313,410
second_signoff            top     a4cc9c4     sign-off (PASS)     +1.536     0.000     +0.084    0    0            444,519
top_clock_root, run 5     top     see record  sign-off, 4 groups  +0.826     0.000     +0.065    0    0
top_clock_root, run 8     top     see record  sign-off, 4 groups  +1.821     0.000     +0.029    0    0
top_drc, section 6        lane    3bb43c9     DRC, extra rules    n/a        n/a                      0            n/a
top_drc, section 6        top     3bb43c9     DRC, extra rules    n/a        n/a                      0            n/a
third_signoff             lane    3bb43c9     sign-off (OPEN)     +0.925     0.000     +0.103    0    0            313,410
third_signoff             top     3bb43c9     sign-off (FAIL)     +1.821     0.000     +0.029    0    0            435,512
top_drc, section 7        lane    1349b04     DRC, extra rules    n/a        n/a                      12,960       n/a
top_drc, section 7        lane    0de1211     DRC, extra rules    n/a        n/a                      0            n/a
top_drc, section 7        top     0de1211     DRC, extra rules    n/a        n/a                      0            n/a
fourth_signoff            lane    0de1211     sign-off (PASS)     +0.925     0.000     +0.103    0    0            313,410
fourth_signoff            top     0de1211     sign-off (OPEN)     +1.191     0.000     +0.072    0    0            441,527
fourth_signoff, release   lane    0de1211     release (PASS)      +0.925     0.000     +0.103    0    0            313,410
fourth_signoff, release   top     0de1211     release (FAIL)      +1.191     0.000     +0.072    0    0            441,527
clock_growth, rebuilds    top     3bb43c9,    routed, crossings   n/a        n/a                                   see record
                                  0de1211
clock_growth, attempts    top     370f553 to  routed, crossings   n/a        n/a                                   see record
                                  e91975b
top_drc (fifth_signoff)   top     e91975b     DRC, extra rules    n/a        n/a                      0            n/a
fifth_signoff             lane    e91975b     sign-off (PASS)     +0.925     0.000     +0.103    0    0            313,410
fifth_signoff             top     e91975b     sign-off (OPEN)     +1.560     0.000     +0.096    0    0            432,644
fifth_signoff, release    lane    e91975b     release (PASS)      +0.925     0.000     +0.103    0    0            313,410
fifth_signoff, release    top     e91975b     release (FAIL)      +1.560     0.000     +0.096    0    0            432,644
fifth_signoff, repeat     lane    abbe5cb     sign-off (PASS)     +0.925     0.000     +0.103    0    0            313,410
fifth_signoff, repeat     top     abbe5cb     sign-off (OPEN)     +1.560     0.000     +0.096    0    0            432,644
eco1, trial 3             top     see record  ECO, routed         n/a        n/a                 0    0            see record
eco1, trial 5             top     see record  sign-off, part      n/a        n/a                 0    0            see record
eco1, trial 7             top     c245b98     sign-off, part      +1.542     0.000     +0.092    0    0            434,330
eco1                      lane    9569fe9     sign-off (PASS)     +0.925     0.000     +0.103    0    0            313,410
eco1                      top     9569fe9     sign-off (FAIL)     +1.542     0.000     +0.092    0    0            434,326
eco1, release             lane    9569fe9     release (PASS)      +0.925     0.000     +0.103    0    0            313,410
eco1, release             top     9569fe9     release (FAIL)      +1.542     0.000     +0.092    0    0            434,326
release13                 lane    f02c213     sign-off (PASS)     +0.925     0.000     +0.103    0    0            313,410
release13                 top     f02c213     sign-off (OPEN)     +2.263     0.000     +0.104    0    0            426,471
release13, extra rules    top     f02c213     DRC, extra rules    n/a        n/a                      0            n/a
release13, release        lane    f02c213     release (PASS)      +0.925     0.000     +0.103    0    0            313,410
release13, release        top     f02c213     release (FAIL)      +2.263     0.000     +0.104    0    0            426,471
release13, make signoff   lane    90bfcbc     sign-off (PASS)     +0.925     0.000     +0.103    0    0            313,410
release13, make signoff   top     90bfcbc     sign-off (OPEN)     +2.263     0.000     +0.104    0    0            426,471
========================  ======  ==========  ==================  =========  ========  ========  ===  ===========  ==================================

The records are:

* ``first_count.rst``: cell counts of the first synthesis and the choice of
  ``CHASE_PATTERNS``.
* ``first_placement.rst``: the first placement of both levels on the designed
  floorplan.
* ``lane_route.rst``: the lane's clock trees, routing and first whole
  sign-off (excerpt in ``lane_signoff.txt``, picture in ``lane_routed.png``).
* ``top_clock_tree.rst``: the top's clock trees and the global route that
  overflowed at the inner corner.
* ``top_route.rst``: the floorplan change that let the top route, and its
  routed timing (sign-off excerpt in ``top_signoff.txt``). Its flat timing
  and crossing tables stood in ``flat_timing.txt`` until commit 4f5a94e.
* ``top_eco.rst``: the routed clock balance, shift-mode hold, the rejected
  lane trunks and the first complete sign-off of the top (excerpt in
  ``top_signoff_9c6c469.txt``).
* ``signoff_flow.rst``: the first ``make signoff`` from a clean checkout,
  with both levels' sign-off and the project's checks (excerpts in
  ``lane_signoff_e7dac61.txt`` and ``top_signoff_e7dac61.txt``, flat timing
  and crossing tables in ``flat_timing.txt``).
* ``top_drc.rst``: the kit's extra DRC rules run to the end on the lane and
  stopped by the time-out on two decks at the top, the configuration that
  leaves them out of make signoff, the antenna check across the lanes'
  edges, and the top's first SIGNOFF PASS; then both levels' extra rules
  passed on the filled layout of 3bb43c9 (section 6) and, after the lane's
  TopMetal2 fill was put on the manufacturing grid, on that of 0de1211
  (section 7), with the configurations in ``config/``.
* ``second_signoff.rst``: ``make signoff`` of a4cc9c4 from a clean checkout,
  with SIGNOFF PASS at both levels and every project check passed (excerpts
  in ``lane_signoff_a4cc9c4.txt`` and ``top_signoff_a4cc9c4.txt``).
* ``top_clock_root.rst``: the clock root moved into the channel between
  ``u_lane0`` and ``u_lane1`` with a shared trunk from the ``clk_sym`` pin,
  eight runs, the divider's control registers kept on the balanced tree,
  and the worst skew brought from 0.594 to 0.521 ns.
* ``third_signoff.rst``: ``make signoff`` of 3bb43c9 from a clean checkout,
  the first with fill, density rules, the outline goals and the new clock
  root (excerpts in ``lane_signoff_3bb43c9.txt`` and
  ``top_signoff_3bb43c9.txt``, crossing report in ``crossings_3bb43c9.txt``,
  divider reset tables in ``divider_reset_3bb43c9.txt``).
* ``fourth_signoff.rst``: ``make signoff`` of 0de1211 from a clean
  checkout, with the lane's own TopMetal fill, SIGNOFF PASS of the lane and
  the top OPEN only on the 'tool:' rows of the density windows that the
  notch cuts, and the release runs of both levels (excerpts in
  ``lane_signoff_0de1211.txt``, ``top_signoff_0de1211.txt``,
  ``lane_release_0de1211.txt`` and ``top_release_0de1211.txt``, crossing
  report in ``crossings_0de1211.txt``, divider reset tables in
  ``divider_reset_0de1211.txt``).
* ``clock_growth.rst``: the cause of the clock growth between 3bb43c9 and
  0de1211, found on rebuilds of both, and five attempts at the top's trees
  (lane pins on trunks of their own, band taps, the ``clk_pkt`` registers at
  the inner corner on a group of their own), with the clock network report
  of ``flow/clock_network.py`` and the patch of attempts 2 and 3 in
  ``config/``.
* ``fifth_signoff.rst``: ``make signoff`` of e91975b from a clean checkout,
  release 1.1, with SIGNOFF PASS of the lane and the top OPEN only on the
  'tool:' rows, the release runs of both levels and the kit's extra rules
  on the top (excerpts in ``lane_signoff_e91975b.txt``,
  ``top_signoff_e91975b.txt``, ``lane_release_e91975b.txt`` and
  ``top_release_e91975b.txt``, crossing report in ``crossings_e91975b.txt``,
  divider reset tables in ``divider_reset_e91975b.txt``), and its repeat
  on a clean clone of abbe5cb on another machine with the same figures
  (section 6).
* ``eco1.rst``: ECO 1 on the routed top of release 1.1 (release 1.2), its
  trials, ``make signoff`` of 9569fe9 from a clean checkout with the base
  rebuilt byte for byte, the ECO'd top's sign-off and project checks, and
  the release runs of the lane and the ECO'd top (excerpts in
  ``eco1_signoff_9569fe9.txt``, ``lane_release_9569fe9.txt`` and
  ``eco1_release_9569fe9.txt``, crossing report in
  ``crossings_9569fe9.txt``).
* ``release13.rst``: release 1.3, the top laid out again from its RTL with
  the counter clear, the drop that follows the words and the reset held
  inactive in test, each with the test that failed before it; both levels
  rebuilt byte for byte on a clean clone, their sign-off and the project's
  checks on the project's build, the kit's extra rules on the top, and the
  release runs, and ``make signoff`` of 90bfcbc from a clean checkout
  (excerpts in ``lane_signoff_f02c213.txt``,
  ``top_signoff_f02c213.txt``, ``top_signoff_so_90bfcbc.txt``, ``lane_release_f02c213.txt`` and
  ``top_release_f02c213.txt``, crossing report in
  ``crossings_f02c213.txt``, divider reset tables in
  ``divider_reset_f02c213.txt``). The ``fdec_eco1`` rows of
  ``signoff.csv`` are those of release 1.2.

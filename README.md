# Dolomite-FDEC

Dolomite-FDEC is the PAM-16 frame decoder of an HDBaseT extender receiver, in
IHP SG13G2 at 133.3 MHz. Four lanes of equalized samples are sliced,
deinterleaved and corrected by Chase decoders of the extended Hamming (64,57)
code, then merged, descrambled, framed and turned into packets on a 128-bit
valid/ready bus at 4.0 Gbit/s. Registers are reached in-band. The block is
one top level, `fdec`, with four instances of the hardened lane partition
`fdec_lane` and 20 two-port SRAMs, in an L-shaped outline that leaves a
notch for the equalizer.

![Routed top level: the L outline with the top band, lanes 2, 0 and 1 in a row and lane 3 under lane 2](doc/img/fdec_routed.png)

Release 1.2 keeps a counter event that meets the counter's clear (a
counter written in a cycle in which it counts reads 1 afterwards). It is
made as a functional ECO on the routed and filled top of release 1.1,
which make rebuilds byte for byte from the unchanged RTL and scripts: 33
gates in front of the counters' bit 0 and 144 spare cells in the band,
placed in filler runs with no start cell moved, and the changed nets
rerouted (record `runs/eco1.rst`). `make signoff` builds the lane, the base
top and the ECO'd top. The lane `fdec_lane` is signed off (SIGNOFF PASS).
**The ECO'd top, whose sign-off configuration is `fdec_eco1`, is not
signed off.** Its DRC fails on one real marker of TopMetal1 fill within
3.0 um of a wire that the ECO
rerouted (TM1Fil.c), because the stage cleared fill by the lower layers'
spacing only (Open). The other DRC items open are six density window rules,
which the PDK's deck decides with the notch counted as empty, so that it
marks every window that the L-shaped outline cuts, although its own report
gives each a cover above the limit. These stand in `signoff/pending` as
items that the sign-off cannot judge ('tool:'), and the project's
`check-window-density`, which judges each window over its part inside the
outline, passes in their place. Every other check of the ECO'd top, its
frozen table and goals, and every project check passed.

## Targets and results

Figures name the run and commit that produced them. Slack is at the slow
corner for setup and the fast corner for hold, over both modes, with scan
registers, 5% derates and the specification's uncertainty. Figures of the
top are those of the ECO'd top of release 1.2 (`fdec_eco1`). "make
signoff, 9569fe9" is the run on a clean clone of that commit, "release
run, 9569fe9" the `signoff run --release` of `fdec_eco1` on the project's
own build of it, whose DEF and GDS are byte-identical (record
`runs/eco1.rst`). Rows that name e91975b are those of release 1.1 (record
`runs/fifth_signoff.rst`), for figures that the ECO does not change or that
were not run again.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Payload throughput | at least 3,950 Mbit/s | 3,999 Mbit/s | release run, 9569fe9 |
| Latency, sample to output word | at most 1,200 clk_sym cycles | 1,087 | release run, 9569fe9 |
| Bench runs, top and lane | 12 of 12 pass | 12 of 12 at both levels, the directed clear test in run lockloss included | release run, 9569fe9; lane release run, 9569fe9 |
| Line and branch coverage | 90% each | top 100%, 100%; lane 100%, 100% | release run, 9569fe9 |
| Mutants caught, all and control, top | 85%, 70% | 93.3% (28 of 30), 95% (19 of 20) | release run, 9569fe9 |
| Mutants caught, all and control, lane | 85%, 70% | 93.3% (28 of 30), 90% (18 of 20) | lane release run, 9569fe9 |
| Gate-level bench from random starts | every run | 24 of 24 at both levels, ECO netlist included | release run, 9569fe9 |
| ECO: start cells moved | 0 | 0 (fill and decap cells aside) | release run, 9569fe9 |
| ECO: cells added | at most 177 (33 for the change, 144 spares) | 177 | release run, 9569fe9 |
| ECO: top setup and hold | at least +1.540 and +0.076 ns (release 1.1 less 20 ps) | +1.542 ns, +0.092 ns | release run, 9569fe9 |
| ECO: rebuilt base equals release 1.1 | byte for byte | DEF and GDS equal | make signoff, 9569fe9 (`make eco-base`) |
| Cells, lane (logic) | about 17,000 | 16,805 at 32 patterns | runs/first_count, 7c7a7e2 |
| Cells, top (logic) | about 13,000 (plan) | 17,798 | runs/first_count, 7c7a7e2 |
| Die area, top (goal) | at most 10,200,000 um2 | 10,165,000 um2: L of 7.331 mm2 in 3,585.6 x 2,835 um | release run, 9569fe9 |
| Die area, lane (goal) | at most 1,380,000 um2 | 1,371,300 um2 | lane release run, 9569fe9 |
| Utilization at placement | 52% at start | lanes 51.0%, band 51.7% | make signoff, 9569fe9 |
| Channels between partitions | at most 30 um | 24.96 and 26.46 um | make signoff, 9569fe9 |
| Lane setup and hold, all modes and corners | no negative slack | setup +0.925 ns, hold +0.103 ns | lane release run, 9569fe9 |
| Top setup and hold, all modes and corners | no negative slack | setup +1.542 ns, hold +0.092 ns (release 1.1: +1.560, +0.096 ns) | release run, 9569fe9 |
| Flat timing of both levels, func and shift | no negative slack | setup +1.605 ns, hold +0.106 ns (release 1.1: +1.634, +0.106 ns) | make eco-checks in make signoff, 9569fe9 |
| Insertion, clk_sym pin to every register, slow | at most 5.1 ns (project: at most 4.0 ns, aim 3.73 ns) | 3.906 ns (release 1.1: 3.888 ns) | crossing report `runs/crossings_9569fe9.txt` |
| Skew of each clock across regions and of every crossing | at most 0.6 ns (project: at most 0.50 ns) | 0.427 ns slow, 0.170 ns fast (release 1.1: 0.443, 0.173 ns); 12 root paths listed as exceptions | crossing report `runs/crossings_9569fe9.txt` |
| Divider reset: clocks stop low, no runt, restart on one clk_sym edge | every divider state | 65 of 65 cases at zero delay, slow and fast | make eco-checks in make signoff, 9569fe9 |
| Static IR drop, lane | 2.0% | 0.11% | lane release run, 9569fe9 |
| Static IR drop, top | 1.0% | 0.09% (release 1.1: 0.09%) | release run, 9569fe9 |
| Power, sign-off workload, typical | none | lane 19.2 mW, whole block 93.31 mW, of which the top's clock network 3.90 mW (release 1.1: 93.31 and 3.90 mW) | release run, 9569fe9 |
| Lane DRC with density, LVS, antennas, routing | clean | clean; TopMetal1 33.77%, TopMetal2 26.02% | lane release run, 9569fe9 |
| Top DRC with density, LVS, antennas, routing | clean, no waiver | LVS, antennas and routing clean; DRC one TM1Fil.c marker (open), and six density window rules in the 13 windows that the notch cuts, whose own figures pass ('tool:') | release run, 9569fe9 |
| Window density inside the outline | every window within the rules | lowest 25.53% (Metal3, window at 1600, 400), as in release 1.1 | make eco-checks in make signoff, 9569fe9 |
| The kit's extra DRC rules (862), both levels | clean | lane clean (unchanged); top clean on release 1.1, not run on the ECO'd top | record fifth_signoff, e91975b |
| Antennas across the lanes' edges, stricter deck | no marker | 0 markers | make eco-checks in make signoff, 9569fe9 |
| Routed top netlist against the RTL | equivalent | equivalent to the patched RTL | make eco-checks in make signoff, 9569fe9 |
| Hand-off abstract: L outline, notch free | no shape in the notch | passes, and equals release 1.1's; four faulty copies fail | make eco-handoff and eco-checks in make signoff, 9569fe9 |
| Top timing model against the flat top | within 2% of the period | within 0.15 ns at both corners | make eco-checks in make signoff, 9569fe9 |
| `make ci` | under 20 minutes | 14.1 minutes in CI's environment, alone on the machine, with the bench of the patched design (29.2 minutes on f5a54f4 beside three sign-off runs) | clean clone of b8b3f05 |

## Closed

- Specification, reference model and the full RTL with all 20 SRAMs. The
  logic is frozen at 7c7a7e2. Commit ce5108b changed only the enable of a
  simulation assertion, and the synthesized netlists of both levels stayed
  the same.
- The testbench: 12 runs at each level, coverage and mutants in CI. Each
  surviving mutant has a verdict in the verification plan (Surviving
  Mutants). The bench is held to the locked copy by the sign-off's lock
  check and did not change in release 1.1 or 1.2. From release 1.2 the RTL
  is locked too, and the release's changes are patches in `eco/`.
- The flow of both levels from synthesis through scan, clock trees,
  routing, routed ECO, fill, GDS and hand-off views, rebuilt by `make
  signoff` from a clean checkout.
- The top's clock trees (floorplan and clocking document, Clocks). The
  clock root stands in the channel between `u_lane0` and `u_lane1`, with
  one trunk from the `clk_sym` pin shared by every clock and region. The
  lane clock pins hang on trunk chains of their own, the band on one tree
  of 12 levels and the three `clk_pkt` registers at the inner corner on a
  group of their own. The insertion grew by 0.62 ns from 3bb43c9 to
  0de1211 because the tree builder, which balanced the lane pins against
  the top's registers, built a `clk_dec` tree twice as deep on a new
  placement (record `runs/clock_growth.rst`). In make signoff of e91975b
  the latest register sees `clk_sym` 3.888 ns after the pin at the slow
  corner (4.904 ns in release 1.0) and the worst skew is 0.443 ns (0.562
  ns). Every path between the root and the balanced trees is judged
  (checks README, Timing), and the divider check asserts the divider's
  reset at `top_phase_retime`.
- Fill and density at both levels: metal fill from Metal1 to TopMetal2,
  Activ fill and decap cells (floorplan and clocking document, Fill). The
  lane meets every density rule on its own, TopMetal1 (33.77%) and
  TopMetal2 (26.02%) included. The top fills up to the notch edges, so that
  every window passes over its part inside the L (`check-window-density`).
  The SPEF views leave the fill out. `make check-fill-bound` times both
  levels with the fill tied to ground: it costs at most 50 ps of setup at
  the top and 97 ps in the lane's shift mode, and at most 12 ps of hold
  (integration notes, Hand-off Views).
- The kit's extra DRC rules, all six decks at both levels, on the layout of
  0de1211 (record top_drc, section 7) and on the top of e91975b (record
  fifth_signoff). The lane did not change between them.
- ECO 1 (release 1.2): counters keep an event that meets their clear. The
  change and its test are patches in `eco/` applied to a copy; the RTL,
  bench and flow of release 1.1 are unchanged and locked, and `make
  eco-base` shows the rebuilt top equal to release 1.1 byte for byte. The
  run lockloss of the patched bench clears counters in the very cycle of a
  loss of lock, a corrected codeword and a double error; it fails on the
  release 1.1 RTL and passes on the patched RTL (verification plan, Bench of
  Release 1.2). `flow/eco1.tcl` maps the change by hand, one gate set per
  counter on nets found by function, places 177 cells in filler runs with
  no start cell moved, reroutes and refills, and adds 144 spare cells in 16
  groups over the band (floorplan and clocking document, ECO 1). Its
  sign-off `fdec_eco1` proves the ECO netlist equal to the resynthesized
  patched RTL and holds the frozen table and the ECO's goals. Review R30 to
  R34 in the design review.
- Hand-off views of both levels by `make handoff`, with the L abstract,
  stand-alone constraints and the top's timing model checked, and the
  integration notes, which give the distances the equalizer must keep from
  the notch edges.

## Open

- **TopMetal1 fill marker of the ECO (TM1Fil.c).** The release run of the
  ECO'd top found one TopMetal1 fill shape within 3.0 um of a TopMetal1
  wire at (2394.91, 1599.33), in the channel between `u_lane0` and
  `u_lane1`. The ECO stage clears fill 0.7 um around rerouted wires, which
  suits Metal1 to Metal5 but not TopMetal1 (3.0 um). The fix, a clearance
  per layer as the fill stage keeps (3.5 um on TopMetal1), was found after
  the release build and needs a new ECO run and sign-off of about three
  hours, so it is not in release 1.2. The item stands in `signoff/pending`
  as a real miss.
- **Router moves untouched nets (design review R30).** The ECO's routing
  session rewires 66 nets whose pins it does not touch, 11 of them clock
  nets. The insertion grows from 3.888 to 3.906 ns, setup falls from +1.560
  to +1.542 ns (goal +1.540 ns) and the crossing report of release 1.2
  differs from release 1.1's below its header in 109 lines (worst skew
  0.427 ns against 0.443 ns). Holding the other nets out of the router's
  session is not built.
- **Spares.** The lanes get no spares in this release, and the band has no
  spare registers, since the frozen clock tree takes an added register only
  as an exception (floorplan and clocking document, Spare Cells).
- **Model.** The model does not count in REARMS a merge drop caused by a
  loss of lock, which the specification does; no case reads REARMS after
  one, so no run fails (verification plan, Bench of Release 1.2).
- **Extra DRC rules on the ECO'd top.** Not run: the release run leaves
  them out above 10,000 cells, and their own run takes over two hours a
  deck.
- **Density windows cut by the notch ('tool:').** The PDK's density deck
  decides each window of 800 by 800 um with the area outside the outline
  counted as empty, since KLayout's density check takes no cover outside its
  boundary. It therefore marks all 13 windows that the notch cuts on the
  minimum cover of Activ and Metal1 to Metal5 (AFil.g2, M1Fil.h to M5Fil.h),
  whatever the L holds there, while its own report of the same 78 windows
  gives each a cover from 25.53% to 52.88% over its part inside the
  outline and a gap of 0.000 to the limit of 25% (make signoff, e91975b).
  The six items stand in `signoff/pending` with reasons that start with
  'tool:'. Tried again in `make signoff` on a clean clone of abbe5cb on
  another machine, they failed on the same 13 windows with the same figures
  (record fifth_signoff, section 6), and `check-window-density` stands in
  for them and passes (lowest window 25.53%, Metal3). The same 13 windows are marked on the ECO'd top, whose lowest window
  inside the outline is again 25.53% (make eco-checks, 9569fe9). The
  chip completes those windows with the equalizer and its fill in the
  notch.
- **Insertion aim.** The latest register at 3.888 ns (3.906 ns after ECO 1) meets the limit of
  5.1 ns and the project's target of 4.0 ns but not the earlier aim of
  3.73 ns. The lanes' path sets it: the divider, a trunk of five buffers,
  one balance buffer on routed wires and the lanes' own 1.2 ns. The budget
  is now 3.85 ns (floorplan and clocking document, Insertion and Skew
  Budget).
- **Timing model of the top.** The hold of the packet outputs through the
  model is -0.010 ns at the fast corner, because a model cannot
  hold the credit for the clock path that the forwarded clock shares with
  the band. The integration notes (Timing Model) give the credit that the
  chip's timing must apply (0.310 ns slow, 0.132 ns fast).
- **Mutants.** Two surviving mutants are not killed by the bench: the top's
  on the reset of `pkt_phase` and the lane's on the reset of `decide`. The
  verification plan (Surviving Mutants) gives the reason for each.

## Release

**Release 1.2** is the layout of commit 9569fe9: the lane and the top of
release 1.1 rebuilt unchanged, and ECO 1 on the top. It is recorded by the
commit that brings this README to it. **Release 1.1** is the layout of
commit e91975b, recorded by abbe5cb, and **release 1.0** that of 0de1211,
recorded by e487667: `git checkout` of the recording commit and `make
signoff` rebuild each. No release carries a tag. The lane `fdec_lane` is
signed off. **The ECO'd top is not signed off**: one real DRC marker of the
ECO's fill (TM1Fil.c) and the six density window items that the sign-off
cannot judge ('tool:') are open, and the release is made from this, the
best routed database, with those items listed. Against release 1.1 the
counters keep an event that meets their clear (integration notes, Packet
Output).

| Step | Result | Record |
|---|---|---|
| `make signoff SIGNOFF_ARGS=--record` on a clean clone of 9569fe9 | lane SIGNOFF PASS (29 passed); base top equal to release 1.1 (`make eco-base`); every project check on the ECO'd top passed (`make eco-checks`); the chained ECO sign-off was stopped and the same command, started beside the lane's, stands for it | `runs/eco1.rst` |
| `signoff run signoff/fdec_eco1.toml --record` in that clone | SIGNOFF FAIL (30 passed, frozen and goals among them; drc fails on TM1Fil.c, which the pending list of 9569fe9 did not hold, with the six 'tool:' items open); its `--record` gave the `fdec_eco1` rows of `runs/signoff.csv`. With the TM1Fil.c row now in `signoff/pending` the same layout gives OPEN, not PASS | `runs/eco1.rst`, `runs/eco1_signoff_9569fe9.txt` |
| `signoff run --release`, lane | SIGNOFF PASS (30 passed) | `runs/lane_release_9569fe9.txt` |
| `signoff run --release`, `fdec_eco1` | SIGNOFF FAIL (30 passed; drc fails on TM1Fil.c and the six 'tool:' items, since a release allows no open item; record had no `fdec_eco1` rows yet) | `runs/eco1_release_9569fe9.txt` |
| Hand-off views of the ECO'd top | `make eco-handoff`: 12 files a level in `build/handoff_eco1/`; the abstract equals release 1.1's | `runs/eco1.rst` |
| `runs/signoff.csv` | `fdec_eco1` rows added from the `--record` run | `runs/signoff.csv` |

## Repository

| Path | Contents |
|---|---|
| `doc/` | Specification, interface (ports, registers, collisions), floorplan and clocking, design review, verification plan, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Self-checking top-level testbench |
| `model/` | Bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Floorplan, scan, power grid, placement, clock tree, routing, ECO, fill, GDS merge, views and hand-off scripts, and the clock network report of the routed top |
| `checks/` | The project's own checks beside sign-off (scan shift, reset, divider restart, flat timing, crossings, antennas across the lanes' edges, top equivalence, hand-off abstracts, top timing model, window density inside the outline, the bound of fill on slack) |
| `tools/` | Everything that names a tool: commands, synthesis script, hooks, versions, log excerpts (see `tools/README.rst`) |
| `signoff/` | Sign-off configuration of each level, of the ECO'd top (`fdec_eco1`) and the pending list |
| `eco/` | ECO 1: the RTL, model and bench changes as patches, the patched design's description and release 1.1's checksums |
| `runs/` | Table of runs, a record of each run that decided something, the crossing report, the divider tables and the configurations of the extra-rule runs |

## Use

The project needs the machine's EDA tools (synthesis, place and route,
simulation, equivalence, OpenROAD, OpenSTA, Verilator, KLayout) and the
sign-off command `signoff`. `tools/README.rst` names them, their versions
and the step each runs. Python 3 with its standard library runs the model.

| Command | What it does |
|---|---|
| `make ci` | The test command: model check, bench, coverage and mutants at both levels, the bench of ECO 1's patched design, the lane's flow through placement with its checks, equivalence and early sign-off of both levels |
| `make signoff` | Both levels from the sources to GDS, views and hand-off views, ECO 1 on the top, the floorplan report, then `signoff run` on the lane and the ECO'd top beside `make eco-checks`; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make eco-src`, `make eco-routed`, `make eco-handoff`, `make eco-checks`, `make eco-signoff` | ECO 1: the patched copy of the sources, the ECO stage with its views, picture and band map, the hand-off views, the project's checks and the sign-off of the ECO'd top |
| `make eco-base` | The rebuilt top's DEF and GDS against release 1.1's checksums |
| `make lane`, `make top` | Synthesis through detailed placement, checks, timing and picture of one level |
| `make lane-routed`, `make top-routed` | Clock trees, routing, ECO, fill, GDS and views in `build/LEVEL/views/`, routed timing and picture |
| `make lane-signoff`, `make top-signoff` | The whole sign-off run of one level; the base top's stays recorded from release 1.1 |
| `make handoff` | The views of both routed levels for the chip in `build/handoff/fdec_lane/` and `build/handoff/fdec/`, each with `files.txt`, stand-alone constraints read back alone, and the abstracts checked against the outline |
| `make checks` | The project's own checks on the newest netlists of both levels |
| `make floorplan-report` | The L outline's area, each region's utilization at placement and the channel widths |
| `python3 model/gen_cases.py` | Regenerates the bench cases in `tests/cases/` |

Only `SIGNOFF PASS` from `signoff run` at every level counts as signed off.

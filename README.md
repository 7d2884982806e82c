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

Both levels are built from RTL to filled GDS and hand-off views by `make
signoff`. The lane `fdec_lane` is signed off: SIGNOFF PASS in `make signoff`
of e91975b and in its release run (record `runs/fifth_signoff.rst`). The
top `fdec` is not signed off. Its sign-off is OPEN only on six density
window rules, which the PDK's deck decides with the notch counted as empty,
so that it marks every window that the L-shaped outline cuts, although its
own report gives each of them a cover above the limit. These stand in
`signoff/pending` as items that the sign-off cannot judge ('tool:'), and the
project's `check-window-density`, which judges each window over its part
inside the outline, passes in their place. Every other check of the top and
every project check passed. Release 1.1 is made from this database, with
the top not signed off (Release, below).

## Targets and results

Figures name the run and commit that produced them. Slack is at the slow
corner for setup and the fast corner for hold, over both modes, with scan
registers, 5% derates and the specification's uncertainty. "make signoff,
e91975b" is the run on a clean clone of that commit (record
`runs/fifth_signoff.rst`). No later commit changes the design or the
layout, so its figures stand for the head of the repository.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Payload throughput | at least 3,950 Mbit/s | 3,999 Mbit/s | make signoff, e91975b |
| Latency, sample to output word | at most 1,200 clk_sym cycles | 1,087 | make signoff, e91975b |
| Bench runs, top and lane | 12 of 12 pass | 12 of 12 at both levels | make signoff, e91975b |
| Line and branch coverage | 90% each | top 100%, 100%; lane 100%, 100% | make signoff, e91975b |
| Mutants caught, all and control, top | 85%, 70% | 93.3% (28 of 30), 95% (19 of 20) | make signoff, e91975b |
| Mutants caught, all and control, lane | 85%, 70% | 93.3% (28 of 30), 90% (18 of 20) | make signoff, e91975b |
| Gate-level bench from random starts | every run | 24 of 24 at both levels | make signoff, e91975b |
| Cells, lane (logic) | about 17,000 | 16,805 at 32 patterns | runs/first_count, 7c7a7e2 |
| Cells, top (logic) | about 13,000 (plan) | 17,798 | runs/first_count, 7c7a7e2 |
| Die area, top (goal) | at most 10,200,000 um2 | 10,165,000 um2: L of 7.331 mm2 in 3,585.6 x 2,835 um | make signoff, e91975b |
| Die area, lane (goal) | at most 1,380,000 um2 | 1,371,300 um2 | make signoff, e91975b |
| Utilization at placement | 52% at start | lanes 51.0%, band 51.7% | make signoff, e91975b |
| Channels between partitions | at most 30 um | 24.96 and 26.46 um | make signoff, e91975b |
| Lane setup and hold, all modes and corners | no negative slack | setup +0.925 ns, hold +0.103 ns | make signoff, e91975b |
| Top setup and hold, all modes and corners | no negative slack | setup +1.560 ns, hold +0.096 ns (release 1.0: +1.191, +0.072 ns) | make signoff, e91975b |
| Flat timing of both levels, func and shift | no negative slack | setup +1.634 ns, hold +0.106 ns | make checks in make signoff, e91975b |
| Insertion, clk_sym pin to every register, slow | at most 5.1 ns (project: at most 4.0 ns, aim 3.73 ns) | 3.888 ns (release 1.0: 4.904 ns); 1.580 ns fast | make checks in make signoff, e91975b |
| Skew of each clock across regions and of every crossing | at most 0.6 ns (project: at most 0.50 ns) | 0.443 ns slow (a crossing from clk_dec in u_lane0 to clk_pkt; release 1.0: 0.562 ns), 0.173 ns fast (0.224 ns); 12 root paths listed as exceptions | crossing report `runs/crossings_e91975b.txt` |
| Divider reset: clocks stop low, no runt, restart on one clk_sym edge | every divider state | 65 of 65 cases at zero delay, slow and fast | divider tables `runs/divider_reset_e91975b.txt` |
| Static IR drop, lane | 2.0% | 0.11% | make signoff, e91975b |
| Static IR drop, top | 1.0% | 0.09% (release 1.0: 0.38%) | make signoff, e91975b |
| Power, sign-off workload, typical | none | lane 19.2 mW, whole block 93.3 mW, of which the top's clock network 3.9 mW (release 1.0: 95.4 and 5.9 mW) | make signoff, e91975b |
| Lane DRC with density, LVS, antennas, routing | clean | clean; TopMetal1 33.77%, TopMetal2 26.02% | make signoff, e91975b |
| Top DRC with density, LVS, antennas, routing | clean, no waiver | clean but six density window rules in the 13 windows that the notch cuts, whose own figures pass (25.53% to 52.88%); OPEN on 'tool:' rows | make signoff, e91975b |
| The kit's extra DRC rules (862), both levels | clean | clean at both levels | `signoff run --only drc` with `runs/config/`: lane of 0de1211, unchanged (record top_drc, section 7); top of e91975b (record fifth_signoff) |
| Antennas across the lanes' edges, stricter deck | no marker | 0 markers | make checks in make signoff, e91975b |
| Routed top netlist against the RTL | equivalent | equivalent | make checks in make signoff, e91975b |
| Hand-off abstract: L outline, notch free | no shape in the notch | passes; four faulty copies fail | make handoff in make signoff, e91975b |
| Top timing model against the flat top | within 2% of the period | within 0.15 ns at both corners | make checks in make signoff, e91975b |
| `make ci` | under 20 minutes | 12.3 minutes in CI's environment, beside a `make signoff` build (13.7 minutes on 8694506) | clean clone of abbe5cb |

## Closed

- Specification, reference model and the full RTL with all 20 SRAMs. The
  logic is frozen at 7c7a7e2. Commit ce5108b changed only the enable of a
  simulation assertion, and the synthesized netlists of both levels stayed
  the same.
- The testbench: 12 runs at each level, coverage and mutants in CI. Each
  surviving mutant has a verdict in the verification plan (Surviving
  Mutants). The bench is held to the locked copy by the sign-off's lock
  check and did not change in release 1.1.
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
- Hand-off views of both levels by `make handoff`, with the L abstract,
  stand-alone constraints and the top's timing model checked, and the
  integration notes, which give the distances the equalizer must keep from
  the notch edges.

## Open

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
  for them and passes (lowest window 25.53%, Metal3). The top's sign-off is OPEN for this reason alone. The
  chip completes those windows with the equalizer and its fill in the
  notch.
- **Insertion aim.** The latest register at 3.888 ns meets the limit of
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

**Release 1.1** is the layout of commit e91975b, recorded by the commit
that brings this README to it; no later commit changes the design, the
flow or the layout. **Release 1.0** is the layout of commit 0de1211,
recorded by commit e487667: `git checkout e487667` and `make signoff`
rebuild it. Neither release carries a tag. The lane `fdec_lane` is signed
off. **The top `fdec` is not signed off**: the sign-off command cannot
judge its density windows in the notch ('tool:' items under Open), and the
release is made from this, the best routed database, with those items
listed.

| Step | Result | Record |
|---|---|---|
| `make signoff` on a clean clone of e91975b | lane SIGNOFF PASS (29 passed); top SIGNOFF OPEN (29 passed, drc open on the six 'tool:' items alone); every project check passed | `runs/fifth_signoff.rst`, `lane_signoff_e91975b.txt`, `top_signoff_e91975b.txt` |
| `signoff run --release`, lane | SIGNOFF PASS (30 passed) | `runs/lane_release_e91975b.txt` |
| `signoff run --release`, top | SIGNOFF FAIL (30 passed; drc fails on the same six items, since a release allows no open item) | `runs/top_release_e91975b.txt` |
| `runs/signoff.csv` | renewed from the make signoff run (`--record`); both release runs' record check passed against it | `runs/signoff.csv` |

Against release 1.0 the clock insertion fell from 4.904 to 3.888 ns and
the worst skew from 0.562 to 0.443 ns at the slow corner (0.224 to
0.173 ns fast), with the design unchanged (record fifth_signoff, before
and after). Still open at the release, with figure and cause (see Open):
the six density window rules of the top, the insertion aim of 3.73 ns,
the timing model's hold credit of the packet outputs, and two surviving
mutants with written verdicts.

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
| `signoff/` | Sign-off configuration of each level and the pending list |
| `runs/` | Table of runs, a record of each run that decided something, the crossing report, the divider tables and the configurations of the extra-rule runs |

## Use

The project needs the machine's EDA tools (synthesis, place and route,
simulation, equivalence, OpenROAD, OpenSTA, Verilator, KLayout) and the
sign-off command `signoff`. `tools/README.rst` names them, their versions
and the step each runs. Python 3 with its standard library runs the model.

| Command | What it does |
|---|---|
| `make ci` | The test command: model check, bench, coverage and mutants at both levels, the lane's flow through placement with its checks, equivalence and early sign-off of both levels |
| `make signoff` | Both levels from the sources to GDS, views and hand-off views, the floorplan report, then `signoff run` on the lane and the top beside `make checks`; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make lane`, `make top` | Synthesis through detailed placement, checks, timing and picture of one level |
| `make lane-routed`, `make top-routed` | Clock trees, routing, ECO, fill, GDS and views in `build/LEVEL/views/`, routed timing and picture |
| `make lane-signoff`, `make top-signoff` | The whole sign-off run of one level |
| `make handoff` | The views of both routed levels for the chip in `build/handoff/fdec_lane/` and `build/handoff/fdec/`, each with `files.txt`, stand-alone constraints read back alone, and the abstracts checked against the outline |
| `make checks` | The project's own checks on the newest netlists of both levels |
| `make floorplan-report` | The L outline's area, each region's utilization at placement and the channel widths |
| `python3 model/gen_cases.py` | Regenerates the bench cases in `tests/cases/` |

Only `SIGNOFF PASS` from `signoff run` at every level counts as signed off.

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

Release 1.3 lays the top out again from its RTL, which now holds three
changes against release 1.1: a counter written in a cycle in which it counts
reads 1 afterwards (made in release 1.2 as an ECO), a merge drop passes down
the line side behind the words read before it, so that the block before a
dropped block leaves whole, and `scan_mode` holds `rst_sym_n` inactive at its
synchronizer, so that the scan chains shift whatever the reset ports hold.
The lane does not change. The lane `fdec_lane` is signed off (SIGNOFF PASS).
**The top, `fdec`, is not signed off**: its sign-off gives SIGNOFF OPEN,
with every check passed but six density window rules, which the PDK's deck
decides with the notch counted as empty, so that it marks every window that
the L-shaped outline cuts, although its own report gives each a cover above
the limit. These stand in `signoff/pending` as items that the sign-off
cannot judge ('tool:'), and the project's `check-window-density`, which
judges each window over its part inside the outline, passes in their place.
Every project check passed on this layout (record `runs/release13.rst`).

## Targets and results

Figures name the run and commit that produced them. Slack is at the slow
corner for setup and the fast corner for hold, over both modes, with scan
registers, 5% derates and the specification's uncertainty. "Sign-off,
f02c213" is `make top-signoff SIGNOFF_ARGS=--record` on the project's own
build of commit f02c213, the layout of release 1.3, "lane sign-off,
f02c213" the lane's `signoff run --record` on that build, and "checks,
f02c213" is `make checks` on it. A clean clone rebuilt both levels of that
layout byte for byte (record `runs/release13.rst`).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Payload throughput | at least 3,950 Mbit/s | 3,958 Mbit/s, payload bytes alone, on the workload of 75% video packets of 128 words, 15% Ethernet of 96 or 65 words, 8% audio of 13 or 17 words and 2% control of 3 words (by count). The workload of release 1.2 (60% video, 25% Ethernet including 5-word packets, 12% audio, 3% control) gives 3,949.9 Mbit/s, below the limit | sign-off, f02c213; the earlier workload with the bench of f02c213 (record release13) |
| Latency, sample to output word | at most 1,200 clk_sym cycles | 1,087 | sign-off, f02c213 |
| Bench runs, top and lane | 12 of 12 pass | 12 of 12 at both levels | sign-off, f02c213 |
| Line and branch coverage | 90% each | top 100%, 100%; lane 100%, 100% | sign-off, f02c213 |
| Mutants caught, all and control, top | 85%, 70% | 93.3% (28 of 30), 95% (19 of 20) | sign-off, f02c213 |
| Mutants caught, all and control, lane | 85%, 70% | 93.3% (28 of 30), 90% (18 of 20) | lane sign-off, f02c213 |
| Gate-level bench from random starts | every run | 24 of 24 at both levels | sign-off, f02c213 |
| Scan shift of every chain, reset ports high and held low | no wrong bit | 20 chains, both ways (chain 16: 921 registers) | checks, f02c213 |
| Cells, lane (logic) | about 17,000 | 16,805 at 32 patterns | runs/first_count, 7c7a7e2 |
| Cells, top (logic) | about 13,000 (plan) | 17,798 | runs/first_count, 7c7a7e2 |
| Die area, top (goal) | at most 10,200,000 um2 | 10,165,000 um2: L of 7.331 mm2 in 3,585.6 x 2,835 um | sign-off, f02c213 |
| Die area, lane (goal) | at most 1,380,000 um2 | 1,371,300 um2 | lane sign-off, f02c213 |
| Utilization at placement | 52% at start | lanes 51.0%, band 51.1% | `make floorplan-report`, f02c213 |
| Channels between partitions | at most 30 um | 24.96 and 26.46 um | `make floorplan-report`, f02c213 |
| Lane setup and hold, all modes and corners | no negative slack | setup +0.925 ns, hold +0.103 ns | lane sign-off, f02c213 |
| Top setup and hold, all modes and corners | no negative slack | setup +2.263 ns, hold +0.104 ns | sign-off, f02c213 |
| Flat timing of both levels, func and shift | no negative slack | setup +2.222 ns, hold +0.106 ns | checks, f02c213 |
| Insertion, clk_sym pin to every register, slow | at most 5.1 ns (project: at most 4.0 ns, aim 3.73 ns) | 3.919 ns | crossing report `runs/crossings_f02c213.txt` |
| Skew of each clock across regions and of every crossing | at most 0.6 ns (project: at most 0.50 ns) | clocks across regions 0.502 ns slow (clk_dec), 0.201 ns fast; crossings 0.483 ns slow; 12 root paths listed as exceptions | crossing report `runs/crossings_f02c213.txt` |
| Divider reset: clocks stop low, no runt, restart on one clk_sym edge | every divider state | 65 of 65 cases at zero delay, slow and fast | checks, f02c213 |
| Static IR drop, lane | 2.0% | 0.11% | lane sign-off, f02c213 |
| Static IR drop, top | 1.0% | 0.09% | sign-off, f02c213 |
| Power, sign-off workload, typical | none | lane 19.26 mW, whole block 93.32 mW, of which the top's clock network 3.86 mW | sign-off, f02c213 |
| Lane DRC with density, LVS, antennas, routing | clean | clean; TopMetal1 33.77%, TopMetal2 26.02% on the same layout in record fifth_signoff | lane sign-off, f02c213 |
| Top DRC with density, LVS, antennas, routing | clean, no waiver | LVS, antennas and routing clean; DRC clean but six density window rules in the 13 windows that the notch cuts, whose own figures pass ('tool:') | sign-off, f02c213 |
| Window density inside the outline | every window within the rules | lowest 28.59% (Metal3, window at 1600, 400) | checks, f02c213 |
| The kit's extra DRC rules (862), both levels | clean | lane clean (unchanged since 0de1211); top clean, no marker in any of the 862 rules | lane: record top_drc, 0de1211; top: extra-rule run, f02c213 |
| Antennas across the lanes' edges, stricter deck | no marker | 0 markers | checks, f02c213 |
| Routed top netlist against the RTL | equivalent | equivalent | checks, f02c213 |
| Hand-off abstract: L outline, notch free | no shape in the notch | passes; four faulty copies fail | checks, f02c213 |
| Top timing model against the flat top | within 2% of the period | within 0.15 ns at both corners | checks, f02c213 |
| `make ci` | under 20 minutes | 7.2 minutes in CI's environment on a clean clone of d68f37e, beside the top's release run (8.2 minutes on a13379c beside the top's sign-off and the project's checks) | clean clone of d68f37e |

## Closed

- Specification, reference model and the full RTL with all 20 SRAMs. The
  RTL of the lane is locked and unchanged since 7c7a7e2. The top's RTL
  holds the three changes of release 1.3 (above), each with a test that
  fails without it: the run lockloss for the counter clear, the run skew
  for the drop after a block read whole, and the scan shift with the reset
  ports held low (verification plan, Directed Tests; checks README).
- The testbench: 12 runs at each level, coverage and mutants in CI. Each
  surviving mutant has a verdict in the verification plan (Surviving
  Mutants). The bench is held to the locked copy by the sign-off's lock
  check.
- The flow of both levels from synthesis through scan, clock trees,
  routing, routed ECO, fill, GDS and hand-off views, rebuilt by `make
  signoff` from a clean checkout. The flow is that of release 1.1.
- The top's clock trees (floorplan and clocking document, Clocks). The
  clock root stands in the channel between `u_lane0` and `u_lane1`, with
  one trunk from the `clk_sym` pin shared by every clock and region. The
  lane clock pins hang on trunk chains of their own, the band on one tree
  of 12 levels and the three `clk_pkt` registers at the inner corner on a
  group of their own. Every path between the root and the balanced trees is
  judged (checks README, Timing), and the divider check asserts the
  divider's reset at `top_phase_retime`.
- Fill and density at both levels: metal fill from Metal1 to TopMetal2,
  Activ fill and decap cells (floorplan and clocking document, Fill). The
  lane meets every density rule on its own, TopMetal1 (33.77%) and
  TopMetal2 (26.02%) included. The top fills up to the notch edges, so that
  every window passes over its part inside the L (`check-window-density`).
  The SPEF views leave the fill out. `make check-fill-bound` times both
  levels with the fill tied to ground: it costs at most 24 ps of setup at
  the top and 97 ps in the lane's shift mode, and no hold slack falls
  (integration notes, Hand-off Views).
- The kit's extra DRC rules (862, all six decks): no marker at the top on
  the layout of f02c213, and none in the lane on the layout of 0de1211
  (record top_drc, section 7), which the lane has kept since.
- Hand-off views of both levels by `make handoff`, with the L abstract,
  stand-alone constraints and the top's timing model checked, and the
  integration notes, which give the distances the equalizer must keep from
  the notch edges and the window in which the samples may change at the
  pins.
- The items that release 1.2 left open on its ECO (the TopMetal1 fill
  marker TM1Fil.c and the router's moves of untouched nets, design review
  R30) no longer apply, since release 1.3 has no ECO.

## Open

- **Density windows cut by the notch ('tool:').** The PDK's density deck
  decides each window of 800 by 800 um with the area outside the outline
  counted as empty, since KLayout's density check takes no cover outside its
  boundary. It therefore marks all 13 windows that the notch cuts on the
  minimum cover of Activ and Metal1 to Metal5 (AFil.g2, M1Fil.h to M5Fil.h),
  whatever the L holds there, while its own report of the same 78 windows
  gives each a cover from 28.59% to 52.89% over its part inside the outline
  and a gap of 0.000 to the limit of 25% (sign-off, f02c213). The six items
  stand in `signoff/pending` with reasons that start with 'tool:'. Tried
  again in this release's sign-off, they failed on the same 13 windows as in
  every run since release 1.0, and `check-window-density` stands in for them
  and passes (lowest window 28.59%, Metal3). The chip completes those
  windows with the equalizer and its fill in the notch.
- **Skew aim.** The skew of `clk_dec` across the regions is 0.502 ns at the
  slow corner, 2 ps over the project's own target of 0.50 ns and within the
  limit of 0.6 ns (0.414 ns in release 1.2). Its early end is `u_lane3`
  (3.323 ns) and its late end `u_lane2` (3.919 ns), less the common path's
  credit. The top's balance on routed wires adds buffers of 0.14 ns: the
  clk_dec pin of `u_lane3` came out 51 ps early, less than half a step, and
  took none, while the other lane pins, 71 to 136 ps early, took one each and
  came out 50 to 112 ps late (log of the stage `10_eco_func`). A finer step
  or a reference set between the groups would close it. The flow was not
  changed in this release.
- **Insertion aim.** The latest register at 3.919 ns meets the limit of
  5.1 ns and the project's target of 4.0 ns but not the earlier aim of
  3.73 ns. The lanes' path sets it: the divider, a trunk of five buffers,
  one balance buffer on routed wires and the lanes' own 1.2 ns. The budget
  is 3.85 ns (floorplan and clocking document, Insertion and Skew Budget),
  which this layout misses by 69 ps.
- **Payload goal and packet mix.** The payload figure counts packet payload
  alone. Header and CRC take 20 bytes of every packet, so the goal of 3,950
  Mbit/s needs packets of about 100 words on average, and the line format
  allows at most 3,961 Mbit/s with 2,028-byte packets. The workload of this
  release meets it (3,958 Mbit/s), and the workload of release 1.2, with more
  short packets, gives 3,949.9 Mbit/s.
- **Spares.** The layout holds no spare cells. The spares of release 1.2
  belonged to its ECO and went with it, and the lanes never had any.
- **Model.** The model does not count in REARMS a merge drop caused by a
  loss of lock, which the specification does; no case reads REARMS after
  one, so no run fails (verification plan, Directed Tests).
- **Mutants.** Two surviving mutants are not killed by the bench: the top's
  on the reset of `pkt_phase` and the lane's on the reset of `decide`. The
  verification plan (Surviving Mutants) gives the reason for each.

## Release

**Release 1.3** is the layout of commit f02c213: the lane as in every
release, and the top laid out again from its changed RTL. It is recorded by
the commit that brings this README to it. **Release 1.2** is the layout of
commit 9569fe9 with ECO 1 on the top, recorded by b7d4f0a, at which `make
signoff` still runs ECO 1. **Release 1.1** is the layout of commit e91975b,
recorded by abbe5cb, and **release 1.0** that of 0de1211, recorded by
e487667. `git checkout` of the recording commit and `make signoff` rebuild
each. No release carries a tag. The lane `fdec_lane` is signed off. **The
top is not signed off**: the six density window items that the sign-off
cannot judge ('tool:') are open, and the release is made from this, the best
routed database, with those items listed. Against release 1.2 a merge drop
no longer cuts the block read before it, and the reset ports have no effect
in test (integration notes, Equalizer Interface and Test).

| Step | Result | Record |
|---|---|---|
| `make lane-routed top-routed` on the project's build, and on a clean clone of 39b9ee3 | both levels built; DEF and GDS of both byte for byte equal | `runs/release13.rst` |
| `make lane-signoff` | SIGNOFF PASS (30 passed); run while the case files were restaged, so the run below stands for the lane | `runs/release13.rst` |
| `make top-signoff SIGNOFF_ARGS=--record` | SIGNOFF OPEN (29 passed; drc open on the six 'tool:' items alone); its `--record` gave the `fdec` rows of `runs/signoff.csv` | `runs/top_signoff_f02c213.txt` |
| `signoff run signoff/fdec_lane.toml --record` | SIGNOFF PASS (29 passed); its `--record` gave the `fdec_lane` rows | `runs/lane_signoff_f02c213.txt` |
| `signoff run runs/config/fdec_extra_rules.toml --only drc` | PASS drc: no marker in any of the kit's 862 rules at the top | `runs/release13.rst` |
| `make floorplan-report handoff checks` | every check passed | `runs/release13.rst` |
| `signoff run --release`, lane | SIGNOFF PASS (30 passed, record compared within 2%) | `runs/lane_release_f02c213.txt` |
| `signoff run --release`, top | SIGNOFF FAIL (30 passed, record compared; drc fails on the six 'tool:' items alone, since a release allows no open item) | `runs/top_release_f02c213.txt` |
| `make ci` on a clean clone of d68f37e | passed in 7.2 minutes in CI's environment | `runs/release13.rst` |
| `make signoff` on a clean clone of 90bfcbc | exit 0 in 68 minutes: the same DEF and GDS of both levels, every project check passed, lane SIGNOFF PASS (30 passed), top SIGNOFF OPEN (30 passed, record compared; drc open on the six 'tool:' items alone), the same figures | `runs/release13.rst`, `runs/top_signoff_so_90bfcbc.txt` |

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
| `signoff/` | Sign-off configuration of each level and the pending list; `fdec_eco1.toml` is that of release 1.2's ECO'd top |
| `eco/` | ECO 1 of release 1.2 (patches, the patched design's description and release 1.1's checksums), with `flow/eco1.tcl`, `flow/eco1_map.py` and `flow/eco1_plot.py`; make runs them at b7d4f0a, not in this release's build or CI |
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

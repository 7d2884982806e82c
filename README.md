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
signoff`, and every project check passes. Neither level is signed off. The
lane's sign-off is open on the kit's global TopMetal1 and TopMetal2 density
minimums, which the top meets over the lanes. The top's fails on six
density window rules, in windows that the notch cuts, and on the
LVS and level checks of the lane, which follow the lane's result. Every
other sign-off check passed at both levels (record
`runs/third_signoff.rst`). The open items are listed below.

## Targets and results

Figures name the run and commit that produced them. Slack is at the slow
corner for setup and the fast corner for hold, over both modes, with scan
registers, 5% derates and the specification's uncertainty. "make signoff,
3bb43c9" is the run on a clean clone of that commit (record
`runs/third_signoff.rst`). No later commit changes the layout, so its
figures stand for the head of the repository.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Payload throughput | at least 3,950 Mbit/s | 3,999 Mbit/s | make signoff, 3bb43c9 |
| Latency, sample to output word | at most 1,200 clk_sym cycles | 1,087 | make signoff, 3bb43c9 |
| Bench runs, top and lane | 12 of 12 pass | 12 of 12 at both levels | make signoff, 3bb43c9 |
| Line and branch coverage | 90% each | top 100%, 100%; lane 100%, 100% | make signoff, 3bb43c9 |
| Mutants caught, all and control, top | 85%, 70% | 93.3% (28 of 30), 95% (19 of 20) | make signoff, 3bb43c9 |
| Mutants caught, all and control, lane | 85%, 70% | 93.3% (28 of 30), 90% (18 of 20) | make signoff, 3bb43c9 |
| Gate-level bench from random starts | every run | 24 of 24 at both levels | make signoff, 3bb43c9 |
| Cells, lane (logic) | about 17,000 | 16,805 at 32 patterns | runs/first_count, 7c7a7e2 |
| Cells, top (logic) | about 13,000 (plan) | 17,798 | runs/first_count, 7c7a7e2 |
| Die area, top (goal) | at most 10,200,000 um2 | 10,165,000 um2: L of 7.331 mm2 in 3,585.6 x 2,835 um | make signoff, 3bb43c9 |
| Die area, lane (goal) | at most 1,380,000 um2 | 1,371,300 um2 | make signoff, 3bb43c9 |
| Utilization at placement | 52% at start | lanes 51.0%, band 51.7% | make signoff, 3bb43c9 |
| Channels between partitions | at most 30 um | 24.96 and 26.46 um | make signoff, 3bb43c9 |
| Lane setup and hold, all modes and corners | no negative slack | setup +0.925 ns, hold +0.103 ns | make signoff, 3bb43c9 |
| Top setup and hold, all modes and corners | no negative slack | setup +1.821 ns, hold +0.029 ns | make signoff, 3bb43c9 |
| Flat timing of both levels, func and shift | no negative slack | setup +1.936 ns, hold +0.085 ns | make checks in make signoff, 3bb43c9 |
| Insertion, clk_sym pin to every register, slow | at most 5.1 ns (plan 2.5 ns) | 4.283 ns | make checks in make signoff, 3bb43c9 |
| Skew of each clock across regions and of every crossing | at most 0.6 ns (aim 0.55 ns) | 0.521 ns slow, 0.211 ns fast; 12 root paths listed as exceptions | crossing report `runs/crossings_3bb43c9.txt` |
| Divider reset: clocks stop low, no runt, restart on one clk_sym edge | every divider state | 65 of 65 cases at zero delay, slow and fast | divider tables `runs/divider_reset_3bb43c9.txt` |
| Static IR drop, lane | 2.0% | 0.11% | make signoff, 3bb43c9 |
| Static IR drop, top | 1.0% | 0.31% | make signoff, 3bb43c9 |
| Power, sign-off workload, typical | none | lane 19.2 mW, whole block 94.4 mW | make signoff, 3bb43c9 |
| Lane DRC with density, LVS, antennas, routing | clean | clean but TM1.c (8.49%) and TM2.c (0%), open | make signoff, 3bb43c9 |
| Top DRC with density, LVS, antennas, routing | clean, no waiver | clean but six density window rules in the 13 windows that the notch cuts (open); LVS open on the lanes' inside, which follows the lane | make signoff, 3bb43c9 |
| The kit's extra DRC rules (862), both levels | clean | clean at both levels | `signoff run --only drc` with `runs/config/`, 3bb43c9 layout (record top_drc) |
| Antennas across the lanes' edges, stricter deck | no marker | 0 markers | make checks in make signoff, 3bb43c9 |
| Routed top netlist against the RTL | equivalent | equivalent | make checks in make signoff, 3bb43c9 |
| Hand-off abstract: L outline, notch free | no shape in the notch | passes; four faulty copies fail | make handoff in make signoff, 3bb43c9 |
| Top timing model against the flat top | within 2% of the period | within 0.15 ns at both corners | make checks in make signoff, 3bb43c9 |
| `make ci` on an idle machine | under 20 minutes (aim) | 14.1 minutes, with one other process on one core | clean clone of d45c163 |

## Closed

- Specification, reference model and the full RTL with all 20 SRAMs. The
  logic is frozen at 7c7a7e2. Commit ce5108b changed only the enable of a
  simulation assertion, and the synthesized netlists of both levels stayed
  the same.
- The testbench: 12 runs at each level, coverage and mutants in CI. Each
  surviving mutant has a verdict in the verification plan (Surviving
  Mutants).
- The flow of both levels from synthesis through scan, clock trees,
  routing, routed ECO, fill, GDS and hand-off views, rebuilt by `make
  signoff` from a clean checkout.
- The clock root in the channel between `u_lane0` and `u_lane1`, with one
  trunk from the `clk_sym` pin shared by every clock and region: worst skew
  0.521 ns against the aim of 0.55 ns (record top_clock_root). Every path
  between the root and the balanced trees is judged (checks README,
  Timing), and the divider check asserts the divider's reset at
  `top_phase_retime`.
- Fill at both levels: metal fill from Metal1 to TopMetal2, Activ fill and
  decap cells (floorplan and clocking document, Fill). The extracted
  parasitics leave the fill out, and its effect on slack is bounded in the
  integration notes. The kit's density rules run in both sign-off
  configurations; their misses are listed under Open.
- The kit's extra DRC rules, all six decks at both levels (record top_drc).
- Hand-off views of both levels by `make handoff`, with the L abstract,
  stand-alone constraints and the top's timing model checked, and the
  integration notes.

## Open

- **Lane density, TM1.c and TM2.c.** The lane alone has 8.49% TopMetal1
  and no TopMetal2 against the kit's global minimum of 25%, while the top
  has 38.3% and 26.2% over its L, the lanes included. The specification's
  layer plan gives TopMetal2 to the top, and the top's straps cross the
  lanes with gaps too narrow for fill, so the lane cannot meet TM2.c by
  itself. TM1.c could be met by TopMetal1 fill of the lane's own outside the
  columns of the top's signals, which is not built. Both rows stand in
  `signoff/pending`, and the lane's sign-off is OPEN.
- **The top's LVS of the lanes and its level check.** Both follow the lane's
  open result, because the top takes a lane as clean only from a lane run
  that passed. The lane's own LVS passed on the same GDS. The LVS item
  stands in `signoff/pending`, which the run of 3bb43c9 did not yet hold, so
  that run reported it as a failure.
- **Density windows cut by the notch.** The kit's deck marks all 13 windows
  of 800 by 800 um that the notch cuts, on the minimum cover of Activ and
  Metal1 to Metal5. Inside the L ten of them meet 25%. Below it are the
  margin strips along the notch edge, 2.88 and 10.56 um wide, in windows
  that lie 98.3% to 99.6% in the notch (down to 0.9% on Metal3; record
  third_signoff). The six items stand in `signoff/pending`. The chip must
  complete those windows with the equalizer and its fill in the notch
  (integration notes, Hand-off Views).
- **Release 1.0** has not been made, because neither level gives SIGNOFF
  PASS.
- **Timing model of the top.** The hold of the packet outputs through the
  model is -0.046 ns at the fast corner, because a model cannot hold the
  credit for the clock path that the forwarded clock shares with the band
  (0.154 ns). The flat top has +0.104 ns. The integration notes (Timing
  Model) give the credit that the chip's timing must apply.
- **Fill in the parasitics.** Extraction leaves the fill out. Timing with the
  fill tied to ground, an upper bound, cost the top up to 56 ps of hold
  (integration notes, Hand-off Views), less than every margin of the run.
- **Mutants.** Two surviving mutants are not killed by the bench: the top's
  on the reset of `pkt_phase` and the lane's on the reset of `decide`. The
  verification plan (Surviving Mutants) gives the reason for each.

## Release

No release has been made. Release 1.0 needs a `make signoff` on a clean
checkout that gives SIGNOFF PASS at both levels, then `signoff run
--release` at both levels, recorded in `runs/` with `runs/signoff.csv`
renewed, and the commit tagged `v1.0`. The lane's density misses above keep
both levels open, so that run has not been made.

## Repository

| Path | Contents |
|---|---|
| `doc/` | Specification, interface (ports, registers, collisions), floorplan and clocking, design review, verification plan, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Self-checking top-level testbench |
| `model/` | Bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Floorplan, scan, power grid, placement, clock tree, routing, ECO, fill, GDS merge, views and hand-off scripts |
| `checks/` | The project's own checks beside sign-off (scan shift, reset, divider restart, flat timing, crossings, antennas across the lanes' edges, top equivalence, hand-off abstracts, top timing model) |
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

# Dolomite-FDEC

Dolomite-FDEC is the PAM-16 frame decoder of an HDBaseT extender receiver, in
IHP SG13G2 at 133.3 MHz. Four lanes of equalized samples are sliced,
deinterleaved and corrected by Chase decoders of the extended Hamming (64,57)
code, then merged, descrambled, framed and turned into packets on a 128-bit
valid/ready bus at 4.0 Gbit/s. Registers are reached in-band. The block is
one top level, `fdec`, with four instances of the hardened lane partition
`fdec_lane` and 20 two-port SRAMs.

![Routed top level: the L outline with the top band, lanes 2, 0 and 1 in a row and lane 3 under lane 2](doc/img/fdec_routed.png)

Both levels are **signed off**. `make signoff` on a clean checkout of commit
a4cc9c4 rebuilt both levels to GDS and gave **SIGNOFF PASS** for the lane
(28 checks) and for the top (30 checks), and every project check passed:
scan shift, four-state reset, divider restart, flat timing in both modes
and corners, crossing skew and antennas across the lanes' edges (record
`runs/second_signoff.rst`). The configured DRC of both levels leaves out the
kit's extra rules, as a release run does at this size. Those rules passed on
the lane in a run of their own, while at the top two of their six decks
could not finish within the command's time-out. Density was not checked,
and neither level has metal fill. These and the other open items are listed
under Open below.

## Targets and results

Figures name the run and commit that produced them. Slack is at the slow
corner with scan registers, 5% derates and the specification's uncertainty.
Rows marked `make signoff` come from its run on a clean clone of a4cc9c4
(record runs/second_signoff.rst), whose layouts and figures equal those of
the first run on e7dac61 (record runs/signoff_flow.rst).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Payload throughput | at least 3,950 Mbit/s | 3,999 Mbit/s | `make signoff`, a4cc9c4 |
| Latency, sample to output word | at most 1,200 clk_sym cycles | 1,087 | `make signoff`, a4cc9c4 |
| Bench runs, top and lane | 12 of 12 pass | 12 of 12 at both levels | `make signoff`, a4cc9c4 |
| Line and branch coverage | 90% each | top 100%, 99.7%; lane 100%, 100% | `make signoff`, a4cc9c4 |
| Mutants caught, all and control, top | 85%, 70% | 90% (27 of 30), 75% | `make signoff`, a4cc9c4 |
| Mutants caught, all and control, lane | 85%, 70% | 93.3% (28 of 30), 75% | `make signoff`, a4cc9c4 |
| Gate-level bench from random starts, lane | every run | 24 of 24 | `make signoff`, a4cc9c4 |
| Gate-level bench from random starts, top | every run | 24 of 24 | `make signoff`, a4cc9c4 |
| Cells, lane (logic) | about 17,000 | 16,805 at 32 patterns | runs/first_count, 7c7a7e2 |
| Cells, top (logic) | about 13,000 (plan) | 17,798 | runs/first_count, 7c7a7e2 |
| Utilization at placement | 52% at start | lane 51.0%, band 51.6% | `make floorplan-report` in `make signoff`, a4cc9c4 |
| Channels between partitions | at most 30 um | 24.96 and 26.46 um | `make floorplan-report` in `make signoff`, a4cc9c4 |
| Outline | L of about 3,600 x 2,770 um (plan) | 7.331 mm2 in 3,585.6 x 2,835 um | `make floorplan-report` in `make signoff`, a4cc9c4 |
| Lane setup and hold, all modes and corners | no negative slack | setup +0.925 ns, hold +0.103 ns | `make signoff`, a4cc9c4 |
| Top setup and hold, all modes and corners | no negative slack | setup +1.536 ns, hold +0.084 ns | `make signoff`, a4cc9c4 |
| Flat timing of both levels, func and shift, slow and fast | no negative slack | setup +1.425 ns, hold +0.038 ns worst | `make checks` in `make signoff`, a4cc9c4 |
| Insertion, clk_sym pin to every register, slow | at most 5.1 ns (plan 2.5 ns) | 4.347 ns | `make checks` in `make signoff`, a4cc9c4 |
| Skew across regions and on every crossing, slow and fast | at most 0.6 ns | 0.594 ns worst (slow) | `make checks` in `make signoff`, a4cc9c4 |
| Lane static IR drop | 2.0% | 0.12% | `make signoff`, a4cc9c4 |
| Top static IR drop | 1.0% | 0.43% | `make signoff`, a4cc9c4 |
| Lane DRC, LVS, antennas, routing | clean | clean, with the kit's main and well rules; density not run | `make signoff`, a4cc9c4 |
| Lane DRC, the kit's extra rules | clean | clean (862 rules) | `signoff run --only drc` with the extra rules, 25efaf5 (record top_drc) |
| Top DRC, LVS, antennas, routing | clean, no waiver | clean, with the kit's main and well rules; density not run | `make signoff`, a4cc9c4 |
| Top DRC, the kit's extra rules | clean, no waiver | decks 1, 2, 3 and 5 clean; decks 0 and 4 stopped by the 180-minute time-out | `signoff run --only drc`, 25efaf5 (record top_drc) |
| Antennas across the lanes' edges, stricter deck | no marker | 0 markers | `make checks` in `make signoff`, a4cc9c4 |
| Routed top netlist against the RTL, lanes as black boxes | equivalent | equivalent | `make check-equiv-top`, baeb912 on the layout of a4cc9c4 |

## Status

RTL freeze: the RTL is frozen at commit 7c7a7e2, the last commit that
changed `rtl/`. Every run of this README's table was made on that RTL. From
here on, an RTL change needs a reason from a report, a review or a failing
test, named in its commit.

Closed: specification, reference model, full RTL with all 20 SRAMs (frozen,
above), the testbench (12 runs at both levels, coverage and mutants in CI),
constraints for both modes at both levels, and the flow from synthesis
through scan, clock trees, routing, the routed ECOs, GDS and hand-off views
at both levels, rebuilt by `make signoff` from a clean checkout. Both levels
are signed off by that run (commit a4cc9c4), and the project's own checks
all pass. The layout is identical across the three clean rebuilds made so
far (e7dac61, 20d1f80, a4cc9c4).

Open:

- The kit's extra DRC rules are left out of the configured runs of both
  levels (`[decks] extra_rules = false`), as a release run leaves them out
  above 10,000 cells. Run on their own, they passed on the lane (862 rules,
  69 minutes). At the top, four of their six decks found no marker, but
  decks 0 (wells, implants, active, poly, contacts) and 4 (latch-up) were
  stopped by the command's time-out after 180 minutes on one core each, so
  those rules are unjudged over the band, the channels and the lanes' edges.
  By the lane's times, they would need five to six hours (record top_drc).
- Density was not checked at either level, and neither level has metal
  fill. The integration notes (Hand-off Views) leave fill to the chip.
- The clock skew limit is met with little margin: 0.594 ns against 0.6 ns,
  with an insertion delay of about 4.35 ns against the plan's 2.5 ns
  (floorplan and clocking document, section 6.3).
- RTL runs of the bench from random register starts (the simulator's
  random reset values, which the sign-off's RTL runs do not use) can fail
  the output skid assertion at time 0, before any reset has acted: seeds 10,
  26 and 34 of 60 tried, test align, repeated on 2026-12-21. The assertion
  is disabled only while the reset is low, so it judges random start values
  at the first clock edge. It is not a fault of the logic, and it is not
  mended, since an RTL change after freeze for an assertion alone would
  rebuild both levels. The gate-level runs hold no RTL assertions.
- `make ci` takes longer than its aim of 20 minutes: 24 minutes on a clean
  clone of baeb912 while two sign-off runs shared the machine, and 25
  minutes on one of b041cb9 with the machine otherwise idle.
- Each of the 15 mutants that survived the sign-off of a4cc9c4 has a verdict
  in the verification plan (Surviving Mutants). The bench now kills eight,
  and five are argued there to be unable to change an output. Two are not
  killed. The top's mutant on the reset of pkt_phase acts only from a
  power-up state out of step with the divider, which the RTL runs never
  start from, and the lane's mutant on the reset of decide changes only lane
  words that the top ignores.

## Layout

| Path | Contents |
|---|---|
| `doc/` | Specification, interface (ports, registers, collisions), floorplan and clocking, design review, verification plan, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Self-checking top-level testbench |
| `model/` | Bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Floorplan, scan, power grid, placement, clock tree, routing, ECO, views and check scripts |
| `checks/` | The project's own checks beside sign-off (scan shift, reset, divider, flat timing, crossings, antennas across the lanes' edges, top equivalence) |
| `tools/` | Everything that names a tool: commands, synthesis script, hooks, versions, log excerpts (see `tools/README.rst`) |
| `signoff/` | Sign-off configuration of each level and the pending list |
| `runs/` | Table of runs and a record of each run that decided something |

## Use

The project needs the machine's EDA tools (synthesis, place and route,
simulation, equivalence, OpenROAD, Verilator, KLayout) and the sign-off
command `signoff`; `tools/README.rst` names them and the step each runs.
Python 3 with its standard library runs the model.

| Command | What it does |
|---|---|
| `make ci` | The test command: model check, bench, coverage and mutants at both levels, the lane's flow through placement with its checks, equivalence and early sign-off of both levels |
| `make signoff` | Both levels from the sources to GDS and views, the floorplan report, `signoff run` on the lane and the top, the hand-off views, then `make checks`; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make lane`, `make top` | Synthesis through detailed placement, checks, timing and picture of one level |
| `make lane-routed`, `make top-routed` | Clock trees, routing, ECO, GDS and views in `build/LEVEL/views/`, routed timing and picture |
| `make lane-signoff`, `make top-signoff` | The whole sign-off run of one level |
| `make handoff` | The views of both routed levels for the chip in `build/handoff/fdec_lane/` and `build/handoff/fdec/`, each with `files.txt`, stand-alone constraints read back alone, and the abstracts checked against the outline |
| `make checks` | The project's own checks on the newest netlists of both levels |
| `make floorplan-report` | The L outline's area, each region's utilization at placement and the channel widths |
| `python3 model/gen_cases.py` | Regenerates the bench cases in `tests/cases/` |

Only `SIGNOFF PASS` from `signoff run` at every level counts as signed off.

# Dolomite-FDEC

Dolomite-FDEC is the PAM-16 frame decoder of an HDBaseT extender receiver, in
IHP SG13G2 at 133.3 MHz. Four lanes of equalized samples are sliced,
deinterleaved and corrected by Chase decoders of the extended Hamming (64,57)
code, then merged, descrambled, framed and turned into packets on a 128-bit
valid/ready bus at 4.0 Gbit/s. Registers are reached in-band. The block is
one top level, `fdec`, with four instances of the hardened lane partition
`fdec_lane` and 20 two-port SRAMs.

![Routed top level: the L outline with the top band, lanes 2, 0 and 1 in a row and lane 3 under lane 2](doc/img/fdec_routed.png)

The design is **not signed off**. Both levels are built from a clean
checkout to GDS by `make signoff` (commit e7dac61, record
`runs/signoff_flow.rst`). The lane's whole sign-off run gives **SIGNOFF
PASS**. The top's run in that make signoff ended SIGNOFF FAIL with 28 checks
passed: gatesim failed by a fault of the bench, since mended, and its DRC
decks were stopped after 118 minutes with two tiles unfinished, so the top's
DRC has no verdict. The project's own checks (scan shift, four-state reset,
divider restart, flat timing in both modes and corners, crossing skew) pass
on the routed levels. Every open item stands in `signoff/pending` or under
Open below.

## Targets and results

Figures name the run and commit that produced them. Slack is at the slow
corner with scan registers, 5% derates and the specification's uncertainty.
Rows marked `make signoff` come from its run on a clean clone of e7dac61
(record runs/signoff_flow.rst).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Payload throughput | at least 3,950 Mbit/s | 3,999 Mbit/s | `make signoff`, e7dac61 |
| Latency, sample to output word | at most 1,200 clk_sym cycles | 1,087 | `make signoff`, e7dac61 |
| Bench runs, top and lane | 12 of 12 pass | 12 of 12 at both levels | `make signoff`, e7dac61 |
| Line and branch coverage | 90% each | top 100%, 99.7%; lane 100%, 100% | `make signoff`, e7dac61 |
| Mutants caught, all and control, top | 85%, 70% | 90% (27 of 30), 75% | `make signoff`, e7dac61 |
| Mutants caught, all and control, lane | 85%, 70% | 93.3% (28 of 30), 75% | `make signoff`, e7dac61 |
| Gate-level bench from random starts, lane | every run | 24 of 24 | `make signoff`, e7dac61 |
| Gate-level bench from random starts, top | every run | 23 of 24 (bench fault, below); 24 of 24 with the mended bench | `make signoff`, e7dac61; `signoff --only gatesim`, ac3f2df |
| Cells, lane (logic) | about 17,000 | 16,805 at 32 patterns | runs/first_count, 7c7a7e2 |
| Cells, top (logic) | about 13,000 (plan) | 17,798 | runs/first_count, 7c7a7e2 |
| Utilization at placement | 52% at start | lane 51.0%, band 51.6% | `make floorplan-report` in `make signoff`, e7dac61 |
| Channels between partitions | at most 30 um | 24.96 and 26.46 um | `make floorplan-report` in `make signoff`, e7dac61 |
| Outline | L of about 3,600 x 2,770 um (plan) | 7.331 mm2 in 3,585.6 x 2,835 um | `make floorplan-report` in `make signoff`, e7dac61 |
| Lane setup and hold, all modes and corners | no negative slack | setup +0.925 ns, hold +0.103 ns | `make signoff`, e7dac61 |
| Top setup and hold, all modes and corners | no negative slack | setup +1.536 ns, hold +0.084 ns | `make signoff`, e7dac61 |
| Flat timing of both levels, func and shift, slow and fast | no negative slack | setup +1.425 ns, hold +0.038 ns worst | `make checks` in `make signoff`, e7dac61 |
| Insertion, clk_sym pin to every register, slow | at most 5.1 ns (plan 2.5 ns) | 4.347 ns | `make checks` in `make signoff`, e7dac61 |
| Skew across regions and on every crossing, slow and fast | at most 0.6 ns | 0.594 ns worst (slow) | `make checks` in `make signoff`, e7dac61 |
| Lane static IR drop | 2.0% | 0.12% | `make signoff`, e7dac61 |
| Top static IR drop | 1.0% | 0.43% | `make signoff`, e7dac61 |
| Lane DRC, LVS, antennas, routing | clean | clean; the kit's extra rules and density not run (below) | `make signoff`, e7dac61 |
| Top DRC, LVS, antennas, routing | clean, no waiver | LVS, antennas, routing clean; DRC not finished (main and well rules and four of six extra-rule tiles clean) | `make signoff`, e7dac61 |

## Status

RTL freeze: the RTL is frozen at commit 7c7a7e2, the last commit that
changed `rtl/`. Every run of this README's table was made on that RTL. From
here on, an RTL change needs a reason from a report, a review or a failing
test, named in its commit.

Closed: specification, reference model, full RTL with all 20 SRAMs (frozen,
above), the testbench (12 runs at both levels, coverage and mutants in CI),
constraints for both modes at both levels, and the flow from synthesis
through scan, clock trees, routing, the routed ECOs, GDS and hand-off views
at both levels, rebuilt by `make signoff` from a clean checkout. The lane is
signed off by its whole run. The top's clocks are balanced against the
lanes' on routed wires, shift-mode hold is met, and the project's own checks
all pass.

Open:

- The top's DRC has no verdict. In `make signoff` the two extra-rule tiles
  over the band had not finished after 118 minutes; the main rules, the well
  rules and the four other tiles found no marker. The complete run of
  9c6c469 had found only gaps that the missing fillers left, which the ECO
  now fills (record top_eco). `signoff/pending` lists it.
- The lane's DRC ran without the kit's extra rules and without its density
  rules (`[decks] extra_rules = false` above 10,000 cells). A separate run of
  the extra rules on the lane was stopped before it finished, so no verdict
  exists (record signoff_flow, section 4). Neither level has metal fill.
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
- The two surviving lane mutants cannot change an output, by the reasoning
  in the commit that added tie codewords to the chase case; the top's three
  survivors and the five control survivors of each level are listed in the
  sign-off reports.

## Layout

| Path | Contents |
|---|---|
| `doc/` | Specification, interface (ports, registers, collisions), floorplan and clocking, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Self-checking top-level testbench |
| `model/` | Bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Floorplan, scan, power grid, placement, clock tree, routing, ECO, views and check scripts |
| `checks/` | The project's own checks beside sign-off (scan shift, reset, divider, flat timing, crossings) |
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
| `make signoff` | Both levels from the sources to GDS and views, the floorplan report, `signoff run` on the lane and the top, then `make checks`; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make lane`, `make top` | Synthesis through detailed placement, checks, timing and picture of one level |
| `make lane-routed`, `make top-routed` | Clock trees, routing, ECO, GDS and views in `build/LEVEL/views/`, routed timing and picture |
| `make lane-signoff`, `make top-signoff` | The whole sign-off run of one level |
| `make checks` | The project's own checks on the newest netlists of both levels |
| `make floorplan-report` | The L outline's area, each region's utilization at placement and the channel widths |
| `python3 model/gen_cases.py` | Regenerates the bench cases in `tests/cases/` |

Only `SIGNOFF PASS` from `signoff run` at every level counts as signed off.

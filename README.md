# Dolomite-FDEC

Dolomite-FDEC is the PAM-16 frame decoder of an HDBaseT extender receiver, in
IHP SG13G2 at 133.3 MHz. Four lanes of equalized samples are sliced,
deinterleaved and corrected by Chase decoders of the extended Hamming (64,57)
code, then merged, descrambled, framed and turned into packets on a 128-bit
valid/ready bus at 4.0 Gbit/s. Registers are reached in-band. The block is
one top level, `fdec`, with four instances of the hardened lane partition
`fdec_lane` and 20 two-port SRAMs.

![Placed top level: the L outline with the top band, lanes 2, 0 and 1 in a row and lane 3 under lane 2](doc/img/fdec_placed.png)

The design is **not signed off**. The lane partition is routed to GDS, and
its whole sign-off run ends OPEN with 28 checks passing and only the bench's
mutant score open. The top level has its clock trees, but its global route
still overflows at the inner corner of the L, so it has no GDS and no sign-off
run yet.

## Targets and results

Figures name the run and commit that produced them. Slack is at the slow
corner with scan registers, 5% derates and the specification's uncertainty,
on placed databases with ideal clocks.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Payload throughput | at least 3,950 Mbit/s | 3,999 Mbit/s | bench workload, RESULTCOMMIT |
| Latency, sample to output word | at most 1,200 clk_sym cycles | 1,087 | bench workload, RESULTCOMMIT |
| Bench runs | 11 of 11 pass | 11 of 11 | `signoff --only bench`, RESULTCOMMIT |
| Mutants caught, all and control | 85%, 70% | MUTANTS | `signoff --only mutants`, RESULTCOMMIT |
| Line and branch coverage | 90% each | COVERAGE | `signoff --only coverage`, RESULTCOMMIT |
| Cells, lane (logic) | about 17,000 | 16,805 at 32 patterns | runs/first_count, 7c7a7e2 |
| Cells, top (logic) | about 13,000 (plan) | 17,798 | runs/first_count, 7c7a7e2 |
| Placed WNS clk_sym, lane and top | within 5% (-0.375 ns) | +0.894, +0.828 ns | runs/first_placement, b9cdb51 |
| Placed WNS clk_dec, lane and top | within 5% (-0.75 ns) | +1.701, +2.628 ns | runs/first_placement, b9cdb51 |
| Placed WNS clk_pkt, top | within 5% (-1.5 ns) | +5.926 ns | runs/first_placement, b9cdb51 |
| Start utilization | 52% | lane 47.9%, band 52% | runs/first_placement, b9cdb51 |
| Channels between partitions | at most 30 um | 24.96 and 26.46 um | runs/first_placement, b9cdb51 |
| Lane setup and hold, all modes and corners | no negative slack | setup +0.925 ns, hold +0.103 ns | runs/lane_route, 62d651e |
| Lane insertion, clk_sym and clk_dec, slow | lane budget 1.2 ns | 1.126, 1.050 ns | runs/lane_route, 62d651e |
| Lane clock spread, slow | part of 0.6 ns skew | 0.090, 0.102 ns | runs/lane_route, 62d651e |
| Lane DRC, LVS, antennas, routing | clean | clean (kit's extra and density rules not run) | runs/lane_route, 62d651e |
| Lane static IR drop | 2.0% | 0.12% | runs/lane_route, 62d651e |
| Top insertion from clk_sym pin, slow | at most 5.1 ns | about 3.9 ns, wires estimated | runs/top_clock_tree, 62d651e |
| Top setup, hold, skew, IR, DRC, LVS | as the lane | open | top not routed |

## Status

Closed: specification, reference model, full RTL with all 20 SRAMs, the
top-level testbench, constraints for both modes at both levels, the flow
through detailed placement with scan chains stitched at both levels, and the
lane's clock trees, routing, GDS, hand-off views and whole sign-off run (all
checks but mutants). The placed lane netlist is proved equal to the RTL, and
`signoff run --early` passes at both levels. The project's own checks
(`make checks`: scan shift through every chain, four-state reset, divider
restart, flat timing, crossing latencies) run on the routed lane and the
placed or clock-treed top.

Open: the bench's mutant score at both levels, the top's routing, GDS and
views, the top's whole sign-off run, and the flat timing and crossing report
on a routed top (on the top with estimated clock-tree wires, six crossings
exceeded 0.6 ns at the slow corner, up to 0.74 ns; record top_clock_tree and
`checks/README.rst`). Every miss of a sign-off check is listed in
`signoff/pending` with its figure.

## Layout

| Path | Contents |
|---|---|
| `doc/` | Specification, interface (ports, registers, collisions), floorplan and clocking, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Self-checking top-level testbench |
| `model/` | Bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Floorplan, scan, power grid, placement, clock tree, routing, views and check scripts |
| `checks/` | The project's own checks beside sign-off (scan shift, reset, divider, flat timing, crossings) |
| `tools/` | Everything that names a tool: commands, synthesis script, versions, log excerpts (see `tools/README.rst`) |
| `signoff/` | Sign-off configuration of each level and the pending list |
| `runs/` | Table of runs and a record of each run that decided something |

## Use

The project needs the machine's EDA tools (synthesis, place and route,
simulation, equivalence, OpenROAD, Verilator) and the sign-off command
`signoff`; `tools/README.rst` names them and the step each runs. Python 3 with
its standard library runs the model.

| Command | What it does |
|---|---|
| `make ci` | The test command: model check, bench, mutants, the lane's flow through placement with its checks, equivalence and early sign-off of both levels |
| `make lane`, `make top` | Synthesis through detailed placement, checks, timing and picture of one level |
| `make lane-routed`, `make lane-signoff` | The lane's clock trees, routing, GDS and views in `build/lane/views/`, and its whole sign-off run |
| `make checks` | The project's own checks on the newest netlists of both levels |
| `python3 model/gen_cases.py` | Regenerates the bench cases in `tests/cases/` |
| `signoff run signoff/fdec_lane.toml` | Sign-off of the lane; then `signoff/fdec.toml` for the top |

Only `SIGNOFF PASS` from `signoff run` at every level counts as signed off.

# Dolomite-FDEC

Dolomite-FDEC is the PAM-16 frame decoder of an HDBaseT extender receiver, in
IHP SG13G2 at 133.3 MHz. Four lanes of equalized samples are sliced,
deinterleaved and corrected by Chase decoders of the extended Hamming (64,57)
code, then merged, descrambled, framed and turned into packets on a 128-bit
valid/ready bus at 4.0 Gbit/s. Registers are reached in-band. The block is
one top level, `fdec`, with four instances of the hardened lane partition
`fdec_lane` and 20 two-port SRAMs.

![Routed top level: the L outline with the top band, lanes 2, 0 and 1 in a row and lane 3 under lane 2](doc/img/fdec_routed.png)

The design is **not signed off**. Both levels are routed to GDS. The lane's
whole sign-off run ends OPEN with 28 checks passing and only the bench's
mutant score open. The top's first whole run was stopped in its DRC decks,
and had failed shift-mode hold and one port buffer by then. Flat timing of
the routed hierarchy and the crossing report fail at the slow corner. Every
miss stands in `signoff/pending` with its figure.

## Targets and results

Figures name the run and commit that produced them. Slack is at the slow
corner with scan registers, 5% derates and the specification's uncertainty,
on placed databases with ideal clocks.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Payload throughput | at least 3,950 Mbit/s | 3,999 Mbit/s | bench workload, 8bb413a |
| Latency, sample to output word | at most 1,200 clk_sym cycles | 1,087 | bench workload, 8bb413a |
| Bench runs | 11 of 11 pass | 11 of 11 | `signoff --only bench`, 8bb413a |
| Mutants caught, all and control, top | 85%, 70% | 86.7%, 75% | `signoff --only mutants`, 2d317fd |
| Mutants caught, all and control, lane | 85%, 70% | 83.3% (open), 75% | `signoff --only mutants`, 8bb413a |
| Line and branch coverage | 90% each | top 100%, 99.7%; lane passes | `signoff --only coverage` on 7c7a7e2 RTL; lane run, 62d651e |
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
| Top setup and hold, func, routed | no negative slack | setup +1.721 ns, hold +0.140 ns | runs/top_route, fe62bd0 |
| Top hold, shift | no negative slack | -0.417 ns (inputs), -1.749 ns (clk_pkt_out) | runs/top_signoff.txt, fe62bd0 |
| Insertion, clk_sym pin to every register, slow | at most 5.1 ns | 4.308 ns | runs/flat_timing.txt, fe62bd0 |
| Skew on crossings, flat, slow and fast | at most 0.6 ns | 0.897 ns slow (16 misses), met fast | runs/flat_timing.txt, fe62bd0 |
| Flat timing of both levels, slow | no negative slack | setup -1.345 ns, hold -3.184 ns | runs/flat_timing.txt, fe62bd0 |
| Top routing, LVS, antennas, IR drop | clean, 1.0% | clean | runs/top_signoff.txt, fe62bd0 |
| Top DRC | clean, no waiver | not finished | runs/top_signoff.txt |

## Status

Closed: specification, reference model, full RTL with all 20 SRAMs, the
top-level testbench (12 runs, 100% line coverage), constraints for both modes
at both levels, the flow through detailed placement with scan chains
stitched, and clock trees, routing, GDS and hand-off views at both levels.
The lane's whole sign-off run passes every check but mutants. The project's
own checks (`make checks`) pass for the scan shift through every chain, the
four-state reset and the divider restart.

Open: the lane's mutant score (25 of 30, 26 needed); shift-mode hold repair
and the scan_clk port buffer at the top; the top's DRC result; flat timing of
the routed hierarchy and the crossing skew at the slow corner, which show
that the top's tree is not yet balanced against the lanes' latency (record
flat_timing.txt); the RTL freeze and `make signoff`.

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

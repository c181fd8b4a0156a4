# Encaustic-DBF

Encaustic-DBF is the VVC in-loop deblocking filter of a production decoder for
one 8K stream, 4:4:4 or 4:2:2 at 10 bits. It takes reconstructed samples and
per-4x4 coding parameters one 64x64 CTU at a time, filters every vertical and
then every horizontal edge as ITU-T H.266 section 8.8.3 specifies, and passes
the filtered samples to the SAO/ALF stage. It is one flat block, `dbf`, in
ASAP7 at 1.05 GHz (952 ps), with 22 SRAM macros, and sustains one CTU per
1,024 cycles in either format.

![Placed dbf: macros in two tiers, cells in the central channel and at the tier ends](doc/images/placed.png)

The picture is the detailed placement of the frozen RTL
(`build/flow/3_4_place_detail.odb`, run place_10), drawn by
`flow/scripts/save_image.tcl` (`make image`): the 22 macros in two tiers
facing the central channel, inputs on the west edge, outputs on the east
edge, clock, reset, register port and scan on the north edge.

The block is not signed off. The RTL and its bench are complete, every
bench run passes against the reference model, and the RTL is frozen at
synth_6 (section 10.1 of the specification gives the outline fixed from
it). On the frozen RTL the layout has reached detailed routing: the clock
tree (run cts_3) holds the registers on port paths within -39.2 to +32.5
ps of the mean arrival, with setup -41.0 ps at SS and hold -37.4 ps at FF
on placement parasitics; global routing (groute_10) left 16,603
overflowed tracks after one round (6,937 in groute_13, with the present
settings, on the clock tree cts_4); the first round of detailed routing
(route_1) ended with 91,546 violations after 87 minutes on 12
threads. No routed database has been written yet, so the GDS and the
whole sign-off run are still open (`runs/13_first_detailed_route.rst`).
What is closed and what is open is listed below, with the runs that gave
the figures.

## RTL freeze

The RTL is frozen at the netlist of synth_6 (synth_5 with the rewrites that
the four-state run needs). From then on an RTL change needs
a reason from a report, a review finding or a failing test, named in its
commit message. The outline is fixed from the frozen netlist in the flow's
setting `frozen_outline`, so that later netlists keep it.

## Targets and results

The figures come from the runs named in the last column (sign-off command
`signoff` 1.6d). The bench, coverage, mutant, four-state and size figures
come from the frozen RTL of the commit that last changed this table. The
scan flush that passed is from cts_2 on the synth_4 netlist of commit
9eb01bb. The figures of place_10, cts_3, groute_10 and
route_1 come from synth_6 with the flow of commit e9a8f6e (the early
sign-off and floorplan check of place_10 were run on that database after
commit 928a649, whose changes lie after placement); groute_12 and
the scan trace of cts_3 ran on a copy of the cts_3 database with the
settings that commit 0d46581 put into the flow. Runs are listed in
`runs/runs.csv`.

| Target | Specification | Measured | Status | Run |
|---|---|---|---|---|
| Throughput, 4:4:4 | at most 1,024 cycles per CTU | 1,024.0 | met | `signoff run --only bench`, run `workload` |
| Throughput, 4:2:2 | at most 1,024 cycles per CTU | 1,024.0 | met | same, run `throughput_422` |
| Bank access latency | at most 4 cycles | 4 | met in simulation; timing not yet run | same, run `workload` (BANK_LATENCY register) |
| Bench against the model | every run passes | 14 of 14 items | met | `signoff run --only lock,design,bench` |
| Coverage | 90% of lines and branches | pass | met | `signoff run --only coverage` |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | 26 of 30, 16 of 20 | met | `signoff run --only mutants` |
| Four-state run | no control output unknown after reset | 0 unknown over 7,893 clock edges | met on the RTL | `make four-state`, `runs/10_own_checks.rst` |
| Scan shift | every chain flushes, lengths within one flip-flop | 16 chains of 2,178 or 2,179, all pass on cts_2; on cts_3, 16 chains of 2,154 or 2,155 traced, but the netlist did not compile (delay-buffer instances named like their nets, since fixed in the clock-tree stage) | open on the frozen RTL | `make scan-flush SCAN_ODB=build/flow/4_1_cts.odb`, `runs/13_first_detailed_route.rst` |
| Constraints and taps | sdc, constrained, exceptions, taps | pass | met (early, ideal clocks) | place_10, `signoff run --early build/flow/3_4_place_detail.odb` |
| Floorplan and scan targets | utilization, keep-outs, pin sides, orientation, chains, layers, M7 tracks | every check passes (16 chains of 2,154 or 2,155 flip-flops) | met | place_10, `make check-floorplan` on the detailed placement |
| Clock 1.05 GHz at SS with OCV, placement | WNS within about 48 ps | -2.5 ps (TNS -8.6 ps), ideal clocks | met at placement | place_10, `build/flow/reports/place_detail.rpt` |
| Clock 1.05 GHz at SS with OCV, sign-off | WNS 0 after extraction | not measured; -49.2 ps (TNS -405.7 ps) after global routing, estimated parasitics | open | groute_10, `build/flow/reports/global_route.rpt` |
| Hold at FF, skew, clock slew | as the limits give | hold -37.4 ps at FF and -42.1 ps at SS after repair (11,734 hold buffers); SRAM clock lead -1.4 to 18.1 of 50 ps, SRAM clock-pin slew 60.9 to 62.6 ps at SS; port registers -39.2 to +32.5 ps from the mean arrival; with the present flow (cts_4) the lead is 24 to 60 ps at 15 macros and three are late by up to 33 ps, port registers -41.5 to +54.6 ps, hold -52.8 ps at FF | open | cts_3, `runs/12_port_register_balance.rst`; cts_4, `runs/13_first_detailed_route.rst` |
| Throughput with one chroma lane, dense 4:4:4 | at most 1,024 cycles per CTU | 2,048 per window with chroma edges on every unit row | open | `tb/unit/run_horizontal.sh`, dense window |
| Cell count | about 48,000 (ceiling 144,000 in the size check) | 147,921 (buffers and ties aside; 162,338 in all) | open | `signoff run --only size` on synth_6; `runs/07_crossbar_roles.rst` |
| Outline | 1.6 : 1, cells at 50% of the free area | 411.264 x 257.040 um, fixed at RTL freeze from synth_5 (49.8% before repair, also for synth_6) | fixed; 45.9% of the free area used after repair | place_10, `make check-floorplan` |
| Static IR drop | at most 3% per rail | not measured | open | needs the routed database |
| Vt mix | SLVT at most 35% of cells | 21.1% at synthesis | met at synthesis | `build/flow/reports/synth_units.rpt` |
| Global routing | no overflow | 16,603 overflowed tracks after one round on the clock tree, three quarters in the south tier where the line buffer's read data cross the macros on M6; with less kept back on M4 and M6 (now the flow's setting), 6,937 on the clock tree of cts_4 | open | groute_10, groute_13, `runs/13_first_detailed_route.rst` |
| DRC, LVS, antennas, GDS | clean | 91,546 router violations after the first round of detailed routing; no routed database written yet | open | route_1, `runs/13_first_detailed_route.rst` |

Every open item stands in `signoff/pending` with its reason. Mutant
survivors and other gaps of the bench are listed in `tb/README.rst`.
CI runs the model's self-checks, the unit benches, the four-state Icarus
run of the whole block, the sign-off bench with coverage and mutants, the
flow from synthesis through detailed placement,
the early sign-off on the placed database and the floorplan check. The
project's own checks of the routed layout (`make own-checks`, after the
sign-off command in `make signoff`) have been run only on the clock-tree
database, and the scan flush (`make scan-flush`) on the clock-tree database
of cts_2, as described in `runs/10_own_checks.rst`.

## Documents

- `doc/plan.rst`: the design specification (units, schedule, memories,
  clocking, reset, scan, floorplan, power grid).
- `doc/interface.rst`: ports, streams, registers and outcomes, full enough to
  verify from.
- `doc/design_review.rst`: the review findings and the test or run that covers
  each.
- `runs/`: the table of flow runs and a record of each run that decided
  something.
- `tb/README.rst`: the benches, their start states and their known gaps.

## Building and testing

The test command is

    bash .ci/run

which installs what the checks use and runs `make ci`: the model's
self-checks, the unit benches, the four-state run (`make four-state`),
`signoff run signoff/dbf.toml --only
lock,design,bench,coverage,mutants`, the flow through detailed placement
(`make place`), `signoff run signoff/dbf.toml --early` on that database and
the floorplan check (`make check-floorplan`). A clean clone with an empty
HOME ran it in 79 minutes on 8 threads.

Other targets: `make cases` regenerates `tests/cases/` from the model,
`make synth`, `make floorplan`, `make place`, `make cts`,
`make global-route`, `make route`, `make eco`, `make final` and `make gds`
run the flow stages (each stage is redone only when its
inputs' content changes; the thread count `FLOW_CORES`, default 8, counts
as an input of synthesis, and detailed routing in the route and change
stages runs on `ROUTE_CORES`, default 12), and `make signoff` builds the
layout to GDS, runs the whole sign-off with `--record` and then the
project's own checks (`make own-checks`). It takes hours and runs outside
CI. `make final gds FINAL_INPUT=build/flow/5_2_route.odb` makes the final
layout from the routed database without the change stage, and
`signoff run signoff/dbf.toml -D layout=FOLDER` judges a copy of a final
layout kept in another folder. `make image` and `make routed-image` draw
the placed and the final layout. Detailed routing of this block needs
about 45 GB of memory on 12 threads.

The project needs the machine's tools: `signoff` (the sign-off command, whose
SIGNOFF PASS is the only sign-off), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Yosys with read_slang, OpenSTA, Verilator 5, Icarus
Verilog and Python 3 with pytest. `build/` holds every result and is not
committed.

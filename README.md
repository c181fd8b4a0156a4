# Encaustic-DBF

Encaustic-DBF is the VVC in-loop deblocking filter of a production decoder for
one 8K stream, 4:4:4 or 4:2:2 at 10 bits. It takes reconstructed samples and
per-4x4 coding parameters one 64x64 CTU at a time, filters every vertical and
then every horizontal edge as ITU-T H.266 section 8.8.3 specifies, and passes
the filtered samples to the SAO/ALF stage. It is one flat block, `dbf`, in
ASAP7 at 1.05 GHz (952 ps), with 22 SRAM macros, and sustains one CTU per
1,024 cycles in either format.

![Routed dbf: macros in two tiers, cells in the central channel and at the tier ends, wires over the macros on M5 to M7](doc/images/routed.png)

The picture is the final layout of run eco_route_1 (`build/flow/6_final.odb`
made from the change stage's routed database), drawn by
`flow/scripts/save_image.tcl` (`make routed-image`): the 22 macros in two
tiers facing the central channel, inputs on the west edge, outputs on the
east edge, clock, reset, register port and scan on the north edge. The
detailed placement is in `doc/images/placed.png` (run place_17, on the
revised floorplan), and its global-route congestion map in
`doc/images/congestion.png`.

The block is not signed off. The RTL and its bench are complete, every
bench run passes against the reference model, and the RTL is frozen at
synth_6 (section 10.1 of the specification gives the outline fixed from
it). The frozen RTL has been taken to GDS twice. The first layout (route_2)
had one round of detailed routing and no repair after it, and a whole
sign-off run (signoff_2) judged it (`runs/14_routed_layout.rst`). The
change stage then repaired slew, setup and hold on that routed database
and routed every net again in one round (eco_route_1,
`runs/15_change_stage.rst`): setup at SS went from -182.3 to -155.3 ps (TNS
-11.5 to -2.1 ns) and hold from -63.8 to -16.3 ps in the flow's own
extraction, while the router left 93,225 violations. Routing quality is
the main open item. About a fifth of the router-check violations of
signoff_2 lie against the supply nets, most of them on M6 over the SRAM
tiers, where the grid's via stacks to the M9 straps block tracks, and the
global route that detailed routing starts from still overflows. What is
closed and what is open is listed below, with the runs that gave the
figures.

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
figures of place_10 come from synth_6 with the flow of commit e9a8f6e (the
early sign-off and floorplan check were run on that database after commit
928a649, whose changes lie after placement). Those of route_2 and the
whole sign-off run signoff_2 on it come from the flow of commit 98582e4,
with the clock tree cts_4 and the global route groute_13 of commit bb139a1.
The change stage's figures (eco_8, eco_route_1) come from the flow of
commit d79f757 on route_2's database. The sign-off run on its final layout
(signoff_eco) was made in three parts with `--only`, so it is no whole run
and recorded nothing in `runs/signoff.csv`. The own checks on that layout
ran with the scripts of commit d79f757. Runs are listed in
`runs/runs.csv`.

| Target | Specification | Measured | Status | Run |
|---|---|---|---|---|
| Throughput, 4:4:4 | at most 1,024 cycles per CTU | 1,024.0 | met | `signoff run --only bench`, run `workload` |
| Throughput, 4:2:2 | at most 1,024 cycles per CTU | 1,024.0 | met | same, run `throughput_422` |
| Bank access latency | at most 4 cycles | 4 in simulation; in eco_route_1 every access stage meets setup and hold at SS, TT and FF (worst +3.9 ps, stage 2 hold at FF) | met | same, run `workload` (BANK_LATENCY register); eco_route_1, `scripts/check_bank_paths.tcl` |
| Bench against the model | every run passes | 15 of 15 items | met | `signoff run --only lock,design,bench` |
| Coverage | 90% of lines and branches | pass | met | `signoff run --only coverage` |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | 29 of 30, 18 of 20 | met | `signoff run --only mutants` |
| Four-state run | no control output unknown after reset | 0 unknown over 7,893 clock edges | met on the RTL | `make four-state`, `runs/10_own_checks.rst` |
| Scan shift | every chain flushes, lengths within one flip-flop | 16 chains of 2,154 or 2,155 flip-flops, all pass | met | eco_route_1, `make scan-flush SCAN_ODB=build/flow/6_final.odb` |
| Constraints and taps | sdc, constrained, exceptions, taps | pass | met (early, ideal clocks) | place_10, `signoff run --early build/flow/3_4_place_detail.odb` |
| Floorplan and scan targets | utilization, keep-outs, pin sides, orientation, chains, layers, M7 tracks | every check passes (16 chains of 2,154 or 2,155 flip-flops) | met | place_10, `make check-floorplan` on the detailed placement |
| Clock 1.05 GHz at SS with OCV, placement | WNS within about 48 ps | -2.5 ps (TNS -8.6 ps), ideal clocks | met at placement | place_10, `build/flow/reports/place_detail.rpt` |
| Clock 1.05 GHz at SS with OCV, sign-off | WNS 0 after extraction | -157.8 ps (105 endpoints, TNS -2.17 ns) after the change stage, worst on the register port's inputs through hold buffers on long wires; -182.3 ps (TNS -11.52 ns) before it | open | signoff_eco (`--only`), `runs/15_change_stage.rst`; signoff_2 |
| Hold, port skew, clock slew | as the limits give | hold -11.5 ps at SS, -13.9 ps at TT, -16.3 ps at FF on 4 to 10 endpoints (-61.7 ps before the change stage); port registers up to 62.0 ps from the mean arrival at SS (limit 47.6 ps) and flip-flop clock-pin slew 129.2 ps at TT at 204 pins (limit 60 ps) in signoff_2; bank SRAM clock lead -2.8 to 60.3 ps at SS | open | signoff_eco, signoff_2; eco_route_1, `scripts/check_clocks.tcl` |
| Throughput with one chroma lane, dense 4:4:4 | at most 1,024 cycles per CTU | 1,024 per full window with an edge on every unit row and with dual-tree chroma (2,048 before the merged schedule) | met in the unit bench | `tb/unit/run_horizontal.sh`, cases dense_444 and dual_tree_444 |
| Cell count | about 48,000 (ceiling 144,000 in the size check) | 147,921 (buffers and ties aside; 162,338 in all) | open | `signoff run --only size` on synth_6; `runs/07_crossbar_roles.rst` |
| Outline | 1.6 : 1, cells at 50% of the free area | 411.264 x 257.040 um, fixed at RTL freeze from synth_5 (49.8% before repair, also for synth_6); 53.0% of the free area in the final layout (52.4% in route_2) | open | eco_route_1, `scripts/check_layout.tcl` |
| Static IR drop | at most 3% per rail | VSS 3.47% (24.3 mV at an SRAM clock buffer), VDD within the limit | open | signoff_2 |
| Vt mix | SLVT at most 35% of cells | 18.2% of cells in the final layout | met | eco_route_1, `scripts/check_layout.tcl` |
| Global routing | no overflow | 6,937 overflowed tracks after one round on the clock tree of cts_4 | open | groute_13, `runs/13_first_detailed_route.rst` |
| DRC, LVS, antennas, GDS | clean | GDS streamed, and the kit has no antenna rules; 93,225 router violations after one round of detailed routing, 4,899 LVS shorts; DRC markers in 15 of the deck's 18 items in signoff_2 | open | eco_route_1, signoff_eco; signoff_2 |
| Electrical limits | slew and capacitance limits | 31 pins over the slew limit at SS (register-port hold buffers, worst 0.456 ns against 0.32 ns) and 2 at TT and FF (SRAM clock buffer inputs, 0.341 ns); capacitance within its limits; 30,227 pins over at SS before the change stage | open | signoff_eco; signoff_2 |
| Power | no limit | 182.8 mW at the sign-off run's default corner, from a zero-delay activity run | figure only | signoff_2 |
| Netlist against synthesis and RTL | equiv, gatesim, rtl | the final netlist of eco_route_1 equals the synthesis netlist and passes every gate-level run; against the RTL (signoff_2) 15 registers differ, 5,890 are unmatched and 218 undecided, all traced to registers that synthesis merged (`runs/16_rtl_check_analysis.rst`) | open (rtl) | signoff_eco; signoff_2 |

Every open item stands in `signoff/pending` with its reason. Mutant
survivors and other gaps of the bench are listed in `tb/README.rst`.
CI runs the model's self-checks, the unit benches, the four-state Icarus
run of the whole block, the sign-off bench with coverage and mutants, the
flow from synthesis through detailed placement, the early sign-off on the
placed database and the floorplan check. The project's own checks of the
routed layout (`make own-checks`, after the sign-off command in `make
signoff`) ran on the final layout of eco_route_1, the timing ones from
the parasitics of signoff_eco: the scan flush and the bank-path check pass
at every corner, the layout check fails on utilization (53.0%), and the
clock and bank-route reports give figures (`runs/15_change_stage.rst`).
The crossbar-to-bank wiring of route_2 is tabled in section 10.5 of
`doc/plan.rst`.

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
run the flow stages. `make eco` runs the change stage's repair and then
its routing, as two stages with a database each. Each stage is redone only
when its inputs' content changes; the thread count `FLOW_CORES`, default 8, counts
as an input of synthesis, and the routing and change stages run on
`ROUTE_CORES`, default 12. `make signoff` builds the
layout to GDS, writes its hand-off views, runs the whole sign-off with
`--record` and then the project's own checks (`make own-checks`). It takes hours and runs outside
CI. `make final gds FINAL_INPUT=build/flow/5_2_route.odb` makes the final
layout from the routed database without the change stage, and
`signoff run signoff/dbf.toml -D layout=FOLDER` judges a copy of a final
layout kept in another folder. `make image` and `make routed-image` draw
the placed and the final layout. `make views` writes the GDS, LEF
abstract, Liberty models at SS and FF, netlist, SPEF and SDC of the final
layout into `build/flow/views`, and `views/` holds the LEF and Liberty
models of eco_route_1 that the sign-off compares with them
(`doc/integration.rst`). Detailed routing of this block needs
about 45 GB of memory on 12 threads.

The project needs the machine's tools: `signoff` (the sign-off command, whose
SIGNOFF PASS is the only sign-off), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Yosys with read_slang, OpenSTA, Verilator 5, Icarus
Verilog and Python 3 with pytest. `build/` holds every result and is not
committed.

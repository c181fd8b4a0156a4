# Encaustic-DBF

Encaustic-DBF is the VVC in-loop deblocking filter of a production decoder for
one 8K stream, 4:4:4 or 4:2:2 at 10 bits. It takes reconstructed samples and
per-4x4 coding parameters one 64x64 CTU at a time, filters every vertical and
then every horizontal edge as ITU-T H.266 section 8.8.3 specifies, and passes
the filtered samples to the SAO/ALF stage. It is one flat block, `dbf`, in
ASAP7 at 1.05 GHz (952 ps), with 22 SRAM macros. In pictures 96 samples
wide or wider it sustains one CTU per 1,024 cycles in either format, with
one chroma lane per pass. At the output, pictures one CTU wide take 1,024
to 1,332 cycles per CTU depending on content, 1,332 with every edge
filtered, and pictures 72 to 88 samples wide take about 1,066 to 1,400
cycles per 1,024 input beats (design specification, section 5).

![Placed dbf: parameter macros, banks and line-buffer macros from west to east in both tiers, the crossbar between the banks, the register port above the west tier end](doc/images/placed.png)

The picture is the detailed placement of the current RTL (run place_40,
synth_13, drawn as `make image` draws it), made by commit 5b11f67. Each
tier holds, from west to east, the two parameter macros, the four working-store
banks and the five line-buffer macros, so no line-buffer bus crosses the
banks. The line-buffer macros are mirrored so that their read-data pins
face the central channel, and the fifth of each tier faces west into a
channel of its own. Inputs are on the west edge, outputs on the east edge,
and clk, rst_n, the register port and scan_en on the north edge above the
west tier end. The global-route congestion map in
`doc/images/congestion.png` is of place_36, synth_10's placement on the
grid before its east rails were all fed (run groute_45). The routed
database of eco_route_3, made by the change stage that the flow no longer
runs by default, is drawn in `doc/images/routed.png` by
`flow/scripts/save_image.tcl`.

## Status

The block is not signed off, and no final layout of the current flow
exists. What holds today:

- RTL. The current RTL (synth_13, the RTL of commit 5b11f67) holds the
  mends of the two serious faults found after the first layouts: a host
  that sends a CTU's parameters before its samples no longer hangs the
  parameter port, and a CTU-row chroma edge in a picture two CTUs wide no
  longer reads a line-buffer word before it is written (design review
  record, findings P1 and W1; bench run parameters_first and the cases
  two_wide_444 and two_wide_422). The RTL and the bench pass CI.
- Placement, clock tree and global route. Rebuilt from synthesis by the
  flow of commit 8565c04, the detailed placement (place_44) ends at
  +0.1 ps of setup, with 30,708.3 um2 of cells and utilization 52.8% of
  the free area against 50%, since the outline was locked before the
  horizontal pass grew. The tree (cts_41) ends at -1.3 ps of setup and
  +3.0 ps of hold. The signal nets route globally without overflow around
  the clock's detailed wires (groute_61), and the repair on those routes
  ends at -13.5 ps of setup (TNS -116.2 ps) and +5.1 ps of hold on the
  routes' estimate (groute_62).
- Routing. The routing stage of this flow has not finished: route_8 left
  125,024 and then 29,128 router violations in its first two rounds and
  was ended unfinished in its third (run record of the repair before
  routing).
- Last finished layouts. The last final layout of the current RTL is
  final_4 (RTL of 5b11f67, flow of 34e3990, made final from the routed
  database without the change stage): it holds both mends, has 686
  router violations and one LVS short (u_xbar/_08799_ to u_xbar/_08863_),
  and has had no whole sign-off run. The last layout with a whole
  sign-off run is eco_route_1 (signoff_eco, commit d79f757), on the first
  floorplan, whose RTL predates both mends. The LEF and Liberty views
  under `views/` and the layout figures of the integration notes come
  from eco_route_1, so the sign-off command's rebuilt check fails on
  them against the views of any final layout of the current flow.
- Outline. The sign-off command judges the die-aspect goal: 411.264 x
  257.040 um, width over height 1.6 against 1.5995 to 1.6005 (run
  so_outline_2 on place_45). The outline item of the floorplan check
  (`make check-floorplan`, in CI) and of the layout check (`make
  own-checks`) judges the same bounds, read from the locked limits.
- Open: setup and hold on the extracted routes, the clock spread (60 ps
  at SS), router, DRC and LVS cleanliness, the static drop at SS on a
  routed layout, the electrical limits, utilization, views rebuilt from a
  final layout of the current flow, and every check of a whole sign-off
  run on the current RTL. Each is listed in
  `signoff/pending` with its figure and cause.

The flow routes the clock before the signal nets. The global-route stage
routes the clock nets alone, globally and in detail, and the signal nets
globally around their wires. The repair stage, in a process of its own,
repairs slew, capacitance and setup on those routes with every cell on a
clock net in place (a resized one is legalized), buffers the ports,
repairs the scan-enable tree's slew and repairs hold, and then removes
the clock's detailed wires, so that the routing stage routes every net
from its global route. The threshold-swap stage repairs setup on the
routed database by giving cells on failing paths a faster flavour in
place, which moves no wire, and the final stage fills and writes the
layout. The clock trunk and spines take double spacing at the layers'
own width. The change stage, which repairs on the routed database and
routes again (`flow/scripts/eco.tcl`, `flow/scripts/eco_route.tcl`), is
no longer on the path to the final layout; `make eco` runs it at commit
8565c04 and later, and `VT_INPUT` and `VT_SPEF` put its result in front
of the threshold swaps.

## RTL freeze

The RTL was frozen at synth_6, and the outline was fixed from it in the
flow's setting `frozen_outline`, which the locked limits now hold. Each
change since then names its reason (a review finding, a report or a failing
test) in its commit message. The current RTL synthesizes as synth_13.

## Targets and results

The figures come from the runs and commits named in the last two columns
(sign-off command `signoff` 1.6d). Routed figures of the current RTL come
from route_4 and final_4 (flow of 34e3990) and from eco_route_3 (the
change stage of 1f7ea85); figures of eco_route_1, signoff_eco and
signoff_2 are of the first floorplan and the RTL before both mends, and
the rows say so.

| Target | Specification | Measured | Status | Run | Commit |
|---|---|---|---|---|---|
| Throughput, 4:4:4 | at most 1,024 cycles per CTU | 1,024 in pictures 96 samples wide or wider (design specification, section 5) | met | bench run `workload`, bench run bench_s17 (`signoff run --only lock,design,bench,coverage,mutants`) | 5b11f67 |
| Throughput, 4:2:2 | at most 1,024 cycles per CTU | 1,024 | met | bench run `throughput_422`, bench run bench_s17 (`signoff run --only lock,design,bench,coverage,mutants`) | 5b11f67 |
| Throughput with one chroma lane, dense 4:4:4 | at most 1,024 cycles per CTU | 1,024 (2,023 before the merged schedule) | met | bench run `dense`, bench run bench_s17 (`signoff run --only lock,design,bench,coverage,mutants`); unit cases dense_444 and dual_tree_444 | 5b11f67 |
| Bank access latency in simulation | at most 4 cycles | 4, read from BANK_LATENCY after each case and checked on every read | met | bench runs `workload` and `latency`, bench run bench_s17 (`signoff run --only lock,design,bench,coverage,mutants`) | 5b11f67 |
| Bank access latency in timing | 4 stages meet setup and hold at every corner | every stage passes at SS, TT and FF (worst +3.9 ps, stage 2 hold at FF) | met on eco_route_1 only (first floorplan) | eco_route_1, `scripts/check_bank_paths.tcl` | 900cfae |
| Bench against the model | every run passes | 15 of 15 items, the parameters_first run and the two_wide cases among them | met | bench run bench_s17 (`signoff run --only lock,design,bench,coverage,mutants`) | 5b11f67 |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.6% of branches | met | bench run bench_s17 (`signoff run --only lock,design,bench,coverage,mutants`) | 5b11f67 |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | 30 of 30, 18 of 20 (`tb/README.rst` shows that the two left change no output) | met | bench run bench_s17 (`signoff run --only lock,design,bench,coverage,mutants`) | 5b11f67 |
| Four-state run | no control output unknown after reset | 0 unknown over 7,725 clock edges | met | `make four-state` on the current RTL | 5b11f67 |
| Cell count | at most 1.5 times the planned 300,000 | 173,017 counted (189,278 in all, 40,468 registers) | met | `signoff run --only size` on synth_13 (run size_6) | 5b11f67 |
| Constraints and taps | sdc, constrained, exceptions, taps | placement, exceptions, constrained and sdc pass | met (early, ideal clocks) | place_40, `signoff run --early` (run early_32) | 5b11f67 |
| Floorplan and scan targets | keep-outs, pin sides and order, orientation, chains, layers, M7 tracks | every item passes | met | place_40, the floorplan check (run check_25) | 5b11f67 |
| Utilization | 50% of the free area | 52.8% of 58,211 um2 at placement | open | place_40, the floorplan check (run check_25); place_44 has the same cells | 5b11f67 |
| Outline | 411.264 x 257.040 um, width over height 1.5995 to 1.6005 | 411.264 x 257.040 um, 1.6 | met | place_45, `signoff run --only bench,placement,goals` (run so_outline_2); the floorplan check (run check_26) | 70a363d |
| Clock 1.05 GHz at SS with OCV, placement | WNS within about 48 ps, ideal clocks | +0.1 ps (TNS 0) | met at placement | place_44, `build/flow/reports/place_detail.rpt` | 1a0e5e6 |
| Global routing | no overflow | none (2,859,107 um); after the repair, setup -13.5 ps and hold +5.1 ps on the routes' estimate | met | groute_61 on cts_41; groute_62 | 1a0e5e6; 8565c04 |
| Static IR drop | at most 3% per rail, at SS (18.9 mV) | estimate 14.8 mV (2.35%) on VDD and 14.9 mV (2.36%) on VSS on the clock tree at 0.63 V, 0.25 toggles per cycle with the macros' Liberty power added; no routed layout of the current RTL judged | met in the estimate, open at sign-off | ir_41 on cts_37, `make ir-estimate` | 5b11f67 |
| Clock skew | under 60 ps between any two registers at SS | routed and extracted: register clock arrivals 585.4 to 678.8 ps at SS, 93.4 ps of spread (eco_route_3, clocks_4); clock wires alone extracted: flip-flops 523.5 to 602.7 ps (79.2 ps); placement estimate 42.9 ps at SS | open | clocks_4; groute_59; cts_37 (clocks_2) | 1f7ea85; f98cdc7; 5b11f67 |
| Clock slew | at most 60 ps at register clock pins at TT | worst tree pin 51.3 ps at TT (65.5 ps at SS) in the placement estimate; up to 86.7 ps at SS routed (clocks_4) | met in the placement estimate, open routed | cts_37, `scripts/check_clocks.tcl` (clocks_2); clocks_4 | 5b11f67; 1f7ea85 |
| Port-register skew | within 47.6 ps of the mean arrival | -43.1 to +37.6 ps at SS routed (clocks_4); -14.1 to +22.5 ps over SS, TT and FF in the placement estimate | met on eco_route_3 and in the estimate | clocks_4; cts_37 (clocks_2) | 1f7ea85; 5b11f67 |
| Hold repair | hundreds of cells | 4,624 delay cells in the tree stage and 291 in the repair at global route | open | cts_41; groute_62 | 1a0e5e6; 8565c04 |
| Clock 1.05 GHz at SS with OCV, sign-off | WNS 0 after extraction | -101.3 ps (401 endpoints) on final_4 (`signoff run --only parasitics,slack,clocks,electrical`, so_route4_timing); -172.0 ps (TNS -3.60 ns) in the flow's own timing on eco_route_3; first floorplan: -157.8 ps (signoff_eco) | open | so_route4_timing; eco_route_3; signoff_eco | 34e3990; 1f7ea85; d79f757 |
| Hold at SS, TT and FF | no negative slack | -49.1, -54.0 and -59.3 ps at SS, TT and FF on final_4 (so_route4_timing), behind clock nets that global routing detoured; +1.4 ps in the flow's own timing on eco_route_3 | open | so_route4_timing; eco_route_3 | 34e3990; 1f7ea85 |
| DRC, LVS, router check | clean | final_4: 686 router violations, 1 LVS short (u_xbar/_08799_ to u_xbar/_08863_, so_route4_phys), DRC not run; eco_route_3: 1 router violation, no final layout | open | route_4, so_route4_phys; eco_route_3 | 34e3990; 1f7ea85 |
| Electrical limits | slew and capacitance limits | final_4: 33,518 pins over the slew limit at SS, worst 2.208 ns on the scan-enable trunk, and 8 ports that meet logic with no buffer; the flow now repairs both before routing (groute_62), on no routed layout yet | open | so_route4_timing; groute_62 | 34e3990; 8565c04 |
| Vt mix | SLVT at most 35% of cells | 21.8% of the 214,024 core cells in groute_62 | met before routing | vtmix_1 on groute_62 | 8565c04 |
| Power | no limit | 182.8 mW at the default corner, first floorplan | figure only | signoff_2 | 95a8d88 |
| Netlist against the RTL | rtl check passes | every compare item passes with the detailed placement standing in for the final layout (191 of 125,878 compare points rest on 20,000 random cycles); no final layout of the current flow | open until the final layout | rtl_6 on place_40 (`signoff run --only rtl -D layout=FOLDER`) | 5b11f67 |

Every open item stands in `signoff/pending` with its figure and cause.
Mutant survivors and other gaps of the bench are listed in
`tb/README.rst`.

## Documents

- `doc/plan.rst`: the design specification (units, schedule, memories,
  clocking, reset, scan, floorplan, power grid).
- `doc/interface.rst`: ports, streams, registers and outcomes, full enough to
  verify from.
- `doc/design_review.rst`: the review findings and the test or run that covers
  each.
- `doc/integration.rst`: what chip integration needs to place and connect the
  block, and the hand-off views.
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
the floorplan check (`make check-floorplan`). A miss of the floorplan check
that stands in `signoff/pending` under `check_floorplan/ITEM` leaves that
check open rather than failed. A clean clone with an empty HOME passed it
in 45 minutes on commit 0c57ad4 (run ci_0c57ad4), against the 20 minutes
that the requirements aim at, and built a detailed placement
byte-identical to the working tree's (place_45, as place_43 and place_44
on other machines).

Other targets: `make cases` regenerates `tests/cases/` from the model,
`make rates` measures the port rates of the one- and two-lane builds on
the same pictures (`tb/README.rst`, section 1.2), and `make synth`,
`make floorplan`, `make place`, `make cts`, `make global-route`,
`make route`, `make vt`, `make final` and `make gds` run the flow
stages, each with a database, redone only when its inputs' content
changes. `make global-route` runs the global route (clock nets, then
signal nets) and the repair on its routes as two stages; global routing
fails where overflow is left after its rounds, so detailed routing starts
only from a route without overflow. `make vt` runs the threshold swaps
on the routed database. `make eco` runs the change stage, which is not on
the path to the final layout: its repair and then its routing as two
stages, the routing tried again up to `ECO_ATTEMPTS` times (default 4)
when the router stops on a pin with DRT-1231. `make place-congestion` judges a placement by its global route,
and `make ir-estimate` the grid by its estimated static drop on the clock
tree's database. `make image` and `make routed-image` draw the placed and
the final layout.

Thread counts are pinned, since results can depend on them:
`FLOW_CORES`, default 8, is an input of synthesis and runs every stage up
to the repair at global route, and must not be changed on one target
alone; `ROUTE_CORES`, default 14, runs the routing, threshold-swap and
change stages. Synthesis to the end of the repair at global route took
3 h 19 min (place_44 to groute_62), and 1 h 49 min for the same stages
before the repair's new steps on a faster machine (place_43 to groute_60);
the routing stage took 3 h 17 min on 12 threads (route_6).

`make signoff` builds the layout to GDS, writes its hand-off views, runs
the whole sign-off with `--record` and then the project's own checks
(`make own-checks`). It runs outside CI; the last whole sign-off run took
3 h 30 min (signoff_2). `signoff run
signoff/dbf.toml -D layout=FOLDER` judges a copy of a final layout kept in
another folder. `make views` writes the GDS, LEF abstract, Liberty models
at SS and FF, netlist, SPEF and SDC of the final layout into
`build/flow/views`, and `views/` holds the LEF and Liberty models that the
sign-off compares with them (`doc/integration.rst`).

The project needs the machine's tools: `signoff` (the sign-off command, whose
SIGNOFF PASS is the only sign-off), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Yosys with read_slang, OpenSTA, Verilator 5, Icarus
Verilog and Python 3 with pytest. `build/` holds every result and is not
committed.

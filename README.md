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
grid before its east rails were all fed (run groute_45). The final
layout final_6, made by the flow at commit 3eb0b98, is drawn in
`doc/images/routed.png` by `make routed-image`.

## Status

The block is not signed off. Its final layout, final_6, was made by the
flow at commit 3eb0b98 from the RTL of commit 5b11f67, and its whole
sign-off run is signoff_3 (`signoff` 1.6d). That run ended SIGNOFF FAIL
only on two pending rows whose checks passed (static drop and clocks),
which are removed; drc, slack and electrical are open on their rows.

- RTL. The RTL (synth_13) holds the mends of the two serious faults
  found after the first layouts: a host that sends a CTU's parameters
  before its samples no longer hangs the parameter port, and a CTU-row
  chroma edge in a picture two CTUs wide no longer reads a line-buffer
  word before it is written (design review record, findings P1 and W1;
  bench run parameters_first and the cases two_wide_444 and
  two_wide_422). The RTL and the bench pass CI.
- Final layout. The routing stage (route_10) left no router violation
  after 20 of its 40 rounds, and the threshold swaps (vt_2) took setup
  from -88.8 to -47.2 ps on the flow's extraction. In signoff_3 the
  final netlist matches the RTL (rtl check: 125,684 of 125,878 compare
  points proved, 194 on 20,000 random cycles) and the synthesized
  netlist, the gate-level benches pass, and LVS, the routing check, the
  grid, the command's clock check, the constraints' checks and the static
  drop pass (9.44 mV on VDD and 9.48 mV on VSS against 18.9 mV), as does
  the die-aspect goal at 1.6. The hand-off views under `views/` are
  this layout's (views_1), and the rebuilt check passes.
- Open on final_6: setup at SS (-47.2 ps, 15 endpoints) and hold by
  0.5 to 6.5 ps at every corner, the clock spread (98.6 ps at SS against
  60 ps), slew on the scan-enable trunk and 1,520 other pins at SS, three
  DRC rules, utilization (58.4% of the free area against 50%) and the
  lane-to-bank wire length. Each is listed in `signoff/pending` with its
  figure and cause.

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
(sign-off command `signoff` 1.6d). Routed figures come from the final
layout final_6, made by the flow at commit 3eb0b98, from its whole
sign-off run signoff_3 (with the views and pending list committed after
that commit) and from the own checks on it (`make own-checks`, run
own_6).

| Target | Specification | Measured | Status | Run | Commit |
|---|---|---|---|---|---|
| Throughput, 4:4:4 | at most 1,024 cycles per CTU | 1,024 in pictures 96 samples wide or wider (design specification, section 5) | met | bench run `workload`, bench run bench_s17 (`signoff run --only lock,design,bench,coverage,mutants`) | 5b11f67 |
| Throughput, 4:2:2 | at most 1,024 cycles per CTU | 1,024 | met | bench run `throughput_422`, bench run bench_s17 (`signoff run --only lock,design,bench,coverage,mutants`) | 5b11f67 |
| Throughput with one chroma lane, dense 4:4:4 | at most 1,024 cycles per CTU | 1,024 (2,023 before the merged schedule) | met | bench run `dense`, bench run bench_s17 (`signoff run --only lock,design,bench,coverage,mutants`); unit cases dense_444 and dual_tree_444 | 5b11f67 |
| Bank access latency in simulation | at most 4 cycles | 4, read from BANK_LATENCY after each case and checked on every read | met | bench runs `workload` and `latency`, bench run bench_s17 (`signoff run --only lock,design,bench,coverage,mutants`) | 5b11f67 |
| Bank access latency in timing | 4 stages meet setup and hold at every corner | every stage passes at SS, TT and FF (worst +14.0 ps, stage 2 hold at FF) | met | final_6, `scripts/check_bank_paths.tcl` (own_6) | 3eb0b98 |
| Bench against the model | every run passes | 15 of 15 items, the parameters_first run and the two_wide cases among them | met | bench run bench_s17 (`signoff run --only lock,design,bench,coverage,mutants`) | 5b11f67 |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.6% of branches | met | bench run bench_s17 (`signoff run --only lock,design,bench,coverage,mutants`) | 5b11f67 |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | 30 of 30, 18 of 20 (`tb/README.rst` shows that the two left change no output) | met | bench run bench_s17 (`signoff run --only lock,design,bench,coverage,mutants`) | 5b11f67 |
| Four-state run | no control output unknown after reset | 0 unknown over 7,725 clock edges | met | `make four-state` on the current RTL | 5b11f67 |
| Cell count | at most 1.5 times the planned 300,000 | 173,017 counted (189,278 in all, 40,468 registers) | met | `signoff run --only size` on synth_13 (run size_6) | 5b11f67 |
| Constraints and taps | sdc, constrained, exceptions, taps | placement, exceptions, constrained and sdc pass | met (early, ideal clocks) | place_40, `signoff run --early` (run early_32) | 5b11f67 |
| Floorplan and scan targets | keep-outs, pin sides and order, orientation, chains, layers, M7 tracks | every item passes | met | place_40, the floorplan check (run check_25) | 5b11f67 |
| Utilization | 50% of the free area | 58.4% of 58,211 um2 in the final layout (52.8% at placement) | open | final_6, the layout check (own_6); place_40, the floorplan check (run check_25) | 3eb0b98; 5b11f67 |
| Outline | 411.264 x 257.040 um, width over height 1.5995 to 1.6005 | 411.264 x 257.040 um, 1.6 | met | place_45, `signoff run --only bench,placement,goals` (run so_outline_2); the floorplan check (run check_26) | 70a363d |
| Clock 1.05 GHz at SS with OCV, placement | WNS within about 48 ps, ideal clocks | +0.1 ps (TNS 0) | met at placement | place_44, `build/flow/reports/place_detail.rpt` | 1a0e5e6 |
| Global routing | no overflow | none (2,859,107 um); after the repair, setup -13.5 ps and hold +5.1 ps on the routes' estimate | met | groute_61 on cts_41; groute_62 | 1a0e5e6; 8565c04 |
| Static IR drop | at most 3% per rail, at SS (18.9 mV) | 9.44 mV (1.50%) on VDD and 9.48 mV (1.51%) on VSS at 0.63 V, ideal supplies at the M9 pins | met | signoff_3 | 3eb0b98 |
| Clock skew | under 60 ps between any two registers at SS | register clock arrivals 586.4 to 685.0 ps at SS, 98.6 ps of spread (74.0 ps at TT, 60.3 ps at FF) | open | final_6, `scripts/check_clocks.tcl` on signoff_3's parasitics (own_6) | 3eb0b98 |
| Clock slew | at most 60 ps at register clock pins at TT | 39.4 ps at register clock pins at TT; 9 tree buffer inputs over 60 ps at TT, worst 110.6 ps (117.4 ps at SS) | met at the registers; the tree's inner pins open | final_6, `scripts/check_clocks.tcl` (own_6) | 3eb0b98 |
| Port-register skew | within 47.6 ps of the mean arrival | -38.1 to +40.2 ps at SS, -29.2 to +29.8 ps at TT, -24.7 to +24.9 ps at FF | met | final_6, `scripts/check_clocks.tcl` (own_6) | 3eb0b98 |
| Hold repair | hundreds of cells | 5,294 hold buffers in the final layout | open | final_6, `scripts/check_clocks.tcl` (own_6) | 3eb0b98 |
| Clock 1.05 GHz at SS with OCV, sign-off | WNS 0 after extraction | -47.2 ps, 15 of 85,296 endpoints (TNS -0.260 ns), on paths whose capture clock comes 97 to 128 ps before the launch clock | open | signoff_3 | 3eb0b98 |
| Hold at SS, TT and FF | no negative slack | -0.5, -1.3 and -6.5 ps at SS, TT and FF (1, 1 and 7 endpoints) in both modes | open | signoff_3 | 3eb0b98 |
| DRC, LVS, router check | clean | LVS passes (7 of 7); the router left no violation; the routing check passes (6 of 6); DRC fails 3 of 6 items in the sampled windows (V7.M7.EN.1 5,979, M5.AUX.3 488, V1.S.2 1) | LVS and routing met; DRC open | signoff_3; route_10 | 3eb0b98 |
| Electrical limits | slew and capacitance limits | 1,527 pins over the 0.32 ns slew limit at SS: scan_en and the six scan-enable trunk buffers' inputs (0.837 to 2.171 ns) and 1,520 others up to 0.432 ns; capacitance and port buffers pass | open | signoff_3 | 3eb0b98 |
| Vt mix | SLVT at most 35% of cells | 22.0% of 215,200 cells (LVT 29.5%, RVT 48.5%) | met | final_6, the layout check (own_6) | 3eb0b98 |
| Power | no limit | 184.7 mW at the default corner on the sustained workload | figure only | signoff_3 | 3eb0b98 |
| Netlist against the RTL | rtl check passes | 7 of 7 items; 194 of 125,878 compare points rest on 20,000 random cycles | met | signoff_3 | 3eb0b98 |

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
in 43 minutes on commit 2e0352d (run ci_2e0352d), against the 20 minutes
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
the routing stage took 1 h 36 min on 14 threads on the faster machine
(route_10), and the threshold swaps, final stage and stream 11 minutes.

`make signoff` builds the layout to GDS, writes its hand-off views, runs
the whole sign-off with `--record` and then the project's own checks
(`make own-checks`). It runs outside CI; the last whole sign-off run took
2 h 29 min on 8 jobs (signoff_3). `signoff run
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

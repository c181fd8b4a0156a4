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
database of the change stage's routing (eco_route_3, which has no final
layout yet) is drawn in `doc/images/routed.png` by
`flow/scripts/save_image.tcl`.

## Status

The block is not signed off. Its RTL and bench pass CI, its placement
passes the early sign-off and every floorplan item but utilization, and
every routed-layout class is open. The RTL changed after the first routed
layouts for eight reasons, each recorded with its run or review:

- The horizontal pass merges the even and odd unit rows and paces items by
  their reads, so that its one chroma lane takes a new edge line in every
  cycle (design specification, section 4.8; design review record, findings
  H1 to H5). A dense 4:4:4 picture takes 1,024 cycles per CTU, where the
  same bench run gave 2,023. The change cost 5,955 flip-flops and 3,467 um2
  of synthesized cell area (synth_8).
- One register stands for each set of equal copies, and no register
  without a function remains, so synthesis merges no flip-flop (31 merges
  before synth_9). The rtl check passes every compare item on synth_9 and
  on its detailed placement (runs rtl_2 and rtl_3).
- par_in_ready stays steady while the block waits for a header (interface
  specification, section 5.7).
- The top-level reset runs start from random register values.
- The line buffer's read select joins the macros of each pin channel
  first, in an instance that synthesis keeps, as the floorplan plan asks
  (synth_10). Joined as one AND-OR, its gates had paired macros of
  different channels, and their wires held 725 of the 1,538 tracks that
  overflowed over the tiers and beside them in groute_35.
- The record queues count their words exactly and may fill, so a host can
  send each CTU's whole parameter stream before its samples (design review
  record, finding P1; bench run parameters_first).
- A read of line-buffer chroma that the copy holds but has not yet written
  takes the held register, so every reader of the CTU-row edge's chroma
  finds the current picture's rows at every picture width (finding W1;
  cases two_wide_444 and two_wide_422).
- The horizontal pass registers the output copy's count of finished
  windows before its start compare, so the count crosses the floorplan
  from the output at the east end to the compare at the west end in a
  cycle of its own, and a window starts at most one cycle later (finding
  T1).

The floorplan, the power grid and the clock tree were redesigned from the
faults of the first layouts (design review record, section 4). Both mode
SDCs derate the SRAMs' setup and hold checks by 10%, and the static drop
is judged at the slow corner, 0.63 V, where 3% is 18.9 mV. At that
corner the east region of the central channel dropped 21.4 mV on VSS with
one rail in two fed by each stack column (ir_37), so every rail there is
now fed (14.8 mV in the same estimate, ir_38).

The placement of the current RTL (place_40) ends at +0.1 ps of setup
with no negative slack, and the flow took 27 minutes from synthesis to
it. Utilization is 52.8% of the free area against 50%, because the
outline was locked before the horizontal pass grew. The clock tree on it
(cts_37) ends at +0.5 ps of setup and +9.3 ps of hold with 3,842 hold
cells, still thousands. It passes the clock check at every corner and
mode in the placement estimate (clocks_2), with register spread 42.9 ps
at SS, and the drop estimate on it reads 14.8 mV on VDD and 14.9 mV on
VSS at 0.63 V (ir_41).

The flow routes the clock before the signal nets. The global-route stage
routes the clock nets alone, globally and then in detail, and the signal
nets globally around their wires. The repair stage, in a process of its
own, repairs slew, capacitance and setup on those routes, keeping every
cell on a clock net in place, and then removes the clock's detailed
wires, so that the routing stage routes every net from its global route
and the clock follows its own short routes. On the current tree (cts_39,
with cts_37's figures) the extracted clock wires put the register clock
pins between 461.1 and 612.1 ps at SS, none more than 50 ps after the
mean, and the signal nets route without overflow (groute_57). The repair
ends at -12.3 ps of setup and -31.5 ps of hold on the routes' estimate
(groute_58). Detailed routing on it (route_6) leaves 505 router
violations, almost all on the clock's wide spines and trunks, and after extraction setup is
-95.4 ps (TNS -2.83 ns) and hold -21.2 ps. Routed again among the signal
nets, the clock spreads the flip-flops' arrivals from 576.6 to 686.7 ps at
SS (110.2 ps, clocks_3), far wider than it did routed alone. The change
stage, which buffers the ports and repairs slew and hold on the extracted
routes, ends its repair at +5.6 ps of setup and +5.0 ps of hold (eco_11).
Its routing now routes again the nets whose kept wires would stop the
router on a pin (DRT-1231, which stopped eco_route_2), and the clock's
trunk and spines at the layers' own width with double spacing, since the
wide rule's wire ends gave most of route_6's violations. In its third attempt, after two that stopped on
pins which the count of such nets had missed (now counted), it leaves one
router violation, an M1 spacing marker between a clock leaf net and a
signal net of the line buffer that route_6 had too (eco_route_3). After
extraction hold is +1.4 ps, but setup is -172.0 ps (TNS -3.60 ns), worst
on the buffer tree that carries the horizontal pass's stage parity into
its input registers, launched by a register whose clock arrives 91 ps
after the capturing one's. The final
stage stops on 55 overlapping cells (DPL-0033): the repair stage resized
flip-flops in place while every cell on a clock net was locked, and the
change stage kept them locked. The change stage now legalizes every cell
that overlaps another in its input (83 cells, eco_12, after which
`check_placement` passes); that version has not yet been run through
routing. There is no final layout and no whole sign-off run of
this RTL (run records of the repair stage and of the change-stage routing).

The table gives route_6's and eco_route_3's figures beside those of route_4, the current
RTL routed with the clock among the signal nets, and of final_4, its
final layout without the change stage, on which the sign-off runs so far
were made. In route_4 the global router's congestion rounds sent
about 20 clock nets around the crowded east end of the central channel,
and the flip-flops' clock arrivals spread over 124.7 ps at SS. Detailed
routing left 686 router violations, and after extraction setup is
-101.3 ps (402 endpoints) and hold -59.3 ps (485 endpoints).

The placement and tree figures in this section come from commit 5b11f67,
whose flow files are those of 651c142, and were rebuilt with the same
figures by the flow of a5c000f (place_42, cts_39). The route_4 figures
come from the flow of 34e3990, whose flow files are the same, and the
clock-first figures (groute_57, groute_58, route_6, clocks_3, eco_11,
eco_route_2) from the flow of eb3e230, and eco_route_3 from the flow of
1f7ea85 on eco_11's database; groute_57 ran the global-route
stage of a5c000f, whose commands up to the repair are those of
eb3e230's.
What is closed and what is open is listed below.

## RTL freeze

The RTL was frozen at synth_6, and the outline was fixed from it in the
flow's setting `frozen_outline`, which the locked limits now hold. Each
change since then names its reason (a review finding, a report or a failing
test) in its commit message. The current RTL synthesizes as synth_13.

## Targets and results

The figures come from the runs and commits named in the last two columns
(sign-off command `signoff` 1.6d). The current RTL has been routed once
(route_4) and made final from the routed database without the change
stage (final_4); its routed figures come from that layout. Rows whose
figures still come from the frozen RTL of the first floorplan (eco_route_1,
signoff_eco, signoff_2) say so; those are not figures of the current
design.

| Target | Specification | Measured | Status | Run | Commit |
|---|---|---|---|---|---|
| Throughput, 4:4:4 | at most 1,024 cycles per CTU | 1,024 in pictures 96 samples wide or wider (design specification, section 5) | met | bench run `workload`, bench run bench_s17 (`signoff run --only lock,design,bench,coverage,mutants`) | 5b11f67 |
| Throughput, 4:2:2 | at most 1,024 cycles per CTU | 1,024 | met | bench run `throughput_422`, bench run bench_s17 (`signoff run --only lock,design,bench,coverage,mutants`) | 5b11f67 |
| Throughput with one chroma lane, dense 4:4:4 | at most 1,024 cycles per CTU | 1,024 (2,023 before the merged schedule) | met | bench run `dense`, bench run bench_s17 (`signoff run --only lock,design,bench,coverage,mutants`); unit cases dense_444 and dual_tree_444 | 5b11f67 |
| Bank access latency in simulation | at most 4 cycles | 4, read from BANK_LATENCY after each case and checked on every read | met | bench runs `workload` and `latency`, bench run bench_s17 (`signoff run --only lock,design,bench,coverage,mutants`) | 5b11f67 |
| Bank access latency in timing | 4 stages meet setup and hold at every corner | every stage passes at SS, TT and FF (worst +3.9 ps, stage 2 hold at FF) | met on eco_route_1 only | eco_route_1, `scripts/check_bank_paths.tcl` | 900cfae |
| Bench against the model | every run passes | 15 of 15 items, the parameters_first run and the two_wide cases among them | met | bench run bench_s17 (`signoff run --only lock,design,bench,coverage,mutants`) | 5b11f67 |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.6% of branches | met | bench run bench_s17 (`signoff run --only lock,design,bench,coverage,mutants`) | 5b11f67 |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | 30 of 30, 18 of 20 (`tb/README.rst` shows that the two left change no output) | met | bench run bench_s17 (`signoff run --only lock,design,bench,coverage,mutants`) | 5b11f67 |
| Four-state run | no control output unknown after reset | 0 unknown over 7,725 clock edges | met | `make four-state` on the current RTL | 5b11f67 |
| Cell count | at most 1.5 times the planned 300,000 | 173,017 counted (189,278 in all, 40,468 registers) | met | `signoff run --only size` on synth_13 (run size_6) | 5b11f67 |
| Constraints and taps | sdc, constrained, exceptions, taps | placement, exceptions, constrained and sdc pass | met (early, ideal clocks) | place_40, `signoff run --early` (run early_32) | 5b11f67 |
| Floorplan and scan targets | keep-outs, pin sides and order, orientation, chains, layers, M7 tracks | every item passes | met | place_40, the floorplan check (run check_25) | 5b11f67 |
| Utilization | 50% of the free area | 52.8% of 58,211 um2 at placement | open | place_40, the floorplan check (run check_25) | 5b11f67 |
| Outline | 411.264 x 257.040 um, 1.6 : 1 | 411.264 x 257.040 um | met | place_40, the floorplan check (run check_25) | 5b11f67 |
| Clock 1.05 GHz at SS with OCV, placement | WNS within about 48 ps, ideal clocks | +0.1 ps (TNS 0); -25.8 ps before the copy count was registered (place_39) | met at placement | place_40, `build/flow/reports/place_detail.rpt`; place_39 | 5b11f67; 651c142 |
| Global routing | no overflow | none: the clock nets routed alone, then the signal nets around them in 20 rounds on cts_39; after the repair stage setup -12.3 ps and hold -31.5 ps on the routes' estimate | met | groute_57 and groute_58 on cts_39 | eb3e230 |
| Static IR drop | at most 3% per rail, at SS (18.9 mV) | estimate 14.8 mV (2.35%) on VDD and 14.9 mV (2.36%) on VSS on cts_37 at 0.63 V, 0.25 toggles per cycle with the macros' Liberty power added; 21.4 mV on VSS with one east-channel rail in two fed (ir_37 on cts_33); 3.47% on VSS in signoff_2, judged at TT | met in the estimate, open at sign-off | ir_41 on cts_37, `make ir-estimate`; ir_37; signoff_2 | 5b11f67; 97b5b83; 95a8d88 |
| Clock skew | under 60 ps between any two registers at SS | clock routed first, after the change stage's routing (eco_route_3, clocks_4): register clock arrivals 585.4 to 678.8 ps at SS, 93.4 ps of spread, port registers -43.1 to +37.6 ps from the mean against 47.6 ps; before the change stage (route_6, clocks_3): flip-flop clock arrivals 576.6 to 686.7 ps at SS, 110.2 ps of spread; routed and extracted with the clock among the signal nets (route_4): flip-flop clock arrivals 594.7 to 719.4 ps at SS, 124.7 ps of spread, the late end at the horizontal pass's input staging registers behind detoured clock nets; placement estimate on cts_37: 42.9 ps at SS, 31.3 ps at TT, 26.5 ps at FF | open | eco_route_3 (clocks_4); route_6 (clocks_3); route_4 (`build/flow/reports/route.spef`); cts_37 (clocks_2) | 1f7ea85; eb3e230; 34e3990; 5b11f67 |
| Clock slew | at most 60 ps at register clock pins at TT | worst tree pin 51.3 ps at TT (65.5 ps at SS); the own check bars every tree pin | met in the placement estimate | cts_37 on place_40, `scripts/check_clocks.tcl` (clocks_2) | 5b11f67 |
| Port-register skew | within 47.6 ps of the mean arrival | -14.1 to +22.5 ps over SS, TT and FF (placement estimates) | met in the placement estimate | cts_37 on place_40 (clocks_2) | 5b11f67 |
| Hold repair | hundreds of cells | 3,842 hold cells in the tree stage (3,242 on cts_35, 21,667 on the first floorplan); hold +9.3 ps and setup +0.5 ps at SS after legalization; the change stage on route_6 (eco_11) ends its repair at +5.0 ps of hold with 417 hold buffers, and its routing stops with DRT-1231 (eco_route_2) | open | cts_37 on place_40; cts_35; eco_11 | 5b11f67; 651c142; eb3e230 |
| Clock 1.05 GHz at SS with OCV, sign-off | WNS 0 after extraction | clock routed first, after the change stage's routing: -172.0 ps (TNS -3.60 ns) in the flow's own timing (eco_route_3); before the change stage: -95.4 ps (TNS -2.83 ns) (route_6); current RTL routed and extracted, before the change stage: -101.3 ps (TNS -12.14 ns, 402 endpoints) in the flow's own timing (route_4) and in `signoff run --only parasitics,slack,clocks,electrical` on final_4 (so_route4_timing, 401 endpoints); first floorplan: -157.8 ps in a whole sign-off run (signoff_eco) | open | eco_route_3; route_6; route_4; signoff_eco | 1f7ea85; eb3e230; 34e3990; d79f757 |
| Hold at SS, TT and FF | no negative slack | clock routed first, after the change stage's routing: +1.4 ps in the flow's own timing at SS and FF (eco_route_3); before the change stage: -21.2 ps (route_6); current RTL routed, before the change stage: -49.1, -54.0 and -59.3 ps at SS, TT and FF (210, 244 and 487 endpoints) behind detoured clock nets (so_route4_timing on final_4); first floorplan: -11.5, -13.9 and -16.3 ps (signoff_eco) | open | eco_route_3; route_6; route_4; signoff_eco | 1f7ea85; eb3e230; 34e3990; d79f757 |
| DRC, LVS, router check | clean | clock routed first, after the change stage's routing (eco_route_3): 1 router violation (M1 spacing, clknet_2_2__leaf_clock_group_528_net to u_line_buffer/_0767_), no final layout because of 55 overlapping cells; before the change stage (route_6): 505 router violations after 39 rounds, 490 of them on the clock's spines and trunks; current RTL (final_4, route_4 made final without the change stage): 686 router violations after 39 rounds, 1 LVS short (u_xbar/_08799_ to u_xbar/_08863_, `signoff run --only routing,lvs`, run so_route4_phys); its routing check and DRC not finished or not run; first floorplan: 93,225 router violations, 4,899 LVS shorts, DRC markers in 15 of 18 items | open | eco_route_3; route_6; route_4, so_route4_phys; eco_route_1, signoff_eco, signoff_2 | 1f7ea85; eb3e230; 34e3990; d79f757 |
| Electrical limits | slew and capacitance limits | current RTL before the change stage (final_4): 33,518 pins over the slew limit at SS, worst 2.208 ns on the scan-enable trunk, which the change stage repairs; 8 ports meet logic with no buffer; first floorplan after the change stage: 31 pins (signoff_eco) | open | so_route4_timing; signoff_eco | 34e3990; d79f757 |
| Vt mix | SLVT at most 35% of cells | 23.6% of cells at synthesis, 18.2% in eco_route_1 | met | synth_8; eco_route_1 | dfe9c8f; d79f757 |
| Power | no limit | 182.8 mW at the default corner | figure only | signoff_2 | 95a8d88 |
| Netlist against the RTL | rtl check passes | every compare item passes with the detailed placement standing in for the final layout (191 of 125,878 compare points rest on 20,000 random cycles); the final layout not yet made | open until the final layout | rtl_6 on place_40 (`signoff run --only rtl -D layout=FOLDER`); rtl_5 on place_39 | 5b11f67; 651c142 |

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
check open rather than failed. A clean clone with an empty HOME ran it in
73 minutes on 8 threads (commit dfe9c8f, run ci_dfe9c8f, beside other
runs on the machine), against the 20 minutes that the requirements aim at.
The flow to detailed placement takes 45 minutes of it and the bench with
coverage and mutants 17. On commit b77eadb a clean clone (run ci_b77eadb)
passed the whole of it in 77 minutes, with the floorplan check open on
utilization as listed. On commit 0d5c4b0 a clean clone with an empty HOME
(run ci_0d5c4b0) passed in 84 minutes beside clock-tree and global-route
runs on the machine; its placement is place_28 to the last figure (setup
-2.4 ps, TNS -9.2 ps, 30,480.3 um2). On commit 83a0d54 a clean clone with
an empty HOME (run ci_83a0d54) passed in 91 minutes beside clock-tree and
global-route runs; its placement is place_30 to the last figure (setup
-3.1 ps, TNS -21.0 ps, 30,472.5 um2). On commit 8c53e88 a clean clone with
an empty HOME (run ci_8c53e88) passed in 61 minutes beside clock-tree,
routing and sign-off runs; its detailed placement database is
byte-identical to place_36 (8 threads) and place_34 (4 threads). On
commit 653cd6c, which adds the repair at global route, a clean clone with
an empty HOME (run ci_653cd6c) passed in 61 minutes with the same
placement database. On commit 651c142, which holds the repaired RTL, the
SRAM check derates and the grid with every east-channel rail fed, a clean
clone with an empty HOME (run ci_651c142) passed in 120 minutes beside
clock-tree and global-route runs; its detailed placement database is
byte-identical to place_39, whose detailed-placement repair alone took
about an hour, and the floorplan check is open on utilization only. On
commit 5b11f67, which registers the copy count, `make place` ran from
synthesis to detailed placement in 27 minutes in a clone of the commit
(place_40, 8 threads, beside other runs). On commit 1b0bc53, whose flow
to placement is that of 5b11f67, a clean clone with an empty HOME (run
ci_1b0bc53) passed in 43 minutes beside a global-route run, and its
detailed placement database is byte-identical to the one that `make
global-route` built from synthesis in the working tree on the same
machine (place_41, with place_40's figures). On commit eb3e230, which
makes the repair a stage of its own, a clean clone with an empty HOME
(run ci_eb3e230) passed in 48 minutes beside the repair and routing
stages, and on commit 1f7ea85, the last to change what CI runs, in 44
minutes beside the change stage (run ci_1f7ea85).

Other targets: `make cases` regenerates `tests/cases/` from the model,
`make rates` measures the port rates of the one- and two-lane builds on
the same pictures (`tb/README.rst`, section 1.2),
`make synth`, `make floorplan`, `make place`, `make cts`,
`make global-route`, `make route`, `make eco`, `make final` and `make gds`
run the flow stages. `make place-congestion` judges a placement by its
global route, and `make ir-estimate` the grid by its estimated static
drop on the clock tree's database. The thread count of a stage must not
be changed by setting `FLOW_CORES` on one of these targets alone, since it
is an input of synthesis and reruns it. `make eco`
runs the change stage's repair and then its routing, as two stages with a
database each. Its routing takes about as long as the routing stage
(eco_route_3's last attempt, 1 h 34 min, 29.2 GB on 12 threads), and is
tried again, up to `ECO_ATTEMPTS` times (default 4), when the router stops
on a pin with DRT-1231; each stop costs about 50 minutes. Each stage is redone only when its inputs' content changes.
The thread count `FLOW_CORES`, default 8, counts as an input of
synthesis, and the routing and change stages run on `ROUTE_CORES`,
default 12: detailed routing of the current RTL peaked at 29.8 GB on 12
threads (route_6, 3 h 17 min), where that of the first, congested layouts had
reached 47.6 GB. `make global-route` runs two stages, the global route
(clock nets, then signal nets) and the repair on its routes, each with
a database. Global routing fails where overflow is left after its
rounds, so detailed routing starts only from a route without overflow.
`make signoff` builds the layout to GDS, writes its hand-off views, runs
the whole sign-off with `--record` and then the project's own checks
(`make own-checks`). It runs outside CI. Its time and peak memory on the
current flow have not been measured, because no whole sign-off run has
been made on a final layout of the current RTL; the last one alone took
3 h 30 min (signoff_2), and the current RTL's routing stage alone took
3 h 11 min (route_4). `make final gds FINAL_INPUT=build/flow/5_2_route.odb` makes
the final layout from the routed database without the change stage, and
`signoff run signoff/dbf.toml -D layout=FOLDER` judges a copy of a final
layout kept in another folder. `make image` and `make routed-image` draw
the placed and the final layout. `make views` writes the GDS, LEF
abstract, Liberty models at SS and FF, netlist, SPEF and SDC of the final
layout into `build/flow/views`, and `views/` holds the LEF and Liberty
models of eco_route_1 that the sign-off compares with them
(`doc/integration.rst`).

The project needs the machine's tools: `signoff` (the sign-off command, whose
SIGNOFF PASS is the only sign-off), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Yosys with read_slang, OpenSTA, Verilator 5, Icarus
Verilog and Python 3 with pytest. `build/` holds every result and is not
committed.

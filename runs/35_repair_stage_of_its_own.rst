==================================================================================
Runs place_42 to route_6: the repair as a stage of its own, and rates at two lanes
==================================================================================

1 What was run
==============

Run record 34 left the routing stage failing with DRT-0206 on a clock net
whose detailed wires the global-route stage had kept. Two changes follow
from it, and a third from a crash of the global-route stage:

- The global-route stage removes the detailed wires of every clock net at
  its end and keeps their global routes, so that the routing stage routes
  every net from guides, the clock along its own short routes (commit
  a5c000f).
- The routing stage runs on 12 threads (commit 0a84488); it runs alone on
  the machine, and route_4 peaked at 26.7 GB on 8.
- The repair on the global routes is a stage of its own, run in a fresh
  process from the database that the global-route stage writes before it
  (commit eb3e230; section 2).

The machine began with an empty build folder, so the flow was rebuilt from
synthesis.

=================  ==============================================================  ================================
Run                What                                                            End
=================  ==============================================================  ================================
place_42           ``make cts`` from synthesis: synthesis to detailed placement,   +0.1 ps setup, -8.3 ps hold,
                   8 threads                                                       30,708.3 um2 (place_41's figures)
cts_39             the clock-tree stage on place_42, 8 threads                     +0.5 ps setup, +9.3 ps hold,
                                                                                   3,842 hold cells, 33,332.9 um2
                                                                                   (cts_38's figures)
ci_a5c000f         ``.ci/run`` in a clean clone of a5c000f with an empty HOME      passed in 36 min 30 s
groute_57          the global-route stage of a5c000f on cts_39, 8 threads          segmentation fault in the repair
                                                                                   after 1 h 38 min (section 2)
groute_58          the repair stage of eb3e230 on groute_57's database before      no overflow, -12.3 ps setup,
                   the repair, 8 threads                                           -31.5 ps hold, 17 min (section 3)
ci_eb3e230         ``.ci/run`` in a clean clone of eb3e230 with an empty HOME,     passed in 47 min 41 s
                   beside groute_58 and route_6
ci_e3632ca         ``.ci/run`` in a clean clone of e3632ca with an empty HOME,     passed in 42 min 57 s
                   beside route_6
route_6            the routing stage on groute_58, 12 threads                      505 router violations, -95.4 ps
                                                                                   setup, -21.2 ps hold (section 4)
clocks_3           ``scripts/check_clocks.tcl`` on route_6 with the stage's        fails: skew 110.2 ps at SS
                   extracted parasitics, SS, functional mode, 4 threads
eco_11             the change stage's repair on route_6, 12 threads                +5.6 ps setup, +5.0 ps hold on
                                                                                   the estimate, 9.7 min
eco_route_2        the change stage's routing on eco_11, 12 threads                failed in its first round with
                                                                                   DRT-1231 (section 4)
rates_5            port rates of the one- and two-lane builds on the same          all 96 runs pass against the
                   pictures (``make rates``), two at a time                        model; section 5
=================  ==============================================================  ================================

2 The crash in the repair
=========================

groute_57 gave the clock part's figures of groute_54 to groute_56 again:
53 violations left by the clock's detailed routing after 20 rounds (peak
22.7 GB), and register clock pins arriving from 461.1 to 612.1 ps at SS,
mean 569.4 ps, none more than 50 ps after the mean. The signal nets then
routed globally without overflow in 19 min 40 s (2,877,226 um; usage
56.8% on M2 and 55.8% on M3), and the stage wrote its database before the
repair at 11:31, 51 minutes in.

The repair found 926 slew and 1 capacitance violations and fixed them
with 1,509 buffers and 429 resized cells, as in groute_56. The incremental
global route that follows ended the process with a segmentation fault at
12:18:

::

   2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
   3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)
   4# drt::io::Writer::updateDb(...)
   5# drt::TritonRoute::updateDirtyPAData()
   6# grt::GlobalRouter::updateDirtyRoutes(bool)
   7# grt::GlobalRouter::endIncremental(bool)

Once the detailed router has run in a process (here, on the clock nets),
every incremental global route after a resizer change also brings the
detailed router's pin access up to date for the changed cells and writes
it back to the database; the crash lies in that write. groute_56 passed
the same point on the same placement and tree with the same 1,509
buffers, so the fault does not follow from the design's data alone. The
repair needs no detailed pin access, so it now runs as a stage of its own
(``global_route_repair.tcl``) in a fresh process, which has no detailed
router state to update and takes the global routes from the guides in
the database. The global-route stage ends where it wrote its database
before the repair; that database is now its output.

groute_58 is that repair stage, started from the database that groute_57
wrote before its repair. Its commands up to that point are those of the
new global-route stage, so the global-route stage's stamp was brought to
the new script and the database kept, rather than routing the clock and
the signal nets again for 51 minutes. The next ``make`` from a clean build
folder runs both stages.

3 The repair stage
==================

groute_58 ran from 15:16 to 15:33 on 8 threads. It locked the places of
the 51,797 cells on clock nets and kept the 11,011 tree cells in size, as
before. The estimate from the loaded guides warned of missing routes to
290 pins on 61 clock nets (EST-0026), where groute_57 had warned of 1,001
in its own process; these nets' wires are estimated from the pins'
positions.

The repair fixed slew and capacitance with 1,634 buffers in 924 nets and
430 resized cells, then setup from -136.5 ps (588 endpoints) with 29
buffers, 269 resized cells and 9 buffers removed. Both incremental global
routes ended without overflow (the stage fails on overflow). 253 clock
nets had their pins changed in the repair, as in groute_56, and the
detailed wires of the other 11,055 clock nets were removed at the end, so
that no net leaves the stage with detailed wires. The stage ends at:

=====================  ===============
worst setup slack      -12.3 ps
total negative slack   -20.3 ps
worst hold slack       -31.5 ps
standard cell area     33,658.8 um2
=====================  ===============

Against groute_56 (-8.6 ps setup, -28.4 ps hold, 1,509 buffers), the
parasitics estimated from guides loaded from the database differ from
those of the process that made them, and the repair took 125 more buffers.
The worst setup path runs from ``u_horizontal_pass/chroma_step[0]`` into
the first stage of chroma lane 0 (``s0[202]``). The worst hold path, at
the slow corner, runs from an input staging register of the horizontal
pass (``u_input/staged[293]``, clock arrival 341.1 ps) to an output
buffer register of the same pass (``edges[13]``, 475.1 ps). Those
arrivals come from clock wires estimated on their global routes; the
extracted detailed clock wires of groute_57 put every register clock pin
between 461.1 and 612.1 ps, so the estimate spreads the clock wider than
its wires do. Hold is repaired in the change stage on the extracted
routes.

4 Detailed routing
==================

route_6 routed groute_58's database on 12 threads from 15:33 to 19:09.
Every net, the clock included, was routed from its global route. The
first round passed the connectivity check that stopped route_5, and the
39 rounds left 127,543, 31,212, 25,373, 3,357 and 1,795 violations, then
between 461 and 1,470, and 505 after the last. The stage took 3 h 17 min
of routing and peaked at 29.8 GB. The antenna check found no violation.
With the stage's extracted parasitics:

=====================  ==============  ===============
Figure                 route_4         route_6
=====================  ==============  ===============
router violations      686             505
worst setup slack      -101.3 ps       -95.4 ps
total negative slack   -12.14 ns       -2.83 ns
worst hold slack       -59.3 ps        -21.2 ps
standard cell area     33,632.4 um2    33,658.8 um2
=====================  ==============  ===============

Of the 505 violations, 426 are Rect Only markers on M4 to M7 and 43
enclosure markers, and they lie on the clock's wide nets: 124 on
``clock_spine_3_6_net``, then 52, 49, 45 and 41 on four more spines and
trunks. The worst setup path runs from ``u_horizontal_pass/write_pick[4]``
to ``req_data[233]`` of the same pass (-95.4 ps), the next from
``next_rotation[1]`` to the enable of the line-buffer word gate (-90.9 ps).

clocks_3 ran the project's clock check on route_6 with the same
parasitics at SS. It fails. The flip-flops' clock arrivals run from
576.6 to 686.7 ps, 110.2 ps of spread against 60 ps, where route_4 spread
them over 124.7 ps. The port registers lie up to 50.3 ps from the mean
against 47.6 ps. Routed alone and extracted before any signal net
(groute_57), the same clock put every register clock pin between 461.1
and 612.1 ps, so routing the clock first did not keep its arrivals once
its wires were routed again among the signal nets. Which nets spread the
arrivals has not been read yet.

eco_11, the change stage's repair on route_6, buffered the eight ports,
fixed 763 slew and 1 capacitance violations with 1,207 buffers and 408
resized cells, and repaired hold at 521 endpoints with 417 buffers,
ending at +5.6 ps of setup and +5.0 ps of hold on the route's parasitics
(33,949.5 um2). It changed 3,267 nets and 2,114 cells, and the neighbour
rule took the wires of 13,929 more nets; 1,560 clock nets beside changed
cells kept their wires. eco_route_2, its routing, stopped 1 min into its
first round with DRT-1231: the scan input of
``u_xbar/gen_bank[6].bank_request_data[87]`` has no access point. The
neighbour rule, which covers cells within 1 um of a changed cell in its
row, did not free that pin. There is no change-stage layout, and the
whole sign-off has not been run.

The repair stage's two incremental global routes wrote their congestion
report not under the name given but under a name of unprintable bytes in
the working folder. That file lists 2,316 congested gcells (1,413
horizontal, 903 vertical), up to 146 wires against 23 tracks at x = 214
um over the line-buffer write buses, while the stage reported no
congestion error. Two files of the same kind were found after groute_56
and removed unread. Whether these figures describe the guides that the
routing stage used has not been established. The 41 router violations
between x = 210 and 220 um all lie on one clock spine
(``clock_spine_3_4_net``), none on a signal net.

5 Port rates at two chroma lanes
================================

rates_5 measures design specification section 5's figures with both lane
counts on the same pictures. The harness (``make rates``,
``scripts/rates.py``) writes each picture once with the case generator,
builds the bench once for each lane count, and plays every picture on both
builds. The bench prints the cycle of the first beat of each CTU row at
the input and of each window row at the output (``+row_cycles``), and the
script counts the figures from those lines. Two profiles, each with seeds
0 to 2, were run at widths 64 (640 rows), 72, 80 and 88 (1,280 rows) in
both formats: ``dual_tree``, every CTU a dual tree of 32x32 luma and 8x8
chroma coding units, and ``small_units``, mostly 8x8 coding units, intra
and inter. QpY runs from 30 to 63, the samples are smooth, the chroma QP
tables are identity, and pix_out_ready is high. Every one of the 96 runs
passed its check of every output beat against the model. The matrix took
7 min 35 s, and a second run from an empty folder gave the same
``rates.csv``. The script refused a log with one row print deleted, and a
log whose bench had failed on a changed expected beat.

The output figures, in cycles per 1,024 input beats, are below (4:4:4;
the range over the three seeds).

=====  ============  ==================  ==================
Width  Profile       One lane            Two lanes
=====  ============  ==================  ==================
64     dual_tree     1,304.0             1,024.0
64     small_units   1,130.0 to 1,148.0  1,024.0 to 1,025.5
72     dual_tree     1,397.3             1,397.3
72     small_units   1,396.9 to 1,399.7  1,397.3 to 1,398.1
80     dual_tree     1,264.0             1,264.0
80     small_units   1,259.6 to 1,269.0  1,261.5 to 1,266.5
88     dual_tree     1,082.0             1,067.6
88     small_units   1,073.6 to 1,077.3  1,067.6
=====  ============  ==================  ==================

In 4:2:2 both builds give the same figure for every picture (1,024.0 to
1,025.5 at 64, 1,397.3 to 1,398.1 at 72, 1,261.5 to 1,266.5 at 80 and
1,067.6 at 88). One CTU wide in 4:4:4, the second lane shortens the pass
wherever the chroma edges set it, and the window time falls to the input's
1,024 cycles. At 88 samples wide two lanes bring every 4:4:4 picture to
1,067.6, the 4:2:2 figure, 14.4 cycles below the dual-tree pictures at
one lane; at 72 and 80 the lane counts differ by at most 2.5 cycles. The
earlier statement of section 5, two lanes within 4.5 cycles of one apart
from the dense pictures one CTU wide, rested on rates_3 and rates_4,
whose pictures at 64 samples wide were mixed and dense only; section 5
now gives these figures.

At 64 samples wide and 640 rows the one-lane 4:4:4 input does not reach
steady state: its figure of 1,051.0 for the dual-tree pictures mixes rows
at 1,024 with later rows at about 1,240. The harness uses the cell models
of ``tb/cells``, not the SRAM model that the sign-off bench uses. The
chroma tree is split in luma samples, so in 4:2:2 an 8x8 chroma coding
unit is 4x8 chroma samples.

6 What is left
==============

- Find why the clock's arrivals spread to 110.2 ps once its wires are
  routed among the signal nets (read the late registers' nets in route_6
  against groute_57's clock wires), and why the clock's wide spines and
  trunks keep 490 of the router's last violations.
- Free the access of every pin beside a changed cell in the change
  stage's routing (DRT-1231 in eco_route_2), then route the change stage,
  make the final layout and run the whole sign-off.
- Read the congestion of the repair stage's incremental routes and make
  its report land under its own name.
- The global-route stages take about 1 h 10 min, the routing stage 3 h 35
  min and the whole sign-off about 3 h 30 min, so the layout cannot go
  from the clock tree to sign-off inside one working session.

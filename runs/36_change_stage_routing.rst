=====================================================================
Runs eco_route_3 and final_5: the change stage's routing on route_6
=====================================================================

1 What was run
==============

Run record 35 left the change stage's routing (eco_route_2) stopped in its
first round with DRT-1231 at the scan input of
``u_xbar/gen_bank[6].bank_request_data[87]``, and route_6 with 505 router
violations, 490 of them on the clock's trunk and spines. Commit 1f7ea85
changes the change stage's routing for both (section 2), and eco_route_3
ran it on eco_11's database.

=============  =============================================================  ================================
Run            What                                                           End
=============  =============================================================  ================================
eco_route_3    the change stage's routing of 1f7ea85 on eco_11, 12 threads,   1 router violation, -172.0 ps
               21:59 to 01:15, three attempts (section 2)                     setup, +1.4 ps hold (section 3)
final_5        ``make gds`` on eco_route_3                                    stopped in the final stage on
                                                                              55 overlapping cells (section 4)
clocks_4       ``scripts/check_clocks.tcl`` on eco_route_3 with the stage's   fails: skew 93.4 ps at SS; port
               extracted parasitics, SS, functional mode, 2 threads           registers within the bar
eco_12         the change stage's repair with the overlap legalization, on    +5.6 ps setup, +5.0 ps hold on
               route_6, 12 threads, beside CI                                 the estimate; placement legal
ci_1f7ea85     ``.ci/run`` in a clean clone of 1f7ea85 with an empty HOME,    passed in 44 min 25 s
               beside eco_12 and clocks_4
=============  =============================================================  ================================

2 The stop at a kept wire
=========================

The flip-flop of eco_route_2's stop and its neighbours within 3 um were
the same in route_6 and eco_11, and the router's pin access found access
points for every pin (``#stdCellPinNoAp = 0``). Pin access run alone on
eco_11's database changed the preferred access point of 5 pins only, none
of them this one. The scan input has an M2 pin shape from x = 159.497 to
159.620 um; its access point lies at x = 159.525 um, and the kept wire of
its net ends on the shape at x = 159.600 um. That is an edge of the
router's first-round windows, which are seven routing cells (3.99 um)
wide from the grid's origin. In its first round on a database with wires
the router takes a pin into every window in which a kept wire ends on it,
and stops when none of the pin's access points lies in that window.

``flow/scripts/eco_access.py`` now runs before the change stage's routing.
For every pin of a net with wires it looks for a window edge between a
wire's end on the pin's shapes and the pin's preferred access point, the
only one that the database keeps:

::

   eco_access: clock nets at risk, M1 only: 1684
   eco_access: clock nets at risk, above M1: 162
   eco_access: signal nets at risk, M1 only: 8459
   eco_access: signal nets at risk, above M1: 911
   eco_access: nets whose wires are removed: 9532; clock nets at risk on M1 only that keep their wires: 1684

Since only the preferred point is known, the count errs towards risk. An
M1 bar carries access points along its length, so clock nets at risk on
M1 alone keep their wires, to keep the clock's own routes. A stop that the
count misses adds its pin to a list that the next attempt routes again,
up to four attempts.

eco_route_3 took three attempts. The first two stopped with DRT-1231 in
the router's third round, after about 50 minutes each:

::

   [ERROR DRT-1231] Pin u_horizontal_pass/u_luma_lane/s2\[220\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin u_pix_out/buffer_lb_luma\[89\]$_DFF_P_/SI does not have access point

Both are M2 pin shapes on which the kept wire ends across an edge of the
third round's windows, which start at cell 2 of every seven, where the
first round's start at cell 0. The third attempt, with those two nets
routed again, ran through. Commit 4b0e075 counts the edges of the first
three rounds (cells 0, 5 and 2 of seven) on pin shapes above M1 and the
first round's on M1. On eco_11's database that routes 11,330 nets again
instead of 9,532, the nets of all three pins among them; it has not been
routed.

The trunk and spine nets leave the wide rule of the clock-tree stage for a
rule of double spacing at the layers' own width, and are routed again:
the router left Rect Only markers where the wide wires end and meet vias
(426 of route_6's 505 markers, on M4 to M7).

3 eco_route_3
=============

The third attempt removed the wires of 9,532 nets at risk, of the 2 nets
of the earlier stops and of the 21 trunk and spine nets, and routed
26,751 nets without wires among the kept ones. It began at 23:40. Pin
access took 9 minutes and the 39 rounds 73 minutes. The first round left 130,264 violations, the next
rounds 11,828, 6,381, 745, 292 and 193, and rounds 11 to 38 one. The
stage peaked at 29.2 GB.

=====================  ================  ================
Figure                 route_6           eco_route_3
=====================  ================  ================
router violations      505               1
worst setup slack      -95.4 ps          -172.0 ps
total negative slack   -2.83 ns          -3.60 ns
worst hold slack       -21.2 ps          +1.4 ps
standard cell area     33,658.8 um2      33,949.5 um2
=====================  ================  ================

The violation left is an M1 spacing marker between
``clknet_2_2__leaf_clock_group_528_net`` and ``u_line_buffer/_0767_`` at
(290.556, 206.584), which route_6 had as well.

The worst setup path starts at ``u_horizontal_pass/stage_parity[0]``
(clock at 645.8 ps) and ends at ``u_input/staged[30]`` (clock at
554.5 ps), through five buffers whose outputs see 199 to 255 ps of slew
on 34 to 38 fF:

::

   7   35.5  199.0  107.0  915.1 ^ u_horizontal_pass/u_input/_14928_/Y (BUFx2_ASAP7_75t_SL)
   4   34.0  229.9  142.1 1057.2 ^ u_horizontal_pass/u_input/wire13782/Y (BUFx2_ASAP7_75t_L)
   8   36.9  205.0  198.5 1255.7 ^ u_horizontal_pass/u_input/_14944_/Y (BUFx3_ASAP7_75t_R)
                            -172.0   slack (VIOLATED)

The path runs back and forth along the central channel: its buffers lie
at x = 382, 349, 283, 318 and 392 um, on nets of 155 to 193 um, two of
them split by the change stage's slew repair with BUFx2 wire buffers
(``wire13782``, ``wire13756``). In route_6 the same tree had nets of 180
and 222 um without those buffers. eco_11 had estimated +5.6 ps of setup on
route_6's parasitics. The nets
routed again (9,532 at risk, 13,929 beside changed cells, 3,267 changed)
took the change stage's global routes, and the 91 ps between launch and
capture clocks is wider than route_6's. Which of the two weighs more on
this path has not been separated.

clocks_4 reads the register clock pins' late arrivals at SS from 585.4 to
678.8 ps (93.4 ps of spread, route_6 110.2 ps) and the port registers from
-43.1 to +37.6 ps of their mean (bar 47.6 ps, route_6 up to 50.3 ps).
The worst tree pin slew is 86.7 ps at SS on ``clock_trunk_2/A``, a trunk
input now driven over a wire of the layers' own width.

4 The final stage
=================

final_5 stopped in ``check_placement`` after placing the fillers:

::

   [WARNING DPL-0005] Overlap check failed (55).
   [WARNING DPL-0011] Padding check failed (55).
   [ERROR DPL-0033] detailed placement checks failed.

The same 55 overlaps are in route_6's database (``check_placement`` on
``5_2_route.odb``). They are flip-flops resized to SDFHx2 to SDFHx4 in the
repair stage, which locks every cell on a clock net while it repairs, so
the legalizer left them over their neighbours (other flip-flops, clock
buffers and taps). The change stage locked them again, since their master
did not change there. The change stage now finds cells that overlap
another in its input and legalizes them with the new and resized cells.
On route_6 (eco_12) it found 83 such cells, the legalizer placed the
2,197 movable cells (2,114 new and resized, 83 overlapping) without
failure, and ``check_placement`` passes on the stage's output. The repair ends at
eco_11's figures (+5.6 ps setup, +5.0 ps hold on the estimate), and 3,452
nets lose their wires against eco_11's 3,267.
The repair stage itself still resizes locked flip-flops; it is mended at
the next run of that stage, since a change to it reruns routing.

5 Not done
==========

No layout of this flow reached the final stage, so no sign-off run was
made on it. ``make eco`` with the overlap legalization and the wider count
(eco_13, 12 threads) removed the wires of 11,315 nets at risk and passed
the router's first six rounds without a stop (133,209 violations after
the first, 139 after the sixth), but was ended unfinished, so the overlap
repair has no routed result. The setup miss of eco_route_3 has not
been repaired.

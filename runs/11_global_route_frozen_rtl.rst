=====================================================
Runs place_10 to place_13: global routing of synth_6
=====================================================

1 What was run
==============

The frozen RTL (synth_6) was placed globally at the committed settings
(place_10: density 0.60, routability mode) by the flow's own stages, from
synthesis through scan stitching. Three variants of the global placement
were run beside it from the same scan-swapped database, each with a
stand-alone OpenROAD script outside the repository:

=========  ===================================================  ======
Run        Global placement                                     Time
=========  ===================================================  ======
place_10   density 0.60, routability mode (flow settings)       6 min
place_11   density 0.50, routability mode                       4 min
place_12   density 0.50, routability mode with the global       9 min
           router's congestion instead of RUDY
place_13   density 0.52, routability mode, one site of          7 min
           padding on each side of every cell
=========  ===================================================  ======

Each placement was routed globally on M2 to M7 with the stage's layer
adjustments (M2 0.35, M3 0.30, M4 0.20, M5 0.20, M6 0.15, M7 0.25): with
FastRoute and three rounds against overflow (groute_4, groute_5), and with
OpenROAD's other global router (``global_route -use_cugr``, groute_6 to
groute_9), which finished in under two minutes a run.

2 What was seen
===============

FastRoute, three rounds, total overflow and time on one core:

=========  =========  ========  ==========  ================
Run        Placement  Overflow  Wirelength  Time
=========  =========  ========  ==========  ================
groute_4   place_10   3,465     2.53 m      5.5 min
groute_5   place_11   7,470     2.55 m      4.7 min
=========  =========  ========  ==========  ================

::

   groute_4, final congestion report
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1257988        586811           46.65%             3 /  0 / 266
   M3             1991508        782454           39.29%             0 /  1 / 10
   M4             1641716        760828           46.34%             3 /  0 / 806
   M5             2187500        668984           30.58%             1 /  4 / 42
   M6             2217992        867902           39.13%             4 /  0 / 2324
   M7             1254043        185505           14.79%             0 /  2 / 17
   Total         10550747       3852484           36.51%            11 /  7 / 3465

On synth_4 (groute_1) the placement had overflowed by 37,961
tracks after eight rounds in 36 minutes; the crossbar's port roles of the
frozen RTL took that to 3,465 after three rounds in 5.5 minutes.

The overflow of groute_4 lies in two places on a 20 um grid: the crossbar
column at x 180 to 220 um (up to 268 in one square, at y 80 to 100 um),
and the south tier at x 260 to 280 um, y 0 to 40 um (733 and 409). The
nets in the south squares are the line buffer's read data
(``u_line_buffer/macro_rdata``, 4,108 of the listed crossings) and its
selected word (``selected_a``, 699): the read data of the three east line
tiers run west over the south macros, where only M6 runs east and west.

Spreading the cells (place_11) doubled the overflow and moved it south:
2,233 on M4 and 5,119 on M6, 6,000 of the 7,495 in the south tier between
x 120 and 280 um, because the line buffer's multiplexers moved further
from the east tiers. The other router's overflow figures (86,942, 66,396,
86,650 and 79,370 wire overflow for place_10 to place_13) did not rank the
placements as FastRoute did and are not used to judge them.

3 Decision
==========

The flow keeps density 0.60 with the routability mode. Routing goes on
from the detailed placement and clock tree of the same netlist with
FastRoute, since its overflow is now in the range that detailed routing
is expected to clear.

4 Not checked
=============

No variant with a lower M6 adjustment, and no placement that holds the
line buffer's read multiplexers near the east tiers, was tried.

=====================================================================
Runs groute_10 and route_1: global routing and a first detailed route
=====================================================================

1 What was run
==============

The flow's stages on the frozen RTL, from the clock tree of cts_3,
with the flow of commit e9a8f6e:

* groute_10: ``make global-route``, FastRoute on M2 to M7 with the stage's
  layer adjustments and one round against overflow.
* route_1: ``make route``, detailed routing on 12 threads with
  ``route_iterations`` set to 1, followed in the stage by the antenna
  check, extraction with the kit's rule file and a timing report. A first
  attempt with ten rounds was stopped at 30% of its first round, once the
  round's length was known.

2 What was seen
===============

Global routing ended after one round with 16,603 overflowed tracks, read
from its congestion report on a 40 um grid. Three quarters lie in the
south tier between x 160 and 280 um, y 0 to 40 um (2,036, 3,753 and
4,746 in three squares), where the line buffer's read data cross the south
macros on M6. Five rounds had not ended after 67 minutes and were stopped.
Timing after global routing, slow corner, estimated parasitics: setup
-49.2 ps (TNS -405.7 ps), hold -39.2 ps.

Detailed routing: pin access took 11 minutes and the first round 87
minutes on 12 threads, with the router's own figure rising to 42.4 GB at
70% of the round and the process at 48 GB near its end (a 24 GB swap file
was added on the machine while it ran). The round ended with 91,546
violations::

   Completing 100% with 71123 violations.
   [INFO DRT-0199]   Number of violations = 91546.

The router then started a second round: ``-droute_end_iter 1`` counts the
last round from zero, so the setting gives two rounds, not one. The second
round was still running when this record was written, so the stage had
written no database, no GDS was streamed and no sign-off run was made.

3 After the stop of route_1
===========================

The second round was stopped at 10% (it ran at about the first round's
pace and could not end in the session), and three runs on copies of the
clock-tree database of cts_3 followed, each with a stand-alone script
outside the repository:

* groute_11 and groute_12: global routing with one round against
  overflow, with M6 kept back 0.05 instead of 0.15 (groute_11), and with M4
  at 0.10 and M6 at 0.05 (groute_12). Totals from the router's final
  table, against 18,498 for the flow's adjustments on the same database
  (the congestion report of groute_10 sums to 16,603):

  =========  ===========================  ========  =====  =====
  Run        M4 / M6 kept back            Total     M4     M6
  =========  ===========================  ========  =====  =====
  (same db)  0.20 / 0.15                  18,498    7,475  7,791
  groute_11  0.20 / 0.05                  7,976     2,448  3,696
  groute_12  0.10 / 0.05                  6,608     1,740  3,332
  =========  ===========================  ========  =====  =====

  The flow now keeps back 0.10 on M4 and 0.05 on M6. Whether detailed
  routing clears the rest faster has not been measured.
* The scan flush (``make scan-flush``) on the clock-tree database of
  cts_3 failed: Icarus refused the netlist, because each delay buffer that
  the clock-tree stage puts on an early port register had the same name as
  its output net. The stage now names the nets apart. The chains
  themselves (16 chains of 2,154 or 2,155 flip-flops, 34,478 in all) were
  traced and written before the simulator stopped.
* cts_4: the clock-tree stage again, with ``sram_buffer_delay`` at the
  measured 55 ps and the nets named apart (``cts_clock.rpt``, slow corner,
  placement parasitics). The SRAM clock lead is now 24 to 60 ps at 15 of
  the 22 macros, but three are late: line-buffer macros 0 and 1 by 33 and
  32 ps and bank 2 by 18.5 ps, whose taps lie far away, so the stage's wire
  delay of 0.4 ps/um is too small there. SRAM clock-pin slew 61.0 to
  65.4 ps. Port registers -41.5 to +54.6 ps from the mean (86 moved, 28
  delay buffers). Setup -38.9 ps, hold -49.7 ps at SS and -52.8 ps at FF,
  20,933 cells added by repair.
* groute_13: ``make global-route`` on cts_4 with the new adjustments, one
  round: its congestion report sums to 6,937 overflowed tracks on a 40 um
  grid (16,603 for groute_10), with setup -38.1 ps (TNS -628.4 ps) and
  hold -54.5 ps after it, estimated parasitics. Its database
  (``build/flow/5_1_global_route.odb``) is the input of the next detailed
  route.

4 Next steps
============

* Detailed routing of the new global route with two rounds, then the
  final stage, GDS and the whole sign-off run.
* The line buffer's read multiplexers held near the east tiers, if the
  south tier still overflows.
* The SRAM clock lead: the buffer's delay from input to the macro's clock
  pin was 52 to 58 ps at SS in cts_3 (read from the clock-tree database),
  against the 18 ps that ``sram_buffer_delay`` assumed, which is why the
  lead stayed near 10 ps.

5 Not checked
=============

The change stage, the final stage, the GDS, the whole sign-off run and
the project's own checks on a routed layout have not run. The early
sign-off and the floorplan check were not run again on place_10.

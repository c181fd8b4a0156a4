======================================================================
Runs place_43 to route_7: the flow rebuilt on a new machine
======================================================================

1 What was run
==============

The machine began with an empty build folder, so the flow was rebuilt
from synthesis. Before the clock-tree stage ran, the flow took four
changes (section 2); the placement stages are unchanged and gave place_42's
database again.

=============  =============================================================  ================================
Run            What                                                           End
=============  =============================================================  ================================
place_43       ``make place`` from synthesis, 8 threads, 07:13 to 07:40       +0.1 ps setup, -8.3 ps hold,
                                                                              30,708.3 um2 (place_42's figures)
cts_40         the clock-tree stage of f98cdc7 on place_43, 8 threads,        -1.3 ps setup (TNS -1.5 ps),
               07:41 to 08:06                                                 +3.0 ps hold, 4,624 hold cells,
                                                                              33,426.0 um2 (section 3)
ci_b8ad675     ``.ci/run`` in a clean clone of b8ad675 with an empty HOME,    passed in 46 min 27 s; detailed
               beside cts_40 and groute_59                                    placement byte-identical to
                                                                              place_43
groute_59      the global-route stage on cts_40, 8 threads, 08:06 to 08:47    0 clock router violations, no
                                                                              overflow (section 4)
clkest_1       clock arrivals at every tree pin on cts_40, estimated as the   section 4
               tree stage estimates, against groute_59's extracted clock
               wires, 2 threads
vt_1           the threshold-swap stage's rounds on place_43 with the         +0.1 to +26.3 ps setup, 633
               placement estimate and a 40 ps margin, 2 threads               cells swapped (section 6)
groute_60      the repair stage on groute_59, 8 threads, 08:47 to 09:02       -13.5 ps setup (TNS -102.7 ps),
                                                                              -24.8 ps hold, 33,735.8 um2
                                                                              (section 5)
route_7        the routing stage on groute_60, 14 threads, from 09:02         ended unfinished when the working
                                                                              session ended (section 7)
=============  =============================================================  ================================

2 Flow changes
==============

- The clock trunk and spine nets take double spacing at the layers' own
  width from the clock-tree stage on (``cts.tcl``). At double width the
  router left Rect Only markers where their wires meet vias and bends
  (426 of route_6's 505 violations); eco_route_3 routed the same nets
  again at this rule and left none on them. The change stage's routing no
  longer converts them.
- The repair at global route frees every locked cell on a clock net that
  ``repair_design`` or ``repair_timing`` resized, before each
  ``detailed_placement``, and ends with ``check_placement``. Resized in
  place while locked, 55 flip-flops had overlapped their neighbours in
  route_6 and stopped final_5 (DPL-0033).
- A threshold-swap stage (``eco_vt.tcl``) follows the change stage's
  routing and gives each cell on a path under 5 ps of setup the next
  faster flavour in place, taking a swap back where hold then fails. The
  kit's L, R and SL flavours of each of its 212 cells have the same
  outline, pins and routing-layer obstructions (compared in the database;
  they differ in their threshold implant layers only), so no wire moves
  and the routed parasitics stay valid. The change stages' settings move
  to ``flow/eco_settings.tcl``, so that a change there reruns no routing.
- The routing and change stages run on 14 threads instead of 12.

3 Placement and clock tree
==========================

place_43 gave place_42's figures, and CI's clean clone built a
byte-identical detailed placement (ci_b8ad675). cts_40 ends at -1.3 ps of
setup (TNS -1.5 ps) and +3.0 ps of hold with 4,624 hold cells and
33,426.0 um2, where cts_39, with the trunk at double width, ended at
+0.5 ps, +9.3 ps, 3,842 cells and 33,332.9 um2. Its balance rounds added
3,052 pad buffers and ended with the groups' estimated arrivals between
593.6 and 616.3 ps.

4 Clock-first global route
==========================

groute_59 routed the clock nets in detail with no violation left after
its rounds (groute_57: 53), and the signal
nets globally without overflow (2,859,107 um, 21 min). Extracted before
any signal net, the register clock pins arrive from 419.3 to 602.7 ps at
SS; the flip-flops alone from 523.5 to 602.7 ps (79.2 ps), the SRAMs
from 419.3 ps, as their planned lead has them.

clkest_1 compares, pin by pin, the arrivals that the tree stage's estimate
gives (clock wires on M5) with those of the extracted clock wires, over
the 40,490 register clock pins. Every pin arrives earlier extracted than
estimated, by 71.9 to 117.5 ps (mean 92.5 ps). The estimate is most
pessimistic on long wires: the segment after each trunk repeater is
11.8 ps faster extracted on average, and the pad buffers that the balance rounds
spread over long wires gain up to 15 ps each. The earliest flip-flops
(the vertical pass's luma lane, 523.5 ps) hang below three pads spread
over a long wire, which the estimate had made slow; the latest (the
horizontal pass's output buffers, 602.7 ps) below a chain of short pads,
which the estimate times closely. The tree is therefore balanced by an
estimate whose error varies with wire length, by about 45 ps from pin to
pin. The extracted clock nets of 20 um or more have 0.08 to 0.11 fF/um,
against the estimate's 0.17 fF/um on M5, but that extraction has no
signal neighbours yet; routed among them (route_6) the arrivals came
about 100 ps later. A balance that fits the routed wires needs both.

5 Repair at global route
========================

groute_60 freed 285 locked clock-net cells that ``repair_design`` resized
and 37 that ``repair_timing`` resized, and ``check_placement`` passed on
its output. The pins of 244 clock nets changed in the repair, and the
detailed wires of 11,221 clock nets were removed so that the routing
stage routes them from their guides. On the routes' estimate the stage
ends at -13.5 ps of setup (TNS -102.7 ps) and -24.8 ps of hold, with
33,735.8 um2 of cells. The log holds 522 EST-0026 warnings, of the kind
that earlier repair runs also printed; they were not examined.

6 Threshold swaps at placement
==============================

vt_1 ran the threshold-swap stage's rounds on place_43 with the placement
estimate and ideal clocks, at a margin of 40 ps, so that the stage's
selection, swap and take-back could be seen on a database at hand before
any routed one. Setup went from +0.1 to +26.3 ps with 633 cells swapped
and none taken back; SLVT cells went from 23.7% to 23.9% of the core
cells. Within 40 ps of the worst path at placement lie 192 L, 769 R and
1,016 SL cells, so the stage has room on both slower flavours. It has not
run on a routed database.

7 Routing
=========

route_7 started at 09:02 on 14 threads from groute_60, finished pin
access by 09:15 and held about 17 GB. It had not ended when the working
session ended, which ended the run; its violations and timing are not
known.

8 What is left
==============

- Route, make the final layout, and run the whole sign-off.
- Balance the tree on an estimate fitted to routed and extracted clock
  wires (section 4).

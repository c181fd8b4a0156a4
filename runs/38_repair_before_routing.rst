======================================================================
Runs place_44 to route_8: ports, scan enable and hold before routing
======================================================================

1 What was run
==============

The machine began with an empty build folder again, so the flow was
rebuilt from synthesis by ``make route``. Before the repair stage ran,
the flow took the change of section 2; the stages before it are those of
run record 37 and gave its databases again.

=============  =============================================================  ================================
Run            What                                                           End
=============  =============================================================  ================================
place_44       ``make place`` from synthesis, 8 threads, 16:40 to 17:22       place_43's figures; detailed
                                                                              placement byte-identical
cts_41         the tree stage on place_44, 8 threads, 17:22 to 18:06          cts_40's figures: -1.3 ps setup,
                                                                              +3.0 ps hold, 33,426.0 um2
groute_61      the global-route stage on cts_41, 8 threads, 18:06 to 19:22    groute_59's figures: 0 clock
                                                                              router violations, no overflow,
                                                                              2,859,107 um
groute_62      the repair stage of 8565c04 on groute_61, 8 threads, 19:23     -13.5 ps setup (TNS -116.2 ps),
               to 19:59                                                       +5.1 ps hold, 34,012.9 um2
                                                                              (section 3)
route_8        the routing stage on groute_62, 14 threads, from 19:59         ended unfinished in its third
                                                                              round (section 5)
ci_31c2a7d     ``.ci/run`` in a clean clone of 31c2a7d with an empty HOME,    passed in 76 min 44 s; detailed
               beside route_8                                                 placement byte-identical to
                                                                              place_44
=============  =============================================================  ================================

2 Flow change
=============

The final layout now comes from the routing stage's database through the
threshold swaps, without the change stage. The change stage had routed
thousands of nets again after its repair (eco_route_3: 3 h 15 min in three
attempts), and setup went from +5.6 ps after its repair (eco_11) to
-172.0 ps after its routing (eco_route_3). What it repaired now happens in the repair stage,
on the global routes, before any net is routed in detail:

- each port whose net reaches more than one buffer, inverter or delay
  cell gets a buffer beside its pin (``flow/scripts/port_buffers.tcl``,
  which the change stage now shares);
- slew and capacitance are repaired with the case analysis on scan_en
  lifted, so that the scan-enable tree, which the functional constraints
  hold constant, is repaired too (final_4 had 33,518 pins over the slew
  limit at SS on it);
- hold is repaired to a margin of 5 ps with the delay cells freed for
  that step only.

The threshold-swap stage (``make vt``) takes the routing stage's database
and parasitics, and the final stage its result. The change stage stays in
the tree as ``make eco``; ``VT_INPUT`` and ``VT_SPEF`` put it back in the
path.

3 Repair at global route
========================

=======================  ==============  ==============
Figure                   groute_60       groute_62
=======================  ==============  ==============
worst setup slack        -13.5 ps        -13.5 ps
total negative slack     -102.7 ps       -116.2 ps
worst hold slack         -24.8 ps        +5.1 ps
standard cell area       33,735.8 um2    34,012.9 um2
=======================  ==============  ==============

The figures are on the routes' estimate at SS and FF with OCV. The new
steps buffered 8 ports (rst_n among them), repaired slew on 272 nets with
569 buffers and 260 resized cells, and found 950 endpoints under the hold
margin, which 291 delay cells mended. No cell on a clock net was resized
in these steps. The pins of 244 clock nets changed in the repair as a
whole, as in groute_60, and the log holds 1,001 EST-0026 warnings
(missing route to a pin) on 243 clock nets: the estimate found no global
route to some of their pins after the repair. They were not examined
further; the routing stage routes those nets from their guides.

Counted by master name in groute_62's database (vtmix_1), the 214,024
core cells are 29.3% L, 48.9% R and 21.8% SL.

4 Stage times
=============

This machine took longer than the one of run record 37 for the same
stages at the same thread counts: synthesis to detailed placement 42
minutes against 27, the tree stage 44 against 25 (beside a 4-thread
scratch run for 17 minutes), the global-route stage 76 against 41 (the
clock's detailed routing 35 minutes, the signal nets' global route 34),
and the repair stage 36 against 15 with its new steps.

5 Routing
=========

route_8 finished pin access and track assignment at 20:18 and started
the router's rounds. Round 0 left 125,024 violations in 48 minutes and
round 1 left 29,128 in 49 minutes (route_6 on the earlier machine:
127,543 and 31,212), both beside the CI run ci_31c2a7d on 8 threads;
the stage peaked at 28.5 GB. It was in round 2 when the working session
ended, which ended the run, so its later rounds, its last violation
count and its extracted timing are not known. The threshold swaps and
the final stage have not run on any routed database.

6 What is left
==============

- Route, make the final layout with the threshold swaps, and run the
  whole sign-off. On this machine the stages from synthesis to the
  repair take about 3 h 20 min, the routing stage took 3 h 17 min on
  12 threads on the earlier machine (route_6), and the whole sign-off
  about 3 h 30 min (signoff_2), so the stages from synthesis to a
  sign-off verdict need more than one working session in one build
  folder.
- Balance the tree on an estimate fitted to routed and extracted clock
  wires (run record 37, section 4).

================================================================
Runs eco_5 to eco_8 and eco_route_1: repair on the routed layout
================================================================

1 What was run
==============

The change stage (``make eco``) on the routed database of route_2,
with the parasitics that the routing stage extracted from it.
eco_5 to eco_8 were successive forms of ``flow/scripts/eco.tcl``, each
stopped and mended. eco_8 completed the repair, and its repaired database
is the one that ``flow/scripts/eco_route.tcl`` then routed (eco_route_1),
with the flow of commit d79f757.

===========  ==================================================  =========================================
Run          Form                                                End
===========  ==================================================  =========================================
eco_5        fresh global route before the incremental start,    signal 11 in insert_buffer when no
             repair_design with scan_en free, clock-pin sizing,  instance name was given
             setup and hold repair, delay cells on single pins
eco_6        names for the delay cells; the routing stage's      stopped by hand after 25 minutes in
             parasitics read instead of a new extraction         ``global_route -end_incremental``
eco_7        overflow allowed at the incremental calls           stopped by hand after 11 minutes in the
                                                                 same call
eco_8        one round against overflow at the incremental       repair complete; detailed routing around
             calls                                               the kept wires stopped with DRT-1231
eco_route_1  every signal wire removed, all nets routed afresh   see section 3
             along eco_8's global routes
===========  ==================================================  =========================================

The router takes its overflow flag and its round count at each call, and
a call without them runs 50 rounds and then up to 31 more passes over the
nets of overflowed tiles. On this layout, whose global routing ends with
overflow (groute_13), that did not end. With both set at the incremental
calls, the end of the incremental run took under a minute.

eco_5 also showed that the clock-pin sizing had found no driver, because
it looked the pins up in the database by their timing names. It now takes
the database pin from the timing pin.

2 Repair (eco_8)
================

============================================  =====================================
Step                                          Result
============================================  =====================================
global route, one round                       1 min 19 s
repair_design with scan_en free               604 slew and 3 capacitance misses;
                                              977 buffers in 598 nets, 380 resized
clock-pin sizing, 75 ps at the slow corner    2 tree buffers from BUFx12f to BUFx16f
                                              (held_first 133.4 ps, read_word
                                              98.5 ps); 182 pins behind the port
                                              registers' BUFx2 delay buffers, which
                                              are not in the sizing list
repair_timing -setup                          252 endpoints, 228 cells resized,
                                              56 pin swaps
repair_timing -hold                           1,221 endpoints, 1,326 hold buffers,
                                              -63.8 to -15.6 ps
delay cells on single pins                    30 cells; two endpoints stay under
                                              the 5 ps margin (+2.1 and +4.3 ps)
detailed placement                            2,882 cells, largest move 32.7 um
nets with new wires                           5,056
============================================  =====================================

After the incremental global route, with the routing stage's parasitics
for the nets that kept their wires and global-route estimates for the
others, the slow corner reads setup -11.8 ps (TNS -39.3 ps) and the fast
corner hold +2.1 ps, against -182.3 ps and -63.8 ps before. Cell area went
from 30,482.8 to 30,831.2 um2.

The five setup misses are register-port flip-flops (address_q[2],
wdata_q[0], write_q, wdata_q[8], address_q[1]), whose paths now hold three
HB4 delay cells of 110 to 130 ps each at the slow corner. The delay-cell
list assumed 90 ps for an HB4 there, so the cells chosen for hold took more
setup than they were allowed. The figure in the list is too low and has not
been corrected in this run.

3 Detailed routing (eco_route_1)
================================

Routing around the kept wires (eco_8) stopped after pin access and about a
tenth of the first round with DRT-1231 on three pins of untouched
flip-flops (u_vertical_pass/u_chain groups[197] of row 3 and groups[54] of
row 0, u_horizontal_pass/params[86]), each near a cell that the repair had
added. eco_route_1 removed all 197,066 signal wires and routed every net
afresh along the change stage's global routes, in one round on 12 threads.

Pin access took about 15 minutes and the round 79 minutes on 12 threads,
with the router's peak at 47.8 GB. The round ended with 93,225 violations
(88,899 in route_2), of which 6,150 shorts and 21,492 end-of-line keep-outs
on M2 and 6,826 spacing violations on M6. The wire is 2,358,867 um long
with 2,465,482 vias.

After the stage's extraction the slow corner reads setup -155.3 ps with
TNS -2,101 ps (route_2: -182.3 ps and -11,516 ps), and the fast corner hold
-16.3 ps (route_2: -63.8 ps). The worst setup paths are the register
port's inputs: reg_req reaches request_q through a hold buffer that drives
19.4 fF at 454 ps of slew (291.6 ps), and reg_addr[0] through one at 300 ps
of slew. Routing every net afresh made these wires longer than the global
routes on which the repair had judged them. The line buffer's select
registers follow at -76.9 and -60.9 ps. The hold misses are crossbar lane
data into the horizontal pass's input rows and chroma delay stages at the
fast corner.

The final stage placed 965,452 fillers on it and the stream passed
(final_3).

4 Sign-off on the final layout (signoff_eco)
============================================

There was no time for a whole run, so the final layout of eco_route_1 was
judged in three parts, started together with ``signoff run
signoff/dbf.toml --only ... -j 4 -D layout=FOLDER`` on a copy of it. The
rtl, sdc, constrained, exceptions, bench, coverage and mutants checks were
left out, since the change stage alters none of their inputs but the
netlist, which equiv and gatesim judge.

============  ==========  ================================================================
Check         Verdict     Finding
============  ==========  ================================================================
size          open        147,921 cells at synthesis, as before
structure     pass
equiv         pass        the final netlist equals the synthesis netlist
crossings     pass
grid          pass
placement     pass
macros        pass
gatesim       pass        24 of 24 items, every gate-level run
antenna       N/A         the kit has no antenna rules
lvs           open        4,899 shorts (4,554 in signoff_2)
parasitics    pass
corners       pass
electrical    open        31 pins over the slew limit at SS, worst 0.456 ns on a
                          register-port hold buffer's wire; 2 at TT and FF, the
                          inputs of SRAM clock buffers 0 and 1 (0.341 ns at TT);
                          capacitance within its limits (30,227 slew pins and one
                          capacitance pin in signoff_2)
slack         open        setup -157.8 ps at SS (105 endpoints, -2.17 ns in all);
                          hold -11.5 / -13.9 / -16.3 ps at SS / TT / FF on 4 to 10
                          endpoints (signoff_2: -182.3 ps, -11.52 ns, -61.7 ps)
============  ==========  ================================================================

The clocks, ir and power checks of the timing part, and the routing and
drc checks of the layout part, had not ended when this record was written;
their rows in signoff/pending keep the figures of signoff_2.

5 Own checks
============

============================  =====================================================
Check                         Result on the final layout of eco_route_1
============================  =====================================================
scan-flush                    PASS, 16 chains of 2,154 or 2,155 flip-flops
check_layout                  FAIL, cells use 53.0% of the free area against 50%;
                              SLVT 18.2% of cells, every other item passes
report_bank_routes            FIGURES, longest connection 181.8 um at bank 7
check_clocks                  FIGURES, skew 176.6 / 130.9 / 109.0 ps at SS / TT / FF,
                              bank SRAM clock lead -2.8 to 60.3 ps at SS
check_bank_paths              PASS at SS, TT and FF, worst +3.9 ps (stage 2 hold
                              at FF)
============================  =====================================================

6 Diagnosis and next steps
==========================

The change stage now does what it was written for: the scan-enable tree's
slew, the hold misses on the scan inputs and the bank paths are repaired,
and the setup TNS fell by four fifths. Two things limit it.

* The repair judged new and moved nets on global-route estimates, and the
  routing afterwards rerouted every net. The register port's hold buffers
  then drive routed wires of up to 19 fF, which costs up to 290 ps at the
  slow corner. A second round of the change stage on this routed database,
  with its extracted parasitics, would see them as they are.
* Routing quality. The router's violations did not fall, since one round
  starts again from the same overflowed global route. Of the 64,692
  violations in signoff_2's router check, 12,423 involve the supply nets,
  7,970 of them on M6, spread over the whole height with the most at y 0
  to 40 um, over the south tier. The grid reaches the rails and the SRAM pins through single
  via stacks from M2 and M4 to the M9 straps, whose pads on M3 to M7 take
  routing tracks. Fewer or narrower stacks, or straps on M5 and M6, and a
  placement with less overflow are changes before placement, and take the
  layout through every stage again.

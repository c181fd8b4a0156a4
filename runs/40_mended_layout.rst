======================================================================
Runs so_outline_2 onward: corrected die-aspect goal and routed layout
======================================================================

1 What was run
==============

=============  =============================================================  ================================
Run            What                                                           End
=============  =============================================================  ================================
so_outline_2   ``signoff run signoff/dbf.toml --only bench,placement,goals    placement 4 of 4, goals 8 of 8;
               -D layout=FOLDER`` with place_45 as the layout and the         die_aspect 1.6
               corrected locked limits, 1 job, 3 min 25 s
route_10       ``make gds`` from groute_64 (the databases of place_45 to      0 router violations after 20
               groute_64 kept), routing stage on 14 threads, 19:42 to 21:17   rounds; setup -88.8 ps, hold
                                                                              -4.4 ps (section 3)
vt_2           threshold swaps on route_10 within the same ``make gds``,      setup -47.2 ps (TNS -303.4 ps),
               14 threads, 6 min                                              hold -4.4 ps
final_6        final stage and stream on vt_2 within the same ``make gds``    860,212 fillers; both supplies
                                                                              connected; GDS written
views_1        ``make views`` on final_6, 16 min 23 s                         LEF, SPEF, SS and FF models;
                                                                              committed under ``views/``
=============  =============================================================  ================================

2 Die-aspect goal
=================

The locked limits divide ``die_width_um`` by ``die_height_um``, the
figures that the placement check measures. With them so_outline_2 passes
the goal at 1.6 (411.264 x 257.040 um) against 1.5995 to 1.6005, and the
command reports that nothing fails under the former pending row of the
goal, which is removed.

3 Routed layout
===============

``make gds`` went on from the global route of groute_64, whose databases
from synthesis on were those of place_45 to groute_64 and were kept. The
routing stage took 1 h 28 min to its database, 1 h 18 min of it in the
router's rounds, and peaked at 28.4 GB on 14 threads. The rounds left
125,024, 29,128, 24,272, 1,666, 308, 143 and 69 violations, then 67 to
1, and none after round 19, so the stage ended well before its last
round (39). The antenna check found no violation. With the stage's
extraction at both corners the layout read -88.8 ps of setup (TNS
-3.92 ns) and -4.4 ps of hold. The threshold swaps (vt_2) gave 824 cells
a faster flavour and took one step back for hold, which left -47.2 ps of
setup (TNS -303.4 ps) and -4.4 ps of hold, with SLVT 22.1% of the cells.

The worst setup paths are clock-bound. The launching registers (the
horizontal pass's feed and write-pick registers) see the clock at 666 to
668 ps at SS, and ``scan_in[0]``'s budget counts from 669.5 ps, while
the capturing registers (the luma lane's first stage, the request data
and the sequencer's chroma QP table) see it at 542 to 569 ps, so 97 to
128 ps of the period go to the spread of the tree. The data path of the
worst one, from ``feed_parity`` into ``s0[404]``, holds a hold buffer of
171.5 ps (HB4xp67).

The final stage placed 860,212 fillers and found both supplies
connected; the stream merged the cells' and macros' GDS. The routed
layout is drawn in ``doc/images/routed.png`` (``make routed-image``).

4 Views
=======

``make views`` on final_6 (views_1) wrote the LEF abstract, the
extraction and the SS and FF models in 16 min 23 s, each model in a
session of its own with only its corner loaded. Its SPEF equals the
sign-off run's extraction (signoff_3) line for line but for the date.
The LEF, ``dbf_SS.lib`` and ``dbf_FF.lib`` are committed under
``views/``, and signoff_3's rebuilt check passes 3 of 3. The side pins
now lie on M4 alone, 88.1 to 168.9 um up the west edge and 87.8 to
169.2 um up the east edge, and the register port, ``clk``, ``rst_n``
and ``scan_en`` between x = 24.5 and 39.3 um on the north edge; each
supply has 52 M9 shapes in the LEF (44 of 1.6 um and 8 of 0.48 um).

5 Sign-off run
==============

signoff_3 is ``signoff run signoff/dbf.toml -j 8 --record`` on final_6,
started at 21:53 once the views were built and copied under ``views/``,
with the pending rows of the rebuilt, routing and LVS checks taken out
beforehand (a first start that still held the rebuilt row was ended
after its first minute, when the rebuilt check failed only on that
row). The checks ended as follows; times are from the run's start.

============  ==========  ========  ========================================================================
Check         Verdict     Time      Finding
============  ==========  ========  ========================================================================
lock          pass        0 s       2 of 2
rebuilt       pass        1 s       3 of 3, the views of views_1
size          pass        69 s      2 of 2
design        pass        120 s     14 of 14
antenna       n/a                   the kit has no antenna rules
structure     pass        145 s     7 of 7; two listed unread inputs
bench         pass        167 s     15 of 15
coverage      pass        330 s     3 of 3
equiv         pass        378 s     6 of 6, with scan_en = 0
placement     pass        664 s     4 of 4
mutants       pass        869 s     2 of 2; survivors 91 and 110 (control)
rtl           pass        1409 s    7 of 7; 194 of 125,878 compare points on 20,000 random cycles
grid          pass        1968 s    7 of 7
gatesim       pass        2462 s    24 of 24
lvs           pass        3076 s    7 of 7
drc           open        3189 s    3 of 6; V7.M7.EN.1 5,979, M5.AUX.3 488, V1.S.2 1 in 219 of 1,092 windows
power         pass        3439 s    3 of 3; 184.7 mW
crossings     pass        3817 s    3 of 3
ir            stale row   4886 s    VDD 9.44 mV (1.50%), VSS 9.48 mV (1.51%); failed only on its pending row
electrical    open        5321 s    7 of 13; 1,527 pins over slew at SS, worst 2.171 ns on the scan-enable trunk
parasitics    pass        5330 s    3 of 3
slack         open        5339 s    29 of 36; setup -47.2 ps at SS; hold -0.5, -1.3, -6.5 ps at SS, TT, FF
corners       pass        5339 s    11 of 11
macros        pass        6616 s    11 of 11
exceptions    pass        7787 s    3 of 3
constrained   pass        7789 s    19 of 19
clocks        stale row   7789 s    10 of 10 judged items pass; failed only on its pending row
sdc           pass        7789 s    20 of 20
routing       pass        8894 s    6 of 6
goals         pass        8894 s    8 of 8; die_aspect 1.6
levels        n/a                   no hardened block
faults        n/a                   no fault listed
record        n/a                   18 figures written to runs/signoff.csv
============  ==========  ========  ========================================================================

The run ended ``SIGNOFF FAIL`` after 2 h 29 min (148 min 38 s). The two
checks that failed, ir and clocks, passed every item of their own and
failed only because ``signoff/pending`` still held a row for them, which
is now removed; drc, slack and electrical are open on their rows. Figures
of the run: cell area 33,599 um2, wire 2,590,480 um, power 184.7 mW,
setup slack -0.047 ns, hold slack -0.006 ns, 170,936 timed endpoints,
die aspect 1.6. The routing check ran the router's own check on eight
strips across the die one after another. The strips' reports hold 226
markers (129 end-of-line keep-out, 38 corner spacing, 25 metal spacing,
20 end-of-line spacing and 14 width), while its rules item reads 0
violations; how the check sets those markers aside was not read, and
they were not examined.

6 Own checks
============

own_6 is ``make own-checks`` on final_6 with signoff_3's parasitics,
started while the sign-off run went on.

=====================  ====================================================
Check                  Result on final_6
=====================  ====================================================
four-state             PASS, 0 unknown over 7,725 clock edges
scan-flush             PASS, 16 chains of 2,529 or 2,530 flip-flops
check_layout           FAIL on utilization, 58.4% of the free area against
                       50%; every other item passes (SLVT 22.0% of 215,200
                       cells, no shape on a reserved M7 track, 420 pins on
                       their edges and in order, outline 1.6000)
report_bank_routes     FAIL, 53 lane-to-bank connections over 300 um, the
                       longest 529.1 um routed (request, port 5, bank 4)
check_clocks           FAIL at SS (98.6 ps of spread against 60 ps) and at
                       TT (9 tree buffer inputs over 60 ps of slew, worst
                       110.6 ps); PASS at FF (60.3 ps of spread); port
                       registers -38.1 to +40.2 ps at SS against 47.6 ps
check_bank_paths       PASS at SS, TT and FF, worst +14.0 ps (stage 2 hold
                       at FF)
=====================  ====================================================

7 CI
====

ci_3eb0b98 ran ``.ci/run`` in a clean clone of 3eb0b98 with an empty
HOME, beside ``make views`` and signoff_3. It passed in 57 min 53 s, with
the floorplan check open on utilization alone, and its detailed placement
is byte-identical to place_45.

ci_2e0352d ran the same in a clean clone of 2e0352d, which holds the
views, pending list and documents of final_6, alone on the machine. It
passed in 43 min 20 s, again with a detailed placement byte-identical to
place_45.

=================================================================
Runs synth_8, place_18 to place_19 and groute_20: the current RTL
=================================================================

1 What was run
==============

The RTL of the one-lane horizontal schedule and of the merged-register
change was synthesized once (synth_8) and taken through the flow from the
floorplan to detailed placement with the scripts of the two floorplan
rounds, on 8 threads as CI runs it. The placement was then judged by a
global route and drawn. The runs are listed below.

==========  ==============================================================  ==============================
Run         What                                                            End
==========  ==============================================================  ==============================
synth_8     ``make synth`` of the current RTL, 8 threads                    188,692 cells, 25,880 um2
place_18    ``make place`` with the first round's placement stages          DPL-0036 on 6 cells
place_19    ``make place early check-floorplan`` at commit dfe9c8f          detailed placement, early
                                                                            sign-off passes, floorplan
                                                                            check open on utilization
groute_20   ``make place-congestion`` on place_19, five rounds              8,138 overflowed tracks
==========  ==============================================================  ==============================

2 Synthesis
===========

The horizontal pass grew from 54,376 to 80,660 cells and from 11,065 to
17,020 flip-flops, for its chroma staging register, its four output
buffers and its second record stream. The size check counts 172,369 cells,
buffers and ties aside, against at most 450,000 (1.5 times the planned
300,000), and 40,515 registers. The synthesized cell area rose from
22,413 um2 (synth_7) to 25,880 um2.

3 Placement
===========

place_18 ran the first round's detailed placement on 8 threads and left 6
cells unplaced at the edge of the central channel, where the cells moved
off the macros gather::

   [INFO DPL-0034] Detailed placement failed on the following 6 instances:
   [ERROR DPL-0036] Detailed placement failed.

The legalizer's search was raised from 27 um to 60 um, less than a tier's
height, and the second round moved such cells along their rows instead. On
a copy of place_18's resized database the wider search placed every cell.
place_19 then passed, with the figures below (SS, ideal clocks).

=====================================  ===================
Figure                                 place_19
=====================================  ===================
worst setup slack                      -1.4 ps
total negative slack                   -2.3 ps
worst hold slack                       -8.2 ps
standard cell area                     30,419.3 um2
utilization of the free area           52.3% of 58,211 um2
resize stage                           12 minutes
=====================================  ===================

The early sign-off passed placement, exceptions, constrained and sdc. The
floorplan check passed every item but utilization, which stands open in
``signoff/pending``. The outline was fixed from synth_6 and is locked, so
the 3,467 um2 that the horizontal pass added take the placement over the
50% target.

4 Global route
==============

groute_20 left 8,138 overflowed tracks after five rounds, against 8,412
for place_17 on 4 threads::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1190994        660624           55.47%             3 /  0 / 1002
   M4             1630910        935930           57.39%             4 /  1 / 1920
   M6             2199878        939762           42.72%             5 /  1 / 3939
   Total         10418665       4676632           44.89%            14 / 12 / 8138

The map (``doc/images/congestion.png``) puts most of it over the
line-buffer tiers and the east part of the central channel, where the
horizontal pass now stands, and on the east-west layers. The placement is
not routable as it stands, and no clock tree or routing was run from it
in the flow.

5 Clock tree
============

The clock-tree stage of cts_8 to cts_11 stopped in legalization at the bank
fences. The stage now removes the fences once the tree and its repair are
built, since the bank registers are placed by then, and legalizes with the
60 um search. cts_12 ran it on place_19's database outside make, on 6
threads, from a copy of the scripts (make would have placed again, since
the clock-tree settings changed). Every cell was placed (2,820 released
from the fences, largest move 17.4 um). Its report gives the figures
below, from placement estimates.

==========================================  =====================
Figure (cts_12)                             Value
==========================================  =====================
register arrival spread, SS / FF            115.6 / 65.4 ps
group mean spread after balance             23.3 ps
port registers from the mean, SS            -17.9 to +95.1 ps
SRAM lead over request registers, SS        -27.5 to +53.0 ps
hold buffers (repair's count / cell count)   624 / 4,402
worst setup / hold slack, SS                -45.3 / -75.2 ps
standard cell area                          32,599.5 um2
stage time                                  31.3 minutes
==========================================  =====================

Hold repair met its margin before legalization (+0.5 ps). It reports 624
hold buffers, while the instance count grew by 4,402 over the same step;
the difference was not traced. Either figure is far below the 21,667 of
the first floorplan. Legalization then left -75.2 ps of hold at SS. The spread of 115.6 ps at SS and the port registers beyond the
bar show that the balance, made on group means, leaves single registers
late; the paths were not read further. Two line-buffer macros are clocked
after their request registers.

6 The rtl check
===============

rtl_1 ran the sign-off command's rtl check alone (``signoff run
signoff/dbf.toml --only rtl -D layout=FOLDER``, with place_17's detailed
placement of the same netlist standing in for the final layout), on 4
threads in 19 minutes. Five of its six items passed. Of 40,549 registers,
one next state differs (``u_horizontal_pass.feed_buffer``), 161 are
unmatched, 390 undecided and 53 stand on one side only. The unmatched ones
are horizontal-pass registers (74 bits of ``feed_params``, 20 of
``candidate``) and 40 bank request address bits; the undecided ones lie
mostly in the luma lanes' stages. signoff_2 found 15 differing and 5,890
unmatched registers on the frozen RTL. The 26 flip-flop merges that
the merged-register change left in the horizontal pass are the next place to look.

7 Not run
=========

The grid's drop estimate, the scan flush and the bank-path and route
reports were not run on place_19.

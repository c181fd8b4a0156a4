===========================================================================
Runs groute_49 to groute_50: the copy count registered for the window start
===========================================================================

1 What was run
==============

The global-route stage was run on cts_35, the clock tree of the repaired
RTL, with the flow of commit 651c142, and its repair on the routes'
parasitics was let finish. Its worst path was the one that placement and the
clock tree had shown. The horizontal pass now registers the output copy's
count of finished windows before its start compare (design review record,
finding T1), and the flow was run again from synthesis. The runs are listed
below.

===========  ==============================================================  ================================
Run          What                                                            End
===========  ==============================================================  ================================
groute_49    the global-route stage on cts_35 (flow of 651c142), 8 threads   no overflow after 20 rounds
                                                                             (24.5 min); setup -141.4 ps,
                                                                             TNS -5.39 ns, hold -12.7 ps;
                                                                             69 min in all
cts_36       the clock-tree stage on place_39 with ``-skip_buffer_removal``  setup -81.9 ps, hold +9.7 ps,
             on its setup repair, 8 threads; not kept                        3,242 hold cells
rtl_5        ``signoff run --only rtl`` with place_39 standing in for the    7 of 7 items pass; 184 of
             final layout, 4 jobs                                            125,865 compare points rest on
                                                                             20,000 random cycles; 10 min
bench_s17    ``signoff run --only lock,design,bench,coverage,mutants`` on    every item passes; mutants 30 of
             the RTL with the registered count (5b11f67), 4 jobs             30, control 18 of 20; 10 min
rates_2      the 240 rate runs of design specification section 5 (widths     the same table as on a59e7ee
             64 and 128, both formats, one and two chroma lanes, six
             content profiles, five seeds) on 5b11f67
synth_13     the RTL of 5b11f67                                              189,278 cells, 40,468 registers,
                                                                             25,992.8 um2
size_6       ``signoff run --only size`` on synth_13                         173,017 cells counted, passes
place_40     the flow of 5b11f67 from synthesis to detailed placement,       setup +0.1 ps, TNS 0, hold
             8 threads                                                       -8.3 ps, 30,708.3 um2; 27 min
early_32     ``signoff run --early`` on place_40                             passes (placement, exceptions,
                                                                             constrained, sdc)
check_25     the floorplan check on place_40                                 every item but utilization
                                                                             (52.8%)
rtl_6        ``signoff run --only rtl`` with place_40 standing in for the    7 of 7 items pass; 191 of
             final layout, 4 jobs                                            125,878 compare points rest on
                                                                             20,000 random cycles; 14 min
cts_37       the clock-tree stage on place_40, 8 threads                     setup +0.5 ps, hold +9.3 ps,
                                                                             3,842 hold cells, 33,332.9 um2;
                                                                             27 min
clocks_2     the clock check on cts_37, placement estimate                   passes at SS, TT and FF in both
                                                                             modes
ir_41        drop estimate on cts_37 at 0.63 V                               VDD 14.8 mV, VSS 14.9 mV
groute_50    the global-route stage on cts_37, 8 threads                     no overflow after 20 rounds
                                                                             (19.8 min); repair not finished
                                                                             when recorded
===========  ==============================================================  ================================

2 The path around the start compare
===================================

groute_49 routed cts_35 without overflow in the 20 rounds of its stage, as
groute_48 had. Its repair then found 757 slew and 6 capacitance violations
on the routes' parasitics and inserted 1,363 buffers on 758 nets, after
which setup stood at -201.0 ps on 355 endpoints. The setup repair brought
it to -140.9 ps, and the stage ended at -141.4 ps (TNS -5.39 ns) and
-12.7 ps of hold, with 33,403.5 um2 of cells.

Its worst path is the one of place_38, place_39 and cts_35. It starts at
bit 2 of the copy's count of finished windows (``copied_windows``) in the
output, at x = 375 um, runs through two 16x buffers to the horizontal pass's
start compare (an XNOR2 at x = 81 um, 196.5 ps in the second buffer's wire
alone), and returns through the window start to the output's
``context_entry`` registers at x = 396 um: about 300 um of wire each way in
one cycle. The compare sits beside the rest of the horizontal pass, since
the other operand and the window state are there.

After the tree (cts_35) the same path read -79.5 ps. Its setup repair had
removed the 16x buffer that placement had put on the long wire and sized up
the driving inverter. cts_36 kept the buffers (``-skip_buffer_removal``)
and ended at -81.9 ps, so the removal was not the cause, and the flow was
left as it was.

The count only rises, and a window waits until the copy is close enough
behind it. A count registered in the horizontal pass is at most one window
behind the copy's own, so a window starts one cycle later at most, and
never earlier. The long wire then ends at that register, and the compare
and the window start leave from the pass's side. The bench, the unit
benches, the four-state run and the 240 rate runs gave the same results
and figures as on the RTL before. synth_13 has 3 flip-flops, 647 cells and
92.9 um2 more than synth_12. The horizontal pass grew by 15.1 um2; the
rest is in the netlists of units whose RTL did not change (the vertical
pass 58.2 um2).

3 The placement and the tree of the registered count
====================================================

place_40 ran the whole flow from synthesis to detailed placement in 27
minutes on 8 threads, where place_39 had taken 94, most of it in the
detailed-placement repair. It ends at +0.1 ps of setup and no negative
slack, against -25.8 ps for place_39, with 30,708.3 um2 of cells. The
floorplan check passes every item but utilization, at 52.8% of the free
area (check_25).

The clock tree on place_40 (cts_37) ends at +0.5 ps of setup, no negative
slack and +9.3 ps of hold after legalization, with 3,842 hold cells against
3,242 on cts_35. In the placement estimate the clock check passes at every
corner and mode (clocks_2):

======  ==========  ===================  ====================  ==============
Corner  Spread, ps  Worst tree pin, ps   Port registers, ps    SRAM lead, ps
======  ==========  ===================  ====================  ==============
SS      42.9        65.5                 -14.1 to +22.5        78.2 to 104.1
TT      31.3        51.3                 -11.5 to +16.5        55.7 to 75.9
FF      26.5        44.7                 -9.8 to +13.7         43.5 to 60.3
======  ==========  ===================  ====================  ==============

The drop estimate at 0.63 V reads 14.8 mV (2.35%) on VDD and 14.9 mV
(2.36%) on VSS (ir_41), as on cts_35.

The global-route stage on cts_37 (groute_50) routes the tree without
overflow after its 20 rounds, in 19.8 minutes, with 3.04 m of wire against
3.08 m for cts_35 (groute_49). Its repair on the routes' parasitics was
still running when this record was written, so the stage has no timing
figure, and no detailed routing was started.

4 What is open
==============

The layout of the current RTL has not been routed in detail, and no
sign-off run has been made on it. Utilization stays at 52.8% of the free
area against 50% (``signoff/pending``).

=======================================================================================
Runs synth_11 to groute_48: the two RTL repairs, SRAM check derates and the slow corner
=======================================================================================

1 What was run
==============

Two faults of the RTL were repaired, each with a bench case that fails on
the RTL before the repair:

* A host that sends each CTU's whole parameter stream before its samples
  stopped the block in unit row 15 of the first or second CTU of a row.
  The record queues' flow control reserved a whole row more than a unit
  row writes and stopped two words short of the vertical queue, so a CTU's
  records could not all be taken before its samples moved the queues'
  read positions (design review record, finding P1). The queues now count
  their words exactly and may fill.
* In pictures two CTUs wide, window ``(0, y + 1)`` read chroma row 62 of
  groups 12 and 13 from a line-buffer word B that the copy of window
  ``(1, y)`` had not yet written, and filtered the CTU-row edge with the
  previous picture's row or the SRAM's power-up content (finding W1).
  Reads of such positions now take the line buffer's held registers.

Both mode SDCs now derate the SRAMs' setup and hold checks by 10%, as the
design specification states (section 7), and the static drop is judged at
the slow corner (0.63 V, 18.9 mV a rail), where the locked limits now put
it. The runs are listed below.

===========  ==============================================================  ================================
Run          What                                                            End
===========  ==============================================================  ================================
bench_s16    ``signoff run --only lock,design,bench,coverage,mutants`` on    every item passes; mutants 30 of
             the repaired RTL (39c86f6), 4 jobs                              30, control 17 of 20; 10 min
synth_11     synth_10's RTL with the check derates                           equal to synth_10
place_37     the flow on synth_11, 8 threads                                 setup -1.5 ps, equal to place_36
cts_33       the clock-tree stage on place_37, 8 threads                     equal to cts_32 (setup +0.3 ps,
                                                                             hold +9.1 ps, 3,027 hold cells)
ir_37        drop estimate on cts_33 at 0.63 V                               VDD 17.4 mV, VSS 21.4 mV
ir_38        ir_37 with the grid drawn again, every east rail fed            VDD 14.9 mV, VSS 14.8 mV
ir_39        ir_37 with the grid drawn again, M8 rails 6 apart               VDD 17.7 mV, VSS not run
synth_12     the repaired RTL                                                188,631 cells, 25,899.9 um2
size_5       ``signoff run --only size`` on synth_12                         172,372 cells counted, passes
place_38     the flow of 39c86f6 (old grid) on synth_12, 8 threads           setup -46.7 ps
place_39     the flow of 651c142 (every east rail fed) on synth_12           setup -25.8 ps
cts_35       the clock-tree stage on place_39, 8 threads                     setup -79.5 ps, hold +9.7 ps,
                                                                             3,242 hold cells
ir_40        drop estimate on cts_35 at 0.63 V                               VDD 14.8 mV, VSS 14.9 mV
clocks_1     the clock check on cts_35, placement estimate                   passes at SS, TT and FF in both
                                                                             modes
groute_48    the global-route stage on cts_35, 8 threads                     no overflow after 20 rounds,
                                                                             33 min; repair not finished
ci_651c142   ``.ci/run`` on a clean clone of 651c142, empty HOME             passes in 120 min; placement
                                                                             equal to place_39
early_31     ``signoff run --early`` on the placement of ci_651c142          passes
check_24     the floorplan check on the placement of ci_651c142              all items but utilization
                                                                             (52.5%)
===========  ==============================================================  ================================

The clock-tree stage on place_38 (cts_34) was stopped once the grid was
changed, so place_38 has no later stage.

2 Bench and tests (bench_s16)
=============================

The parameters_first run sends each CTU's whole parameter stream, then its
samples, over pictures two, four and five CTUs wide in both formats. On the
RTL of 874167b it stops at its first case with a watchdog failure::

   BENCH FAIL: ... hang: no transfer on any stream for 6000 cycles, host at CTU (0,0) with 485 of its 513 parameter beats taken, par_in_ready 0, pix_in_ready 1 (0 of 4160 output beats)

The sequence run now ends with ``two_wide_444`` and ``two_wide_422``, three
128 x 96 pictures each with different samples. On the RTL of 874167b it
fails at one and at two chroma lanes (``8 output mismatches in case
two_wide_444``, first at CTU (0, 1), beat row 61, column 48). Both runs
pass on the repaired RTL at one and two lanes, and the parameters_first run
also at three and four. The bench list stays at twelve runs, since the two
sequence runs became one. Every figure is as before:

====================  ==========  ==========
Figure                874167b     39c86f6
====================  ==========  ==========
ctu_cycles            1,024       1,024
ctu_cycles_422        1,024       1,024
ctu_cycles_dense      1,024       1,024
bank_latency          4           4
lines covered         99.78%      99.78%
branches covered      99.62%      99.62%
mutants, control      18 of 20    17 of 20
====================  ==========  ==========

The bench's twelve runs take 16.7 s together. The control mutant that
counts against the repaired RTL is the reset value of the vertical pass's
input_band, which the command had proved equivalent on 874167b in 13.9 s
and now leaves undecided within its limit. It changes no output, for the
reason given in the bench notes. The unit benches, the four-state run and
the model's 73 self-checks pass.

3 SRAM check derates (synth_11 to cts_33)
=========================================

With ``-cell_check`` derates of 1.10 on both masters, sta reads the
macros' setup and hold checks as 55.00 ps, where they were 50.00 ps. The
synthesized netlist, the placement and the clock tree of synth_10's RTL
are unchanged to the last figure (place_37 against place_36, cts_33
against cts_32), because no SRAM input was within 5 ps of its setup or
hold limit there.

4 The drop at the slow corner (ir_37 to ir_39)
==============================================

At 0.63 V, with the slow libraries and the macros' fixed power drawing 11%
more current, cts_33 drops 17.4 mV (2.76%) on VDD and 21.4 mV (3.40%) on
VSS, over the 18.9 mV budget. The 29 VSS nodes over it lie in one row of
the central channel at y 114.5 um, x 280 to 340 um, in the east region,
where each kept column fed only one of its net's rails in two:

=====================================  ========  ========
Grid on cts_33                         VDD, mV   VSS, mV
=====================================  ========  ========
as committed before (ir_37)            17.4      21.4
drawn again, unchanged                 17.4      21.4
every east rail fed (ir_38)            14.9      14.8
M8 rails six apart, not eight (ir_39)  17.7      not run
=====================================  ========  ========

The grid was drawn again on the clock tree's database by a copy of the
grid script, outside the flow. That copy left out the grid check, and
four edge cells and their rail pieces at the die's south and north ends
(x 118 to 124 um), which it could not connect, were removed before the VSS
estimates. The committed grid feeds every east rail.

5 The repaired RTL on both grids (place_38, place_39)
=====================================================

The repaired RTL adds 85 cells and 18.0 um2 to synth_10 (synth_12: 188,631
cells, 40,465 registers, 16 of them the line buffer's held-position
state). It was placed on the grid before the change (place_38) and on the
committed grid (place_39):

==========  ===========  ==========  ========  ==============================
Run         Setup, ps    TNS, ns     Hold, ps  Area, um2
==========  ===========  ==========  ========  ==============================
place_36    -1.5         -0.002      -8.3      30,652.1 (synth_10)
place_38    -46.7        -1.750      -11.4     30,715.9
place_39    -25.8        -0.881      -9.7      30,575.0
==========  ===========  ==========  ========  ==============================

Both worst paths run from the copy's ``copied_windows`` in the output unit
through the horizontal pass's comparison of copied windows and back to the
output's ``context_entry``, where an XNOR2 at the end of a 53 fF wire
takes 288 ps. The routability rounds of
place_39 did not reach their target: the placer reverted to its snapshot
of least wire at an overflow of 0.184, so legalization moved cells far and
the detailed-placement repair started at -199.5 ps on 51 endpoints. It
ended at -23.2 ps after 605 passes. Both placements are within the 48 ps
that the placement allows for the clock tree's repair.

6 Clock tree, drop and global route (cts_35, ir_40, groute_48)
==============================================================

The clock-tree stage took 37 minutes on place_39 and left 3,242 hold cells
(3,027 on cts_32), hold at +9.7 ps and setup at -79.5 ps (TNS -3.21 ns),
where cts_32 ended at +0.3 ps. The worst path is place_39's: from the
copy's ``copied_windows[2]`` through an INVx13 into 55 fF of wire, where
the horizontal pass's XNOR2 takes 306 ps, back to the output's
``context_entry``. The stage's setup repair ended with the path still
there. Its 55 fF wire suggests that the comparison's gates stand far from
the copy that drives them, which was not looked at further.

The clock check passes at every corner and mode in the placement estimate
(clocks_1):

======  =========  ==================  ===============  ==================
Corner  Skew, ps   Insertion, ps       Tree slew, ps    Port registers, ps
======  =========  ==================  ===============  ==================
SS      40.4       480.9 to 596.1      68.9             -10.2 to +15.4
TT      32.7       357.8 to 443.4      55.9             -10.4 to +13.6
FF      32.1       284.9 to 358.6      50.0             -10.3 to +15.0
======  =========  ==================  ===============  ==================

The SRAMs lead their request registers by 46.5 to 61.4 ps at FF and 84.0
to 106.8 ps at SS. The drop estimate at 0.63 V (ir_40) reads 14.8 mV
(2.35%) on VDD and 14.9 mV (2.36%) on VSS, within 18.9 mV.

The global-route stage on cts_35 ended with no overflow after its 20
rounds, in 33 minutes, with 3.08 m of wire, where groute_46 on cts_32 had
needed 13 rounds (the east region's rails now keep every stack)::

   M2             1195037        702341           58.77%             0 /  0 /  0
   M3             1980210       1163069           58.73%             0 /  0 /  0
   M4             1636848        881641           53.86%             0 /  0 /  0
   M5             2178522        914012           41.96%             0 /  0 /  0
   Total         10446033       4540497           43.47%             0 /  0 /  0

The stage's slew and setup repair on the routes' parasitics had run for
more than 25 minutes in its slew pass and had not finished when this
record was written, so groute_48 has no timing figure and no database.
The -79.5 ps of cts_35 is therefore unrepaired at global route.

7 Not run
=========

Detailed routing, the change stage, the final layout and a whole sign-off
run were not run on the repaired RTL, so the routed-layout classes stay
open and no figure of this record is a sign-off figure.

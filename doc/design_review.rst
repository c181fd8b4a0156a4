========================================
Encaustic-DBF design review record
========================================

1 Scope
=======

The architecture plan was reviewed against the requirements before design work
started, by reviewers who had no part in the plan. Each finding below came with
a failing case. The table gives the severity, the fix that the plan and the
specification adopted, and the test or run that shows the fix. A second
reading of the plan against the requirements added findings C1 to C4.

A bench run is named by its test and its first case (``+test=NAME
+cases=CASE`` gives ``NAME/CASE``). Other entries name the model's own checks
in ``tests/test_model.py`` and the flow stages.

2 Findings
==========

The findings of the first review are listed in the following table.

=====  ========  ===============================================  ===================================================  ==========================================
Item   Severity  Failing case                                     Fix                                                  Covered by
=====  ========  ===============================================  ===================================================  ==========================================
R1     high      One output window shifted up four rows for all   Output window shifted up four luma rows and two      Bench run ``workload/workload_444`` (three CTU rows,
                 planes makes 4:4:4 chroma rows 60 and 61 wait    chroma rows, as the ALF virtual boundaries are.      checked against the model across CTU row
                 for the row below, which needs ten chroma        The line buffer holds luma rows 60 to 63 and         boundaries); model check
                 macros where five are planned.                   chroma rows 62 and 63.                               ``test_line_buffer_fits_ten_macros``
R2     high      A raster sweep jumps two banks at each row end,  Every master issues its words in the order in        Bench run ``workload/workload_444`` (FIGURE
                 so each row loses a slot, 1,087 cycles a CTU.    which the rotation offers their banks, from a        ctu_cycles at most 1,024)
                                                                  window of pending words kept per bank.
R3     high      The luma long filter at a CTU's left edge reads  The sample input feeds the vertical pass directly;   Bench run ``reset_mid_traffic/long_filters``
                 columns -8 to 7, so the vertical pass moves      the pass writes through two ports and reads the
                 1,152 words per CTU through one port.            previous CTU's last two groups through the same
                                                                  pair.
R4     high      A long horizontal filter reads 16 rows, so a     The horizontal pass reads each edge's rows per       Bench runs ``reset_mid_traffic/long_filters`` and
                 band-at-a-time pass holds 15 kbit of rows or     column group through two read ports and writes       ``sequence/small_blocks``
                 overruns one port.                               through two write ports, holding only the group
                                                                  window.
R5     high      4,320 rows are 67.5 CTU rows, so fixed CTU       Picture size is set in registers; CTUs at the        Bench run ``sequence/odd_size`` (200x136, two
                 sizes misframe the last row or need 1.0528 GHz.  right and bottom edges are as large as the           pictures)
                                                                  picture leaves them.
R6     medium    In tile-scan order the next CTU is not the       CTUs arrive in raster order; the header's            Bench run ``sequence/misorder``
                 right neighbour, so held columns are lost.       position is checked and a mismatch is recorded in
                                                                  STATUS and MISMATCH_POS.
R7     medium    A synchronous reset needs a clock edge, which a  Every clock gate is open while the synchronized      Bench runs ``reset_mid_traffic/long_filters`` and
                 closed clock gate withholds, so an idle unit     reset is asserted; busy and control-state            ``reset_minimum/narrow_422``; the four-state simulation
                 keeps its state through reset.                   flip-flops are not gated.                            of the next milestone
R8     medium    With QpY alone in the record, a CU chroma QP     Records carry each unit's total chroma QP offsets    Bench run ``registers/qp_offsets``
                 offset of -3 gives 32 where the standard gives   and the QpY used for chroma; the mapper maps each
                 31.                                              table to each side, then averages.
R9     high      Two tiers of 266.6 um of macros with 3 um halos  Halos only on pin edges, backs of neighbouring       First floorplan run and the floorplan
                 all round and 15 um port columns need 362.6 um   pairs abutted, port registers at the ends of the     check in CI
                 against 345 um.                                  central channel; the fit is computed from the
                                                                  measured cell area.
R10    medium    Every fakeram input needs 50 ps of hold; with    SRAM clocks run about 50 ps ahead of their request   Clock-tree run of the next milestone
                 balanced clocks about 12,000 delay cells are     registers; the outline is derived from the area
                 needed.                                          after the scan swap with an allowance for repair.
R11    medium    North-tier macros in R0 or MY put their clock    The north tier uses MX and R180, so that address     Floorplan check of macro orientation
                 pins 80 to 87 um from the central channel, with  and clock pins face the central channel in both
                 a slew near 90 ps.                               tiers.
=====  ========  ===============================================  ===================================================  ==========================================

The findings of the second reading are listed in the following table.

=====  ========  ===============================================  ===================================================  ==========================================
Item   Severity  Failing case                                     Fix                                                  Covered by
=====  ========  ===============================================  ===================================================  ==========================================
C1     high      The bottom CTU row emits 36 beat rows for 32     Each band of each slot has an ownership flag that    Bench runs ``sequence/odd_size`` and
                 input rows, so the output falls behind by 64     the vertical pass sets and the output releases;      ``backpressure/odd_size``; RTL assertion on the
                 beats a CTU and would overwrite unread words.    the vertical pass waits on a set flag, so            ownership flag in the vertical pass
                                                                  pix_in_ready falls instead.
C2     high      A dual-tree intra CTU has chroma edges that the  Records carry chroma transform edge flags and        Bench run ``registers/qp_offsets`` (dual-tree
                 luma edge flags do not give, and chroma takes    chroma lengths for every unit, and, in a dual        CTUs)
                 its QpY from the luma CU at the chroma block's   tree, the QpY used for chroma.
                 centre.
C3     high      Adjacent rotation ports reach only five banks    The two ports of each master's pair are four apart   Bench runs ``workload/workload_444`` and
                 in four cycles, so the horizontal pass loses     in the rotation (0 and 4, 2 and 6, 3 and 7), and     ``sequence/small_blocks`` (FIGURE ctu_cycles)
                 slots with 4x4 transforms.                       eight consecutive rows of a group fall in eight
                                                                  banks.
C4     medium    Chroma rows 0 and 1 of a picture have no output  The top CTU row's windows begin with two extra       Bench run ``workload/workload_444`` (every beat checked
                 beat, and the last two luma rows pair with       beat rows, whose luma is zero; chroma rows beyond    against the model, whose beat count is
                 chroma rows that do not exist.                   the picture are zero, so a picture has H + 2 rows.   checked in ``test_output_beat_counts``)
=====  ========  ===============================================  ===================================================  ==========================================

3 Changes after the trial netlist
=================================

The first placement (run place_4) showed that the plan's reset on every
flip-flop set the worst paths and a tenth of the cells. The reset policy and
its distribution were changed (specification, sections 2.2 and 8), and the
change was read against the requirements and the plan in the same way as the
plan itself. Item D1 is the change, and items D2 to D7 are the findings of
that reading and of the unit benches run on the change.

=====  ========  ===============================================  ===================================================  ==========================================
Item   Severity  Failing case                                     Fix                                                  Covered by
=====  ========  ===============================================  ===================================================  ==========================================
D1     high      With every flip-flop reset, one synchronizer     One reset register per unit, placed with it, and     Every bench run, ``reset_mid_traffic/long_filters``
                 flip-flop drives 34,900 reset gates. In          no reset on registers that hold only data. Port      and ``reset_minimum/narrow_422``; four-state unit
                 place_4, 7,306 of 7,789 failing endpoints start  handshakes are masked by their unit's reset.         benches of the vertical pass, lanes and strength
                 there (worst slack -427 ps), and synthesis                                                            unit; run place_5
                 gives 165,910 cells against 144,000.
D2     medium    The unit stage delays a reset by one edge, so a  The interface specification gives the third or       Bench reset monitor in every run with a reset
                 bench written from "two cycles after rst_n"      fourth edge after rst_n falls and the third after
                 expects par_in_ready one cycle early.            it rises.
D3     low       Synthesis merges equal flip-flops within one     Each stage is an instance of its own module          Synthesis unit report lists eight
                 module, so eight stages written in the top       (``dbf_reset_stage``) in the kept hierarchy.         ``u_reset_*`` stages of one flip-flop each
                 become one flip-flop with the old fanout.
D4     low       A scan chain that ends on a data register gives  scan_out is specified for shift mode only.           Interface specification, section 9
                 an unknown scan_out after reset in functional
                 mode.
D5     low       A reset withdraws an output beat that is         The interface specification states the exception,    Bench run ``reset_mid_traffic/long_filters``
                 offered and not taken, against the valid/ready   and the stage after the block restarts with the
                 rule.                                            next picture.
D6     medium    Even without any reset gate the netlist stays    None in this change. The count is listed open with   Sign-off size check (153,140 cells at synth_4)
                 above the size limit.                            its figure.
D7     medium    With the held rows not reset, a 4:2:2 band that  The vertical merge clears the chroma of pixels 1     Vertical unit bench, whose registers start from
                 starts a picture takes the chroma of pixels 1    and 3 at a band start in 4:2:2.                      random values (four 4:2:2 failures before the fix)
                 and 3 from random values, or from an earlier
                 4:4:4 picture without a reset between.
=====  ========  ===============================================  ===================================================  ==========================================


4 Changes after the first routed layouts
========================================

The first two routed layouts of the frozen RTL (runs route_2 and
eco_route_1) could not be closed, and their faults were traced to the
floorplan, the power grid, the clock tree and four points of the RTL. The
findings F1 to F10 and their fixes are listed in the following table.

=====  ========  ===============================================  ===================================================  ==========================================
Item   Severity  Failing case                                     Fix                                                  Covered by
=====  ========  ===============================================  ===================================================  ==========================================
F1     high      Line-buffer macros stand on both sides of the    The line-buffer macros are grouped east of the       Global route with the stated layer
                 banks, so their read data cross the south tier   banks in both tiers.                                 adjustments and no overflow, with the
                 over the banks on M6 (16,603 overflowed tracks,                                                       congestion picture
                 groute_10).
F2     high      The register port sits at the north centre       The register port, clk and rst_n move above the      Sign-off slack, register-port paths
                 above the banks, and its inputs miss setup by    west tier end, with the sequencer below them.
                 157.8 ps at SS on 100 um wires over the macros.
F3     high      The clock tree has 177, 132 and 109 ps of skew   The tree is a designed structure: trunk, spine,      Clock figures at every corner and mode,
                 at SS, TT and FF, launches the worst path 162    branches, and the tree builder below the branch      hold-buffer count, utilization check
                 ps late, and repair adds 21,000 cells, which     points.
                 take the layout to 53.0% of the free area.
F4     high      Via-stack columns every 8 um fence the east-     Stack columns placed from the drop map and the       Router check, DRC and IR drop of the
                 west buses (12,423 supply-net violations), VSS   routing demand, M8 straps drawn to the deck's        sign-off run
                 drops 3.47%, and M8 markers lie near (186.6,     rules.
                 80).
F5     high      Layer adjustments lowered to shrink the          Adjustments state the real capacity, and global      Router check and LVS of the sign-off run
                 overflow count, one round of global and          and detailed routing run to convergence.
                 detailed routing: 93,225 violations and 4,899
                 LVS shorts.
F6     medium    Bank registers are left to the placer, so a      The placement script holds the bank registers at     Bank-route report and bank-stage slack at
                 return net runs 61 to 132 um (route_2).          their bank.                                          every corner
F7     high      A dense 4:4:4 CTU at one chroma lane takes       The horizontal pass feeds its one chroma lane        Unit case ``dense_444`` and ``FIGURE
                 2,048 cycles.                                    independently of the luma lane.                      ctu_cycles_dense``
F8     medium    Equal register copies that synthesis merges,     One register for each set of equal copies, and the   Sign-off rtl check and size figure
                 and dead logic, fail the rtl check.              dead logic removed.
F9     medium    The top-level runs start every register at       The reset runs start from random register values,    The top-level reset runs
                 zero, so the resets are not tested from a        with assertions from the end of reset.
                 random start.
F10    medium    Detailed routing peaks at 47.6 GB on a 48 GB     Thread counts pinned for memory and time.            Stage times and peak memory of a clean
                 machine, and sign-off alone takes 3 h 30 min.                                                         ``make signoff``
=====  ========  ===============================================  ===================================================  ==========================================

The revised floorplan, power grid and clock tree were then read against the
requirements and the measured areas by a reviewer with no part in the
revision. Its findings S1 to S5 are listed in the following table.

=====  ========  ===============================================  ===================================================  ==========================================
Item   Severity  Failing case                                     Fix                                                  Covered by
=====  ========  ===============================================  ===================================================  ==========================================
S1     high      With 31.9 um of channel width shared evenly, a   The bank request and return registers stand at the   Floorplan report of channel widths and
                 bank pair's pin channel holds 544 bank           bank, in its pin channel where the floorplan sizes   fill, and bank-stage slack for every lane
                 registers and their multiplexers at 112% of a    the channel for them, or at its mouth.               and bank at every corner
                 50% target, with 312 tracks at its mouth.
S2     high      A pin channel's rails reach no other strap,      Every pin channel that holds cells keeps its own     Grid check and IR drop of the sign-off
                 since the macros block M1 to M4, so with no      VDD and VSS strap pair with a stack on every rail;   run, and the unconnected-supply check in CI
                 stack in the channel each rail segment floats.   a channel without cells is blocked for placement.
S3     medium    With the banks moved west, the output's return   The long-stage budget is stated at SS with skew and  Crossbar-to-bank route note, bank-stage
                 path reaches 316 to 368 um, and the long stages  derate; lane registers stand on the crossbar side,   slack at SS, TT and FF
                 have about 675 ps at SS, not 780 ps.             and a far master carries its data on in a stage of
                                                                  its own. The route report flags any connection
                                                                  over 300 um.
S4     medium    Splitting the tier ends by the units that stand  The tier ends are split so that the west end, the    Floorplan report of region densities and
                 in them leaves no room for the horizontal        crossbar region, the line-buffer region and the      the global-route congestion map
                 pass's excess over the line-buffer channel.      east end reach about the same density.
S5     medium    Skew and slew targets stated at TT give about    The skew target (under 60 ps) is set at SS, and the  Clock figures of the own scripts at every
                 80 ps at SS, which comes off every bank and      tree is built to about 45 ps of slew at TT.          corner and mode
                 port budget taken at SS.
=====  ========  ===============================================  ===================================================  ==========================================

5 Horizontal pass with one chroma lane
======================================

The change to the horizontal pass that merges the even and odd unit rows
(specification, sections 2.3, 4.3, 4.8 and 5) was read for faults by a
reviewer who had no part in it. The reviewer's cycle figures came from a
model of the order rules and buffers, not from the RTL. Each finding and the
fix that the specification adopted are listed in the following table. A unit
bench case is named by its case directory, and "pass cycles" are four times
the issue slots in which an item of the window could go but for the pass's own
pacing, lanes, flight check and buffers.

=====  ========  ===============================================  ===================================================  ==========================================
Item   Severity  Failing case                                     Fix                                                  Covered by
=====  ========  ===============================================  ===================================================  ==========================================
H1     high      The merge was chosen before the flight check.    The pass chooses between the heads that can issue    Horizontal unit bench, case ``dense_444``
                 In the top CTU row, where unit row 0 is          in the slot under every issue condition, so a held   (three CTU rows), which fails above 1,024
                 skipped, and after any wait for a band, the      head never blocks the other stream (section 4.8).    output cycles or pass cycles per full
                 even cursor ran a whole unit row ahead, and                                                           window at either lane count, and the same
                 every pair then met in the flight check: about                                                        case with long gaps between the bands of
                 4,100 cycles per window at one lane.                                                                  each row's first CTU (``dense_444_gaps``)
H2     high      "Has left the window" could mean "has entered    The rule reads "has taken the last even item of      Horizontal unit bench, case ``dense_one_ctu``
                 the next window". The last four odd items of a   that window", and no rule waits for a later          (64 samples wide, three CTU rows), and the
                 window then waited for the next window, so the   window (section 4.8).                                last window of every case, which fail when a
                 last picture never completed, and a picture                                                           window does not finish
                 one CTU wide deadlocked at its first CTU row
                 boundary.
H3     high      A dual-tree 4:4:4 CTU (32x32 luma, 8x8 chroma)   The pace counts read phases only, the chroma of      Horizontal unit bench, case ``dual_tree_444``,
                 has chroma lines on all 128 even items. The      written rows 1 to 3 and 12 to 14 is taken at the     which fails above 1,024 output cycles or
                 12-cycle pace of unit row 8 and the input        staging load so that no input buffer stays locked,   pass cycles per full window at one lane,
                 buffers locked for write-backs gave 1,084 to     and a fourth output buffer keeps the results of      and case ``mixed_444``, whose mix of long
                 1,344 cycles at one lane.                        the item four places later clear of the write-back   and short filters overruns three output
                                                                  (section 4.8). One chroma lane is kept.              buffers
H4     medium    The all-32x32 rows of the bandwidth table left   The rows are derived again without the lock and      Horizontal unit bench, case ``blocks32_444``,
                 out the input-buffer lock and gave 320 and       with the new pace: 256 cycles at one lane in         which fails above 256 pass cycles per full
                 256 cycles where the lock gives 384 to 576.      4:4:4 and 192 otherwise (section 5).                 window at one lane and 192 at two
H5     low       In a window of four groups the merge placed      A window of fewer than eight groups is taken in      Horizontal unit bench, case ``dense_narrow``
                 the odd and even items of one group side by      unit-row order (section 4.8).                        (windows of four groups), which fails above
                 side, and each waited for the write-back of                                                           480 pass cycles per window at one lane and
                 the other: 1,044 cycles for such a window                                                             448 at two
                 where unit-row order takes about 456.
=====  ========  ===============================================  ===================================================  ==========================================

The reviewer also noted three doubts, which are not faults. The horizontal
queue's single port now serves two read sides, and section 4.3 gives their
order. Merging the unit rows makes the pass wait for band ``2k + 2`` while
it works on unit row ``2k``, which adds about one band to its lag and has not
been measured against the margin of section 3.2. The merge is checked by
assertions and unit-bench cases, and no Murphi model was written for it.

6 Line-buffer word B of a split triple
======================================

A bench case that sends pictures two CTUs wide back to back showed a fault in
the line buffer's order of writes and reads (specification, section 4.9).
The fix adds a read path in the line buffer and leaves its memories, words,
writes and the schedule as they were. The finding is listed in the following
table.

=====  ========  ===============================================  ===================================================  ==========================================
Item   Severity  Failing case                                     Fix                                                  Covered by
=====  ========  ===============================================  ===================================================  ==========================================
W1     high      Word B of groups 12 to 14 is written only by     A read of a triple's position that is held in the    Bench run ``sequence`` (cases
                 the copy of window ``(1, y)``, which in a        line buffer's registers and not yet written          ``two_wide_444`` and ``two_wide_422``, three
                 picture two CTUs wide comes just before window   returns the held register, for the horizontal pass   pictures each, at one and two chroma lanes),
                 ``(0, y + 1)``. That window reads chroma row 62  and the output alike (section 4.9). A partial        which checks every output beat against the
                 of groups 12 and 13 from the unwritten word:     write of word B at the end of a window's copy        model; test_model check
                 a 4:2:2 picture of zeros after one of 1023 gave  would need a write mask, which the macros lack,      ``test_two_wide_case_edges``
                 Cb 80 and Cr 112 at beat row 61, column 48 of    and would replace the third group's old chroma
                 CTU (0, 1).                                      before the output reads it.
=====  ========  ===============================================  ===================================================  ==========================================

7 Parameter stream ahead of the samples
=======================================

The flow control of the record queues was changed after a host that sends each
CTU's whole parameter stream before the CTU's samples stopped the block. The
interface allows that order, and a decoder has a CTU's coding parameters
before its reconstructed samples. The fault and its fix are item P1 below,
and P2 corrects the specification's account of the header slot. The findings are
listed in the following table.

=====  ========  ===============================================  ===================================================  ==========================================
Item   Severity  Failing case                                     Fix                                                  Covered by
=====  ========  ===============================================  ===================================================  ==========================================
P1     high      A host that sends each CTU's whole parameter     The queues count their words exactly and may fill.   Bench run ``parameters_first``
                 stream before its samples stops the block in     The vertical count includes the reservation of the   (both formats, two to five CTUs wide),
                 unit row 15, of the first CTU in a 128 x 64      same cycle, and each horizontal half is held to the  which hangs at its first case on the
                 picture after 485 of 513 beats and of the        end of the words of its next unit row, at most 128   earlier RTL; strength unit bench with 80%
                 second CTU in pictures 184 samples wide or       words past its read position (specification,         record stalls
                 more. The horizontal bound ran a whole row of    section 4.3, and interface specification, section
                 the next window past the carried word and        5.7).
                 stopped 127 words past the read position, the
                 vertical count stopped at 126 of 128 words, and
                 both read positions wait for the CTU's samples.
P2     low       The specification gave headers the even slots    Section 4.3 gives first beats the even cycles,       RTL assertion that par_in_ready follows
                 of first beats, where the RTL takes a header in  second beats the odd ones and headers any cycle.     the waiting context while a header is
                 any cycle.                                                                                            awaited, in every bench run
=====  ========  ===============================================  ===================================================  ==========================================

8 Window start after the copy, registered
=========================================

The worst setup path of the repaired RTL, at placement, after the clock tree
and after the global-route stage's repair on the routes' parasitics, ran
from the copy's window count in the output at the east end of the
floorplan, through the horizontal pass's start compare placed beside the
pass at the west end, and back to the output's context registers. The count
is now registered in the horizontal pass before the compare. The schedule
changes by one cycle at most, as below.

=====  ========  ===============================================  ===================================================  ==========================================
Item   Severity  Failing case                                     Fix                                                  Covered by
=====  ========  ===============================================  ===================================================  ==========================================
T1     medium    Setup at SS misses on ``copied_windows`` to      The horizontal pass registers the copy's count of    Bench run bench_s17 (every item, every
                 ``context_entry`` by 79.5 ps after the clock     finished windows before the start compare. The       beat against the model); unit benches;
                 tree (cts_35) and by 141.4 ps after the          count only rises, so the registered count is at      the rate table of section 5, measured
                 global-route stage's repair (groute_49): about   most one window behind and a window waits at most    again at widths 64 and 128 in both
                 300 um of wire each way around the compare,      one cycle longer, never less (section 4.8).          formats and at one and two chroma lanes
                 with 196.5 ps in one buffered wire alone.                                                             with the same figures
=====  ========  ===============================================  ===================================================  ==========================================

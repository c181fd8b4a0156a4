===============================================================
Runs place_5, synth_3 and synth_4: reset fanout and data resets
===============================================================

1 What was seen
===============

Run place_5 is a timing analysis of the detailed placement of place_4 at
the slow corner, with ideal clocks and placement parasitics. Of its 7,789
failing endpoints, 7,306 start at the output flip-flop of the reset
synchronizer. The endpoints are grouped below by start and end unit.

===================================  =========  ==================
Start, end                           Endpoints  Worst slack (ps)
===================================  =========  ==================
reset synchronizer, u_sequencer      1,555      -427.2
reset synchronizer, u_strength       1,294      -416.7
reset synchronizer, u_pix_out        3,682      -344.9
reset synchronizer, par_in_ready     1          -335.8
u_line_buffer, u_line_buffer         179        -334.6
reset synchronizer, u_line_buffer    128        -319.3
u_xbar, u_pix_in                     4          -213.3
u_horizontal_pass, itself            240        -197.4
reset synchronizer, u_vertical_pass  537        -172.4
u_xbar, u_vertical_pass              55         -163.8
===================================  =========  ==================

The worst path runs from the synchronizer through four BUFx16f repeaters
across the die and into the register read multiplexer:

::

   u_reset_sync/sync_out$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   135.4  135.4
   wire5667/Y (BUFx16f_ASAP7_75t_R)                        94.9   266.2
   ...
   u_sequencer/reg_rdata[3]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)     1288.1
   slack (VIOLATED)                                              -427.2

The line-buffer paths start at the 4-bit macro number of a read, which
was decoded into the select of a 240-bit AND-OR over eight macros, and
arrive at read_word 335 ps late. The other paths had not been through
setup repair, which the resize stage did not run.

2 Fix
=====

The reset was changed as section 3 of the review record describes: one
reset register per unit, and no reset on registers that hold only data.
The line buffer registers one-hot macro selects one cycle earlier, at the
same latency. The resize stage now runs setup repair after the electrical
repair.

Synthesis synth_3 of that RTL, and synth_4 after the change below, gave
the counts in the following table, against synth_2.

=================================  ============  ============  ============
Figure                             synth_2       synth_3       synth_4
=================================  ============  ============  ============
cells                              185,251       168,345       168,015
cells, buffers and ties aside      165,910       153,520       153,140
flip-flops                         34,882        34,923        34,850
AND2 cells                         18,384        6,819         6,738
cell area                          24,873 um2    23,244 um2    23,199 um2
=================================  ============  ============  ============

The first global placement of synth_3 showed 56 scan inputs untimed in
both modes. They follow the flip-flops of the horizontal record store's
pending path, which that store never loads, since it has no owner port.
Without the reset term the gate of those flip-flops had a constant enable,
and the timer passed no clock through it. synth_4 leaves the path out of
that store by a parameter.

3 Not checked
=============

The size check still fails (153,140 against 144,000).

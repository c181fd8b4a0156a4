=====================================================
synth_7: one register for equal copies in the RTL
=====================================================

1 Cause
=======

The rtl check of signoff_2 failed because the RTL kept equal copies of
registers that synthesis merged, and because some context fields were dead
(Analysis of the rtl check's register differences, section 2). The RTL was
changed so that each merged group is one register, and the dead fields were
removed. Function and cycle timing are unchanged, apart from par_in_ready
while the block waits for a header (section 3).

2 Changes
=========

The groups that the flow's synthesis merged, and what now holds each one,
are listed in the following table.

=====================================  ==============================================
Group merged before                    Change
=====================================  ==============================================
u_strength.u_input ctu_x and ctu_y,    mismatch_expected_x and _y are driven from
equal to mismatch_expected_x and _y    ctu_x and ctu_y
ctu_y in every CTU context copy        field removed from the context, which no unit
                                       read
u_strength current_side[82..95]        current side formed from its registers and the
                                       stage-3 chroma QP registers
u_strength.u_chroma_map bS bit 1 of    one bS-2 flag for both planes
Cb and Cr
u_xbar request, access and return      one stamp per pipeline edge for all banks and
stamps of eight banks                  one lane stamp for all ports
u_line_buffer macro_write[0] to [9]    one macro_write register
(wreduce)
u_line_buffer request_group[1:0] and   3g and 5g registered without the bits equal to
low bits of 3g and 5g                  the group's
luma lanes s1 to s4, both passes       flatness limit taken from side_limit, and the
                                       multiples of the difference and of tC held
                                       without their low and sign bits
u_pix_out group buffer exists, group   row-pair flags, and group and line-buffer group
and lb_group bits                      without bit 0, which is window_group[0]
u_pix_out window_base[3:1]             only bits 10 to 4 registered
u_pix_out req_valid[1], u_copy         port valid taken from the first tag stage
req_valid
u_horizontal_pass read_port_valid and  port valid taken from the first tag stage, row
read_tag of both ports                 bits 1 and 0 held once, parity read from
                                       lb_parity_tag
=====================================  ==============================================

3 par_in_ready while waiting for a header
=========================================

The four-state run showed par_in_ready toggling in every cycle while the
block waited for the first header, because a header was taken only in even
cycles. A header enters no macro, so the parity rule now applies to record
beats alone. The interface specification (section 5.7) states that
par_in_ready stays high from the cycle in which it rises until a header is
taken, and is low in that wait only while the previous CTU's context waits
for the sample input. An assertion in dbf_strength_input checks this. With
the old rule restored in a scratch copy, the strength unit bench's Verilator
runs failed on that assertion. A header taken in an odd cycle now advances
its CTU's context by one cycle. The records keep their slots.

4 Results
=========

The merges were counted in a replay of the flow's Yosys steps up to the
flip-flop mapping, from the flow's own canonicalized RTLIL, with debug
output on opt and wreduce (the flow's log is written at level 3 and does
not name the cells). The replay's script was not kept. The cell counts come
from ``build/flow/logs/report_units.log`` of ``make synth``, and the size
check's figure from ``signoff run signoff/dbf.toml --only size``.

===========================================  ===========  ===========
Figure                                       synth_6      synth_7
===========================================  ===========  ===========
flip-flop merges (opt_merge)                 189          26
merged flip-flop bits                        286          32
flip-flop width reductions (wreduce)         21           20
cells                                        162,338      161,880
flip-flops                                   34,715       34,623
cell area (um2)                              22,482.8     22,412.9
size check, buffers and ties aside           147,921      147,539
===========================================  ===========  ===========

The 26 merges that remain all lie in dbf_horizontal_pass.sv, which this
change touched only in the read tags: the parity copies in feed_start
(5 bits), pass_pick against write_pick (8), the read and write addresses
that both ports share (15), write_request_row (2) and window_base[2:1]
(2). The 20 width reductions are unused top bits, not copies: the four
long-filter sums of stage 2 in each luma lane, the top 20 bits of four input
rows of the horizontal pass, wdata_q[31] of the sequencer, the valid bits of
the output's line-buffer tags, which only an assertion reads, and bits 2
and 1 of the copy unit's window index.

5 Checks run
============

The unit benches (``tb/unit/run_strength.sh``, ``run_lanes.sh``,
``run_xbar.sh``, ``run_vertical.sh``, ``run_horizontal.sh``), the four-state
run and ``signoff run signoff/dbf.toml --only design,bench,coverage`` were
run on the changed RTL, and every one passed. The sign-off run passed
design (14 of 14 items), bench (15 of 15) and coverage (3 of 3) in 4 min
30 s. The size check's cells item passed at 147,539 cells against the
limit, and the check failed only on its pending row, under which nothing
fails any more.

6 Not run
=========

The rtl check, equivalence, gate-level simulation and mutants were not run,
and no layout was built from synth_7, so the rtl check's verdict on the
new RTL is unknown. The 18 chroma lane bits that the analysis left
unsettled were not examined.

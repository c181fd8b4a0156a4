===========================================================================
Runs synth_9, place_20, rtl_2 and rtl_3: registers without merged copies
===========================================================================

1 What was run
==============

The points that the rtl check left open in rtl_1 (Runs synth_8, place_18
to place_19 and groute_20: the current RTL, section 6) were traced to
registers that synthesis merged into an equal copy, or that serve no
function. The RTL was changed so that no such register remains. The changed
RTL was synthesized, placed and checked again. The runs are listed below.

==========  ===============================================================  ===============================
Run         What                                                             End
==========  ===============================================================  ===============================
synth_9     ``make synth`` of the changed RTL, 8 threads                     188,561 cells, 25,876 um2
rtl_2       ``signoff run signoff/dbf.toml --only rtl -j 4 -D                every compare item passes
            layout=FOLDER``, with synth_9's database standing in for the
            final layout
place_20    ``make place FLOW_CORES=8`` from synth_9                         detailed placement, setup
                                                                             -2.7 ps
rtl_3       the same check with place_20's detailed placement standing in    every compare item passes
            for the final layout
==========  ===============================================================  ===============================

2 Causes and changes
====================

Each group of rtl_1's points reads, or is, a register that the final
netlist does not hold as the RTL does. A register whose equal copy was
merged away has no partner in the netlist, and the registers that read it
could then not be matched. The groups and the change made for each are
given in the following table.

=============================================  ==================================  ============================================
Points in rtl_1                                Cause                               Change
=============================================  ==================================  ============================================
``feed_buffer`` differs, ``feed_params``       ``feed_start`` carried the read     the feed takes the parity from the read
(74), ``feed_parity``, ``feed_chroma``,        parity in five stages equal to      parity delay line (now
``feed_subsampled``, ``chroma_buffer``,        ``lb_parity_tag[1:5]``              ``read_parity_tag``)
``stage_buffer`` and lane tag bits
unmatched
``candidate`` bits 113 to 122 and 279 to       ``window_base`` bits 3 to 1 are     the window holds ``window_ctu`` alone, and
288 (line-buffer group) unmatched, and         one flag, ``!first_in_row``,        bits 3 to 1 come from the context's
``window_base[2:1]``, ``[13:12]`` on the       held three times                    ``first_in_row``
RTL side only
``flight`` and ``marker`` window-end bits      ``window_last`` of an item equals   the item holds ``stream_last`` only, and the
unmatched                                      the odd stream's ``stream_last``    window end is ``stream_last`` of the odd
                                               and is zero in the even stream      stream
(merged, no point of its own)                  the item's ``column[0]`` equals     the item holds column bits 4 to 1, which only
                                               ``group[0]``                        an assertion reads
40 ``bank_request_address`` bits of the        both crossbar ports of the pass     one slot and one group register at each
crossbar unmatched, and                        held the same slot and group, in    stage, shared by both ports, and per-port
``horizontal_req_address`` and                 the request and port registers      registers for row bits 5 to 3 alone
``write_request_address`` bits on the RTL
side only
(merged, no point of its own)                  ``write_request_row`` bits 1 and 0  only bits 3 and 2 are held, the only ones
                                               equal in both ports                 the output unit reads
``u_strength.stage1_info[9]`` unmatched, and   ``horizontal_address[8]`` of the    the field holds bits 7 to 0, and the engine
``record_info[9]`` on the RTL side only        record info is a copy of            adds ``row[0]``
                                               ``row[0]``
(merged, no point of its own)                  bit 8 of a split store's read       a split store counts in an 8-bit register
                                               positions is a constant zero
``pair_low[61]``, ``pair_high[61]`` and        the vertical store kept the CTU     the vertical store reads the flag out as
``out_record[73]`` of the vertical store on    row boundary flag, which no         zero (``ROW_BOUNDARY`` parameter)
the netlist side only                          vertical edge has and the
                                               vertical pass does not read
``u_vertical_pass.chroma_out_tag``             with one chroma lane the tag bits   the tag carries ``cr`` only, and a Cr line of
unmatched, chroma lane tag bits on one side    ``cr`` and ``deferred`` are equal   the shared lane is always deferred
in both designs
chroma lane ``s0`` and ``s1`` beta bits 1      ``d < beta`` follows from the two   the check is left out, and the lane holds
and 0 on the RTL side only, in both passes     line checks ``2 dpq < beta >> 2``,  beta bits 8 to 2
                                               so synthesis removed it and the
                                               beta bits that only it read
luma lane ``s1[56]`` on the RTL side only,     bit 0 of the first refMiddle row    the rows are held without bit 0
in both passes                                 never carries into the bits used
=============================================  ==================================  ============================================

The line buffer held one address register for each of its ten macros.
Macros 0 to 6 never hold a B word, so their seven addresses were equal at
all times, although synthesis merged none of them. They now share one
register, which removes 48 flip-flops. No change alters an output or a
cycle of the schedule.

3 Merges
========

The merges were counted in a replay of the flow's synthesis: the ORFS
synthesis that ``make synth`` runs, with the same settings, in a scratch
work folder and with Yosys debug output, stopped when ABC started::

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk \
     WORK_HOME=SCRATCH NUM_CORES=1 DBF_ROOT=$PWD DBF_TOP=dbf \
     DBF_RTL_FILES="ABSOLUTE RTL FILES" DONT_USE_CELLS="AS IN flow/flow.mk" \
     YOSYS_FLAGS="-v 3 -g -l SCRATCH/debug.log" synth

A merge is an ``opt_merge`` step whose log line redirects the output ``Q``
of a flip-flop to another one. The same replay was made of the RTL before
the change, from a copy of the sources at the previous commit.

===========================================  ===========  ===========
Figure                                       synth_8      synth_9
===========================================  ===========  ===========
flip-flop merges (opt_merge)                 31           0
merges in the horizontal pass                29           0
merges in the strength unit                  2            0
flip-flop width reductions (wreduce)         22           22
===========================================  ===========  ===========

An earlier replay, which read the sources afresh instead of the flow's
canonicalized design, counted 55 merges before the change, 24 of them in
the line buffer's macro addresses, and 0 after it. The figure of 55 in the
message of the RTL change comes from it. The flow's own synthesis does not
merge the line-buffer addresses, as the 80 address flip-flops of synth_8's
netlist show. The record of synth_7 (synth_7: one register for equal copies
in the RTL, section 4) counted 26 merges on that RTL. The width reductions
are unused top bits, as in that record.

4 Synthesis
===========

The figures of synth_9 come from ``build/flow/logs/report_units.log``.
Synthesis took 8 min 27 s, with a peak of 0.78 GB.

=====================  ===========  ===========  ==========================================
Figure                 synth_8      synth_9      Where
=====================  ===========  ===========  ==========================================
cells                  188,692      188,561
flip-flops             40,811       40,745       line buffer -48, horizontal pass -7,
                                                 vertical pass -6, strength unit -5
cell area (um2)        25,879.7     25,875.6
=====================  ===========  ===========  ==========================================

5 Placement
===========

place_20 ran ``make place FLOW_CORES=8`` from synth_9, one stage at a time
as the make file orders them, while runs of other work shared the machine.
It took 33 min 18 s, of which resize took 9 min and detailed placement
10 min. The scan swap replaced 40,449 flip-flops, stitched into 16 chains
of 2,528 to 2,529, and the constraints of both modes cover every endpoint
and port of the stitched netlist. The figures of the detailed placement
(SS, ideal clocks) are compared with place_19 below.

=====================================  ===========  ===========
Figure                                 place_19     place_20
=====================================  ===========  ===========
worst setup slack                      -1.4 ps      -2.7 ps
total negative slack                   -2.3 ps      -16.6 ps
worst hold slack                       -8.2 ps      -8.4 ps
standard cell area                     30,419.3     30,453.0
=====================================  ===========  ===========

6 The rtl check
===============

The check reads only the layout's database, from which it writes the
netlist that it compares, and ``files.synth``. The smallest stage that
gives it that database is synthesis: ``build/flow/1_synth.odb`` holds the
whole netlist, without a floorplan, and the check's export step wrote its
DEF and Verilog from it without complaint. In rtl_2 a folder whose
``6_final.odb`` links to synth_9's ``1_synth.odb`` stood in for the final
layout, so its netlist has none of the scan flip-flops, buffers and sizes
of the later stages. rtl_3 ran the same check with place_20's detailed
placement (``3_4_place_detail.odb``, scan-swapped, stitched and resized) in
its place, as rtl_1 did with place_17. rtl_2 took 17 min and rtl_3 21 min,
each on 4 threads. Their items are listed below with rtl_1's.

==========  =============================  ============================  ============================
Item        rtl_1 (place_17, old RTL)      rtl_2 (synth_9)               rtl_3 (place_20)
==========  =============================  ============================  ============================
ports       pass                           pass                          pass
outputs     156 of 156                     156 of 156                    156 of 156
registers   1 differs, 161 unmatched,      40,308 of 40,406 proved,      40,353 of 40,535 proved,
            390 undecided of 40,549        98 undecided                  182 undecided
clocks      40,498 of 40,498               40,380 of 40,380              40,394 of 40,394
resets      40,498 of 40,498               40,380 of 40,380              40,394 of 40,394
macros      4,338 of 4,338 inputs          4,338 of 4,338 inputs         4,338 of 4,338 inputs
random      (no such item)                 0 differences in 64 runs      0 differences in 64 runs
                                           of 20,000 cycles              of 20,000 cycles
one side    40 of the RTL, 13 of the       none                          none
            netlist
==========  =============================  ============================  ============================

Every compare item passed in both runs. No register differs, none is
unmatched and none stands on one side only. The undecided registers rest
on the check's random runs, in which no difference was found. The check
allows this for a restructured datapath and adds a note.

In rtl_2 the 98 undecided registers are arithmetic results: 64 bits of
the luma lanes' stage 4 and 24 of their stage 1 in both passes, and 10
bits of the chroma lanes' stage-1 strong-filter sums. rtl_3 leaves 96 of
the same kind, and 86 more: bits 1 and 0 of the luma, Cb and Cr beta
fields of the edge records, held in the horizontal pass's record entries,
items, read, feed and chroma parameters, in the vertical pass's record
registers, and in stages 0 to 2 of both luma lanes. Beta is beta' scaled
by 4, so these bits are zero in every cycle, and the check proved them in
rtl_2's netlist. Why the proof did not close on the placed netlist was
not traced. Neither kind calls for an RTL change for the check to pass.
The zero beta bits are still registers that serve no function. Carrying
beta' unscaled in the edge record and scaling it in the lanes would remove
them. That touches the record's layout in the package, both passes, both
lanes and the benches, and was not done in this change. Whether flip-flop names kept through synthesis, which the
check's help advises for quicker proofs, would close the arithmetic
points was not tried.

The only failing item in both runs was ``pending/*``, which reports that
nothing fails under the pending row ``dbf:rtl``. The row stays until the
check has passed on a final layout of this RTL, and its text now gives
these figures.

7 Benches and mutants
=====================

The unit benches (``make unit``), the four-state run and ``signoff run
signoff/dbf.toml --only design,bench -j 4 --out build/so_bench`` passed on
the changed RTL. The bench passed 15 of 15 items in 1 min 51 s, and its
dense run printed ``FIGURE ctu_cycles_dense 1024.0``. The workload and
4:2:2 runs gave 1,024 cycles per CTU as before.
``signoff run signoff/dbf.toml --only design,bench,coverage,mutants -j 4``
passed in 11 min 47 s. Coverage reached 99.78% of lines and 99.62% of
branches. The mutants run caught 30 of 30 and, in control logic, 18 of 20,
with one more proved equivalent and one set aside. The two survivors are
those of earlier runs, the strength input's wait condition (line 243) and
the horizontal pass's parameter load on ``read_last`` (line 1012).

8 Not run
=========

No clock tree, routing or final stage was built from place_20, so the rtl
check has not yet judged a final layout of this RTL, and the pending row
stays. The early sign-off, the floorplan check, the size check,
equivalence and gate-level simulation were not run on synth_9 or place_20.
The replay's scratch folders and logs were not kept.

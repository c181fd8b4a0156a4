=====================================================================
Runs cts_8 to cts_11: scan chains in clock order on the new floorplan
=====================================================================

1 What was run
==============

The clock-tree stage (``flow/scripts/cts.tcl`` with
``flow/scripts/clock_balance.tcl``) was changed as listed below and run
on the detailed placement of place_15 (new floorplan, synth_6 netlist)
on 4 threads, with the stage's environment of ``flow/flow.mk`` and a
copy of the scripts taken before each run.

=====================  ================================================
Change                 Contents
=====================  ================================================
scan chains            stitched again after the tree and its padding,
                       before repair: chains take whole groups in the
                       order of their x and are cut to lengths that
                       differ by one at most; within a chain the groups,
                       and within a group the tree's leaf nets, follow
                       from the latest to the earliest arrival at FF;
                       flip-flops of one leaf net follow their nearest
                       neighbour; both ends are kept in the northern
                       half and off the synchronizer's first stage;
                       buffers of the old links that drive nothing are
                       removed
fanout level           a gate with more than four groups drives BUFx4f
                       fanout buffers, each at the centre of at most
                       four nearby groups
port-fed gates         a gate whose enable an input port reaches
                       through at most three cells keeps its placed
                       location beside that logic (4 gates)
small groups           groups of one or two registers join the group
                       with the nearest centre
balance corner         group means are taken at the slow corner only,
                       where the skew limit holds
bank fences            clock cells placed inside or across an exclusive
                       bank fence join its group; other cells there
                       move to the central channel's edge (cts_11)
macros                 scan-enable buffers, moved gates and fanout
                       buffers that would stand on a macro move to its
                       edge on the central channel's side (cts_10 on)
=====================  ================================================

The runs differ as follows.

* cts_8 has the first four changes and the slow-corner balance. Its
  legalization stopped with DPL-0036 on 389 cells, nearly all tree
  buffers of the bank registers, which stand in exclusive fences, and no
  database was written.
* cts_9 added the renaming of a net left with a scan output's name and
  was stopped by hand once cts_8 had shown the fence fault.
* cts_10 let every cell inside or across a fence join it. 3,027 cells
  joined, the fences overfilled, and legalization stopped with DPL-0017
  on a bank request register. No database was written.
* cts_11 joins only the clock cells and moves the others out. 505 clock
  cells joined and 42 other cells moved, and legalization again stopped
  with DPL-0017 on a bank request register, so the fences cannot take
  their tree's buffers either. No database was written. Its figures up
  to hold repair equal those of cts_10.

The scan flush bench (``tb/scan``) had no model of ICGx4, which the
stage uses for gates with several groups since cts_7, so it stopped
before simulation on any database of the stage. A model of the same
function was added under ``tb/cells``.

2 What was seen
===============

2.1 Scan chains
---------------

The stage's log gives the figures below for the re-stitching. Link
length is the sum of the Manhattan distances between consecutive
flip-flops of a chain.

========================================  ===========  ==========
Figure                                    cts_8        cts_10
========================================  ===========  ==========
scan flip-flops                           34,478       34,478
chain lengths                             2,154-2,155  2,154-2,155
ends moved to the northern half           17           15
link buffers removed                      888          888
link length before                        165,680 um   165,680 um
link length after                         162,836 um   162,908 um
longest link after                        248.2 um     235.4 um
========================================  ===========  ==========

The same section, run on place_15 without the tree builder (a test copy
of the stage that stops after the chains), wrote a database on which
``scripts/check_floorplan.tcl`` passed chain balance, coverage and ends,
and the scan flush bench first failed on 7 chains. The writer had put the
old scan output net, which a repair buffer still drives and which kept
the port's name, in place of the port. With that net renamed, every
chain passed the flush (2,411 shift cycles). The stage renames it since
cts_9.

2.2 Repair
----------

The table below compares the repair figures of the stage's log with
cts_7 of the designed clock tree record (place_10).

========================================  ========  ========  ========
Figure                                    cts_7     cts_8     cts_10
========================================  ========  ========  ========
hold endpoints before repair (RSZ-0046)   23,047    3,311     3,336
hold buffers (RSZ-0032)                   21,667    3,497     3,521
worst hold after repair, FF               -11.4 ps  +7.8 ps   +7.7 ps
setup endpoints before repair (RSZ-0094)  510       258       262
worst setup after setup repair            -71.0 ps  -64.3 ps  -63.3 ps
balance pad buffers                       1,273     1,670     1,689
SRAM pad buffers                          110       113       115
========================================  ========  ========  ========

The worst setup endpoint of cts_8 and cts_10 after repair is the scan
input of ``u_horizontal_pass/pending[11]``. The functional constraints
hold scan_en low, but the flip-flop's scan-input check is still timed, so
a long link from a late group into an early one counts as a setup path
at 952 ps.

2.3 Stage time
--------------

The stage prints its elapsed time after each step. The lines of cts_10
are listed below; it stopped in legalization.

===========================  ============
Step ends                    elapsed
===========================  ============
gating level                 0.1 min
subtrees and balance         9.1 min
SRAM clock pins              14.2 min
scan chains                  15.7 min
setup repair                 22.0 min
hold repair                  23.8 min
===========================  ============

Reading the database and libraries takes about half a minute before the
first line. Each timing update after an edit to the tree costs about a
minute, and the balance and SRAM steps make eight of them. Setup repair
takes six minutes and hold repair, with about 3,500 cells, under two.
cts_7 ran 38.6 minutes in all with 21,667 hold cells. The time of
legalization and of the reports was not measured in these runs.

3 Diagnosis
===========

Re-stitching takes the hold repair from about 21,700 to about 3,500
cells, not to hundreds. Links that share a leaf net meet hold, but with
591 groups a chain of 2,155 flip-flops crosses about 37 groups, and
more than 100 leaf nets at up to 20 registers a leaf net.
Each crossing leaves the common clock path, and the 5% early and late
derates on the path below it cost more than the few picoseconds that a
later launch gains over the capture. Ordering by arrival alone cannot pay
for that pessimism.

The group means before padding ran from 391.6 to 578.8 ps at SS, a
spread of 187 ps. Padding to the latest group made 1,689 pads and raised
the latest mean from 562.9 to 610.0 ps over four rounds, since pads on a
branch load the nets above it.

4 Next steps
============

* Crossings between leaf nets and groups need a delay of about 10 ps at
  FF each. Placing one delay cell on each crossing link while stitching
  would make hold repair's work predictable; chains could also cross
  fewer leaf nets by cutting chains along the tree rather than by x.
* The scan-input setup checks in the functional mode need a decision in
  the constraints, with a proof, since scan_en is held low there.
* The tree builder places the buffers of the bank registers' subtrees
  inside their exclusive fences, which neither legalize as outsiders
  (cts_8) nor fit as members (cts_10, cts_11). Those subtrees need their
  buffers kept beside the fences, or the fences need room for them, before
  the stage can write a database on place_15.
* The latest groups before padding (up to 578.8 ps) should be found and
  shortened rather than matched with pads.

5 Not checked
=============

No run was routed or extracted. No run of the full stage has written a
database yet, so ``scripts/check_clocks.tcl``, ``scripts/check_floorplan.tcl``
and the scan flush were not run on one, and the skew, slew, port-register
and SRAM-lead figures of the new tree are not known. The fanout level,
the port-fed gates and the slow-corner balance are therefore untested
against the check's limits.

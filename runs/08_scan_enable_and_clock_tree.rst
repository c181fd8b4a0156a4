===============================================
Run cts_2: scan enable tree and port registers
===============================================

1 What was run
==============

Run cts_2 is the clock-tree stage (``flow/scripts/cts.tcl``) on the
detailed placement of place_8, with four changes against cts_1:

* ``scan_en`` gets a buffer tree of its own before the clock tree. Its
  35,090 loads were one net, which repair leaves alone because the
  functional constraints hold it at zero, and global routing spent most of
  its time on that net.
* Each SRAM clock pin gets its own BUFx4f at the pin, fed from the tree net
  whose arrival comes nearest the planned lead within 80 um.
* Registers on port paths that arrive more than 15 ps from the mean move to
  a tree net of their own clock gate within 40 um, at most four to a net.
* Hold repair may use the HB delay cells, which the stage bars again after
  repair.

2 What was seen
===============

The scan enable tree took 424 BUFx4f on 12 um tiles, 32 BUFx8 on 60 um
tiles and 6 BUFx12f on 180 um tiles. The clock tree is the same as in
cts_1 (239 gates on the macro tree, 10,768 registers on a register tree
9 to 10 levels deep, 118 delay buffers).

Before repair, the slow corner reads -158.1 ps of hold at
``u_sequencer/wdata_q[12]``. Hold repair with the delay cells ended at
-51.9 ps, against -116.3 ps with buffers only in cts_1.

::

   [INFO RSZ-0046] Found 22826 endpoints with hold violations.
       final |      11 |    1966 |            0 |    +2.8% | -51.921 | -2135.470 | u_sequencer/wdata_q[21]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The stage's report gives the figures below (``cts_clock.rpt`` and
``cts.rpt``, placement parasitics).

====================================  ==============  ==============
Figure                                cts_1           cts_2
====================================  ==============  ==============
worst setup slack, SS                 -31.0 ps        -19.6 ps
worst hold slack, SS                  -139.4 ps       -48.1 ps
worst hold slack, FF                  -94.5 ps        -51.3 ps
SRAM clock lead                       -6.4 to 34.4    -0.2 to 32.4 ps
SRAM clock-pin slew, SS               33 to 154 ps    61 to 62 ps
port register offset from the mean    not measured    -144.6 to 76.0 ps
cells added by repair                 24,834          20,492
standard cell area                    30,646.7 um2    30,986.9 um2
====================================  ==============  ==============

3 Diagnosis
===========

Only 49 of 621 port registers found a nearer tree net within reach, so
their spread stays far outside the 30 ps that sign-off allows at port
registers. The registers furthest from the mean sit behind clock gates
whose branches are two or three levels deep, and no net of the same gate
arrives near the mean. The gates themselves are left where they are,
because moving a gate moves its whole branch.

The SRAM lead did not reach 50 ps. The stage looks for the request
registers of each SRAM by their timing paths, but it names their clock
pins in a form that the timer does not find, so every SRAM fell back to the
mean of all registers as its reference (500.6 ps in the report). The
reference is close for the banks, whose request registers sit near the
mean, but the wrong one for the strength unit's macros.

4 Not checked
=============

Clock skew at the typical corner was not read in this stage. The SRAM
slew of 61 to 62 ps is at SS; the 60 ps limit is at TT.

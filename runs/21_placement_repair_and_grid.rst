=================================================================
Runs place_17 and groute_17 to groute_18: overflow, drop and time
=================================================================

1 What was run
==============

The detailed placement of place_15 overflowed by 14,079 tracks in global
routing against 120 for its global placement, its drop estimate was 12.7%
against 3%, and its resize stage took 41 minutes. The causes were looked
for on place_15's own databases (synth_6), and the fixes were then run on
the current netlist (189,499 cells, 25,880 um2 synthesized) from the
floorplan through detailed placement, on 4 threads, with synthesis kept.
The runs are listed below.

==========  ==============================================================  =======================
Run         What                                                            End
==========  ==============================================================  =======================
groute_17   global route of place_15's stitched database, after the         135 overflowed tracks
            bank registers were moved into their fences and before resize
resize_15   the resize stage on place_15's stitched database, with          setup +1.1 ps
            ``scan_en`` held out of repair
ir_1 to 8   the grid rebuilt on place_15's detailed placement in variants,  drop on VDD
            with the drop estimate of ``report_ir.tcl``
place_17    ``make place`` on the current netlist with the new placement    detailed placement
            stages and the grid of place_15
groute_18   ``make place-congestion`` on place_17                           8,412 overflowed tracks
groute_19   the same with the new grid built on place_17                    8,938 overflowed tracks
==========  ==============================================================  =======================

2 Overflow after legalization
=============================

groute_17 shows that the bank registers' move into their channels was not
the cause. With the registers beside their SRAM pins and before any repair,
the route overflowed by 135 tracks (108 on M6), close to the 120 of the
global placement::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M4             1644686        746112           45.37%             2 /  0 / 17
   M6             2222580        766890           34.50%             2 /  0 / 108
   Total         10569782       3724499           35.24%             5 /  1 / 135

The jump came from the cells that place_15's detailed placement moved to
the edge of the central channel before legalization. The cells that stood
in a fence that was not theirs, over a macro or in a halo after resize were
counted by kind on place_15's resized database, as listed below (in or
beside a bank channel means that one of their nets reaches a fenced
register). The count took 1.08 um on both sides of each macro, so cells
just beside a macro's back are included, and it totals 6,657 against the
6,472 that the stage moved.

=================================================  ========
Cells outside their rows after resize (place_15)   Count
=================================================  ========
placer's cells in a bank channel                   2,434
placer's cells over a macro or in a halo           2,282
repair buffers over a macro or in a halo           1,896
repair buffers in a bank channel                   45
=================================================  ========

The placer had filled the bank channels before the fences existed, and
repair had put buffers and tie cells on the lines over the macros. Each
such cell went to the channel's mouth at its own x, up to 84 um from its
nets, and the wedges of cells there took the vertical tracks over the bank
tiers (the overflow lay at 63 to 84 um and 168 to 189 um in y, mostly on
the request and return nets and the crossbar's own nets).

The placement stage now blocks the bank channels' rows while the placer
runs, so that no other cell is placed there, and opens them for the
registers afterwards. Detailed placement moves a cell that stands over a
macro or in a halo along its row to the nearest rows that it may use,
within 20 um, and a cell that reaches a bank channel this way joins that
channel's fence. Only the rest go to the central channel. Repair still
places buffers without regard to macros, since the resizer knows no
placement blockage.

The first detailed placement of place_17 failed on 354 buffers (DPL-0036),
which had been moved into the 46 nm gap between a halo and the first site
of a bank channel's rows. The move now looks for the next row edge. On
place_17 2,225 cells moved along their rows, 569 joined a fence and 959
went to the central channel, against 6,472 in place_15. The global route of
place_17 (groute_18) is given in section 6.

3 Resize time
=============

The first repair_design pass of place_15 spent 33 minutes on one thread.
A stack taken from the running stage showed the time in the parasitic
estimator's Steiner tree (``pdr::primDijkstra`` under
``EstimateParasitics::updateParasitics``) within ``repairNet``. The net was
``scan_en``, driven by its input port to all 34,715 scan flip-flops. Repair
does not buffer it, because the functional constraints hold it constant,
but every scan flip-flop that repair resized marked the net for a new
estimate, and each estimate built a tree of 35,000 pins. Holding the net
untouchable alone did not help.

The resize stage now marks ``scan_en`` as a special net, which the
estimator skips, and untouchable for both repairs, and restores it before
writing. The clock-tree stage builds its tree as before. The figures are
listed below.

==========================  ==================  ==================  ==================
Figure                      place_15            resize_15           place_17
==========================  ==================  ==================  ==================
netlist                     synth_6             synth_6             current
repair_design               33 min              4 min 26 s          (not timed apart)
whole stage                 41 min (6 threads)  10 min 37 s         9 min 21 s
peak memory                 not recorded        1.4 GB              not recorded
buffers, nets               5,886 in 2,366      5,886 in 2,366      6,106 in 2,551
resized cells               1,824               1,824               1,799
setup slack after           +1.1 ps             +1.1 ps             +0.5 ps
==========================  ==================  ==================  ==================

The whole of ``make place`` for place_17 took 30 min 35 s to its first
detailed placement on 4 threads (power grid 5 min, global placement
12 min, resize 9 min, detailed placement 10 min), and the floorplan and
tap stages about 3 min before it.

4 Drop
======

The estimate of place_15 was reproduced exactly (88.9 mV on VDD) with the
grid rebuilt on its placed database (ir_1). Three causes were found.

* The sources. OpenROAD's analysis feeds a net that has block pins at its
  pin shapes and ignores ``-source_type``, so the estimate is fed over the
  M9 straps as sign-off is.
* The rail model of the specification's section 10.4 takes a VDD rail to
  feed 0.27 um of rows, but each rail feeds the two rows on its sides. The
  profile of the drop between two stacks on the worst row fits a current of
  about 19 uA for each um of rail, eight times the design's mean of
  2.4 uA/um, in the luma lanes and the east tier end at the timer's default
  activity.
* The stacks. Each stack from M2 to M9 has one cut per via layer, 81 ohm in
  series, and carries the current of one pair width of rail. On the worst
  rows of the tier ends, with every stack kept, about 20 mV of the drop lies
  in the stack and the rest along the rail.

The variants below were run on place_15's placement, VDD only unless
stated (each about 6 minutes and 2.9 GB).

=====  ===================================================================  =========
Run    Grid                                                                 Worst
=====  ===================================================================  =========
ir_1   place_15: pairs every 16.72 um, columns 40 and 60 um apart           88.9 mV
ir_2   every column kept                                                    70.8 mV
ir_3   pairs every 8.36 um at the quarters, columns 10 and 20 um apart      40.6 mV
ir_4   as ir_3 with every column kept                                       38.2 mV
ir_5   as ir_4 with stacks of two cuts side by side                         32.8 mV
ir_6   as ir_4 with stacks of four cuts                                     30.1 mV
ir_7   as ir_3 with stacks of two cuts                                      34.7 mV
ir_8   as ir_3 with stacks of four cuts                                     32.0 mV
=====  ===================================================================  =========

Stacks of two or four cuts put their M7 pads on reserved tracks (20,203
and 21,484 shapes), so they were not kept. With every column and the
shorter pairs the worst drop moved to the east die edge, where the last
VDD strap stands about 14 um from the rails' ends.

The grid now has a VDD and VSS pair of M9 straps for every 8.36 um, with
the straps of the tier ends and pin channels at the first and third
quarter of each pair, and the central channel keeps column pairs at most
10 um apart along the parameter and line-buffer macros and 20 um over the
crossbar. Built on place_17's placed database (11 min 54 s for both nets,
3.6 GB), it gives 44.9 mV on VDD (6.4%) and 38.5 mV on VSS (5.5%), worst in
the vertical pass's luma lane at x 77 um, y 160 um. It does not meet 3%, and
no variant tried here did. The grid stage with these settings was also run
alone on place_17's tap database (5 min 37 s, 2.7 GB): both nets pass its
connectivity check, and none of its 26,968 M7 supply shapes lies on a
reserved track.

The sign-off's ir check takes the workload's activity at the typical
corner, with extracted parasitics, the kit's resistances, and the same M9
pin shapes as sources. The estimate takes the timer's default activity at
the slow corner with the placement's cells only. route_2, whose grid had
every stack, gave 24.3 mV on VSS in sign-off, while ir_2, the nearest
grid here, gives 70.8 mV on VDD in the estimate, so the estimate reads
about three times the sign-off figure. No sign-off run of this grid exists.

5 Utilization
=============

The current netlist places at 52.4% of the 58,211 um2 of free area against
the 50% target, and the floorplan check fails on that item alone. The
outline is locked, and the cells after the scan swap with the repair
allowance come to 57.5% of the free area in the floorplan report.

6 Results
=========

The figures of place_17 are listed below, at SS with ideal clocks and the
placement's parasitics.

==============================  ================  ================  ================
Figure                          Global placement  Resize            Detailed
==============================  ================  ================  ================
worst setup slack               -829.0 ps         +0.5 ps           -2.8 ps
total negative slack            -1,096.2 ns       0.0 ps            -9.9 ps
worst hold slack                -8.2 ps           -8.2 ps           -8.4 ps
standard cell area              29,219.4 um2      30,490.4 um2      30,490.6 um2
==============================  ================  ================  ================

The global route of place_17's detailed placement (groute_18, 17 min on
4 threads, 4.8 GB) ended with 8,412 overflowed tracks after five rounds,
against 14,079 for place_15. The same placement with the new grid built on
it (groute_19) ended with 8,938, 526 more, most of them on M6 and M4::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1191687        702730           58.97%             4 /  0 / 1139
   M3             1992153       1076420           54.03%             0 /  3 / 337
   M4             1642988        938960           57.15%             4 /  0 / 1091
   M5             2188757        852368           38.94%             1 /  5 / 2775
   M6             2221564        955363           43.00%             4 /  1 / 1931
   M7             1256967        304944           24.26%             1 /  5 / 1139
   Total         10494116       4830785           46.03%            14 / 14 / 8412

Over the bank tiers (x 120 to 180 um) the overflow fell to about 1,800
tracks. Most of what is left, about 6,500 tracks, lies between x 260 and
360 um over the line-buffer tiers and in the east tier end, on the nets of
the horizontal pass's input and output stages and the line buffer's read
data (``doc/images/congestion.png``). That region holds the cells that the
current netlist added to the horizontal pass, at 62.5% of its free area
with the repair allowance, and its wedges of cells moved from the
line-buffer channels to the central channel. The placement is still not
routable.

7 Not checked
=============

* place_17 was placed on the grid of place_15. The new grid was built on
  place_17's placed database afterwards for the drop estimate and its
  global route, and ``make place`` with it has not been run.
* No grid meets 3% in the estimate, and the share of the drop that the
  default activity adds over the workload's is an estimate from one pair of
  runs on different layouts.
* The east die edge keeps a rail end about 14 um from its last VDD strap in
  the tier end.
* Region densities, the bank paths and the route lengths of place_17 were
  not measured.

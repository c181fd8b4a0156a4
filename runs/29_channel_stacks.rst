======================================================================================
Runs groute_31 to groute_37: the channel's supply stacks and the drop estimate's power
======================================================================================

1 What was run
==============

The global route of place_28 overflowed by 1,413 tracks between x 275 and
345 um (run record of the read-pin orientation), and its drop estimate was
6.6% on VDD and 5.0% on VSS. The congestion report was read against the
supply grid's shapes, and the estimate against the power that the sign-off
counts. Grid changes were first judged on place_28 itself, with the grid
stripped and built again on the placed database while its cells were held
back from pdngen, so that the placement stayed the same. The grid that was
kept was then placed from the floorplan (place_30), and the clock tree of
the run record of the gate drive and SRAM lead was built on it (cts_30).

The runs are listed below. Estimates marked default ran at the timer's
default activity with the macros at the specification's power, as the
committed script did; those marked 0.25 ran at the new script's activity.

==========  ===============================================================  ==============================
Run         What                                                              End
==========  ===============================================================  ==============================
groute_31   the global-route stage (20 rounds, -verbose) on cts_26, 4         stopped after 3 h 15 min,
            threads                                                           see section 5
groute_32   place_28, east channel columns feeding every second rail, one    1,048 overflowed tracks
            SRAM stripe pair in four stacked, five rounds, 8 threads
groute_33   as groute_32 with rails within 15 um of either tier fed at       1,096
            every column
groute_34   as groute_33, thinned only under the straps over the last two    1,182
            macros of each tier
groute_36   the grid of groute_32 routed with -use_cugr, five rounds,        101,283 in its own count
            4 threads
ir_22       default, grid of groute_32                                       VDD 71.1 mV, VSS 73.2 mV
ir_23       default, grid of groute_33                                       VDD 70.8 mV, VSS 73.2 mV
ir_24       default, grid of groute_34                                       VDD 58.7 mV, VSS 39.5 mV
ir_25       default, committed grid built again on place_28                  VDD 45.9 mV, VSS 35.1 mV
ir_26       default, half pairs at the die edges, narrow close pairs         VDD 44.9 mV, VSS 35.1 mV
ir_27       as ir_26 with stack columns at the store and line-buffer         VDD 27.9 mV, VSS 25.4 mV
            channel mouths
ir_28       0.25, committed grid, on cts_26                                  VDD 9.98 mV, VSS 9.36 mV
ir_29       0.25, grid of ir_26, on cts_26                                   VDD 9.98 mV, VSS 9.36 mV
ir_30       0.25, grid of ir_27, on cts_26                                   VDD 8.25 mV, VSS 9.35 mV
ir_31       default, final layout of route_2                                 VDD 201.8 mV, VSS 96.9 mV
ir_32       0.25, final layout of route_2                                    VDD 25.2 mV, VSS 25.4 mV
ir_33       0.25, grid of ad3adfd built on cts_26                            VDD 17.2 mV, VSS 16.4 mV
place_30    the flow of ad3adfd from the floorplan on synth_9, 8 threads     setup -3.1 ps, TNS -21.0 ps,
                                                                             30,472.5 um2, 51 min, 4.0 GB
groute_35   global route of place_30, five rounds, 8 threads                 1,538 overflowed tracks
groute_37   global route of place_30, 20 rounds, 4 threads                   2,036 overflowed tracks
ir_34       0.25 on place_30, no clock tree                                  VDD 166.2 mV, see section 4
check_22    floorplan check on place_30                                      all items but utilization
                                                                             (52.3%)
early_29    signoff run --early on place_30                                  passes
cts_30      the clock-tree stage of 83a0d54 on place_30, 8 threads           setup -0.3 ps, 3,698 hold
                                                                             cells, 56 min, 5.0 GB
ir_35       0.25 on cts_30                                                   VDD 17.2 mV, VSS 20.0 mV
==========  ===============================================================  ==============================

2 Stacks under the channel's straps (groute_28, groute_32 to groute_34)
=======================================================================

The grid keeps a column pair in the central channel where the next one
would leave a gap wider than the region's pitch. The pairs over the
parameter and line-buffer macros stand 8.36 um apart, so at a pitch of
10 um every pair was kept, each with a stack at every rail of its net. A
stack's pads on M4 and M6 lie across the east-west tracks. Of the 647
horizontal tracks that overflowed in the channel of groute_28, 589 lay in
global-route cells over a strap (within 0.8 um of its centre, 46% of the
channel's width), and those cells' capacity read 14 to 22 tracks where the
cells between the straps read up to 24::

   channel H overflow at strap columns 589, elsewhere 58
   cap at strap [(14, 1), (15, 3), (16, 6), (17, 24), (18, 44), (19, 74), (20, 91), (21, 151), ...]

In the east region each kept column now feeds one rail of its net in two,
the next column of that net the other, so that each rail is still fed from
both sides, 16.7 um apart. Rails under the M8 straps keep every stack. Over
the SRAMs one stripe pair in four keeps its stack. The table below gives
the overflow on place_28 by region.

==========  ======================================  ========  ==========  ==========  =====
Run         Stacks                                  Channel   Over tiers  Vertical    Total
==========  ======================================  ========  ==========  ==========  =====
groute_28   every rail at every column              647       572         194         1,413
groute_32   east: every second rail                 324       544         180         1,048
groute_33   as groute_32, edge bands of 15 um full  383       531         182         1,096
groute_34   as groute_33, last two macros only      478       523         181         1,182
==========  ======================================  ========  ==========  ==========  =====

What is left in the channel lies at x 309 to 317 um, among the horizontal
pass's output nets (fanouts of 10 spread from x 259 to 365 um), and over the
tiers in the read and write bands of the fourth line-buffer macros and at
the mouth of their pin channel. There the line buffer's read select joins
the same bit of macros in three pin channels, and synthesis pairs the
macros of each AO22 differently for each bit (bit 5: macros 3 and 0, 1 and
7, 2 and 4; bit 200: 0 and 5, 2 and 1, 3 and 6), so that up to 622 nets
cross a pair of macros in one tier. groute_36 tried the other global
router of the tool on the grid of groute_32. It finished in 4.7 minutes
and left 101,283 units of wire overflow in its own count with 3.15 m of
wire against 2.81 m, and was not pursued.

3 The drop estimate against the sign-off
========================================

The committed estimate ran the cells at the timer's default activity, which
it propagates through the lanes' adder and comparator trees. On place_28 it
put 209.5 mW in the cells and 45.7 mW in the horizontal pass's luma lane,
whose exclusive-OR cells drew up to 74 uW each. The sign-off run signoff_2
counted 62.2 mW in the cells of route_2 at the sustained workload, 4.1 mW
in that lane and 0.63 uW in its largest cell, with a mean activity of 0.083
per cycle and at most 0.23 in any unit. On route_2's final layout the two
estimates and the sign-off compare as follows.

==========  ==========================================  ==========  ==========
Run         Method                                      VDD         VSS
==========  ==========================================  ==========  ==========
signoff_2   sign-off, workload at the typical corner    19.8 mV     24.3 mV
ir_31       committed estimate, default activity        201.8 mV    96.9 mV
ir_32       estimate at 0.25 with the macros' Liberty   25.2 mV     25.4 mV
            power added to the specification's
==========  ==========================================  ==========  ==========

ir_32 reads 1.27 and 1.05 times the sign-off and finds its worst VSS node
(sram_clock_buffer_9). The estimate now runs that way. The default activity
made the east channel's thinning look like 71 to 73 mV at the luma lanes at
the channel's south edge (ir_22, ir_23); at 0.25 the same grid on cts_26
reads 17.2 mV on VDD and 16.4 mV on VSS (ir_33), against 9.98 and 9.36 mV
with every stack (ir_29), with the worst points on clock buffers at the
line-buffer channels' mouths (clkbuf_0_clock_group_938_net at x 293.0,
y 126.1 um).

The same section of the estimate found two faults in the grid itself. A
tier end at a die edge ran each rail 6.6 um past the last strap of its net
and fed it from one side, and those rail ends were the worst points of
ir_21 (45.9 mV at x 408, y 221 um). Such a span now takes a half pair. And
pdngen had cut the second strap of every pin-channel pair but the store
channel's back to the tiers, or dropped it, wherever two straps of 1.6 um
stood 1.1 um or less apart. Such a pair now takes straps of 0.48 um, and
all 104 M9 straps run the full height.

4 Placement of the new grid (place_30, groute_35)
=================================================

place_30 placed the flow of ad3adfd from the floorplan. Its timing and area
are those of place_28 (-3.1 ps against -2.4 ps, 30,472.5 against
30,480.3 um2), and the floorplan check and the early sign-off pass as
before but for utilization (52.3%). Its global route overflowed by 1,538
tracks, more than place_28 with the old grid::

   M2   1198593   636726   53.12%   3 / 0 / 236
   M4   1642687   874297   53.22%   5 / 0 / 459
   M6   2212325   807152   36.48%   2 / 0 / 599
   Total 10471318 4184706  39.96%  10 / 13 / 1538

By region it is 569 in the channel (647 on place_28), 725 over the tiers
(572) and 242 vertical (194). The channel gained as on place_28, while the
read and write bands of the fourth line-buffer macros and the mouth of
their pin channel (x 280 to 295 um) lost more than the grid gave, with 139
overflowed tracks in one 10 um cell over the third macro of the south tier
where place_28 had 93. The grid does not change those bands, so the
difference is the placement's own, and the placer's spread of the read
select's gates over the fourth pin channel is the next thing to fix.

The estimate at 0.25 on place_30 itself read 166.2 mV (ir_34). Without a
tree the clock net has no buffers, and its slew put 1.76 W into the
flip-flops' internal power (report_power on place_30). The estimate
therefore runs on the clock tree's database (``make ir-estimate``).

5 More rounds (groute_31, groute_37)
====================================

With -verbose the stage printed its rounds. On cts_26 its 20 rounds took 98
minutes, one core at 6.3 GB, each round 1 to 11 minutes and slower as it
went. The overflow was not cleared, and the router then took the
non-default rule off one clock net and began another 20 rounds::

   09:58:03 [INFO GRT-0102] Start extra iteration 19/20
   10:09:24 [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clock_group_639_net
   10:09:24 [INFO GRT-0102] Start extra iteration 1/20
   11:41:21 [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clock_group_531_net

That is one net per 90 minutes among the root nets of the tree builder's
subtrees, so the stage cannot end while overflow is left, and it was
stopped after 3 h 15 min. groute_27 and groute_30 ended the same way.

On place_30 itself, which has no clock nets with such rules, 20 rounds took
1 h 41 min on one core at 4.6 GB and ended with more overflow than five
rounds, 2,036 tracks against 1,538, with 2.98 m of wire against 2.82 m::

   M4   1642687   895100   54.49%   7 / 0 / 610
   M6   2212325   778394   35.18%   8 / 0 / 866
   Total 10471318 4379368  41.82%  18 / 14 / 2036

The rounds do not clear this overflow, so the placement has to. The stage
also needs a bound of its own on the rule loop.

6 The committed flow on place_30 (cts_30, ir_35)
================================================

The clock-tree stage of 83a0d54 (run record of the gate drive and SRAM
lead) built cts_30 on place_30 in 56 minutes on 8 threads at 5.0 GB. It
ended at -0.3 ps of setup (TNS -0.4 ps) and +9.1 ps of hold after 3,698
hold cells, with 91 buffers on the scan port wires. The clock check passes
at every corner and mode in the placement estimate.

======  ==========  ==================  ====================  ==============
Corner  Spread, ps  Worst tree pin, ps  Port registers, ps    SRAM lead, ps
======  ==========  ==================  ====================  ==============
SS      44.0        56.3                -14.7 to +18.8        76.8 to 100.6
TT      33.2        46.4                -12.4 to +17.3        55.8 to 71.3
FF      30.9        43.4                -11.1 to +16.5        43.8 to 55.0
======  ==========  ==================  ====================  ==============

The drop estimate on cts_30 reads 17.2 mV on VDD (2.46%) and 20.0 mV on
VSS (2.86%), both worst among clock buffers in the central channel at
x 292 to 297, y 121 to 123 um, by the mouth of the fourth line-buffer
channel, where the thinned columns feed each rail from 16.7 um apart. VSS
is within 1 mV of 3% of the estimate, which read 1.05 times the sign-off on
route_2, so the margin there is small. Stack columns at that channel's
mouth (ir_30) would lower it, at the cost of a quarter to a third of the
east-west tracks at two x positions inside the congested region.

A clean clone of 83a0d54 with an empty HOME ran ``.ci/run`` in 91 minutes
beside cts_30 and other runs (ci_83a0d54) and passed. Its detailed
placement equals place_30 to the last figure, and its floorplan check is
open on utilization only, as listed.

7 Not run or not checked
========================

- No global route of a tree built on place_30 has been run, nor detailed
  routing of any layout of the current RTL.
- The drop estimates are the flow's own analysis; no sign-off ir check ran
  on a layout of this grid. The estimate at 0.25 is calibrated on one
  layout (route_2). Its activity is uniform, so a unit busier than 0.25
  per cycle is under-counted locally.
- Pin access at the west and east M4 pins beside the new die-edge columns,
  1.1 to 3.7 um from the edge, is unchecked until detailed routing.
- The effect of the SRAM stride alone was not separated from the channel's
  thinning; groute_32 to groute_34 carry both.
- groute_32 to groute_34 and ir_22 to ir_24 rebuilt the grid with the old
  grid's M9 block pins left in place. The global route does not use M9, but
  the drop analysis feeds the nets there, so those three estimates are
  looser than ir_25 to ir_33, which removed the pins first.

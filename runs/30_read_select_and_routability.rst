=========================================================================
Runs place_31 to place_36: the line buffer's read select and routability
=========================================================================

1 What was run
==============

The read and write bands of the fourth line-buffer macros held 725 of
groute_35's 1,538 overflowed tracks (run record of the channel's stacks).
There the read select's gates joined the same bit of macros in different
pin channels, paired differently for each bit by synthesis. The read
select was rebuilt per pin channel (synth_10), and its placements were
judged by the global route of their detailed placement (five rounds, the
script of ``make place-congestion``). The placements of one netlist then
differed widely with the thread count, and the placer's routability
rounds were given the global router in place of their default estimate.
The clock tree's builder lost its non-default rule on its subtree roots,
so that the global-route stage ends. The runs are listed below.

==========  ===============================================================  ==============================
Run         What                                                              End
==========  ===============================================================  ==============================
synth_10    synthesis with the read select per pin channel                   188,546 cells, 25,881.9 um2
place_31    synth_10, the flow of d7cbda0, 8 threads                         setup -515.1 ps, 87 min
groute_38   global route of place_31                                         48,698 overflowed tracks
place_32    as place_31 on 4 threads                                         setup -137.5 ps, 64 min
groute_39   global route of place_32                                         159 overflowed tracks
place_33    as place_32 with the fifth line-buffer macro of each tier        setup -143.0 ps
            facing east into the tier end
groute_40   global route of place_33                                         16,019 overflowed tracks
place_34    as place_32 with the routability rounds on the global router     setup -1.5 ps, 32 min
            at the routing stage's layer adjustments
groute_41   global route of place_34                                         95 overflowed tracks
place_35    as place_32 with the placer's timing mode, one reweighting at    stopped in global placement
            overflow 0.30
cts_31      the clock-tree stage on place_30 without the builder's rule,     setup -0.3 ps, hold +9.1 ps,
            4 threads                                                        40 min
groute_42   global route of cts_31, five rounds                              1,144 overflowed tracks
groute_43   the global-route stage (20 rounds) on cts_31, 4 threads          ends with 2,364, 58 min
size_4      ``signoff run --only size`` on synth_10                          172,267 cells counted, passes
place_36    the flow of 8c53e88 (the changes of this record), 8 threads      setup -1.5 ps, equal to
                                                                             place_34
groute_45   global route of place_36                                         95 overflowed tracks
ci_8c53e88  ``.ci/run`` on a clean clone of 8c53e88, empty HOME              passes in 61 min
early_30    ``signoff run --early`` on the placement of ci_8c53e88           passes
check_23    the floorplan check on the placement of ci_8c53e88               all items but utilization
                                                                             (52.7%)
cts_32      the clock-tree stage of 8c53e88 on place_34, 4 threads           setup +0.3 ps, hold +9.1 ps,
                                                                             3,027 hold cells, 40 min
ir_36       drop estimate at 0.25 on cts_32                                  VDD 15.7 mV, VSS 19.3 mV
groute_46   the global-route stage on cts_32, 4 threads                      no overflow after 13 rounds,
                                                                             setup -169.9 ps, 20 min
groute_47   the global-route stage with repair on cts_32, 4 threads          no overflow, setup +0.1 ps,
                                                                             53 min
route_3     the detailed-routing stage on groute_46, 8 threads               see section 8
==========  ===============================================================  ==============================

2 The read select (synth_10)
============================

The read return joined the same bit of eight macros in one AND-OR. In
synth_9 the gates of that select paired macros of different pin channels,
a different pair for each bit (bit 5: macros 3 and 0, 1 and 7, 2 and 4), so
that each bit's wires ran between the channels over the macros inside
their read band. The architecture plan has the read multiplexer follow its
macros' pin channels.

The macros that face one pin channel are now joined first, in an instance
of ``dbf_line_buffer_select`` that the hierarchical synthesis keeps:
macros 0, 1, 5 and 6 (the first line-buffer channel), 2, 3 and 7 (the
second) and 4 (the third). The chroma words are joined with their position
in the same way (macros 7 and 8, then 9), so that 80 wires leave a channel
rather than 240. The three partial words meet at the return register.
The function is unchanged. In synth_10 the instances hold, per bit, an
AO22 and an AO221 for the first channel, an AO222 for the second and an
AND2 for the third, and the line buffer has 4,846 cells and 607.9 um2
against 4,861 and 601.5 um2 in synth_9. The horizontal unit bench and its
lint pass, and the sign-off bench, coverage and mutants pass on it with
the same two surviving mutants as before.

3 One netlist on four and eight threads (place_31, place_32)
============================================================

The committed flow placed synth_10 on eight threads (place_31) and on four
(place_32). The two differed far more than the read select could explain:

==========  =======  ==========  ================  ===============  ==========
Run         Threads  Setup, ps   Placed wire, um   Global wire, m   Overflow
==========  =======  ==========  ================  ===============  ==========
place_30    8        -3.1        2,063,368         2.82             1,538
place_31    8        -515.1      2,455,814         3.40             48,698
place_32    4        -137.5      2,208,999         2.95             159
place_34    4        -1.5        2,038,832         2.76             95
==========  =======  ==========  ================  ===============  ==========

place_30 is synth_9 on the flow of ad3adfd; the others are synth_10.
Placed wire is the detailed placement's half-perimeter wire length; global
wire is the global route's. The worst setup path of place_31 ran from
``s3`` to ``s4`` of the horizontal pass's luma lane, 20 gates deep, with
gates of one bit 160 um apart (x 190 to 353 um) and wire slews of 261 and
306 ps between them.

The global placement of place_30 had not converged as designed: at its end
the placer detected a divergence and reverted to its snapshot of least
wire, taken at an overflow of 0.197::

   [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.160264, HPWL increase: 41.0305%.
   [WARNING GPL-0999] Revert to iter: 1154 overflow: 0.197 HPWL: 1831513066

place_31 and place_32 ran to the target overflow of 0.10 with 2.26 and
2.00 m of half-perimeter wire before legalization, against 1.83 m for
place_30. The density target (0.60) stands just above the cells' own
density of the free area (0.56), so the placer must spread the cells over
nearly all of it. Its routability rounds judged the spread by their default
estimate (RUDY), which counts no layer, no macro blockage and no grid pad,
and they ended at different places from run to run. The low overflow of
place_32 shows what the read select gave: 159 tracks where place_30 had
1,538, with 124 left over the tiers (725 before) and 18 in the channel
(569 before).

4 Routability rounds on the global router (place_34)
====================================================

With ``-routability_use_grt`` and the routing stage's layer adjustments
set before global placement, the placer's rounds judge congestion with the
router and the capacity that the routing stage will have. The rounds
inflated 1.2% of the cell area, and the placement went on from the
rounds' best snapshot at an overflow of about 0.57. Global
placement took 8 minutes on four threads, the whole placement 32 minutes.
place_34 ends at -1.5 ps of setup (TNS -1.7 ps) and 30,652.1 um2, and its
global route leaves 95 overflowed tracks with 2.76 m of wire::

   M2   1199399   667158   55.62%   1 / 0 / 10
   M4   1642356   867902   52.84%   1 / 0 / 12
   M5   2182790   692262   31.71%   0 / 2 / 34
   M6   2211837   733198   33.15%   2 / 0 / 19
   Total 10470888 4109847 39.25%  4 / 6 / 95

By region, 32 tracks are horizontal in the channel, 9 horizontal over the
tiers, 32 vertical over the tiers and 22 vertical in the channel, and no
global-route cell is over by more than 6 tracks. The flow now places this way.

5 The fifth macro facing east (place_33)
========================================

With the read select local to each channel, the fifth macro of each tier
could face the east tier end, where the users of its data stand. Turned
that way (place_33), the global route overflowed by 16,019 tracks, 10,579
of them horizontal in the channel, as groute_29 had with the old select
(3,743 tracks). The fifth macro keeps its own channel facing west.

6 The clock tree without the builder's rule (cts_31, groute_42, groute_43)
==========================================================================

The clock-tree stage on place_30 without the builder's non-default rule
(cts_31) gives the figures of cts_30 to the digit: setup -0.3 ps, hold
+9.1 ps, 3,698 hold cells. On four threads it took 40 minutes at 5.0 GB.
Five rounds of global routing on it leave 1,144 overflowed tracks
(groute_42), fewer than on its placement. The global-route stage with its
20 rounds then ended on its own after 58 minutes at 6.3 GB, with no rule
taken off and 2,364 overflowed tracks, and wrote the congested routes as
designed (groute_43). The stage is bounded now, and again more rounds left
more overflow than five.

7 The committed flow (place_36, cts_32, groute_46)
==================================================

The flow of 8c53e88 placed synth_10 on eight threads in 36 minutes from
the floorplan (place_36). Its detailed placement database is
byte-identical to place_34's on four threads, and so is the placement of
a clean clone's CI run (ci_8c53e88, 61 minutes, empty HOME), whose early
sign-off passes and whose floorplan check is open on utilization alone
(52.7% of the free area). With the router in the routability rounds the
placement no longer depends on the thread count.

The rtl check alone, with place_36's detailed placement standing in for
the final layout (rtl_4, 16 minutes on 4 threads), passes every compare
item: 40,349 of 40,537 registers are proved and the other 188 (lane
arithmetic) show no difference in 64 random runs of 20,000 cycles. Its
pending row is removed, as the check asks once nothing fails under it.

The clock-tree stage on place_34 (cts_32) ends at +0.3 ps of setup and
+9.1 ps of hold with 3,027 hold cells, and the clock check passes at every
corner and mode in the placement estimate:

======  ==========  ===================  ====================  ==============
Corner  Spread, ps  Worst tree pin, ps   Port registers, ps    SRAM lead, ps
======  ==========  ===================  ====================  ==============
SS      37.9        58.8                 -13.2 to +16.3        84.0 to 122.7
TT      29.9        46.7                 -11.5 to +14.4        60.2 to 88.9
FF      28.3        41.2                 -11.1 to +14.4        46.5 to 70.6
======  ==========  ===================  ====================  ==============

The drop estimate on it reads 15.7 mV on VDD (2.24%) and 19.3 mV on VSS
(2.76%), both at clock buffers in the channel, VDD at x 284 um by the
second line-buffer channel's mouth and VSS at x 338 um by the third's.

The global-route stage on cts_32 ended without overflow after 13 of its
20 rounds, in 20 minutes at 6.8 GB (groute_46)::

   M2   1197494   698548   58.33%   0 / 0 / 0
   M4   1642356   857741   52.23%   0 / 0 / 0
   M6   2211837   718023   32.46%   0 / 0 / 0
   Total 10468983 4395271 41.98%  0 / 0 / 0

Its timing at the global-route estimate is -169.9 ps of setup (TNS
-4.95 ns) and -12.1 ps of hold. The worst path ends at the enable of the
horizontal pass's line-buffer word gate, an ICGx8DC, whose enable net
reaches it with 628 ps of slew from a BUFx4f driving 63.5 fF, and the next
at SRAM write data behind a 239 ps wire. The tree stage had timed these
wires by placement, and the global-route stage repaired nothing.

The stage now runs repair_design and repair_timing on the global routes'
parasitics, each followed by legalization and an incremental route, with
the scan enable's tree held as in the resize stage. On cts_32 (groute_47)
the route again ended without overflow after 13 rounds, repair_design
fixed 595 slew violations with 1,045 buffers in 597 nets, and
repair_timing took setup to +0.1 ps (250 endpoints, 233 cells resized,
two buffers removed). Hold stays at -12.1 ps for the change stage, and the
cell area is 33,297.0 um2. The stage took 53 minutes on 4 threads at
7.3 GB, the route 17 of them and repair_design most of the rest. The
incremental routes wrote no congestion report.

8 First detailed route (route_3)
================================

route_3 ran the detailed-routing stage of 8c53e88 on groute_46 on 8
threads, to measure the router's time, memory and violations from a global
route without overflow while the repair at global route was written. Pin
access took 15 minutes, and each of the first two rounds 43 minutes
at a peak of 26.5 GB. The violations fell as follows.

=====  ==========  ======  =====  ======  ======  =======  =======
Round  Violations  Short   EOL    Keep    Space   Wire, m  Elapsed
=====  ==========  ======  =====  ======  ======  =======  =======
0      92,902      11,099  6,515  34,699  13,162  2.556    43 min
1      17,701      1,225   1,728  7,720   3,926   2.553    43 min
=====  ==========  ======  =====  ======  ======  =======  =======

Keep counts the end-of-line keep-out markers and Space the metal spacing
markers, both on every layer. In round 1, 8,559 of the 17,701 lie on M2
(5,227 keep-out, 1,133 end-of-line, 1,120 to be checked again, 741
shorts) and 4,049 on M3. The run was still in its third round when the
work of this record was committed, and its layout is not used further,
since its global route misses setup by 169.9 ps.

9 Not run or not checked
========================

- place_35 (the placer's timing mode) was stopped in its first timing
  round once place_34 had met timing; its effect is not known.
- The clock tree and its global route ran on place_34, which equals the
  committed flow's place_36; the committed flow has not run its own tree.
- route_3 started from groute_46, before the repair at global route was
  written, so it routes a layout that misses setup by 169.9 ps at the
  global-route estimate. No layout from groute_47 has been routed in
  detail.
- The router gives no congestion figures after its incremental routes;
  the overflow after the repair was not counted separately.

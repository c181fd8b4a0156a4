=======================================================================
Runs groute_21 to groute_25: line-buffer channels and placement density
=======================================================================

1 What was run
==============

The global route of place_19 (groute_20, 8,138 overflowed tracks) was
read by region and by net before any change. Four causes were tested in
turn: the grid's stacks over the SRAMs, the span of the line buffer's pins,
the density of the central channel, and gates at pin height in the line
buffer's pin channels. Each placement was judged by a global route of its
detailed placement with the stated layer adjustments (five rounds, the
script of ``make place-congestion``). None of the changes gave a placement
that is both more routable and as fast as place_19, so the flow keeps the
floorplan of place_19, and the last run (groute_25) judges the committed
flow's placement of the current RTL. The runs are listed below.

==========  ==============================================================  =============================
Run         What                                                            End
==========  ==============================================================  =============================
groute_21   place_19 with the SRAM stacks thinned on its database, global   8,180 overflowed tracks
            route (6 threads)
place_21    synth_8, last line-buffer macro facing west into a channel of   setup -196.5 ps
            its own, channels sized for their gates, density 0.56, SRAM
            stacks thinned (8 threads)
groute_22   global route of place_21                                        6,222 overflowed tracks
place_22    synth_9, as place_21 with line-buffer channels without rows     stopped in global placement
            and timing-driven global placement, scan_en held out of its
            buffering
place_23    as place_22 without the timing mode of global placement         stopped in detailed placement
place_24    as place_23 at density 0.60, with half pairs of straps at the   setup -34.3 ps
            die edges
groute_24   global route of place_24                                        70,940 overflowed tracks
size_3      ``signoff run --only size`` on synth_9                          172,260 cells counted
early_20    ``signoff run --early`` on place_20                             passes
check_20    the floorplan check on place_20                                 utilization open
groute_25   global route of place_20 (synth_9 with the committed flow,      7,536 overflowed tracks
            run record of the rtl check cleanup), 6 threads
ir_20       drop estimate of the committed grid on place_20, 4 threads      4.1% on each rail
==========  ==============================================================  =============================

2 Where groute_20 overflowed
============================

The overflow of groute_20 was summed by region from its congestion report.
Most of it was horizontal and lay over the line-buffer macros and in the
central channel beside them, as the following table gives.

==================================  ===============  ======
Region                              Direction        Tracks
==================================  ===============  ======
over the line-buffer macros         horizontal       3,990
central channel, line-buffer span   horizontal       2,626
over the line-buffer macros         vertical         478
over the banks                      vertical         458
line-buffer pin channels            both             400
other                                                210
==================================  ===============  ======

The report's entries add up to 8,162 tracks, against the router's total
of 8,138.

By x, 3,496 tracks lay between 280 and 300 um, the pin channel of the
second and third line-buffer macros, and by y most of the overflow over
the macros lay in the bands of their read-data pins (0 to 37 um from the
macro's far edge). The nets named there are the line buffer's read data
(``macro_rdata``) and the gates of its read select.

The read select takes each data bit from eight macros of both tiers, and
the write data go to the same macros. A bit's pins stand at one height on
every macro of a tier. The placer put the select's gates into the pin
channels at that height, between the pins that each gate joins, so the
wires from the other channels could only run straight across the macros on
M6, and the last macro of each tier, which faced east into the tier end,
sent its 256 read bits 70 um back across two macros to the gates in the
channel of the second and third macros. The channel's rows were 80% full.

The horizontal layers carried most of the demand: M2, M4 and M6 at 55%,
57% and 43% of their capacity, and the vertical layers M5 and M7 at 38%
and 22%.

3 Stacks over the SRAMs (groute_21)
===================================

pdngen drops a stack from each M9 strap to every supply stripe of an SRAM
below it, one every 0.384 um, 876 stacks over one line-buffer macro. Their
pads on M5 to M8 lie in the paths of the buses that cross the macros. On a
copy of place_19 all but one stripe pair in eight lost their stacks
(103,904 shapes), and both nets stayed connected. The global router's M6
capacity rose by 0.6% and the overflow did not fall (8,180 tracks), so the
pads were not the cause. The thinning (a ``sram_stack_stride`` setting of
the grid stage in place_21 to place_24) is not in the committed grid stage,
which keeps every stack over the SRAMs.

4 Density and a fifth channel (place_21, groute_22)
===================================================

place_21 took three changes from section 2.

* The last line-buffer macro of each tier faces west into a channel of its
  own, so that a data bit's pins stand in three channels 72 and 39 um
  apart rather than over 143 um.
* A pin channel's width counts the gates on its macros' signal nets as
  well as the registers, so the line-buffer channels grew from 4.3 and
  5.2 um to 5.9, 7.5 and 4.8 um, and the east tier end shrank to 45.0 um.
* The global placement density fell from 0.60 to 0.56. At 0.60 the central
  channel held 58 to 62% of its area in cells, and the tier ends and the
  crossbar's channel 41 to 52%.

The overflow fell to 6,222 tracks::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1194339        724949           60.70%             2 /  1 / 228
   M3             1979036       1090739           55.11%             0 /  3 / 234
   M4             1636851        925216           56.52%             5 /  0 / 1653
   M5             2180924        806689           36.99%             1 /  4 / 1424
   M6             2213338        981622           44.35%             3 /  1 / 2158
   M7             1250214        263130           21.05%             0 /  3 / 525
   Total         10454702       4792345           45.84%            11 / 12 / 6222

In the central channel the horizontal overflow fell from 2,626 to 916
tracks. Over the second and third line-buffer macros 2,850 horizontal
tracks were still over, because the gates of the read select still stood
at pin height in the channels. Over the banks of the north tier 1,534
vertical tracks were now over, most of them the crossbar's request data
between the request multiplexers and the bank registers, at the edge of
the central channel.

The spread placement lost timing. After resize setup was -156.8 ps, and
after detailed placement -196.5 ps (TNS -6.66 ns, 60 endpoints), on the
horizontal pass's item select (``candidate`` to ``read_params``), whose
gates the placer had spread over the pass's region. place_19 met setup at
the same stages (+4.9 ps after resize).

5 Timing mode of global placement (place_22)
============================================

place_22 ran the global placement in its timing mode, with scan_en held out
of its buffering as a special net, as the resize stage holds it. The first
timing round's buffering took about 5 minutes, and its second pass had
repaired 52,500 of 176,000 nets after 14 minutes on one thread, so the run
was stopped after 43 minutes in global placement. The mode stays off.

6 Line-buffer channels without rows (place_23, place_24)
========================================================

With no rows in the line buffer's pin channels, the read select and the
write-data drivers would stand in the central channel, and the buses could
leave the pins upright over the macros on M5 and M7, which carried 37% and
21% of their capacity in groute_22. The channels shrink to their halos
(2.16, 2.16 and 1.08 um), and the east tier end widens to 57.6 um.

place_23 did so at density 0.56. After resize it missed setup by 244.7 ps
(TNS -54.3 ns, 1,103 endpoints before repair), the resize stage's setup
repair took about an hour on one thread, and the run was stopped in detailed
placement. place_24 did so at density 0.60, with the grid's die-edge half
pairs (section 8). Its placement is timed well (-34.3 ps after detailed
placement, on ``u_line_buffer/read_word[49]``, TNS -45.4 ps), its early
sign-off passes and the floorplan check passes every item but utilization
(52.0%). Its global route overflowed by 70,940 tracks::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1198323        683813           57.06%             7 /  1 / 13898
   M3             1984953       1093230           55.08%             1 / 11 / 11174
   M4             1642365        981387           59.75%             7 /  1 / 12419
   M5             2185059        936014           42.84%             2 /  8 / 14661
   M6             2213852        853325           38.54%             6 /  1 / 14589
   M7             1251201        302832           24.20%             1 /  5 / 4199
   Total         10475753       4850601           46.30%            24 / 27 / 70940

Of the overflow in the congestion report, 44,421 of 53,442 tracks lie
between x 260 and 320 um and y 60 and 180 um, at the mouth of the middle
line-buffer channel in both tiers. The read select and the write drivers of
four macros in two tiers gathered there, and every bus of those macros
entered the central channel through that mouth. The picture of place_24
shows wedges of cells at the channels' mouths. Bare channels are therefore
not kept.

7 The committed flow (groute_25)
================================

The floorplan, grid and placement scripts are those of place_19, and
place_20 (synth_9, run record of the rtl check cleanup) is their placement
of the current RTL, with setup -2.7 ps after detailed placement. On
place_20 the early sign-off passes placement, exceptions, constrained and
sdc (early_20), and the floorplan check passes every item but utilization
(check_20, 52.3% of the free area, pending). The size check counts
172,260 cells of synth_9, buffers and ties aside, and 40,449 registers
(size_3). groute_25, the global route of place_20, took 16 minutes on 6
threads and 5.0 GB and left 7,536 overflowed tracks::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1203533        658554           54.72%             4 /  0 / 1633
   M3             1988664       1034784           52.03%             0 /  2 / 73
   M4             1644330        936816           56.97%             3 /  0 / 1486
   M5             2183879        840184           38.47%             0 /  5 / 862
   M6             2199815        906903           41.23%             4 /  0 / 3152
   M7             1237606        247163           19.97%             0 /  2 / 330
   Total         10457827       4624404           44.22%            11 /  9 / 7536

The report puts 3,141 tracks in the central channel beside the line
buffer and 4,042 over the line-buffer macros (3,128 of them horizontal),
as in groute_20. The map is ``doc/images/congestion.png``. The next step
that these runs point to is the fifth channel at density 0.60 with the
read select's gates kept off pin height, judged at global route, and a
shorter item select in the horizontal pass for a lower density.

8 Grid at the die edges
=======================

On place_21 the drop estimate (``make place-ir``, timer's default activity)
gave 49.0 mV on VDD and 58.5 mV on VSS, against 44.9 and 38.5 mV on
place_17. Both worst points lay at rail ends by the die edges: VDD at the
east edge (x 408.9 um, y 254.1 um) and VSS at the west edge (x 1.2 um,
y 77.2 um), where a rail ran 6.6 um from the edge to the first strap of its
net and carried its current one way only. A grid with half pairs at the
die edges, which brings that run to about 3.1 um, passed the grid stage's
connectivity check on place_24's floorplan (6 minutes). Rebuilding the grid
on a placed database for the estimate left eight rail pieces at the ends of
two pin channels unconnected, so no estimate of it exists, and the change
is not in the committed flow.

The committed grid on place_20 (ir_20, 13 minutes on 4 threads, 3.7 GB)
gives 29.0 mV on VDD, worst in the vertical pass's luma lane (x 78.7 um,
y 151.5 um), and 28.7 mV on VSS, worst at the west die edge (x 3.6 um,
y 155.5 um), 4.1% of the supply on each rail against 3%.

9 CI
====

``bash .ci/run`` on a clean clone of commit b77eadb with an empty HOME
(ci_b77eadb) passed the model's self-checks, the unit benches, the
four-state run and the sign-off bench, coverage (99.78% of lines, 99.62%
of branches) and mutants (30 of 30, 18 of 20 in control) in about 22
minutes, and the whole run, placement, early sign-off and floorplan check
included, in 77 minutes, with the floorplan check open on utilization.

10 Not run
==========

* No clock tree, routing or sign-off was run from any of these placements.
* The drop estimate of the die-edge half pairs.
* place_21's configuration at density 0.60 (the fifth channel and the
  gate-sized channels alone) was not placed.
* No clock tree was built on place_20; cts_23 (run record of clock tree
  round 3) was built on place_19.

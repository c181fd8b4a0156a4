======================================================================
Runs place_25 to place_29: line-buffer read pins turned to the channel
======================================================================

1 What was run
==============

The overflow of groute_25 (7,536 tracks on place_20, the committed flow's
placement of synth_9) lay over the line-buffer macros (3,032 horizontal
tracks) and in the central channel beside them (3,141), between x 260 and
340 um (run record of the line-buffer channels). Over a macro the only
horizontal routing layer is M6, and the line buffer's read select joins the
same data bit of eight macros, whose read-data pins all lie in one 37 um
band at the macro's far end, away from the channel. Every wire between two
pin channels therefore crossed the macro between them on M6 inside that
band. Turning the line-buffer macros over in y brings that band next to the
central channel, so that the select's wires reach the channel's M2, M4 and
M6 after at most 37 um. The write data, which fan out from the users' write
registers to seven or three macros, take the band over the macros instead.

Each placement ran the committed flow's stages from the floorplan with the
change named, on synth_9, and was judged by the global route of its
detailed placement (five rounds, ``make place-congestion``), read by region
with the congestion report.

==========  ==============================================================  ==============================
Run         What                                                            End
==========  ==============================================================  ==============================
place_25    place_20's floorplan with the line-buffer macros mirrored in y  stopped in the resize stage's
            (south MX and R180, north R0 and MY, 0.024 um off the tier's    setup repair after 33 minutes
            row to keep their pins on M4 tracks), 8 threads                 in its first round
place_26    as place_25, with the fifth line-buffer macro facing west into  setup -2.4 ps (TNS -9.2 ps),
            a channel of its own and pin channels sized for the gates on    30,483.5 um2
            the macros' pins as well as the registers (as place_21, at
            density 0.60), 8 threads
groute_26   global route of place_26, 8 threads                             2,697 overflowed tracks
place_27    as place_26 with the channels sized for registers only,         stopped in detailed placement
            8 threads                                                       after 35 minutes of repair
cts_24      the committed clock-tree stage on place_26, 4 threads           skew 29.0 ps at SS, 3,522 hold
                                                                            cells, SRAM clock slew 165 ps
cts_25      the tree stage of 0d5c4b0 on place_28, 4 threads                skew 30.2 ps at SS, 4,021 hold
                                                                            cells, setup -16.4 ps
cts_26      as cts_25 with pads and repeaters along the wire's path         skew 30.9 ps at SS, 4,126 hold
            4 threads                                                       cells, setup -23.5 ps
groute_27   the global-route stage (20 rounds) on cts_24, 6 threads         see section 5
groute_30   the global-route stage (20 rounds) on cts_25, 8 threads         stopped after 100 minutes
place_28    as place_26, with the inverters and buffers between the bank    see section 3
            registers and their SRAM pins kept in the bank fences
groute_28   global route of place_28                                        see section 3
place_29    as place_28 with the fifth macro facing east again, 6 threads   setup -2.7 ps, 30,520.9 um2
groute_29   global route of place_29, 6 threads                             3,743 overflowed tracks
==========  ==============================================================  ==============================

2 Read pins at the channel (place_25 to place_27, groute_26)
============================================================

On place_26 the global route overflowed by 2,697 tracks against 7,536 on
place_20, and the total wire length fell from 3.10 to 2.96 m::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1199184        673306           56.15%             2 /  0 / 192
   M3             1985992       1035932           52.16%             0 /  3 / 254
   M4             1641174        876888           53.43%             3 /  0 / 382
   M5             2183265        755260           34.59%             0 /  4 / 811
   M6             2200439        884985           40.22%             2 /  0 / 737
   M7             1237604        205473           16.60%             0 /  4 / 321
   Total         10447658       4431844           42.42%             7 / 11 / 2697

By region, from the congestion report:

===================================  ===========  ========  ========
Region                               Direction    place_20  place_26
===================================  ===========  ========  ========
over the line-buffer macros          horizontal   3,032     634
central channel, line-buffer span    horizontal   3,141     643
over the banks, by the channel       vertical     158       1,083
over the line-buffer macros          vertical     910       96
other                                             295       241
===================================  ===========  ========  ========

What is left over the line-buffer macros lies over the fourth macro of each
tier (x 280 to 330 um), in the read band: the read data of the fifth macro
cross it to the select's gates in the channel of the third and fourth. In
the central channel it lies at x 305 to 325 um among the horizontal pass's
output nets.

The line-buffer channels matter for the resize stage. With the channels
sized for their registers alone (4.3 and 5.2 um, and the last macro facing
the east tier end), place_25's setup repair had not ended its first round
after 33 minutes and was stopped. place_27, with the fifth channel but the
same sizing, took 28 minutes in the resize stage (0.0 ps after it), and its
detailed placement started its repair at -410.1 ps on the horizontal pass's
item select (``params``) and had not ended after 35 minutes, when it was
stopped.
With the gates on the macros' pins counted as well (5.8, 7.5 and 4.8 um),
place_26's resize stage took 12 minutes and its detailed placement 8, and
setup after detailed placement was -2.4 ps, as on place_20 (-2.7 ps). The
floorplan therefore sizes the channels for their gates.

3 Bank fences (place_28, groute_28)
===================================

The vertical overflow over the banks rose from 158 to 1,083 tracks on
place_26, at y 70 to 90 and 170 to 190 um, the edge of the tiers over the
banks. Its nets are the crossbar's request data. A bank request register
drives its SRAM pin through an inverter from its QN output. The placement
script moves the registers into their bank's fence after global placement,
but not these inverters, which stay where the global placement left them.
Those left over a macro are moved along their rows by the detailed
placement script and join a fence that they reach (932 cells of all kinds
on place_20, 553 on place_26); the others stay in the central channel, so
that such a bit crosses the tier edge twice. For bank 1, bit 100 of
place_26 the register stands at (121.7, 68.6) um, its inverter at (133.3,
88.0) um and the SRAM pin at (124.3, 68.6) um, where place_20 had the
inverter at (122.9, 68.0) um. The mean half-perimeter of bank 1's 120
request-data nets from register to SRAM pin is 36.1 um on place_26 and
22.3 um on place_20. The placement script now puts such an inverter or
buffer into its register's fence beside the SRAM pin (1,032 cells on
place_28, 760 cells in each fence, 48.3% of its rows).

place_28 ran the stages from global placement on place_26's floorplan and
grid. Setup after detailed placement is -2.4 ps (TNS -9.2 ps) and the cell
area 30,480.3 um2. Its global route (groute_28, 8 threads) overflowed by
1,413 tracks, with 2.83 m of wire::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1199182        669416           55.82%             3 /  0 / 169
   M3             1985992       1030703           51.90%             0 /  4 / 68
   M4             1641174        862720           52.57%             3 /  0 / 351
   M5             2183265        733235           33.58%             0 /  4 / 90
   M6             2200439        792881           36.03%             3 /  0 / 699
   M7             1237604        126051           10.19%             0 /  2 / 36
   Total         10447656       4215006           40.34%             9 / 10 / 1413

The vertical overflow over the banks is gone. All that is left lies between
x 275 and 345 um: 647 horizontal tracks in the central channel, most at x
305 to 315 um among the horizontal pass's output nets (``u_output``) in
the channel's north half, 572 horizontal tracks over the fourth and fifth
line-buffer macros in their read bands (``macro_rdata``, the select's
gates, and the B words' write data ``held_first`` and ``held_second``),
and 194 vertical tracks at the channels' mouths by the fourth macro
(x 280 to 295 um, y 80 to 90 um).

4 Clock tree on the new floorplan (cts_24)
==========================================

The committed tree stage ran on place_26 in 42 minutes on 4 threads. It
gives a register spread of 29.0 ps at SS and 22.1 ps at FF, port registers
-13.7 to +11.1 ps from the mean at SS, SRAM leads of 49.8 to 67.3 ps, 3,522
hold cells and -21.0 ps of setup. The clock pins of the turned line-buffer
macros lie at the die edge, and the stage put each one's buffer at the edge
of the central channel, 84 um away, with 165 ps of slew at the pin. The
stage now puts the buffer of a clock pin that lies more than 20 um from the
channel beside the pin, in the pin channel's rows.

cts_25 ran the committed tree stage (commit 0d5c4b0) on place_28 in 52
minutes on 4 threads beside other runs, at 4.9 GB. The turned macros'
clock pins now see 25.5 to 26.2 ps of slew at SS, and their leads are 43.9
to 68.0 ps ahead of their request registers (banks and parameter macros as
before). The register spread is 30.2 ps at SS and 22.5 ps at FF, the port
registers lie -13.7 to +16.4 ps from the mean at SS, hold repair added
4,021 cells (hold +9.4 ps at FF and +12.4 ps at SS after legalization), and
the cell area is 32,998.1 um2. The worst setup path, -16.4 ps, is the
functional mode's timing of scan_in[7] to the scan input of its chain's
first flip-flop in the horizontal pass, an unbuffered port wire with 650 ps
of slew at the pin, as on cts_23 (-29.3 ps).

The clock check (``scripts/check_clocks.tcl`` with placement estimates and
clock wires on M5, 2 threads a corner) passes at SS (spread 31.9 ps, port
registers -13.7 to +16.4 ps) and FF (24.5 ps, -8.8 to +12.3 ps) in both
modes and fails at TT (spread 23.8 ps) on 7 tree pins over 60 ps of slew:
the input of sram_clock_pad_2886 (78.1 ps) and output of sram_clock_pad_2881
(67.4 ps), pads in front of the turned macros' clock buffers, which now
drive the wire from the branch in the channel to the buffer at the die
edge, and four clock repeaters and a fanout buffer at 60.4 to 65.4 ps. No
register clock pin is over (28.5 ps at most).

The pads and repeaters in front of a pin were spread along the straight
line from the wire's driver, and a point over a macro moved to the central
channel's edge, so that the last pad drove the whole height of the pin
channel. They now follow the wire's path: along the central channel and up
the pin channel of an end that lies beside a macro (commit 5e50c70). cts_26 ran the stage so
changed on place_28 (54 minutes on 4 threads, 4.9 GB). The clock check
passes at SS (spread 32.1 ps, slew at most 90.2 ps) and FF (26.1 ps, 53.4
ps) and fails at TT (spread 24.4 ps) on 8 tree pins at 60.4 to 65.3 ps,
clock repeaters 2, 42 to 44 and 50 to 52 and fanout buffer 39; no SRAM
clock pad is over any more, and the worst pin fell from 78.1 to 65.3 ps.
Hold repair added 4,126 cells, port registers lie -13.6 to +10.0 ps from
the mean at SS, the turned macros' leads are 52.6 to 66.4 ps, and the worst
setup paths are again the functional mode's scan inputs (scan_in[8],
-23.5 ps).

5 Global route stage (groute_27)
================================

The flow's global-route stage (20 rounds, stopping with an error where
overflow is left) ran on cts_24 on 6 threads. It prints nothing between its
start and its final report, and after 64 minutes at 6.3 GB it had not ended;
it was stopped to free the machine for the placements and CI above, so it
gives no figure. groute_30 ran the same stage on cts_25 (place_28) on 8
threads; it used little more than one core and 6.2 GB, printed nothing, and
had not ended after 100 minutes, when it was stopped at the end of the
session. A layout is judged by the five rounds of the congestion report
until that report shows no overflow, and the stage now routes with
``-verbose``, so that its rounds are printed as they end.

Checks of place_28
==================

* ``signoff run --early`` (early_28) passes lock, placement, exceptions,
  constrained and sdc, as on place_20.
* The floorplan check (check_21) passes every item but utilization (52.4%
  of the free area, pending). Its orientation items now take the turned
  roles from the flow's settings; on place_20's database they fail, on
  every line-buffer macro.
* The drop estimate (``make place-ir``, ir_21, 17 minutes on 3 threads,
  3.7 GB) gives 45.9 mV on VDD (6.6%), worst at the east die edge (x 408,
  y 221 um) and in the horizontal pass by the line-buffer channels' mouths
  (x 287, y 106 um), and 35.1 mV on VSS (5.0%), worst in the horizontal
  pass at x 217, y 99 um, by the mouth of the first line-buffer channel,
  against 29.0 and 28.7 mV on place_20 (ir_20). The points over 3% cluster
  at x 200 to 240 and 280 to 300 um by the tiers' channel edge, where the
  channel mouths moved with the new channel widths, and at the east die
  edge. The estimate uses the timer's default activity and was about three
  times the sign-off figure on the first layouts.

6 East-facing fifth macro (place_29, groute_29)
===============================================

With the read pins at the channel, the fifth macro's read data might reach
the select through the channel from the east tier end as well as across the
fourth macro from a channel of its own. place_29 faced it east again, with
the gate-sized channels and the bank fences of place_28 (6 threads, so its
placement is not comparable bit for bit). Setup after detailed placement was
-2.7 ps and the global route overflowed by 3,743 tracks (M6 1,534, M4 975,
M2 801), 2,598 of them horizontal in the central channel between x 280 and
360 um, where the fifth macros' read data of both tiers now met the
horizontal pass. The fifth channel stays.

7 CI
====

``bash .ci/run`` on a clean clone of commit 0d5c4b0 with an empty HOME
(ci_0d5c4b0) passed in 84 minutes, beside cts_25, cts_26 and the global
route stage on the machine: the bench steps as before (bench 15 of 15,
coverage, mutants), the placement, whose report equals place_28's (setup
-2.4 ps, TNS -9.2 ps, 30,480.3 um2, 1,032 inverters and buffers in the
fences), the early sign-off, and the floorplan check, open on utilization
as listed.

8 Not run
=========

* No detailed routing, change stage or sign-off of any of these layouts.

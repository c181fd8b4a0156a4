=====================================================================
Runs cts_13 to cts_23: clock tree round 3 on the current placement
=====================================================================

1 What was run
==============

Every run starts from the detailed placement of place_19 (synth_8 on the
revised floorplan). The clock-tree stage was run outside make with the
environment of the flow's ``run_stage`` rule, on 4 threads, from a copy
of the scripts taken before each run. Each database was then judged by
``scripts/check_clocks.tcl`` at SS, TT and FF in the functional and the
shift mode, as the own checks call it, but with parasitics estimated from
the placement (``FLOW_ESTIMATE=placement``), since none of these
databases is routed or extracted. The check limits the skew at SS, the
slew at TT and the port registers at every corner. The database of cts_12
was read the same way for the figures before.

2 What cts_12 showed
====================

2.1 Late registers
------------------

The arrival of every register clock pin of cts_12 was listed at SS with
the chain of cells above it. Within a group the registers spread by less
than 15 ps (729 of 731 groups) and within nearly every leaf net of the
tree builder by less than 4 ps, so balancing group means was not the
fault. The
groups themselves were no longer balanced. Their late means ran from 650
to 700 ps, with a tail of four groups, the latest two being the 80
``u_line_buffer/held_first`` registers at 752 and 769 ps.

These two groups stand in the pin channel at x = 288 um. Their branch
(``clock_branch_84``) had ten pad buffers in front of it, which the stage
had placed on one spot at the branch. The final legalization moved them
along the 5 um wide channel to y = 169 to 192 um, so that the chain
now repeated 10 to 21 um of wire between each pair. The balance had been
measured before that move. The same happened, to a lesser degree, to
every padded chain, since the stage legalized only once, after repair.

2.2 Hold after legalization
---------------------------

Hold repair met +0.5 ps before the final legalization and the stage then
reported -75.2 ps. After legalization 58 endpoints failed at SS and 130
at FF, and 122 of the 188 ended on ``held_first``: the clock of those
registers had moved about 90 ps later, while their data came from
registers of the output unit on the common tree. The worst path ran from
``scan_in[10]`` into ``held_first[34]``, whose clock arrived at 770 ps
against the 579 ps of the port's reference register.

2.3 Hold cells
--------------

All 4,402 cells that the instance count gained over hold repair are
HB4xp67 delay cells named ``holdNNNN`` inside the unit hierarchies
(``u_pix_out/hold8058``), in 4,207 chains of one to three. RSZ-0032
reported 624 of them. The own check counted only names without a
hierarchy and would have reported none; it now counts them in any
hierarchy.

2.4 Slew and insertion
----------------------

The own check had not been run on cts_12. Its figures are in the tables
of section 5. The worst tree pins, over 300 ps at TT, were the first pads
of the chains on the west spine leaf (``clock_spine_3_0``), whose net
reached 60 loads from y = 59 to 254 um. The latest path before padding
went through five trunk repeaters (156 ps at the spine root at SS), three
spine levels (310 ps at the leaves) and a clock gate that drove fanout
buffers across its region (``u_stage_gate``, 70 ps in the gate and 58 ps
in one wire). Every group then took 3 to 13 pads, about 150 ps on
average, to reach the latest.

3 Changes
=========

The stage was changed at the causes found above. The changes are listed
below in the order of the runs that first had them.

=====================  ================================================
Change                 Contents
=====================  ================================================
legalization           the bank fences end right after the tree
                       builder, and the layout is legalized (60 um
                       search) after the tree builder, after each
                       balance round, after the SRAM buffers and each
                       SRAM round, after setup repair and after each
                       hold round, so that every arrival is measured on
                       positions that the layout keeps (cts_13)
group arrival          the midpoint of a group's earliest and latest
                       register instead of its mean (cts_13)
pad placement          pads spread evenly from the padded input's driver
                       to the input, off the macros (cts_13)
hold repair            on the legalized layout, then legalized and
                       measured again, for up to three rounds (cts_13)
hold cells             counted by name in any hierarchy, in the stage's
                       report and in the own check (cts_13)
trunk and fanout       a repeater every 120 um instead of 60 um (three
                       instead of five), and BUFx12f fanout buffers
                       instead of BUFx4f (cts_14 on)
pad delay model        pads by delay instead of by count: 17 ps for each
                       pad and 0.8 ps for each um of wire that it
                       repeats, scaled after each round by the upper
                       quartile of measured over expected delay, with
                       the whole tree's shift taken out; counts round
                       down, so groups approach the target from below;
                       six rounds (cts_16)
pads beside the pin    where one pad halfway along the wire would add
                       more than the need, the pads stand beside the pin
                       (cts_17)
second fanout level    a gate with more than four fanout clusters drives
                       them through a level of its own; SRAM clock
                       buffers BUFx12f instead of BUFx4f (cts_18)
group size             at most 60 registers a group instead of 120
                       (cts_20)
advance reach          a late gate or level buffer takes the spine leaf
                       only within 50 um of it (cts_21)
repeaters              a BUFx12f for every 50 um of wire from a gate or
                       fanout buffer to the buffers below it (cts_22)
group extent           groups split further until none spans more than
                       40 um (cts_23)
own check              clock wires estimated on M5 without an
                       extraction (section 5)
=====================  ================================================

4 Runs
======

The runs are listed below. Runs stopped by hand wrote no database.

=======  ==============================================================  ==============
Run      What                                                            End
=======  ==============================================================  ==============
cts_13   legalization before every measurement, group midpoints, pads    database
         spread along the wire by count at 16 ps, hold after
         legalization
cts_14   cts_13 with the trunk and fanout change, and late gates moved   stopped in
         up to three steps up the spine                                  balance
cts_15   cts_14 with one step, counts rounded down at 26 ps and then     stopped after
         the measured upper quartile                                     the chains
cts_16   pad delay model                                                 database
cts_17   pads beside the pin                                             database
cts_18   second fanout level, BUFx12f SRAM clock buffers                 database
cts_19   cts_18 with the tree builder's characterization limited to 45   stopped in
         ps of slew                                                      balance
cts_20   groups of at most 60 registers                                  database
cts_21   advance reach                                                   database
cts_22   repeaters below gates and fanout buffers                        database
cts_23   group extent                                                    database
=======  ==============================================================  ==============

cts_13 measured every balance on legalized positions, but its pads,
counted at 16 ps, overshot. A diagnostic copy of its stage, which printed
the clock path of the five latest groups after each round and stopped
after the second, showed why. A chain of eight pads spread over the 85 um
from a spine leaf to a bank branch added 214 ps, about 27 ps a pad, so
the banks' groups ended at 658 ps against a target of 583.5 ps, and every
later round raised the target again (to 761 ps after four rounds). In
cts_14 the latest group did not move when late gates took spine buffers
further up (551 ps after the first step, 586 ps after the third, 844 ps
after two pad rounds), and cts_15 still crept upwards with one figure
for all pads (550 to 636 ps over five rounds). Both were stopped. With the delay
model the target stayed within 9 ps of its first value in every later
run. cts_19 built the same subtrees as cts_18, cell for cell, so the
characterization limit has no effect on this tree builder's buffering;
it was stopped, its log was not kept, and the setting was dropped.

The stage's own report gives the figures below. Arrivals are midway
between early and late at each corner, with placement estimates and
clock wires on M5, as the stage measures them; cts_12's come from its
report.

=======  ========  ============  ========  ==============  ==============  ======  ======  ===========  ========  =======
Run      mean SS   spread SS/FF  groups    port SS         port FF         pads    hold    hold after   setup     time
                                                                                   cells   legalizing   SS
=======  ========  ============  ========  ==============  ==============  ======  ======  ===========  ========  =======
cts_12   626.2     115.6 / 65.4  23.3      -17.9 to 95.1   -18.9 to 45.3   2,424   4,402   -75.2        -45.3     31.3
cts_13   741.1     43.2 / 30.8   35.1      -12.2 to 20.2   -13.2 to 16.7   3,778   6,832   -2.6         -41.8     43.3
cts_16   544.2     57.7 / 69.1   50.6      -30.2 to 14.6   -18.1 to 49.2   1,562   4,360   -38.2        -42.9     42.9
cts_17   545.5     37.6 / 41.1   19.9      -11.5 to 13.8   -12.3 to 26.9   1,717   3,766   -4.1         -48.9     42.8
cts_18   558.7     40.1 / 36.9   24.8      -18.9 to 10.6   -12.9 to 23.3   2,098   4,246   +1.4         -68.1     40.7
cts_20   507.9     34.9 / 39.4   25.0      -10.8 to 13.0   -10.9 to 15.0   1,984   3,265   +9.4         -55.7     36.8
cts_21   550.1     34.0 / 44.2   22.3      -10.4 to 10.6   -8.2 to 22.1    2,266   3,861   +9.5         -15.3     35.8
cts_22   547.6     35.6 / 44.7   23.5      -11.3 to 14.9   -8.6 to 22.5    2,151   4,111   +9.8         -44.6     36.1
cts_23   554.8     30.6 / 26.1   24.5      -13.9 to 10.7   -10.0 to 14.6   2,975   4,299   +8.7         -29.3     35.2
=======  ========  ============  ========  ==============  ==============  ======  ======  ===========  ========  =======

All times are in ps except the stage time, in minutes on 4 threads
(cts_12 on 6). Pads count the balance and SRAM pads. "groups" is the
spread of the group arrivals after balance (for cts_12 before its
final legalization), and hold is the worst of both corners after the
last legalization. Each stage peaked at 4.8 to 5.0 GB.

cts_23 is the best database of the round. It passes the own check at SS
and FF in both modes, fails it at TT on 14 tree pins at 60.4 to 67.1 ps,
and meets hold at both corners with 4,299 hold cells. Its worst setup
path (-29.3 ps) is a scan input.

5 Own check
===========

``scripts/check_clocks.tcl`` now estimates clock wires on M5 when no
extraction is given, as the stage does. Before, it took the platform's
default clock wire, which has 2.7 times M5's resistance, so its figures
and the stage's differed for the same database (cts_16: 218.1 ps of skew
at SS against the stage's 57.7 ps). The tree is routed on M4 to M7, and
only the extraction after routing can settle the figure. The table below
gives the functional mode, which has the tighter port bar; the shift mode
gave the same figures with a bar of 250 ps. Skew is the spread of late
arrivals, insertion runs from the earliest early to the latest late
arrival, and lead is the bank SRAMs' lead over their request registers.

=======  ======  =======  =============  =======  ==============  ===========  =======
Run      Corner  skew     insertion      slew     port            bank lead    verdict
=======  ======  =======  =============  =======  ==============  ===========  =======
cts_12   SS      121.1    563.2 - 770.3  193.1    -17.9 to 95.1   41.8 - 68.8  FAIL
cts_12   TT      89.2     412.8 - 562.3  173.5    -19.3 to 64.1   34.4 - 51.6  FAIL
cts_12   FF      69.0     326.8 - 442.3  167.2    -18.9 to 45.3   30.5 - 42.7  PASS
cts_18   SS      44.4     493.9 - 616.5  194.0    -18.9 to 10.6   44.4 - 81.9  PASS
cts_18   TT      37.5     369.2 - 462.9  174.7    -12.2 to 17.5   34.2 - 59.8  FAIL
cts_18   FF      40.1     295.8 - 379.1  168.8    -12.9 to 23.3   28.8 - 48.3  PASS
cts_20   SS      39.1     453.9 - 562.0  144.0    -10.8 to 13.0   52.5 - 81.8  PASS
cts_20   TT      34.1     339.8 - 425.2  121.4    -10.0 to 13.9   36.8 - 57.9  FAIL
cts_20   FF      42.4     270.8 - 352.1  112.2    -10.9 to 15.0   29.1 - 45.1  PASS
cts_21   SS      36.0     498.6 - 612.0  143.9    -10.4 to 10.6   46.6 - 77.9  PASS
cts_21   TT      42.5     369.3 - 466.9  121.4    -8.9 to 15.5    33.5 - 53.5  FAIL
cts_21   FF      47.6     294.5 - 384.5  112.1    -8.2 to 22.1    26.5 - 42.3  PASS
cts_22   SS      40.0     496.9 - 611.9  101.8    -11.3 to 14.9   55.1 - 67.9  PASS
cts_22   TT      44.1     367.9 - 466.2  96.5     -9.6 to 16.3    37.8 - 48.5  FAIL
cts_22   FF      47.9     293.3 - 383.9  95.3     -8.6 to 22.5    28.8 - 37.3  PASS
cts_23   SS      32.5     502.4 - 611.1  94.1     -13.9 to 10.7   56.1 - 69.1  PASS
cts_23   TT      25.9     371.3 - 451.7  67.1     -11.4 to 11.1   41.5 - 47.7  FAIL
cts_23   FF      27.9     296.0 - 366.5  54.0     -10.0 to 14.6   32.1 - 36.6  PASS
=======  ======  =======  =============  =======  ==============  ===========  =======

The skew limit (under 60 ps) holds at SS and the slew limit (60 ps) at
TT. The check found every failure at TT in the slew. On cts_21 82 of
the 59,875 tree pins were over 60 ps at TT: the inputs of the fanout
buffers of the horizontal pass's wide gates (up to 121.4 ps), 21 line
buffer read registers of one subtree (up to 96.5 ps) and pads beside
the pins of branches far from their leaf (up to 95.4 ps).
The repeaters of cts_22 took every buffer, gate and driver of the tree
under 60 ps at TT. Its 21 pins over the limit are all clock pins of
``u_line_buffer/read_chroma`` registers (60.4 to 96.5 ps). They belong to
one group of the east tier end whose registers stand both in the central
channel and over 100 um north of it (y = 130 to 238 um), and the tree
builder gave one of its leaf nets 13 pins over that whole height. A
group needs a bound on its extent as well as on its register count, and
cts_23 splits groups until none spans more than 40 um. No register pin
is then over the limit at TT. 14 pins are, at 60.4 to 67.1 ps: inputs of
repeaters and fanout buffers below the wide gates, of which the 50 um
repeater spacing leaves the longest wires at up to 50 um.

The runs that were read with the platform's clock wire are listed below
for the record.

=======  ======  =======  =======  ==============  =======
Run      Corner  skew     slew     port            verdict
=======  ======  =======  =======  ==============  =======
cts_12   SS      124.4    322.2    -30.8 to 86.3   FAIL
cts_12   TT      97.9     313.4    -28.9 to 58.2   FAIL
cts_12   FF      103.8    314.5    -27.1 to 62.6   FAIL
cts_13   SS      74.7     223.5    -20.1 to 48.4   FAIL
cts_13   TT      71.9     201.1    -19.8 to 46.7   FAIL
cts_13   FF      69.0     192.0    -19.0 to 44.7   PASS
cts_16   SS      218.1    787.0    -36.3 to 139.6  FAIL
cts_16   TT      228.4    808.0    -30.8 to 158.5  FAIL
cts_16   FF      245.9    856.8    -27.2 to 177.3  FAIL
=======  ======  =======  =======  ==============  =======

cts_16's figures come from its west spine leaf, which drove 81 loads, 50
of them sequencer gates up to 126 um away that had taken the leaf for
being late. The advance reach of cts_21 keeps such gates on their
branches.

6 Hold, SRAMs and insertion
===========================

Hold repair on the legalized layout removed the failures that cts_12
left after legalization. From cts_18 on a single round met hold at both
corners after its own cells were legalized. The hold cells fell with the
insertion delay, since the derate is taken on a shorter tree, from 6,832
in cts_13 to 3,265 in cts_20. In cts_13 and cts_16 a few paths from
input ports stayed at -2.6 and -38.2 ps after three rounds, where more
delay on the port path would break its setup: scan inputs in cts_13, and
in cts_16 the register port's address registers, which were late at FF
only through the overloaded west leaf.

The SRAM leads follow from the same pad model. In cts_13 the count at
16 ps overshot the SRAMs' pads as well: three line-buffer and two
parameter macros ended behind their registers, and three more led by
less than 5 ps. From cts_17 on every macro leads its request registers
(or the register mean, where its inputs come through logic) by 42 to
68 ps at SS in the stage's report.
The own check, on late arrivals, gives the bank leads in the table of
section 5.

Most of the insertion delay is the structure above the branches: in
cts_12 the spine leaves were reached at about 310 ps at SS, and the
pads that brought every group to the latest added about 150 ps more.
Three trunk repeaters in place of five and stronger fanout buffers took
the latest group before padding from 597 to 551 ps (cts_13 against
cts_14), and the pads now add only what the latest group needs, so the
mean arrival fell from 626.2 ps (cts_12) to 507.9 ps (cts_20). Keeping
far gates on their branches (cts_21) costs about 40 ps of that again.

7 Open and not checked
======================

* The slew limit at TT fails on every database of this round, on cts_23
  at 14 repeater and fanout-buffer inputs (up to 67.1 ps). The own check
  therefore fails at TT in both modes on the best database.
* No database was routed or extracted. Every figure rests on placement
  estimates, and the own check now estimates clock wires on M5; the
  extraction may give other figures.
* The worst setup paths after repair are scan inputs (``scan_in[8]`` to
  the horizontal pass, -15.3 to -68.1 ps), which the functional mode
  times although scan_en is held low. The chains are stitched again in
  clock order, so a chain's first flip-flop can stand far from its port.
* The scan flush, the floorplan check, the bank-path check and a global
  route were not run on these databases.
* The SRAM views are typical only, so the SRAM leads are estimates.

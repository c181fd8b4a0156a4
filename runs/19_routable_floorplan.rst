=====================================================
Runs place_14 to place_16: the revised floorplan
=====================================================

1 What was run
==============

The frozen RTL (synth_6) was placed on the revised floorplan by the flow's
own stages, from the floorplan through detailed placement, on 6 threads
(``make place FLOW_CORES=6``, synthesis kept):

* Macro order in each tier, west to east: the two parameter macros, the
  four banks and the five line-buffer macros. The last line-buffer macro
  faces east into the east tier end.
* Bank pair channels sized for their request and return registers at 45%,
  and the tier ends split so that the west and east regions reach one
  density from the units' scanned areas.
* West and east pins on M4 at one pitch per edge, in the order of the
  interface specification's table. The register port, ``clk``, ``rst_n``
  and ``scan_en`` above the west tier end, scan chains above both tier ends.
* Stack columns in the central channel only at chosen pairs (section 10.4
  of the specification).
* The bank registers fenced in their channel.

The runs are listed below.

=========  =============================================================  ==========================
Run        What                                                           End
=========  =============================================================  ==========================
place_14   fences given to the global placer, stack column pairs          GPL-0307 in the placer,
           chosen from each region's west end                             after 14 min
place_15   fences made after the placer, registers set beside their       detailed placement
           SRAM pins, column pairs at most 40 or 60 um apart
place_16   global placement of place_15's scan-swapped database at        global placement
           density 0.50, on 2 threads, with a copy of the stage's
           script outside the repository
groute_14  global route of place_15's global placement, the routing       overflow after 5 rounds
           stage's layer adjustments (``report_congestion.tcl``)
groute_15  the same on place_15's detailed placement                      overflow after 5 rounds
groute_16  the same on place_16                                           GRT-0229
=========  =============================================================  ==========================

2 What was seen
===============

Global placement with the fences in its run (place_14) diverged in the
fences' own placement, whose bins are 2 by 32::

   [WARNING GPL-0324] Divergence detected between reported values.
   Divergence occured in 1 regions.
   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low
   and increasing relative to minimum, and the HPWL has significantly worsened.

The stage now places without them, then makes the four fences and moves
each register to the height of the SRAM pin that it drives or reads, at the
channel's edge on that SRAM's side. 500 of each fence's 502 registers were
found beside a pin. Legalization keeps every register in its fence and
every other cell out.

The first detailed placement of place_15 failed after 23 minutes on 1,909
cells (DPL-0036). They were repair buffers that the resize stage had put
over the north and south macros, on the lines from the fenced registers to
their loads, and cells that the placer had left in the channels before the
fences existed. The legalizer searches 100 rows (27 um), and the tiers are
84 um tall. The stage now moves such cells to the central channel's edge
first (6,472 cells), and legalization then took under a minute with no
failure.

The figures of place_15 are listed below, at SS with ideal clocks and the
placement's parasitics.

==============================  ================  ================  ================
Figure                          Global placement  Resize            Detailed
==============================  ================  ================  ================
worst setup slack               -812.2 ps         +1.1 ps           -0.8 ps
total negative slack            -486.2 ns         0.0 ps            -1.3 ps
worst hold slack                -8.3 ps           -8.3 ps           -8.3 ps
standard cell area              25,373.3 um2      26,614.5 um2      26,614.8 um2
==============================  ================  ================  ================

Repair inserted 5,886 buffers in 2,366 nets for 2,366 slew and 263
capacitance misses, and the worst path left is the line buffer's
``data_b_select`` register to ``read_chroma[33]``. The floorplan check
passes every item, with cells at 45.7% of the 58,211 um2 free area, and the
early sign-off (``signoff run signoff/dbf.toml --early``) passes placement,
exceptions, constrained and sdc (SIGNOFF PARTIAL, 4 min 43 s).

The placed cells stand in the regions as follows (taps included, by each
cell's centre).

===========  ==========  ==========  ========  ===================
Region       Cells um2   Rows um2    Density   Floorplan target
===========  ==========  ==========  ========  ===================
west         9,939.1     22,718.4    43.7%     53.5%
crossbar     4,769.5     8,698.3     54.8%     29.2%
east         11,906.2    26,619.6    44.7%     53.4%
===========  ==========  ==========  ========  ===================

The placer pulled cells of the passes into the crossbar region, and the
south-west and south-east corners of the tier ends stayed nearly empty
(``doc/images/placed.png``), so the placement density of 0.60 still packs
the central channel.

Global routing of the global placement (groute_14) ended with 120
overflowed tracks after five rounds in 6 min 54 s, on 2 threads::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1257532        548819           43.64%             0 /  0 /  0
   M3             1995155        780571           39.12%             0 /  0 /  0
   M4             1644686        660890           40.18%             2 /  0 / 18
   M5             2191074        632738           28.88%             0 /  1 /  2
   M6             2222580        685442           30.84%             2 /  0 / 100
   M7             1258755        160882           12.78%             0 /  0 /  0
   Total         10569782       3469342           32.82%             4 /  1 / 120

The global placement of the earlier floorplan (groute_4) overflowed
by 3,465 tracks after three rounds, with more capacity kept back on M4 and
M6.

The global route of the detailed placement (groute_15, 16 min on 6
threads, 4.4 GB) is far worse, with 14,079 overflowed tracks after five
rounds, most on the vertical layers::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1222974        598622           48.95%             4 /  1 / 482
   M3             1995155        958853           48.06%             1 /  5 / 1678
   M4             1644686        849507           51.65%             4 /  1 / 433
   M5             2191074        874891           39.93%             1 /  6 / 8523
   M6             2222580        855533           38.49%             3 /  1 / 623
   M7             1258755        312496           24.83%             2 /  4 / 2340
   Total         10535224       4449902           42.24%            15 / 18 / 14079

The difference from groute_14 is what the stages after global placement
added: the 2,008 bank registers moved up to 84 um into their channels, so
their connections to the multiplexers at the channel's mouth now run the
length of the channel on M3 and over the macros on M5 and M7, and the 6,472
cells moved to the channels' mouths before legalization (the wedges at the
channel edges in ``doc/images/placed.png``). The congestion map
(``doc/images/congestion.png``) shows the usage over the bank and
line-buffer tiers. The placement is not routable as it stands.

The drop analysis of the placed grid (``make place-ir``) gives 88.9 mV on
VDD (12.7%) and 86.4 mV on VSS (12.3%), at 232 mW from the timer's default
activity with the macros at the specification's power. The worst nodes lie
in the west part of the central channel at x 80 um, y 146 to 157 um, between
the last VDD strap of the west tier end (x 58 um) and the first kept column
(x 100 um). The rail model of the specification's section 10.4 gives 5 mV
over that span, so the rails' real resistance or the local current is far
above the model, and the column pitch does not meet the budget.

3 Not checked
=============

* The drop figure rests on default activity and the platform's
  resistances, not on the workload. No grid with every column kept was
  analysed the same way, so the share of the drop that the removed
  columns cause is not known.
* Timing with a clock tree, routing and the bank-stage slack were not run on
  this floorplan, and the crossbar-to-bank route lengths of section 10.5
  are still those of route_2.
* The M8 markers of signoff_2 (M8.W.1 and M8.L.1 near x 186.6 um) were not
  reproduced. The M8 shapes of place_15's grid, read from its DEF into
  KLayout and merged, show no part narrower than 40 nm, no edge shorter
  than 40 nm and no area under the M8.A.1 minimum, but 19,190 pairs of M8
  shapes closer than 1 um in projection, which M8.S.8 counts when one edge
  is 1 um long or more. No GDS was streamed.
* The whole flow through detailed placement took 19 min to the end of global
  placement, 41 min in the resize stage (33 min of it in the first
  repair_design iteration, on one thread) and 10 min in detailed
  placement, on 6 threads, so ``make place early check-floorplan`` is over
  the hour that CI allows.

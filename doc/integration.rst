=====================================
Encaustic-DBF chip integration notes
=====================================

1 Block
=======

``dbf`` is one flat hard block in ASAP7, clocked by ``clk`` at 1.05 GHz
(952 ps) in functional mode and at 200 MHz in scan shift. It holds about
150,000 standard cells and 22 SRAM macros, and routes its own signals on
M1 to M7. M8 and M9 carry its power grid, and its supply pins are M9
straps. The top level places the block, joins its supply pins to the
chip grid, and may route buses over it on every third M7 track.

The block is not signed off. The figures below that need a final layout
come from the final layout of run final_6, its whole sign-off run
(signoff_3) and the project's own checks on it (``make own-checks``). Its
RTL holds the mends of the parameter-port hang and the stale line-buffer
word (design review record, findings P1 and W1), and the committed views
are of this layout.

2 Views
=======

``make views`` writes the hand-off views of the final layout in
``FLOW_BUILD`` (by default ``build/flow``) into ``VIEWS_DIR`` (by default
``build/flow/views``), and ``make signoff`` runs it before the sign-off
command. A final layout kept in another folder is taken with
``make views FLOW_BUILD=FOLDER``, and nothing but ``VIEWS_DIR`` is written
into that folder. The views are listed in the following table.

============================  ===========================================  ======================
File in VIEWS_DIR             Content                                      Made by
============================  ===========================================  ======================
dbf.gds                       layout with fillers, cells and macros        the flow's stream
                              merged                                       stage
dbf.lef                       abstract: outline, pins, obstructions        ``views_lef.tcl``
dbf_SS.lib, dbf_FF.lib        timing models at the slow and fast           ``views_liberty.tcl``
                              corners, functional mode
dbf.v                         netlist without taps and fillers             the flow's final stage
dbf_SS.spef, dbf_TT.spef,     parasitics of every signal net, one          ``views_spef.tcl``
dbf_FF.spef                   extraction under three names
dbf_func.sdc, dbf_shift.sdc   constraints of the functional and the scan   copies of
                              shift mode                                   ``flow/constraints``
============================  ===========================================  ======================

The scripts are in ``flow/scripts``. The LEF and the two Liberty files
are also committed under ``views/``, made from the final layout of run
final_6 (views_1), and the sign-off configuration compares them with the
ones that ``make views`` builds. They must be committed again from each
new final layout.

The kit gives one set of extraction rules for every corner, so the three
parasitic files are one extraction. It is made with the flow's own rule
file, and for final_6 it equals the extraction of the sign-off run
(signoff_3) line for line but for its date. The files take ``|`` as their hierarchy divider, because the
flat netlist's names hold slashes.

Each Liberty model is written in a session that has its corner alone
loaded, because a session with several corners gives the fast model the
slow clock-to-output times. The constraints of the functional mode are
read without their driving cells, since ``write_timing_model`` would count
the clock port's driver into every arc and the data ports' drivers into
their own arcs, and the top level times its own drivers. The SRAM views
are typical only, so the models carry the 10% derate of the constraints on
the macros, and their SRAM figures are estimates. The constraints that
the models were written from are kept beside them as
``dbf_func_model.sdc``.

3 Outline and pins
==================

The die is 411.264 um wide and 257.040 um tall, with the core 0.54 um inside
it on every side. The outline is fixed with the frozen RTL. The pins are 0.240 um long and lie on the edges given below.

=====  ======================================================  ======  =================
Edge   Ports, in order                                         Layer   Span (um)
=====  ======================================================  ======  =================
west   pix_in_valid, pix_in_data[0..119], pix_in_ready,        M4      88.1 to 168.9
       par_in_valid, par_in_data[0..63], par_in_ready
east   pix_out_valid, pix_out_data[0..119], pix_out_ready      M4      87.8 to 169.2
north  scan_in[i] and scan_out[i] of chains 0 to 7,            M5      4.5 to 406.7
       reg_wdata[0..31], reg_addr[0..7], reg_we, reg_req,
       clk, rst_n, scan_en, reg_ack, reg_rdata[0..31],
       scan_in[i] and scan_out[i] of chains 8 to 15
=====  ======================================================  ======  =================

The side pins run from south to north in the order given, in the central
channel between the two tiers of macros. The north pins run from west to
east, and the register port, ``clk``, ``rst_n`` and ``scan_en`` lie
between x = 24.5 and 39.3 um, above the west end of the block.
No pin is on the south edge. The neighbours of the sample and parameter
streams abut the west and east edges, so those pins face their
partners' pins directly.

4 Supply and IR drop
====================

``VDD`` and ``VSS`` are M9 straps across the height of the block, 52
shapes of each net in the LEF: 44 straps 1.6 um wide and 8 of 0.48 um. The top level joins
them to the chip grid and must not cut them. The nominal supply is 0.7 V.

The block's own static drop, from its M9 pins to every rail, is held to 3%
of the supply at the slow corner (0.63 V) on each rail (18.9 mV). The drop
that the top level's grid adds before the M9 pins comes on top, because
the drops of the levels add, so the chip's budget must leave the block its
3%. In signoff_3 the static drop of final_6 at 0.63 V, with ideal
supplies at the M9 pins, is 9.44 mV (1.50%) on VDD and 9.48 mV (1.51%) on
VSS, at 185 mW. The analysis assumes 3 mW for each 256x256 macro and
2 mW for each 256x128 macro in every cycle (54 mW for the 22 macros), and
the cells' power comes from a zero-delay activity run of the sustained
workload.

5 Reserved M7 tracks
====================

Every third M7 track across the outline is left to the top level. The M7
tracks are vertical at a pitch of 0.064 um from x = 0.016 um, and the
reserved ones are those at x = 0.144 + 0.192 k um, 2,142 tracks for k = 0
to 2,141. The block defines its own M7 tracks only on the other two
phases, and no wire, via pad or supply shape of the block lies on a
reserved track.

The LEF blocks M7 over each pair of the block's own tracks up to their
wire edges, so that a minimum-width wire on a reserved track keeps the
minimum spacing (0.032 um) to the block's shapes. ``scripts/check_lef_tracks.py``
reads the written LEF and fails where any M7 shape comes closer to a
reserved track, and ``make views`` runs it. The layers below M7 and the
cells' implants are one obstruction each over the outline. M8 and M9 are
written with the block's own shapes.

6 Clock
=======

``clk`` enters on the north edge and drives the block's whole tree, with
no clock source inside. The top level drives it with a cell no weaker
than ``BUFx2_ASAP7_75t_L`` and must balance its own registers against the
block's insertion delay, which the Liberty models carry. The arrival at
the block's flip-flop clock pins measured from the pin, with the 5%
derate and the ``BUFx2`` driver, is given below for final_6
(``scripts/check_clocks.tcl`` on signoff_3's parasitics, functional mode).

======  ==============================  ==================  ================
Corner  Insertion delay, early to late  Mean late arrival   Skew (late
        (ps)                            (ps)                spread, ps)
======  ==============================  ==================  ================
SS      508.8 to 685.0                  637.5               98.6
TT      391.5 to 523.8                  486.5               74.0
FF      323.8 to 431.5                  399.5               60.3
======  ==============================  ==================  ================

The spread at SS is over the block's 60 ps target. Scan shift uses the
same tree and the same figures.

7 Port budgets
==============

The block was closed against the port budgets below, each counted from the
mean clock arrival at the block's registers, with a ``BUFx2_ASAP7_75t_L``
driving every input and 4 fF on every output. A top level that uses more
of the period than the outside share given here breaks the block's
timing.

=========================  =====  =================  =================
Ports                      Mode   Outside, max (ps)  Outside, min (ps)
=========================  =====  =================  =================
pix_in_*, par_in_*,        func   380                0
pix_out_*                  shift  380                0
reg_*                      func   520                0
                           shift  520                0
scan_in*, scan_out*        func   520                0
                           shift  1,000              0
=========================  =====  =================  =================

``rst_n`` is bounded to 952 ps from the port to the synchronizer's first
stage, whatever the clock's latency there, and has no hold check.

The register port of the top level runs on ``clk`` and comes from a control
hub across the die. In final_6 the block misses setup at SS by 47.2 ps on
15 endpoints (signoff_3); the worst paths that its report lists start at
the horizontal pass's registers, and their capture clock comes early.

8 Reset
=======

``rst_n`` is asserted low and asynchronously, and passes a two-stage
synchronizer inside the block, so the top level needs no synchronizer of
its own. It must stay low for at least eight rising edges of ``clk``, with
``clk`` running. The block takes the reset at the third or fourth edge after
``rst_n`` falls and leaves it three edges after ``rst_n`` rises. While it is
in reset, no port of the block accepts or offers a transfer.

9 Scan
======

The block has 16 scan chains of 2,529 or 2,530 flip-flops (final_6,
``make scan-flush``), stitched by location from ``scan_in[i]`` to
``scan_out[i]`` on the north edge. ``scan_en`` high selects shift, and it
also holds every clock gate open. Shift runs at 200 MHz (5 ns), with the
budgets of section 7. The flip-flops have only an inverted output, so a
chain inverts its data where its path holds an odd number of inversions.
``scan_out`` is defined in shift mode only. ``scan_en`` must be low in
functional mode, where the sign-off holds it by case analysis.

10 Left to the top level
========================

The block leaves the following to the top level.

* The chip grid and its joins to the block's M9 straps, with the
  drop before those straps kept within the chip's budget less the block's
  3%.
* The drivers of every input, ``clk`` included, and the loads of every
  output, within the budgets of section 7.
* Clock balance against the insertion delay of the Liberty models. The
  models leave out the paths inside the block, whose worst hold at FF
  is -4.4 ps in signoff_3 (-6.5 ps from ``scan_in[15]``), so the block
  is also timed flat with the top level before tape-out.
* The asynchronous reset source, and the test controller that drives
  ``scan_en`` and ``scan_in`` and reads ``scan_out``.
* Buses over the block on the reserved M7 tracks only. No top-level
  shape may enter the block's outline on M1 to M6, and M8 only where the
  LEF leaves it free.
* Metal fill and antenna checks across the block's edge. The kit has no
  antenna rules, and the LEF carries no antenna figures.

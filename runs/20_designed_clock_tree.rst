========================================================
Runs cts_5 to cts_7: the clock tree as a built structure
========================================================

1 What was run
==============

The clock-tree stage (``flow/scripts/cts.tcl`` with
``flow/scripts/clock_balance.tcl``) was rewritten so that the tree down to
the gating level is placed by the script and the tree builder works only
below it. All three runs start from the detailed placement of place_10
(frozen RTL, first floorplan, clock pin at the north centre over bank 5)
and were made on 4 threads with the command line of ``make cts``, writing
to databases outside the flow's folder.

The structure is found by query on the placed database. The macros give
the two tiers, the central channel between them, the tier ends beyond
them and a pin channel in every gap between two macros of a tier. The
levels are listed below.

=========  ============================================================
Level      Contents
=========  ============================================================
trunk      BUFx16f repeaters every 60 um from the clock pin towards the
           channel's middle line and along it to the spine root; none
           on a macro
spine      a binary tree of BUFx16f along the middle line over the whole
           core width, with 8 leaves 51.3 um apart (15 buffers)
branch     BUFx12f at the centre of at most 8 gates or level buffers of
           one region (a pin channel, a tier end or the stretch of the
           central channel under one leaf), fed by the leaf above it
gating     every clock gate moved to the centre of its registers, and a
           BUFx4f level buffer for each group of at most 120 ungated
           registers of one region
groups     (cts_6, cts_7) the registers of each gate split by region in
           groups of at most 120, each behind a BUFx4f group buffer
subtrees   ``clock_tree_synthesis -clk_nets`` on the nets below the
           gating level (cts_5) or below the group buffers (cts_6,
           cts_7), without dummy loads
SRAMs      a BUFx4f at each SRAM clock pin, fed from the nearest branch,
           or from the spine leaf where that branch arrives too late
=========  ============================================================

After the tree builder, the script measures the mean arrival of each
subtree's registers and puts BUFx2 pad buffers in front of the early ones,
at the highest point that every subtree needing them shares (branch,
gate or group), for up to three (cts_5, cts_6) or four (cts_7) rounds.
Gates and level buffers more than 30 ps after the median take the spine
leaf instead of their branch. The SRAM buffers are then padded to 50 ps
before the mean of their request registers. Setup and hold repair follow
as before, with the slow and fast corners loaded and a hold margin of
10 ps.

The runs differ as follows.

* cts_5 balances one subtree for each gate and level buffer on the slow
  corner's arrival.
* cts_6 splits the registers of every gate by region below a driver
  buffer, and SRAM buffers whose branch arrives late take the spine leaf.
  Its script changed on disk while it ran, and OpenSTA reads a sourced
  file as it goes, so the stage stopped in its report with STA-0341 after
  repair and wrote no database. Only the figures of its log remain.
* cts_7 gives every register the same depth (a gate or a level buffer,
  then a group buffer), swaps a gate with several groups to ICGx4 in
  place of the driver, balances on the arrival midway between the slow
  and the fast corner, and measures the pad delay after each round.

2 What was seen
===============

The tree builder's log for cts_5 showed subtrees of 2 to 4 levels, and
2,337 dummy loads before ``-dont_use_dummy_load`` was given. Before any
padding, the mean arrival of the 358 subtrees at SS ran from 284 to
474 ps. The arrival at the branches was 266 to 302 ps, of which 55 ps is
the 86 um wire from the clock pin over bank 5 to the first repeater (120 ps
of slew there at SS, from the BUFx2 that the constraints put on every
input).

The figures below come from each stage's report (``cts_clock.rpt``,
placement parasitics, slow and fast corners loaded) and from
``scripts/check_clocks.tcl`` with placement estimates, one corner a
session. The old tree is the clock-tree database of cts_4 read with the
same script.

=================================  ===============  =============  ============  ============
Figure                             old tree         cts_5          cts_6         cts_7
=================================  ===============  =============  ============  ============
register spread, SS, stage         not read         100.0 ps       not written   62.7 ps
register spread, FF, stage         not read         68.4 ps        not written   40.9 ps
late spread, SS, own check         182.9 ps         not run        not run       79.7 ps
late spread, TT, own check         not run          85.3 ps        not run       65.3 ps
late spread, FF, own check         not run          not run        not run       64.4 ps
subtree mean spread                not built        24.9 ps        26.6 ps       17.5 ps
pad buffers, subtrees              none             621            1,080         1,273
pad buffers, SRAMs                 none             2              80            110
port registers from the mean, SS   -42.1 to 85.9    -33.1 to 20.2  not written   -16.7 to 15.5
register clock-pin slew, TT        not run          147.0 ps       not run       60.7 ps
worst tree pin slew, TT            not run          175.5 ps       not run       259.2 ps
bank SRAM lead, SS                 -135.7 to 127.6  9.5 to 54.5    not written   42.2 to 49.3
hold endpoints before repair       22,826 (cts_2)   21,902         22,389        23,047
hold buffers (RSZ-0032)            18,916 in db     8,751          21,204        21,667
worst setup, SS                    -38.9 ps         -13.1 ps       not written   -74.6 ps
worst hold, FF                     -52.8 ps         -9.1 ps        not written   -11.4 ps
=================================  ===============  =============  ============  ============

The stage's spread uses the arrival midway between early and late, as
the port budgets do. The own check reads the late arrival alone, one
corner a session, so its figure is larger. The old tree's hold-buffer
figure counts the cells named by hold repair in its database. For cts_5
the stage's own count of cells added by hold repair was 20,596 against
the 8,751 that the resizer reports, and the own check counted 20,021
hold-repair cells in its database, so the resizer's figure leaves part
of them out.

2.1 cts_7
---------

``scripts/check_clocks.tcl`` on the cts_7 database with placement
estimates gives the lines below for the functional mode.

::

   check_clocks SS func: FAIL, skew 79.7 ps, insertion 455.5 to 604.8 ps, slew up to 288.9 ps, port registers -16.7 to 15.5 ps (bar 47.6), bank SRAM lead 42.5 to 55.3 ps, 20992 hold buffers
   check_clocks TT func: FAIL, skew 65.3 ps, insertion 339.6 to 456.3 ps, slew up to 259.2 ps, port registers -15.2 to 19.6 ps (bar 47.6), bank SRAM lead 33.3 to 43.4 ps, 20992 hold buffers
   check_clocks FF func: PASS, skew 64.4 ps, insertion 275.2 to 380.9 ps, slew up to 246.6 ps, port registers -13.8 to 23.0 ps (bar 47.6), bank SRAM lead 28.8 to 37.0 ps, 20992 hold buffers

The shift mode gives the same arrivals and slews, since scan_en only
selects the data input, and the port registers lie against a bar of
250 ps there. SS and TT fail in both modes and FF passes in both.

SS fails on skew (79.7 ps against under 60 ps) and TT on slew: 219 tree
pins are over 60 ps, 213 of them pad-buffer inputs, and 3 register clock
pins at up to 60.7 ps. The worst pins are the first pads below the wide
gates, whose output nets reach groups up to about 100 um away
(``u_vertical_pass/u_window/u_low_gate`` drives its groups at 117 ps of
slew at TT as ICGx4). The port registers are within the bar at every
corner. The SRAM lead, set to 50 ps at SS before repair, ended at 15 to
49 ps at SS in the stage's report after hold repair and legalization.

The worst setup paths of cts_7 are clock-gating checks: ``pix_in_valid``
into the gates of ``u_pix_in`` (-74.6 ps) and ``pix_out_ready`` into
``u_pix_out/u_skid_gate`` through a hold buffer (-71.8 ps). A gate is
clocked one group level and one subtree before its registers, and these
enables come straight from ports whose budgets count from the registers'
mean arrival.

3 Diagnosis
===========

The within-subtree spread, not the balance between subtrees, set the
register spread of cts_5. 98% of the registers arrived within 27 ps of
each other at SS (436 to 463 ps), while the line buffer's return gate,
whose 320 registers stand in the pin channels of both tiers, spread from
388 to 483 ps under one subtree, with 175 ps of slew at TT on one of its
leaf buffers' inputs. Splitting each gate's registers by region (cts_6,
cts_7) is the answer to that.

The hold endpoints are nearly all scan links. In the balanced database of
cts_5, 7,863 of the 8,599 endpoints under zero slack at FF were scan
inputs, most of them between -10 and 0 ps. A shift link has about 15 ps
of slack at FF with no skew (29.8 ps of clock to output, 8 ps of
uncertainty, 6.9 ps of hold), and the chains were stitched by location
before the tree, so their links cross from one subtree to another. Any
link whose capture clock is more than about 5 ps later than its launch
clock then falls under the stage's 10 ps hold margin. The tree alone
cannot bring that to hundreds of cells: the chains need to follow the
tree (links within a subtree, or from a later to an earlier subtree)
once it is built, which is work for the scan stitching, not for this
stage.

The subtree means differ by up to 190 ps before padding, because a
subtree's depth and wire follow the size and spread of its group, and a
group of one or two registers (a pin channel with a single register)
has almost no subtree. Padding covers that at the cost of over a
thousand BUFx2 pads. The slow and fast corners cannot both be balanced
by pads, since pads scale with the corner as cells do and the long
wires of a spread subtree do not. cts_7 therefore balances the midway
arrival.

4 Next steps
============

* A gate with many groups needs a fanout level of its own between its
  output and its group buffers, so that no pad or group buffer input
  sees more than 45 ps at TT. The pads then also move to that level.
* Groups of one or two registers, such as a pin channel with a single
  register, join the nearest group of the same gate or of the ungated
  registers, which removes the deepest pads.
* Gates whose enables come from ports or from short paths take their
  pads in front of the gate rather than in front of their groups, which
  clocks the gate later and gives its check the time back.
* The scan chains are stitched again after the tree, within subtrees and
  from later to earlier ones, since the shift links carry most of the
  hold repair. That belongs to the scan stitching.
* The stage moves to the new floorplan's detailed placement.

5 Not checked
=============

The new floorplan's detailed placement did not exist while these runs
were made. The stage's queries were run on its global placement
(``3_2_scan_stitch.odb``) up to the tree builder: they found 10 pin
channels, tier ends west of 75.0 um and east of 369.4 um, a trunk of five
repeaters from the clock pin at (32.6, 255.5) down the west tier end and
along the channel to the root at (205.6, 128.5), and 60 branches, but no
tree was built there. No run was routed or extracted, so every figure
here rests on placement estimates, and the SRAM views are typical only.
The own check was run on cts_5 at TT in the functional mode only, and
on the old tree at SS only.

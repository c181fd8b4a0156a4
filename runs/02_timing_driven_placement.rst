=====================================================
Runs place_1 and place_2: timing-driven placement
=====================================================

1 What was seen
===============

Global placement of synth_2 (185,251 cells and 22 macros) was started with
the placer's timing mode and routability mode. At its first timing pass the
placer hands the netlist to the resizer. In place_1, with the resizer's
changes kept, the log stopped here:

::

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO GPL-0101]    Iter: 287, overflow: 0.631, keep resizer changes at: 1, HPWL: 1805538291
   [INFO RSZ-0038] Inserted 5241 buffers in 2000 nets.
   ...  |     +0.0% |       0 |        0 |    168517

The process then ran on one thread for 22 minutes with no further output
and was stopped. In place_2 the changes were made virtual
(``-keep_resize_below_overflow 0``). The same pass began at overflow 0.634,
repaired 2,035 nets and again made no progress for 20 minutes. A stack
sample showed it in ``rsz::Rebuffer::fullyRebuffer`` under
``Resizer::findResizeSlacks``, rebuffering net by net to weight the nets
for timing.

2 Fix
=====

Global placement runs without the timing mode, with routability mode and
a target density of 0.60. Timing is repaired in the resize stage after the
chains are stitched. Place_3 then finished global placement in 11 minutes.

=================================  =====================  ==================
Figure                             place_1, place_2       place_3
=================================  =====================  ==================
global placement time              stopped after 45 min   11 min
worst slack before repair          not reached            -1,733.1 ps
routing congestion at the end      not reached            1.18 (GPL-0056)
=================================  =====================  ==================

The routability mode did not reach its target (GPL-0089) and kept its
least congested iteration, at 1.18. Run place_4 measures the congestion by
global routing.

3 Not checked
=============

Whether a later OpenROAD finishes the timing mode at this size was not
tried. Net weights from a timing mode limited to a share of the nets
(``-timing_driven_nets_percentage``) were not tried either.

==============================================
Run synth_5: crossbar port roles and lane size
==============================================

1 What was seen
===============

The size check of synth_4 counted 153,140 cells against 144,000. The units
are wired to each other through kept hierarchy, so a constant or an unread
signal at a unit's port is not propagated into the unit behind it. Two such
cases were found.

The crossbar muxed write data from all eight ports into every bank, and kept
a return mux and a 120-bit lane data register for every port. Ports 1, 2, 5
and 6 never write and drive zero data, and ports 3 and 7 never read, so the
horizontal pass ignored their returns. In synth_4 the crossbar was 18,962
cells, of which 2,828 were buffers and ties.

The horizontal pass writes rows 1 to 14 back, so it never reads ``p7`` and
``q7`` from its luma lane, which carried them through five registers.

2 Fix
=====

The package gives each crossbar port its role (``PORT_WRITERS``,
``PORT_READERS``), and the crossbar builds the write data and write flag of
each bank from the four writers only, and return paths for the six readers
only. It asserts that no port requests outside its role. The luma lane takes
``KEEP_OUTER``, which the horizontal pass clears, and then returns ``p7`` and
``q7`` as zero, so synthesis drops their registers after stage 0.

Neither change lengthens a path. The bank request mux of the data bits
narrows from eight inputs to four, the return mux of the reading ports is
unchanged, and the lane loses registers, not logic between them.

The counts of synth_4 and synth_5 are given in the following table.

=================================  ============  ============
Figure                             synth_4       synth_5
=================================  ============  ============
cells                              168,015       162,034
cells, buffers and ties aside      153,140       147,630
u_xbar, cells                      18,962        13,782
u_xbar, flip-flops                 3,223         2,949
u_horizontal_pass, cells           54,920        53,942
u_horizontal_pass, flip-flops      11,179        11,079
u_vertical_pass, cells             49,887        50,139
cell area                          23,199 um2    22,464 um2
=================================  ============  ============

The vertical pass is unchanged, and its 252 more cells are the variation of
the mapping from one run to the next.

3 Placement
===========

Run place_9 took synth_5 through detailed placement with the flow of place_8
(``make place early check-floorplan``, 8 threads). Synthesis at 8 threads
gave the same 162,034 cells as at one thread. The outline shrank to 411.3 x
257.0 um with cells at 49.8% of the free area before repair, the early
sign-off passed (sdc, constrained, exceptions, taps) and every line of the
floorplan check passed, with 45.9% of the free area used after repair.

::

   worst setup slack              -3.0 ps
   total negative slack          -12.1 ps
   worst hold slack               -8.2 ps
   standard cell area          26704.3 um2

That is within 1.1 ps of place_8 (-1.9 ps), with ideal clocks at SS.

4 Frozen RTL
============

The four-state Icarus run needed five RTL files rewritten without change of
function, since Icarus takes no field of an array element at a variable
index. Synthesis of the result (synth_6) gave 162,338 cells, 147,921 of
them counted by the size check, and 22,483 um2. The horizontal pass grew by
374 cells, where the in-flight queue is now written by one compare for each
entry instead of a decoded index.

5 Not checked
=============

The size check still fails (147,630 against 144,000). The clock tree and
routing were not run on synth_5; the first routed run uses synth_4.

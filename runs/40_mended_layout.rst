======================================================================
Runs so_outline_2 onward: corrected die-aspect goal and routed layout
======================================================================

1 What was run
==============

=============  =============================================================  ================================
Run            What                                                           End
=============  =============================================================  ================================
so_outline_2   ``signoff run signoff/dbf.toml --only bench,placement,goals    placement 4 of 4, goals 8 of 8;
               -D layout=FOLDER`` with place_45 as the layout and the         die_aspect 1.6
               corrected locked limits, 1 job, 3 min 25 s
=============  =============================================================  ================================

2 Die-aspect goal
=================

The locked limits divide ``die_width_um`` by ``die_height_um``, the
figures that the placement check measures. With them so_outline_2 passes
the goal at 1.6 (411.264 x 257.040 um) against 1.5995 to 1.6005, and the
command reports that nothing fails under the former pending row of the
goal, which is removed.

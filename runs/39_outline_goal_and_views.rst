======================================================================
Runs place_45 to so_outline_1: outline goal and committed views
======================================================================

1 What was run
==============

A whole sign-off run of commit 37aef14 fails the die-aspect goal, which
no pending row covered, and the rebuilt check. The runs below find why,
on a placement of the current flow made by ``make gds`` on a new machine
and on a database of one cell with the block's outline.

=============  =============================================================  ================================
Run            What                                                           End
=============  =============================================================  ================================
place_45       ``make gds`` from synthesis, 8 threads, to detailed            place_44's figures; detailed
               placement in 25 min                                            placement byte-identical
so_outline_1   ``signoff run signoff/dbf.toml --only bench,placement,goals    goals open on die_aspect alone
               -D layout=FOLDER`` with place_45 as the layout, 4 jobs         (section 2)
check_26       ``make check-floorplan`` on place_45 with the outline item     outline passes at 1.6000;
               of 0665c52                                                     utilization open at 52.8%
goal_probe_1   ``signoff run --only placement,goals`` on a one-cell           die_aspect fails as in
               database of the block's outline, with and without a goal       so_outline_1 in every case
               that computes ``width_um``, included before and after the
               locked limits
outline_bad_1  the outline item on a one-cell database 411.264 x 258.000      FAIL at 1.5940; the check
               um, and with limits that lack the goal or its min              stops without goal or min
cts_42 to      the same ``make gds`` on through the tree, global-route and    figures of cts_41, groute_61
groute_64      repair stages, 8 threads, 14:50 to 16:14                       and groute_62
route_9        the routing stage on groute_64, 14 threads, from 16:14         125,024 violations after round
                                                                              0, as route_8; ended in round 1
ci_0c57ad4     ``.ci/run`` in a clean clone of 0c57ad4 with an empty HOME,    passed in 44 min 44 s; outline
               beside ``make gds``                                            passes at 1.6000; placement
                                                                              byte-identical to place_45
=============  =============================================================  ================================

2 Die-aspect goal
=================

The locked goal divides ``width_um`` by ``height_um``. The placement
check of ``signoff`` 1.6d names the outline's sides ``die_width_um`` and
``die_height_um``, and a goal's formula reads only measured figures, so
the goal can't be judged on any layout::

   pass placed: 0 instances are not placed
   pass legal: check_placement: clean
   pass die_area_um2/min: 1.0571e+05 (at least 1.0571e+05)
   error die_aspect: this run measured no figure width_um; it has
         bench_bank_latency, ..., die_height_um, die_width_um, ...

A goal of the configuration that computes ``width_um`` from
``die_width_um`` gives the figure, but the goals are judged on the
measured figures only, and the locked die_aspect still failed with it
(goal_probe_1). The goal therefore stands
in ``signoff/pending`` with a ``tool:`` reason, and the outline item of
the floorplan check (in CI) and of the layout check (``make
own-checks``, on the final layout) stands in for it. Both now read the
goal's bounds from the locked limits, where the floorplan check held the
ratio within 0.01 of 1.6 before.

==============================================  ======================================
Database                                        Outline item
==============================================  ======================================
place_45 (check_26)                             pass, 411.264 x 257.040 um, 1.6000
one-cell database, 411.264 x 258.000 um         FAIL, 1.5940 (within 0.01 of 1.6),
                                                outline_bad_1
limits without the goal, or without its min     the check stops with an error,
                                                outline_bad_1
==============================================  ======================================

3 Committed views
=================

The sign-off command's rebuilt check compares ``views/`` with the views
that ``make views`` writes from the final layout. ``views/`` holds the
LEF abstract and the SS and FF Liberty models of eco_route_1, on the
first floorplan. Of its 420 signal pins, 418 lie elsewhere in place_45's
floorplan (``clk`` at x 206.316 um on M5 there, 32.604 um here), so
every whole run of the current flow fails the check. The views can be
rebuilt only from a final layout of the current flow, so the check
stands in ``signoff/pending``.

4 Not run
=========

No whole sign-off run was made, and no final layout of the current flow
was judged. route_9 was ended in its second round, since routing,
threshold swaps, the final stage and the views take longer than the
time left to record them. That no other item of such a run fails outside the pending
list rests on reasoning from the earlier whole runs, not on a run:
``make signoff`` runs with ``--record``, which renews
``runs/signoff.csv``, and the checks without a pending row passed on
eco_route_1 (signoff_eco) or route_2 (signoff_2).

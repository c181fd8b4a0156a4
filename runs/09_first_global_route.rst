=========================================
Runs groute_0 to groute_3: global routing
=========================================

1 What was run
==============

Global routing was tried four times, each from a fresh OpenROAD session on
M2 to M7 with the stage's layer adjustments.

=========  ====================  ======================================  =====================
Run        Database              Capacity kept back, M2 to M7            Rounds against overflow
=========  ====================  ======================================  =====================
groute_0   cts_1                 0.50 0.35 0.30 0.25 0.25 0.40           30, stopped
groute_1   place_8 (placement)   0.50 0.35 0.30 0.25 0.25 0.40           8
groute_2   cts_2                 0.50 0.35 0.30 0.25 0.25 0.40           30, stopped
groute_3   cts_2                 0.35 0.30 0.20 0.20 0.15 0.25           5
=========  ====================  ======================================  =====================

2 What was seen
===============

Run groute_0 was stopped after 66 minutes in the rounds against overflow.
Its database still had ``scan_en`` as one net of 35,090 loads, which led to
the scan enable tree of cts_2. Run groute_1 routed the placement alone in 36
minutes on one core and ended with overflow.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1002122        537520           53.64%             5 /  1 / 6513
   M3             1862431        937332           50.33%             1 /  5 / 2392
   M4             1499860        857658           57.18%             7 /  1 / 12708
   M5             2210928        913674           41.33%             1 /  5 / 1859
   M6             1976668       1012251           51.21%             4 /  0 / 13831
   M7              986045        196522           19.93%             1 /  3 / 658
   Total          9538054       4454957           46.71%            19 / 15 / 37961
   [INFO GRT-0018] Total wirelength: 2987408 um

The overflow lies in two places, counted from the congestion report on a
20 um grid. Most of it is at the crossbar between the bank tiers (x 180 to
240 um, y 80 to 180 um, up to 1,852 overflowed tracks in one 20 um square),
where the buses of the passes run east and west. The rest is in the south
tier's pin channels of the banks and line-buffer macros (y 0 to 40 um),
where the pin channels have a capacity of six tracks and the line buffer's
read data crosses them.

3 Diagnosis and next step
=========================

Usage is below 60% on every layer, so the overflow is local. The
horizontal layers (M2, M4, M6) carry 86% of it and M7 is used to 20%. Run
groute_3 therefore keeps less capacity back on the horizontal layers and on
M7, and runs five rounds against overflow instead of thirty, since each
round takes several minutes and the rounds of groute_0 and groute_2 did not
finish in over an hour.

Run groute_3 had not ended after 135 minutes on one core, still in its
rounds against overflow, when this record was written, so its overflow is
not known. The router had taken the double-spacing rule off nine clock nets
to reduce congestion (GRT-0273), which shows that the rounds were still
finding overflow.

The next step is a placement that spreads the crossbar's cells, with soft
blockages at the mouths of the pin channels, judged at global route before
any detailed routing.

4 Not checked
=============

No detailed routing has been run. The own layout scripts ran only on a
copy of the clock-tree database of cts_1, with placement parasitics.

=========================================================
Runs place_3 and place_4: repeaters in the pin channels
=========================================================

1 What was seen
===============

In place_3 the pin channels were sized by the scan flip-flops wired to the
facing macros, with rows of at least 2.16 um. Repair after global placement
inserted 5,009 buffers in 1,672 nets, many of them on the long wires from
the line-buffer macros' 256-bit ports. Detailed placement then stopped:

::

   [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
   [INFO DPL-0034] Detailed placement failed on the following 84 instances:
   [INFO DPL-0035]  u_line_buffer/gen_macro\[4\].u_sram/wire2728
   [INFO DPL-0035]  u_line_buffer/wire2385
   [ERROR DPL-0036] Detailed placement failed.

Of the 84 cells, 80 were line-buffer repeaters. They had been put at points
of their wires over the line-buffer macros east of the banks (x 291.8 and
299.3 um, y 42.8 to 50.1 um). The nearest rows were those of a 2.16 um
channel, already full of the other pins' repeaters, and the central
channel lay beyond the 100-row limit.

2 Diagnosis and fix
===================

The line-buffer macros' pins feed multiplexers, not flip-flops, so the
channel sizing saw almost nothing to hold there (13.5 and 101 um2 for the
two line pairs). Repair puts a repeater near most macro pins all the same.
The channel weight now adds one BUFx2 for every signal pin of the facing
macros to the area of their flip-flops. Each channel then holds that area
at the 50% target.

The channel widths before and after are given below, in um, for one tier;
rows are the width less the pin-edge halos.

=========  ===========  ======================  ======================
Channel    Macros       place_3 width, rows     place_4 width, rows
=========  ===========  ======================  ======================
0          store pair   4.32, 2.16              4.32, 2.16
1          line pair    4.32, 2.16              4.32, 2.16
2          bank pair    4.43, 2.27              5.35, 3.19
3          bank pair    4.43, 2.27              5.35, 3.19
4          line pair    4.32, 2.16              5.18, 3.02
5          line, east   68.18, 67.10            66.83, 65.75
west end   (backs)      64.85                   63.50
=========  ===========  ======================  ======================

3 Figures
=========

The figures at the slow corner, with ideal clocks and placement parasitics,
are as follows.

==============================  ===================  ==================
Figure                          place_3              place_4
==============================  ===================  ==================
stage reached                   resize               detailed placement
repair buffers                  5,009 in 1,672 nets  4,880 in 1,602 nets
cells that could not be placed  84                   0
worst setup slack               -450.5 ps (resize)   -427.2 ps
total negative slack            -188.1 ns (resize)   -620.5 ns
worst hold slack                -8.9 ps              -7.0 ps
standard cell area              28,886.9 um2         28,869.5 um2
==============================  ===================  ==================

The total negative slack of the two runs is not comparable: the outline
and placement moved, and 7,306 of the 7,789 failing endpoints of place_4
start at the reset synchronizer (run place_5).

4 Not checked
=============

No timing repair was run. The placed design was not routed.

==================================
Run cts_1: first clock tree
==================================

1 What was run
==============

Run cts_1 is ``make cts`` on the detailed placement of place_8. The stage
disconnects the 22 SRAM clock pins, builds the register tree from the
clock pin at the north centre with BUFx4f, BUFx8 and BUFx12f, joins each
SRAM clock pin to the tree net nearest a target 50 ps before the mean
register arrival, reads the constraints again with the built tree, and
repairs setup and then hold with the slow and fast corners loaded.

2 What was seen
===============

The tree builder split the sinks into a tree for the 239 clock gates,
which it treats as macros, and a tree for the 10,768 ungated registers.
The gated branches behind the gates are two or three levels deep, and the
register tree nine or ten.

::

   [INFO CTS-0011]  Clock net "clk" for macros has 239 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 10768 sinks.
   [INFO CTS-0098] Clock net "clk_regs"
   [INFO CTS-0100]  Leaf buffers 1269
   [INFO CTS-0102]  Path depth 9 - 10
   [INFO CTS-0036]  inserted 118 delay buffers

Setup repair with propagated clocks took the slow corner from -362.6 ps
(439 endpoints) to -35.0 ps (3 endpoints). Hold repair then found 22,950
endpoints with hold violations, the worst -142.9 ps:

::

   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 22950 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -142.874 | -202905.047 | u_sequencer/wdata_q[12]$_DFF_P_/D

Hold repair inserted 24,834 buffers (2.5% of area) and stopped short:

::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 24834 hold buffers.

The stage's report (``build/flow/reports/cts_clock.rpt``) gives the
figures below, after the final detailed placement.

==================================  ================  ===============
Figure                              slow (SS)         fast (FF)
==================================  ================  ===============
register mean clock arrival         500.6 ps          303.4 ps
worst setup slack                   -31.0 ps          102.5 ps
worst hold slack                    -139.4 ps         -94.5 ps
SRAM clock lead on the mean         -6.4 to 34.4 ps   -8.6 to 27.5 ps
SRAM clock-pin slew                 33.1 to 154.3 ps  not read
==================================  ================  ===============

Total negative setup slack is -60.9 ps, and the cell area 30,646.7 um2.
The SRAM pins reach at most 34 ps of the planned 50 ps lead, because no
tree net within 40 um of a pin arrives early enough, and the line-buffer
pins far from the channel see up to 154 ps of slew at the slow corner.

3 Diagnosis and next step
=========================

So many hold misses point at skew between the gated branches and the
register tree, not at single short paths, and the worst misses are at
registers of the register port, which the tree clocks far later than the
mean that the port budgets count from. The latency balancing added only
118 delay buffers. The next run measures the arrival at the registers of
each branch before repair and balances the gated branches against the
register tree before any hold buffer is inserted. The SRAM pins need a tap
of their own near each pin channel, ahead of the register leaves, to reach
the planned lead within the slew limit.

4 Not checked
=============

The typical corner was not loaded, so the SRAM clock slew of review finding
R11 (60 ps at TT) is known only at SS. Clock skew was not measured apart
from the SRAM pins. Routing was not started. The kit's
two fast views of SIMPLE RVT both name their library
``asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407``, and a few of their XNOR, XOR
and half-adder arcs have no counterpart in the slow view (STA-1111).

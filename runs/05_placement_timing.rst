================================================
Runs place_6 to place_8: timing at placement
================================================

1 Run place_6: ABC buffers removed
==================================

The floorplan stage of place_6 removed the 14,811 buffers that ABC had put
into synth_3, so that the outline was sized without them. Global placement
then took 6 minutes, but the electrical repair after it stayed at its first
iteration for over 20 minutes on one thread. Two stack samples showed it
in ``pdr::primDijkstra`` under ``RepairDesign::repairNet`` and
``EstimateParasitics::updateParasitics``, building Steiner trees of nets
that had lost their buffers. The run was stopped, and the ABC buffers were
kept from then on.

2 Run place_7: setup repair at placement
========================================

Run place_7 placed synth_4 with the ABC buffers kept and the resize stage
extended by setup repair. The resize stage took 22 minutes. The repair
lines from its log are given below.

::

   [INFO RSZ-0038] Inserted 5449 buffers in 1871 nets.
   [INFO RSZ-0094] Found 498 endpoints with setup violations.
       0* | ... | -293.359 | -4236.5 | -59780.4 | 498 | u_horizontal_
    final | ... |    0.309 | -1040.0 |      0.0 |   0 | u_line_buffer/read_chroma\[17\]$_DFF_P_/D

Detailed placement then lost 115 ps on the line buffer's chroma return,
where the legalizer moved weak AO22 and AOI21 gates away from the long
wires that repair had sized them for:

::

   u_line_buffer/_6083_/Y (AO22x1_ASAP7_75t_R)     17.8 fF  281.6  145.4   603.0
   u_line_buffer/_6084_/Y (AOI21x1_ASAP7_75t_R)    13.2 fF  177.7  181.4   784.4
   u_line_buffer/read_chroma[17]$_DFF_P_/D                         979.0
   slack (VIOLATED)                                              -114.6

3 Run place_8: repair after legalization
========================================

The detailed placement stage now repairs setup once more after
legalization and legalizes the changed cells again.

The figures at the slow corner, with ideal clocks, OCV and placement
parasitics, are given below.

==============================  ==============  ==============  ==============
Figure                          place_4         place_7         place_8
==============================  ==============  ==============  ==============
netlist                         synth_2         synth_4         synth_4
worst setup slack, resize       -439.5 ps       0.3 ps          0.3 ps
worst setup slack, placed       -427.2 ps       -114.6 ps       -1.9 ps      
total negative slack, placed    -620.5 ns       -0.68 ns        -0.0025 ns   
worst hold slack, placed        -7.0 ps         -8.2 ps         -8.2 ps      
standard cell area              28,869.5 um2    27,281.4 um2    27,281.5 um2 
==============================  ==============  ==============  ==============

4 Not checked
=============

Hold is not repaired before the clock tree, so the hold figures are those
of ideal clocks. Routing congestion of these placements was not measured.

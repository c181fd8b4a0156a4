===================================================
First full synthesis and the choice of CHROMA_LANES
===================================================

Two full syntheses of the RTL were made with the flow's synthesis settings
(``make synth``, OpenROAD-flow-scripts, ASAP7, corner WC, hierarchy kept). The
counts come from ``build/flow/reports/synth_units.rpt``, which the flow writes
from the synthesized database.

The cells of each unit are listed in the following table for both settings.

====================  =====================  =====================
Unit                  CHROMA_LANES = 2       CHROMA_LANES = 1
====================  =====================  =====================
u_horizontal_pass     74,364                 59,072
u_vertical_pass       63,005                 55,533
u_pix_out             25,266                 22,357
u_xbar                21,211                 21,232
u_strength            13,611                 13,704
u_sequencer           6,315                  6,315
u_line_buffer         5,262                  5,325
u_pix_in              1,400                  1,400
Total                 210,456                184,963
Cell area             27,621 um2             24,914 um2
Flip-flops            36,329                 34,958
====================  =====================  =====================

The setting that comes nearest 48,000 cells is one lane per pass, which the
top level now uses. Both settings are far above the plan. The luma lane alone
is about 17,000 to 20,000 cells, because it carries the 160-bit line through
six stages with the decision lines beside it, and every flip-flop has a reset
gate (23,124 AND2 cells in the first netlist). The figure stays open under the
size check of the sign-off, whose ceiling is 144,000 cells.

With one lane the 4:4:4 and 4:2:2 workload runs of the bench still reach
1,024.0 cycles per CTU. The horizontal pass then gives a 4:4:4 group with
chroma edges eight cycles, so a CTU of 4x4 intra blocks with chroma edges
everywhere would take longer; no bench case measures that worst case yet.

=====================================
Run synth_1 and synth_2: cell counts
=====================================

1 Result
========

The first synthesis of the complete RTL gave 210,456 standard cells and
27,621 um2, against the plan's estimate of about 48,000 cells and 7,000 um2.
A later revision of the passes and the output unit, synthesized with the
same settings as run synth_2, gave 185,251 cells and 24,873 um2. That
revision is the one placed in runs place_1 to place_5.

Settings were those of the flow's configuration: corner WC, LVT first with
RVT and SLVT, no adder map, ``SYNTH_ARGS = -noabc``, the speed script of
ABC, hierarchical synthesis with every module kept, and DFFHQx4 barred.
Synthesis took 18 minutes on one thread.

2 Cells per unit
================

The cells of each unit are counted from the synthesized database by the
top-level instance that holds them. Figures are before the scan swap.

==================  ============  =========  =========  ==========  ==========
Unit                Plan          synth_1    synth_2    Sequential  Area um2
                    estimate      cells      cells      synth_2     synth_2
==================  ============  =========  =========  ==========  ==========
u_horizontal_pass   see lanes     74,364     59,138     11,155      7,962.2
u_vertical_pass     see lanes     63,005     55,580     10,008      7,352.8
u_pix_out           2,000         25,266     22,552     5,628       3,217.5
u_xbar              11,000        21,211     21,255     3,223       2,859.8
u_strength          11,500        13,611     13,687     2,196       1,716.3
u_sequencer         4,000         6,315      6,315      1,851       907.3
u_line_buffer       2,000         5,262      5,299      668         653.8
u_pix_in            1,000         1,400      1,400      391         201.1
u_reset_sync        (none)        4          4          2           0.7
top                 (none)        18         21         0           1.6
total               about 48,000  210,456    185,251    35,122      24,873.0
==================  ============  =========  =========  ==========  ==========

Sequential cells are flip-flops and clock gates; synth_2 has 34,882
flip-flops and 240 clock gates. The plan counts the luma lanes (10,000) and chroma lanes (7,200) apart;
in the RTL they sit inside the two passes. The strength estimate includes
the chroma grid mapper (2,500).

Threshold flavours in synth_2: LVT 22.7%, RVT 56.1%, SLVT 21.1% of cells,
within the specification's limit of 35% SLVT.

3 Consequences
==============

The two passes and the output unit hold 27,000 of the 34,882 flip-flops,
most of them in sample windows. The locked ceiling of 96,000 cells lets the
synthesized netlist hold 144,000 at sign-off, so synth_2 is 29% over it.

The outline follows the measured area. With the scan swap (2,543 um2) and
the repair allowance of 16%, the 50% rule gives a die of 422.5 x 264.1 um
in place of the planned 320 x 200 um. The tiers need 294.3 um of the 421.4 um
core width, so 127.1 um is left over and goes to the west and east ends of
the tiers. The central channel is 94.9 um tall.

4 Not checked
=============

Equivalence of the synthesized netlist, and the sign-off size check, were
not run here.

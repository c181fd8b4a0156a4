====================================================
Run cts_3: request registers and port-register delay
====================================================

1 What was run
==============

Run cts_3 is the clock-tree stage (``flow/scripts/cts.tcl`` with
``flow/scripts/clock_balance.tcl``) on the detailed placement of the
frozen RTL (place_10: synth_6, density 0.60). Against cts_2 it changes
three things:

* The request registers of each SRAM are found through the netlist, from
  each address, write-enable and chip-enable pin back through buffers,
  inverters and delay cells to a flip-flop. cts_2 looked them up by timing
  path and fell back to the mean arrival for every macro.
* SRAM clock buffers may take a tree net up to 160 um away (80 in cts_2).
* Registers on port paths that are still more than 15 ps early after the
  moves get a BUFx2 on their clock pin, one per shared clock net and
  round, for at most twelve rounds. The report leaves clock gates out, as
  sign-off's mean does.

2 What was seen
===============

From ``build/flow/reports/cts_clock.rpt``, slow corner with placement
parasitics:

=====================================  ==================  ===================
Figure                                 cts_2 (synth_4)     cts_3 (synth_6)
=====================================  ==================  ===================
register mean arrival, SS / FF         500.6 / 303.8 ps    546.9 / 333.1 ps
port registers off the mean            -144.6 to +76.0 ps  -39.2 to +32.5 ps
port registers moved / delay buffers   49 / none           57 / 27
SRAMs with request registers found     none (mean used)    18 of 22
SRAM clock lead                        -0.2 to 32.4 ps     -1.4 to 18.1 ps
SRAM clock-pin slew, SS                60.5 to 62.0 ps     60.9 to 62.6 ps
cells added by repair                  20,492              21,365
hold buffers                           (not split)         11,734
worst setup, SS                        -19.6 ps            -41.0 ps
worst hold, SS / FF                    -48.1 / -51.3 ps    -42.1 / -37.4 ps
standard-cell area                     30,986.9 um2        30,526.8 um2
=====================================  ==================  ===================

The four strength-unit macros have no direct request register (their
inputs come through logic), so their lead counts from the mean.

The worst setup path ends at the clock-gating check of
``u_vertical_pass/u_window/gen_staging[1].u_gate/u_icg``, from
``u_pix_in/read_pointer``: the gate is clocked at the top of its branch,
ahead of the registers that drive its enable. The worst hold after repair
is on the scan input of ``u_vertical_pass/u_luma_lane/s0[578]``
(-44.5 ps at the end of repair). In the clock-tree database of cts_2 the
worst hold paths at FF were inputs of the register port into port
registers clocked 90 ps after the mean.

3 Open
======

* SRAM clock lead: at most 18.1 ps against about 50 ps. A tree net with
  an earlier arrival within 160 um, with the wire and buffer delay that the
  stage assumes, was not found for any macro or did not give the lead that
  the stage predicted; which of the two was not checked.
* Port registers: 39.2 ps early at worst, against the 5% of the period
  (47.6 ps) or 30 ps that the sign-off limit gives; the late side is
  within 32.5 ps.
* Setup and hold as above, to be repaired after routing.

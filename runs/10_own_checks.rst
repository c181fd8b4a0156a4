=====================================
Own checks: first runs and bad inputs
=====================================

1 What was run
==============

The project's own checks cover what the sign-off command does not measure.
Each was run once on a good input and once on a bad one. No routed database
exists yet, so the layout and timing checks ran on a copy of the clock-tree
database of cts_1 with placement parasitics, behind their explicit
estimate option, and the scan flush on the clock-tree database of cts_2.

2 Results on good inputs
========================

=====================  =====================================  ==========================================
Check                  Input                                  Result
=====================  =====================================  ==========================================
four-state             frozen RTL, case narrow_422            PASS, 7,893 edges checked, 0 unknown,
                                                              2,516 of 2,516 output beats
scan-flush             cts_2 (``4_1_cts.odb``)                PASS, 16 chains of 2,178 or 2,179
                                                              flip-flops, 2,435 shift cycles
check_floorplan        place_8, detailed placement            every line passes
check_layout           cts_1 copy, placement only             FAIL, no wires, 51.1% of 59,989 um2
                                                              free area, SLVT 17.7% of cells
check_clocks           cts_1 copy, SS, TT, FF, func, shift    FIGURES, at SS arrival 498 to 681 ps,
                                                              bank SRAM lead -61 to +104 ps
check_bank_paths       cts_1 copy, SS, TT, FF                 FAIL, hold at every corner, worst
                                                              -87.3 ps at SS (port 2 to bank 5)
report_bank_routes     cts_1 copy                             stops, no routed nets
=====================  =====================================  ==========================================

3 Results on bad inputs
=======================

Each check failed on its bad input, as it must.

=====================  =====================================================  ================================
Check                  Bad input                                              Result
=====================  =====================================================  ================================
four-state             ``--escape``, RTL copy with no reset on                FAIL at cycle 14, pix_out_valid
                       pix_out_valid                                          unknown
scan-flush             ``--break-chain 5``                                    FAIL, chain 5 breaks after 1,089
                                                                              flip-flops, 257 bits unknown
scan-flush             ``--swap-chains 3 9``                                  FAIL, chain 3 ends at scan_out[9]
check_layout           copy with bank 5 turned from MX to R0, an M7           FAIL, orientation, pin side,
                       wire on a reserved track and two west pins swapped     reserved track and pin order
check_clocks,          SPEF path that does not exist                          stops, "no parasitics at ..."
check_bank_paths
report_bank_routes     database without wires                                 stops, "net ... is not routed"
own_verdict            check_floorplan log with the utilization item          FAIL, not listed; OPEN once
                       failed, and the same log with a pending row            listed; FAIL on the passing log
                                                                              with the row left in; FAIL on a
                                                                              log cut before its verdict
=====================  =====================================================  ================================

The copy with planted faults was written by a short OpenROAD script under
``build/``, which is not committed. ``scripts/own_verdict.py`` lets a miss of
the floorplan check that stands in ``signoff/pending`` under
``check_floorplan/ITEM`` leave the check open, as the sign-off command
treats its own listed misses. Its bad inputs were edited copies of the
place_15 log of that check.

4 Not checked
=============

None of the layout or timing checks has read a routed database or an
extracted SPEF yet. The four-state run covers one 4:2:2 picture of two CTU
rows, and the SRAM models return random data rather than unknowns between
reads.

run,stage reached,wns_ps,tns_ns,hold_ps,overflow,drc,cell_area_um2,cells,record
synth_1,synthesis,,,,,,27621,210456,runs/01_first_synthesis.rst
synth_2,synthesis,,,,,,24873,185251,runs/01_first_synthesis.rst
place_1,global placement (stopped after 22 min),,,,,,,,runs/02_timing_driven_placement.rst
place_2,global placement (stopped after 20 min),,,,,,,,runs/02_timing_driven_placement.rst
place_3,resize (detailed placement failed on 84 cells),-450.5,-188.1,-8.9,,,28886.9,,runs/03_channel_repeaters.rst
place_4,detailed placement,-427.2,-620.5,-7.0,,,28869.5,204516,runs/03_channel_repeaters.rst
synth_3,synthesis,,,,,,23244,168345,runs/04_reset_policy.rst
place_5,analysis of place_4 (no new run),-427.2,-620.5,-7.0,,,28869.5,,runs/04_reset_policy.rst
synth_4,synthesis,,,,,,23199,168015,runs/04_reset_policy.rst
place_6,resize (stopped after 20 min in repair_design),,,,,,,,runs/05_placement_timing.rst
place_7,detailed placement,-114.6,-0.68,-8.2,,,27281.4,,runs/05_placement_timing.rst
place_8,detailed placement with repair after legalization,-1.9,-0.0025,-8.2,,,27281.5,187666,runs/05_placement_timing.rst
cts_1,clock tree with setup and hold repair,-31.0,-0.061,-139.4,,,30646.7,,runs/06_first_clock_tree.rst
synth_5,synthesis,,,,,,22464,162034,runs/07_crossbar_roles.rst
synth_6,synthesis of the frozen RTL,,,,,,22483,162338,runs/07_crossbar_roles.rst
place_9,detailed placement of synth_5,-3.0,-0.0121,-8.2,,,26704.3,182549,runs/07_crossbar_roles.rst
groute_0,global route of cts_1 (stopped after 66 min),,,,,,,,runs/09_first_global_route.rst
groute_1,global route of the placement,,,,37961,,,,runs/09_first_global_route.rst
cts_2,clock tree with scan enable tree and delay cells for hold,-19.6,-0.108,-51.3,,,30986.9,,runs/08_scan_enable_and_clock_tree.rst
groute_2,global route of cts_2 (stopped),,,,,,,,runs/09_first_global_route.rst
groute_3,global route of cts_2 with less capacity kept back (not ended after 135 min),,,,,,,,runs/09_first_global_route.rst
place_10,detailed placement of synth_6,-2.5,-0.0086,-8.7,,,26723.9,,runs/11_global_route_frozen_rtl.rst
place_11,global placement of synth_6 at density 0.50,,,,,,,,runs/11_global_route_frozen_rtl.rst
place_12,global placement of synth_6 at density 0.50 with router congestion,,,,,,,,runs/11_global_route_frozen_rtl.rst
place_13,global placement of synth_6 at density 0.52 with padding,,,,,,,,runs/11_global_route_frozen_rtl.rst
groute_4,global route of the global placement place_10 (three rounds),,,,3465,,,,runs/11_global_route_frozen_rtl.rst
groute_5,global route of place_11 (three rounds),,,,7470,,,,runs/11_global_route_frozen_rtl.rst
cts_3,clock tree of place_10 with port-register delay,-41.0,-0.2515,-42.1,,,30526.8,,runs/12_port_register_balance.rst
groute_10,global route of cts_3 (one round),-49.2,-0.4057,-39.2,16603,,30526.8,,runs/13_first_detailed_route.rst
route_1,detailed routing of groute_10 (first round ended; stopped in the second),,,,,91546,,,runs/13_first_detailed_route.rst
groute_11,global route of cts_3 with M6 kept back 0.05 (one round),,,,7976,,,,runs/13_first_detailed_route.rst
groute_12,global route of cts_3 with M4 0.10 and M6 0.05 (one round),,,,6608,,,,runs/13_first_detailed_route.rst
cts_4,clock tree with the measured SRAM buffer delay,-38.9,-0.1998,-52.8,,,30482.8,,runs/13_first_detailed_route.rst
groute_13,global route of cts_4 with M4 0.10 and M6 0.05 (one round),-38.1,-0.6284,-54.5,6937,,,,runs/13_first_detailed_route.rst
route_2,detailed routing of groute_13 (one round),-182.3,-11.5158,-63.8,,88899,30482.8,,runs/14_routed_layout.rst
signoff_2,whole sign-off run on the final layout of route_2,-182.3,-11.52,-61.7,,88899,,,runs/14_routed_layout.rst
eco_8,repair on the routed database of route_2 (its routing stopped with DRT-1231),-11.8,-0.0393,2.1,,,30831.2,,runs/15_change_stage.rst
eco_route_1,detailed routing of eco_8's repaired database (one round; every net afresh),-155.3,-2.1012,-16.3,,93225,30831.2,,runs/15_change_stage.rst
synth_7,synthesis with one register for each group of equal copies,,,,,,22413,161880,runs/17_merged_registers.rst
place_14,global placement with bank register fences (GPL-0307 after 14 min),,,,,,,,runs/19_routable_floorplan.rst
place_15,detailed placement of synth_6 on the revised floorplan,-0.8,-0.0013,-8.3,,,26614.8,,runs/19_routable_floorplan.rst
place_16,global placement of place_15's scan-swapped database at density 0.50,,,,,,25373.3,,runs/19_routable_floorplan.rst
groute_14,global route of place_15's global placement (five rounds),,,,120,,,,runs/19_routable_floorplan.rst
groute_16,global route of place_16 (stopped with GRT-0229),,,,,,,,runs/19_routable_floorplan.rst
groute_15,global route of place_15's detailed placement (five rounds),,,,14079,,,,runs/19_routable_floorplan.rst
cts_5,clock tree with trunk and spine and one subtree per gate or level buffer (place_10),-13.1,-0.0416,-19.1,,,30126.4,,runs/20_designed_clock_tree.rst
cts_6,clock tree with gate registers split by region (report stopped with STA-0341; no database),,,,,,,,runs/20_designed_clock_tree.rst
cts_7,clock tree with every register one gate or level buffer and one group buffer deep and midway balance,-74.6,-0.3321,-11.4,,,30364.9,,runs/20_designed_clock_tree.rst
groute_17,global route of place_15's stitched database before resize (five rounds),,,,135,,,,runs/21_placement_repair_and_grid.rst
resize_15,resize of place_15's stitched database with scan_en held out of repair,1.1,0.0,-8.3,,,26614.5,,runs/21_placement_repair_and_grid.rst
place_17,detailed placement of the current netlist with the bank channels blocked for the placer,-2.8,-0.0099,-8.4,,,30490.6,,runs/21_placement_repair_and_grid.rst
groute_18,global route of place_17's detailed placement (five rounds),,,,8412,,,,runs/21_placement_repair_and_grid.rst
groute_19,global route of place_17 with the grid of pairs every 8.36 um built on it (five rounds),,,,8938,,,,runs/21_placement_repair_and_grid.rst
cts_8,clock tree of place_15 with scan chains stitched in clock order (stopped in legalization with DPL-0036; no database),,,,,,,,runs/22_scan_ordered_clock_tree.rst
cts_9,clock tree of place_15 as cts_8 with the scan output net renamed (stopped by hand),,,,,,,,runs/22_scan_ordered_clock_tree.rst
cts_10,clock tree of place_15 with every cell in a bank fence joined to it (stopped in legalization with DPL-0017; no database),,,,,,,,runs/22_scan_ordered_clock_tree.rst
cts_11,clock tree of place_15 with only clock cells joined to the bank fences (stopped in legalization with DPL-0017; no database),,,,,,,,runs/22_scan_ordered_clock_tree.rst
synth_8,synthesis of the one-lane horizontal schedule and the merged registers,,,,,,25880,188692,runs/23_current_rtl_placement.rst
place_18,detailed placement of synth_8 with the first round's placement stages (DPL-0036 on 6 cells),,,,,,30494.3,,runs/23_current_rtl_placement.rst
place_19,detailed placement of synth_8 with both floorplan rounds (8 threads),-1.4,-0.0023,-8.2,,,30419.3,,runs/23_current_rtl_placement.rst
groute_20,global route of place_19's detailed placement (five rounds),,,,8138,,,,runs/23_current_rtl_placement.rst
cts_12,clock tree of place_19 with the bank fences removed before legalization (stage run outside make on 6 threads),-45.3,-0.158,-75.2,,,32599.5,,runs/23_current_rtl_placement.rst
rtl_1,rtl check alone on place_17's detailed placement of synth_8 (1 differing 161 unmatched 390 undecided),,,,,,,,runs/23_current_rtl_placement.rst
synth_9,synthesis of the RTL without merged or idle register copies,,,,,,25875.6,188561,runs/24_rtl_check_cleanup.rst
place_20,detailed placement of synth_9 with make place (8 threads),-2.7,-0.0166,-8.4,,,30453.0,,runs/24_rtl_check_cleanup.rst
rtl_2,rtl check alone on synth_9's synthesized database (every compare item passes; 98 of 40406 registers on random runs),,,,,,,,runs/24_rtl_check_cleanup.rst
rtl_3,rtl check alone on place_20's detailed placement (every compare item passes; 182 of 40535 registers on random runs),,,,,,,,runs/24_rtl_check_cleanup.rst
cts_13,clock tree of place_19 legalized before each balance measurement with hold repaired after legalization (pads counted at 16 ps),-41.8,-0.3925,-2.6,,,32947.0,,runs/25_clock_tree_round_3.rst
cts_14,clock tree of place_19 as cts_13 with late gates moved up to three spine steps (stopped by hand in balance),,,,,,,,runs/25_clock_tree_round_3.rst
cts_15,clock tree of place_19 with pads counted at the measured upper quartile (stopped by hand after the chains),,,,,,,,runs/25_clock_tree_round_3.rst
cts_16,clock tree of place_19 with pads by a delay model of pad and repeated wire,-42.9,-0.2203,-38.2,,,32535.5,,runs/25_clock_tree_round_3.rst
cts_17,clock tree of place_19 as cts_16 with pads beside the pin where one spread pad is too much,-48.9,-0.1504,-4.1,,,32485.8,,runs/25_clock_tree_round_3.rst
cts_18,clock tree of place_19 as cts_17 with a second fanout level and BUFx12f SRAM clock buffers,-68.1,-0.1695,1.4,,,32566.2,,runs/25_clock_tree_round_3.rst
cts_19,clock tree of place_19 as cts_18 with the tree builder's characterization slew limited (same subtrees; stopped by hand),,,,,,,,runs/25_clock_tree_round_3.rst
cts_20,clock tree of place_19 as cts_18 with groups of at most 60 registers,-55.7,-0.102,9.4,,,32570.9,,runs/25_clock_tree_round_3.rst
cts_21,clock tree of place_19 as cts_20 with late gates taking a spine leaf only within 50 um,-15.3,-0.0158,9.5,,,32652.9,,runs/25_clock_tree_round_3.rst
cts_22,clock tree of place_19 as cts_21 with repeaters every 50 um below gates and fanout buffers,-44.6,-0.0823,9.8,,,32698.5,,runs/25_clock_tree_round_3.rst
cts_23,clock tree of place_19 as cts_22 with groups split until none spans more than 40 um,-29.3,-0.078,8.7,,,32915.6,,runs/25_clock_tree_round_3.rst
groute_21,global route of place_19 with the SRAM stacks thinned on its database (five rounds),,,,8180,,,,runs/26_line_buffer_channels.rst
place_21,detailed placement of synth_8 with a fifth line-buffer channel and density 0.56 (8 threads),-196.5,-6.663,-9.9,,,30715.6,,runs/26_line_buffer_channels.rst
groute_22,global route of place_21 (five rounds),,,,6222,,,,runs/26_line_buffer_channels.rst
place_22,global placement of synth_9 in the timing mode with bare line-buffer channels (stopped after 43 minutes),,,,,,,,runs/26_line_buffer_channels.rst
place_23,placement of synth_9 with bare line-buffer channels at density 0.56 (stopped in detailed placement; resize -244.7 ps),-244.7,-54.343,,,,30724.6,,runs/26_line_buffer_channels.rst
place_24,detailed placement of synth_9 with bare line-buffer channels at density 0.60 (8 threads),-34.3,-0.0454,-8.3,,,30298.3,,runs/26_line_buffer_channels.rst
groute_24,global route of place_24 (five rounds),,,,70940,,,,runs/26_line_buffer_channels.rst
size_3,size check alone on synth_9 (172260 cells counted),,,,,,,188560,runs/26_line_buffer_channels.rst
early_20,early sign-off on place_20 (placement exceptions constrained sdc pass),,,,,,,,runs/26_line_buffer_channels.rst
check_20,floorplan check on place_20 (every item but utilization passes; 52.3%),,,,,,,,runs/26_line_buffer_channels.rst
groute_25,global route of place_20 (synth_9 with the committed flow; five rounds; 6 threads),,,,7536,,,,runs/26_line_buffer_channels.rst
ir_20,drop estimate of the committed grid on place_20 (VDD 29.0 mV; VSS 28.7 mV),,,,,,,,runs/26_line_buffer_channels.rst
ci_b77eadb,.ci/run on a clean clone of b77eadb (passes in 77 minutes; floorplan check open on utilization),,,,,,,,runs/26_line_buffer_channels.rst
place_25,stopped in the resize stage (line-buffer macros turned; 33 minutes in its first setup round),,,,,,,,runs/27_read_pin_orientation.rst
place_26,detailed placement (line-buffer macros turned; fifth line-buffer channel; gate-sized channels),-2.4,-0.0092,-8.2,,,30483.5,,runs/27_read_pin_orientation.rst
groute_26,global route of place_26 (five rounds; 8 threads),,,,2697,,,,runs/27_read_pin_orientation.rst
place_27,stopped in detailed placement (as place_26 with register-sized channels; resize 28 minutes),,,,,,,,runs/27_read_pin_orientation.rst
cts_24,clock tree of place_26 (skew 29.0 ps SS; 3522 hold cells; turned macros' clock pins at 165 ps slew),-21.0,,8.2,,,,,runs/27_read_pin_orientation.rst
groute_27,stopped in the global-route stage on cts_24 after 64 minutes (6 threads; no overflow figure),,,,,,,,runs/27_read_pin_orientation.rst
place_28,detailed placement (place_26 with the bank fences' inverters; the flow of 0d5c4b0),-2.4,-0.0092,-8.2,,,30480.3,,runs/27_read_pin_orientation.rst
groute_28,global route of place_28 (five rounds; 8 threads),,,,1413,,,,runs/27_read_pin_orientation.rst
early_28,signoff run --early on place_28 (passes),,,,,,,,runs/27_read_pin_orientation.rst
check_21,floorplan check on place_28 (every item but utilization passes; 52.4%),,,,,,,,runs/27_read_pin_orientation.rst
ir_21,drop estimate of the committed grid on place_28 (VDD 45.9 mV; VSS 35.1 mV),,,,,,,,runs/27_read_pin_orientation.rst
place_29,detailed placement (as place_28 with the fifth line-buffer macro facing east; 6 threads),-2.7,-0.0163,-8.3,,,30520.9,,runs/27_read_pin_orientation.rst
groute_29,global route of place_29 (five rounds; 6 threads),,,,3743,,,,runs/27_read_pin_orientation.rst
cts_25,clock tree of place_28 with the flow of 0d5c4b0 (skew 31.9 ps SS; 4021 hold cells; clock check fails at TT on 7 tree pins),-16.4,-0.0165,9.4,,,32998.1,,runs/27_read_pin_orientation.rst
ci_0d5c4b0,.ci/run on a clean clone of 0d5c4b0 (passes in 84 minutes; placement equals place_28; floorplan check open on utilization),,,,,,,,runs/27_read_pin_orientation.rst
cts_26,clock tree of place_28 with pads and repeaters along the wire's path (skew 30.9 ps SS; 4126 hold cells; clock check fails at TT on 8 tree pins up to 65.3 ps),-23.5,-0.0435,9.5,,,,,runs/27_read_pin_orientation.rst
cts_27,clock tree of place_28 with wide gates as ICGx8DC and the SRAM lead set at FF and scan port wires buffered (skew 43.9 ps SS; 4402 hold cells; balance target rose 10 ps a round; clock check passes with 42.8 ps at the worst tree pin at TT),-0.4,-0.0005,9.4,,,33221.0,,runs/28_gate_drive_and_sram_lead.rst
cts_28,clock tree of place_28 as cts_27 with a BUFx4f pad in front of each padded wide gate (skew 35.4 ps SS; 3539 hold cells; clock check passes with 44.5 ps at the worst tree pin at TT),0.2,0,9.6,,,33058.2,,runs/28_gate_drive_and_sram_lead.rst
cts_29,clock tree of place_28 as cts_28 with groups balanced on the mean of their slow and fast arrivals (skew 40.9 ps SS; 3612 hold cells; SRAM lead 41 to 44 ps at FF on eight macros; not kept),0.6,0,9.4,,,33059.4,,runs/28_gate_drive_and_sram_lead.rst
groute_30,stopped in the global-route stage on cts_25 after 100 minutes (8 threads; no overflow figure),,,,,,,,runs/27_read_pin_orientation.rst
groute_31,stopped in the global-route stage on cts_26 after 3 h 15 min (20 rounds in 98 minutes then a non-default rule taken off one clock net and 20 more rounds; 4 threads),,,,,,,,runs/29_channel_stacks.rst
groute_32,global route of place_28 with the east channel columns feeding every second rail and one SRAM stripe pair in four stacked (five rounds; 8 threads),,,,1048,,,,runs/29_channel_stacks.rst
ir_22,drop estimate at the default activity on the grid of groute_32 (VDD 71.1 mV; VSS 73.2 mV),,,,,,,,runs/29_channel_stacks.rst
groute_33,global route of place_28 as groute_32 with rails within 15 um of either tier fed at every column (five rounds),,,,1096,,,,runs/29_channel_stacks.rst
ir_23,drop estimate at the default activity on the grid of groute_33 (VDD 70.8 mV; VSS 73.2 mV),,,,,,,,runs/29_channel_stacks.rst
groute_34,global route of place_28 as groute_33 thinned only under the last two macros of each tier (five rounds),,,,1182,,,,runs/29_channel_stacks.rst
ir_24,drop estimate at the default activity on the grid of groute_34 (VDD 58.7 mV; VSS 39.5 mV),,,,,,,,runs/29_channel_stacks.rst
groute_36,global route of the grid of groute_32 with -use_cugr (five rounds; 101283 units of wire overflow in its own count; not pursued),,,,,,,,runs/29_channel_stacks.rst
ir_25,drop estimate at the default activity with the committed grid built again on place_28 (VDD 45.9 mV; VSS 35.1 mV),,,,,,,,runs/29_channel_stacks.rst
ir_26,drop estimate at the default activity with half pairs at the die edges and narrow close pairs (VDD 44.9 mV; VSS 35.1 mV),,,,,,,,runs/29_channel_stacks.rst
ir_27,drop estimate at the default activity as ir_26 with stack columns at the channel mouths (VDD 27.9 mV; VSS 25.4 mV),,,,,,,,runs/29_channel_stacks.rst
ir_28,drop estimate at 0.25 per cycle with the committed grid on cts_26 (VDD 9.98 mV; VSS 9.36 mV),,,,,,,,runs/29_channel_stacks.rst
ir_29,drop estimate at 0.25 per cycle with the grid of ir_26 on cts_26 (VDD 9.98 mV; VSS 9.36 mV),,,,,,,,runs/29_channel_stacks.rst
ir_30,drop estimate at 0.25 per cycle with the grid of ir_27 on cts_26 (VDD 8.25 mV; VSS 9.35 mV),,,,,,,,runs/29_channel_stacks.rst
ir_31,drop estimate at the default activity on the final layout of route_2 (VDD 201.8 mV; VSS 96.9 mV; signoff_2 19.8 and 24.3 mV),,,,,,,,runs/29_channel_stacks.rst
ir_32,drop estimate at 0.25 per cycle on the final layout of route_2 (VDD 25.2 mV; VSS 25.4 mV),,,,,,,,runs/29_channel_stacks.rst
ir_33,drop estimate at 0.25 per cycle with the grid of ad3adfd built on cts_26 (VDD 17.2 mV; VSS 16.4 mV),,,,,,,,runs/29_channel_stacks.rst
place_30,detailed placement with the flow of ad3adfd (8 threads; 51 minutes; 4.0 GB),-3.1,-0.0210,-8.4,,,30472.5,,runs/29_channel_stacks.rst
groute_35,global route of place_30 (five rounds; 8 threads),,,,1538,,,,runs/29_channel_stacks.rst
ir_34,drop estimate at 0.25 per cycle on place_30 without a clock tree (VDD 166.2 mV; clock net unbuffered),,,,,,,,runs/29_channel_stacks.rst
check_22,floorplan check on place_30 (every item but utilization passes; 52.3%),,,,,,,,runs/29_channel_stacks.rst
early_29,signoff run --early on place_30 (passes),,,,,,,,runs/29_channel_stacks.rst
cts_30,clock tree of place_30 with the flow of 83a0d54 (skew 44.0 ps SS; 3698 hold cells; clock check passes at every corner and mode; 8 threads; 56 minutes; 5.0 GB),-0.3,-0.0004,9.1,,,33064.0,,runs/29_channel_stacks.rst
ir_35,drop estimate at 0.25 per cycle on cts_30 (VDD 17.2 mV; VSS 20.0 mV),,,,,,,,runs/29_channel_stacks.rst
ci_83a0d54,.ci/run on a clean clone of 83a0d54 (passes in 91 minutes beside other runs; placement equals place_30; floorplan check open on utilization),,,,,,,,runs/29_channel_stacks.rst
groute_37,global route of place_30 (20 rounds; 4 threads; 1 h 41 min; more overflow than five rounds),,,,2036,,,,runs/29_channel_stacks.rst
synth_10,synthesis with the line buffer's read select per pin channel,,,,,,25881.9,188546,runs/30_read_select_and_routability.rst
place_31,detailed placement of synth_10 with the flow of d7cbda0 (8 threads; 87 minutes),-515.1,-6.9607,,,,30950.4,,runs/30_read_select_and_routability.rst
groute_38,global route of place_31 (five rounds),,,,48698,,,,runs/30_read_select_and_routability.rst
place_32,as place_31 on 4 threads (64 minutes),-137.5,-5.9735,,,,30796.7,,runs/30_read_select_and_routability.rst
groute_39,global route of place_32 (five rounds),,,,159,,,,runs/30_read_select_and_routability.rst
place_33,as place_32 with the fifth line-buffer macro of each tier facing east,-143.0,-0.6939,,,,30935.2,,runs/30_read_select_and_routability.rst
groute_40,global route of place_33 (five rounds),,,,16019,,,,runs/30_read_select_and_routability.rst
place_34,as place_32 with the routability rounds on the global router at the routing stage's adjustments (4 threads; 32 minutes),-1.5,-0.0017,-8.3,,,30652.1,,runs/30_read_select_and_routability.rst
groute_41,global route of place_34 (five rounds),,,,95,,,,runs/30_read_select_and_routability.rst
place_35,as place_32 with the placer's timing mode (stopped in global placement),,,,,,,,runs/30_read_select_and_routability.rst
cts_31,clock tree of place_30 without the builder's non-default rule (4 threads; 40 minutes; 5.0 GB; figures of cts_30),-0.3,-0.0004,9.1,,,,,runs/30_read_select_and_routability.rst
groute_42,global route of cts_31 (five rounds),,,,1144,,,,runs/30_read_select_and_routability.rst
groute_43,global-route stage on cts_31 (20 rounds; ends with overflow after 58 minutes; 6.3 GB),,,,2364,,,,runs/30_read_select_and_routability.rst
size_4,signoff run --only size on synth_10 (172267 counted; passes),,,,,,,188546,runs/30_read_select_and_routability.rst
place_36,detailed placement with the flow of 8c53e88 (8 threads; 36 minutes from the floorplan; database byte-identical to place_34),-1.5,-0.0017,-8.3,,,30652.1,,runs/30_read_select_and_routability.rst
groute_45,global route of place_36 (five rounds; 8 threads),,,,95,,,,runs/30_read_select_and_routability.rst
ci_8c53e88,.ci/run on a clean clone of 8c53e88 (passes in 61 minutes beside other runs; placement equals place_36; floorplan check open on utilization),,,,,,,,runs/30_read_select_and_routability.rst
early_30,signoff run --early on the placement of ci_8c53e88 (passes),,,,,,,,runs/30_read_select_and_routability.rst
check_23,floorplan check on the placement of ci_8c53e88 (every item but utilization passes; 52.7%),,,,,,,,runs/30_read_select_and_routability.rst
cts_32,clock tree of place_34 with the flow of 8c53e88 (skew 37.9 ps SS; 3027 hold cells; clock check passes at every corner and mode; 4 threads; 40 minutes; 4.9 GB),0.3,0.0000,9.1,,,33097.4,,runs/30_read_select_and_routability.rst
ir_36,drop estimate at 0.25 per cycle on cts_32 (VDD 15.7 mV; VSS 19.3 mV),,,,,,,,runs/30_read_select_and_routability.rst
groute_46,global-route stage on cts_32 (ends without overflow after 13 rounds; 20 minutes; 6.8 GB; 4 threads),-169.9,-4.9546,-12.1,0,,,,runs/30_read_select_and_routability.rst
rtl_4,rtl check alone with place_36 standing in for the final layout (every compare item passes; 188 of 40537 registers on random runs; 16 minutes),,,,,,,,runs/30_read_select_and_routability.rst
groute_47,global-route stage with repair on cts_32 (no overflow after 13 rounds; 1045 buffers for 595 slew violations; 53 minutes; 7.3 GB; 4 threads),0.1,0.0000,-12.1,0,,33297.0,,runs/30_read_select_and_routability.rst
route_3,detailed routing of groute_46 (8 threads; round 0 92902 and round 1 17701 violations; 43 minutes a round; 26.5 GB; still routing when recorded),,,,,17701,,,runs/30_read_select_and_routability.rst
ci_653cd6c,.ci/run on a clean clone of 653cd6c (passes in 61 minutes beside detailed routing; placement database equals place_36; floorplan check open on utilization),,,,,,,,runs/30_read_select_and_routability.rst
bench_s16,signoff run --only lock design bench coverage mutants on the repaired RTL 39c86f6 (15 of 15 bench items; mutants 30 of 30 and 17 of 20 in control; 10 minutes),,,,,,,,runs/31_repairs_and_slow_corner.rst
synth_11,synthesis of synth_10's RTL with the SRAM check derates (equal to synth_10),,,,,,25881.9,188546,runs/31_repairs_and_slow_corner.rst
place_37,detailed placement of synth_11 (8 threads; equal to place_36),-1.5,-0.0017,-8.3,,,30652.1,,runs/31_repairs_and_slow_corner.rst
cts_33,clock tree of place_37 (8 threads; equal to cts_32; 3027 hold cells),0.3,0.0000,9.1,,,33097.4,,runs/31_repairs_and_slow_corner.rst
ir_37,drop estimate at 0.63 V on cts_33 (VDD 17.4 mV; VSS 21.4 mV),,,,,,,,runs/31_repairs_and_slow_corner.rst
ir_38,drop estimate at 0.63 V on cts_33 with the grid drawn again and every east-channel rail fed (VDD 14.9 mV; VSS 14.8 mV),,,,,,,,runs/31_repairs_and_slow_corner.rst
ir_39,drop estimate at 0.63 V on cts_33 with the grid drawn again and M8 rails 6 apart (VDD 17.7 mV; VSS not run),,,,,,,,runs/31_repairs_and_slow_corner.rst
synth_12,synthesis of the repaired RTL 39c86f6 (40465 registers),,,,,,25899.9,188631,runs/31_repairs_and_slow_corner.rst
size_5,signoff run --only size on synth_12 (172372 cells counted; passes),,,,,,,,runs/31_repairs_and_slow_corner.rst
place_38,detailed placement of synth_12 on the grid of 39c86f6 (8 threads),-46.7,-1.7501,-11.4,,,30715.9,,runs/31_repairs_and_slow_corner.rst
place_39,detailed placement of synth_12 with the flow of 651c142 (every east-channel rail fed; 8 threads; 94 minutes from the floorplan beside other runs),-25.8,-0.8814,-9.7,,,30575.0,,runs/31_repairs_and_slow_corner.rst
cts_35,clock tree of place_39 (8 threads; 37 minutes; 3242 hold cells),-79.5,-3.2124,9.7,,,33118.3,,runs/31_repairs_and_slow_corner.rst
ir_40,drop estimate at 0.63 V on cts_35 (VDD 14.8 mV; VSS 14.9 mV),,,,,,,,runs/31_repairs_and_slow_corner.rst
clocks_1,clock check on cts_35 in the placement estimate (passes at SS TT and FF in both modes; skew 40.4 ps SS; tree slew 55.9 ps TT),,,,,,,,runs/31_repairs_and_slow_corner.rst
ci_651c142,.ci/run on a clean clone of 651c142 (passes in 120 minutes beside clock-tree and global-route runs; placement database equals place_39; floorplan check open on utilization),,,,,,,,runs/31_repairs_and_slow_corner.rst
early_31,signoff run --early on the placement of ci_651c142 (placement exceptions constrained and sdc pass),,,,,,,,runs/31_repairs_and_slow_corner.rst
check_24,floorplan check on the placement of ci_651c142 (every item but utilization at 52.5%),,,,,,,,runs/31_repairs_and_slow_corner.rst
groute_48,global-route stage on cts_35 (no overflow after 20 rounds; 33 minutes; 8 threads; repair still running when recorded),,,,0,,,,runs/31_repairs_and_slow_corner.rst
groute_49,global-route stage with repair on cts_35 (no overflow after 20 rounds in 24.5 minutes; 1363 buffers for 757 slew and 6 capacitance violations; 69 minutes in all; 8 threads),-141.4,-5.3864,-12.7,0,,33403.5,,runs/32_registered_copy_count.rst
cts_36,clock-tree stage on place_39 with -skip_buffer_removal on its setup repair (not kept; 8 threads),-81.9,,9.7,,,33119.4,,runs/32_registered_copy_count.rst
rtl_5,rtl check alone with place_39 standing in for the final layout (7 of 7 items pass; 184 of 125865 compare points on 20000 random cycles; 10 minutes on 4 jobs),,,,,,,,runs/32_registered_copy_count.rst
bench_s17,bench coverage and mutants of the RTL with the registered copy count (every item passes; mutants 30 of 30 and control 18 of 20),,,,,,,,runs/32_registered_copy_count.rst
rates_2,240 rate runs at widths 64 and 128 on the RTL with the registered copy count (same table as on a59e7ee),,,,,,,,runs/32_registered_copy_count.rst
synth_13,synthesis of the RTL with the registered copy count,,,,,,25992.8,189278,runs/32_registered_copy_count.rst
size_6,signoff run --only size on synth_13 (173017 cells counted; passes),,,,,,,,runs/32_registered_copy_count.rst
place_40,detailed placement of synth_13 with make place (27 minutes from synthesis; 8 threads),0.1,0.0000,-8.3,,,30708.3,,runs/32_registered_copy_count.rst
early_32,signoff run --early on place_40 (placement exceptions constrained and sdc pass),,,,,,,,runs/32_registered_copy_count.rst
check_25,floorplan check on place_40 (every item but utilization at 52.8%),,,,,,,,runs/32_registered_copy_count.rst
rtl_6,rtl check alone with place_40 standing in for the final layout (7 of 7 items pass; 191 of 125878 compare points on 20000 random cycles; 14 minutes on 4 jobs),,,,,,,,runs/32_registered_copy_count.rst
cts_37,clock-tree stage on place_40 (3842 hold cells; 27 minutes; 8 threads),0.5,0.0000,9.3,,,33332.9,,runs/32_registered_copy_count.rst
clocks_2,clock check on cts_37 in the placement estimate (passes at SS TT and FF in both modes; skew 42.9 ps SS; tree slew 51.3 ps TT),,,,,,,,runs/32_registered_copy_count.rst
ir_41,drop estimate at 0.63 V on cts_37 (VDD 14.8 mV; VSS 14.9 mV),,,,,,,,runs/32_registered_copy_count.rst
groute_50,global-route stage on cts_37 (no overflow after 20 rounds in 19.8 minutes; 3.04 m of wire; 8 threads; repair still running when recorded),,,,0,,,,runs/32_registered_copy_count.rst
rates_3,the 44 measurement pictures of design specification section 5 at widths 64 to 320 on 98c2d00 at one and two chroma lanes (same figures as the table before),,,,,,,,runs/33_routed_current_rtl.rst
rates_4,the five content profiles at widths 72 80 88 96 and 192 in both formats with three seeds at one and two chroma lanes on 98c2d00 (300 runs; all pass),,,,,,,,runs/33_routed_current_rtl.rst
groute_51,global-route stage with repair on cts_37 (no overflow after 20 rounds; 833 slew and 4 capacitance violations repaired with 1510 buffers; 58 minutes; 8 threads; hold from detoured clock nets),-1.1,-0.0021,-63.3,0,,33632.4,,runs/33_routed_current_rtl.rst
groute_52,global route of the clock nets alone on cts_37 with the signal nets held out (experiment; 4 threads; 3 clock nets over 30 um out of their way; none over the mean arrival by 50 ps),,,,,,,,runs/33_routed_current_rtl.rst
route_4,detailed routing of groute_51 (39 rounds; 3 h 11 min; 8 threads; 26.7 GB peak; extracted timing),-101.3,-12.1386,-59.3,,686,33632.4,,runs/33_routed_current_rtl.rst
groute_53,second global route of groute_51's repaired database with the same settings and an incremental reroute of its detoured clock nets (experiment; 4 threads; 20 clock nets over 30 um; latest arrival 660.2 ps at SS),-162.7,,-27.0,,,,,runs/33_routed_current_rtl.rst
final_4,final stage and stream on route_4's database (4.5 minutes),,,,,,,,runs/33_routed_current_rtl.rst
clockroute_1,clock nets routed alone (global and detailed) on cts_37 before the signal nets (experiment; 6 threads; 53 clock router violations; register clock arrivals 461.1 to 612.1 ps at SS with none over the mean by 50 ps; signal global route around them without overflow after 19 extra rounds),,,,0,53,,,runs/33_routed_current_rtl.rst
so_route4_phys,signoff run --only routing and lvs on final_4 (2 jobs; lvs 1 short u_xbar/_08799_ to u_xbar/_08863_ in 382 s; routing check not ended at landing),,,,,,,,runs/33_routed_current_rtl.rst
so_route4_timing,signoff run --only parasitics slack clocks and electrical on final_4 (4 jobs; setup -101.3 ps at SS; hold -49.1 -54.0 -59.3 ps at SS TT FF; 33518 pins over slew at SS on the unrepaired scan-enable trunk; 8 ports without buffer; clocks check not ended at landing),-101.3,-12.13,-59.3,,,,,runs/33_routed_current_rtl.rst
groute_54,global-route stage with the clock routed first on cts_37 (8 threads; clock part as clockroute_1: 53 clock router violations and register clock arrivals 461.1 to 612.1 ps at SS; ended by the machine's shutdown in the signal global route),,,,,53,,,runs/34_clock_first_global_route.rst
eco_9,change-stage repair with port buffers and the neighbour rule on a copy of route_4 (experiment; 4 threads; 8 ports buffered; setup -17.7 ps and hold +5.0 ps after repair; 2019 clock nets left without wires),-17.7,-0.350,5.0,,,34041.9,,runs/34_clock_first_global_route.rst
eco_10,as eco_9 with the clock nets beside changed cells keeping their wires (experiment; ended by the machine's shutdown),,,,,,,,runs/34_clock_first_global_route.rst
place_41,make global-route from synthesis on a new machine to detailed placement (place_40's figures; 8 threads),0.1,0.0000,-8.3,,,30708.3,,runs/34_clock_first_global_route.rst
cts_38,clock-tree stage on place_41 (cts_37's figures; 3842 hold cells; 8 threads),0.5,0.0000,9.3,,,33332.9,,runs/34_clock_first_global_route.rst
ci_1b0bc53,.ci/run in a clean clone of 1b0bc53 with an empty HOME (passed in 43 minutes; placement byte-identical to place_41),,,,,,,,runs/34_clock_first_global_route.rst
groute_55,global-route stage with the clock routed first on cts_38 (stopped in the repair with RSZ-3006 at a dont-touch register pin; no output),,,,0,53,,,runs/34_clock_first_global_route.rst
groute_56,global-route stage with the clock routed first on cts_38 (no overflow; 1509 buffers for slew and capacitance; 253 clock nets lost their wires in the repair; 2 h 7 min; 8 threads),-8.6,-0.0086,-28.4,0,53,33635.6,,runs/34_clock_first_global_route.rst
route_5,routing stage on groute_56 (10 threads; failed with DRT-0206 on the kept clock net clock_pad_487_net at the end of its first round after 45 minutes),,,,,,,,runs/34_clock_first_global_route.rst
place_42,make cts from synthesis on a new machine to detailed placement (place_41's figures; 8 threads),0.1,0.0000,-8.3,,,30708.3,,runs/35_repair_stage_of_its_own.rst
cts_39,clock-tree stage on place_42 (cts_38's figures; 3842 hold cells; 8 threads),0.5,0.0000,9.3,,,33332.9,,runs/35_repair_stage_of_its_own.rst
ci_a5c000f,.ci/run in a clean clone of a5c000f with an empty HOME (passed in 36 min 30 s),,,,,,,,runs/35_repair_stage_of_its_own.rst
groute_57,global-route stage of a5c000f on cts_39 (clock part as groute_56: 53 clock router violations and arrivals 461.1 to 612.1 ps at SS; signal nets without overflow; segmentation fault in the detailed router's pin-access update at the first incremental route of the repair; 8 threads),,,,0,53,,,runs/35_repair_stage_of_its_own.rst
groute_58,repair stage of eb3e230 in its own process on groute_57's database before the repair (1634 buffers for slew and capacitance; 11055 clock nets' detailed wires removed; 17 minutes; 8 threads),-12.3,-0.0203,-31.5,0,,33658.8,,runs/35_repair_stage_of_its_own.rst
ci_eb3e230,.ci/run in a clean clone of eb3e230 with an empty HOME (passed in 47 min 41 s),,,,,,,,runs/35_repair_stage_of_its_own.rst
route_6,routing stage on groute_58 (39 rounds; 3 h 17 min; 12 threads; 29.8 GB peak; 505 router violations mostly on clock spines; extracted timing),-95.4,-2.8292,-21.2,,505,33658.8,,runs/35_repair_stage_of_its_own.rst
clocks_3,check_clocks.tcl on route_6 with its extracted parasitics at SS in functional mode (fails: flip-flop clock arrivals 576.6 to 686.7 ps; skew 110.2 ps; port registers up to 50.3 ps from the mean),,,,,,,,runs/35_repair_stage_of_its_own.rst
eco_11,change-stage repair on route_6 (8 ports buffered; 1207 buffers for slew; 417 hold buffers; 9.7 minutes; 12 threads),5.6,0.0000,5.0,,,33949.5,,runs/35_repair_stage_of_its_own.rst
eco_route_2,change-stage routing on eco_11 (failed in its first round with DRT-1231 at the scan input of u_xbar/gen_bank[6].bank_request_data[87]),,,,,,,,runs/35_repair_stage_of_its_own.rst
rates_5,make rates: port rates of the one- and two-lane builds on the same 48 pictures at widths 64 to 88 in both formats (96 runs; all pass against the model; 7 min 35 s),,,,,,,,runs/35_repair_stage_of_its_own.rst
ci_e3632ca,.ci/run in a clean clone of e3632ca with an empty HOME (passed in 42 min 57 s),,,,,,,,runs/35_repair_stage_of_its_own.rst
eco_route_3,change-stage routing of 1f7ea85 on eco_11 (9532 nets at risk of DRT-1231 and 21 clock trunk and spine nets routed again; three attempts in 3 h 15 min; the first two stopped with DRT-1231 in round 2; last attempt 39 rounds in 1 h 34 min; 12 threads; peak 29.2 GB),-172.0,-3.60,1.4,,1,33949.5,,runs/36_change_stage_routing.rst
final_5,make gds on eco_route_3 (stopped in check_placement: 55 cells overlapping since the repair stage; DPL-0033),,,,,,,,runs/36_change_stage_routing.rst
clocks_4,check_clocks.tcl on eco_route_3 with its extracted parasitics at SS in functional mode (fails: register clock arrivals 585.4 to 678.8 ps; skew 93.4 ps; port registers -43.1 to +37.6 ps from the mean),,,,,,,,runs/36_change_stage_routing.rst
eco_12,change-stage repair with the overlap legalization on route_6 (83 overlapping cells legalized; check_placement passes on its output; 12 threads; not routed),5.6,0.0000,5.0,,,33949.5,,runs/36_change_stage_routing.rst
ci_1f7ea85,.ci/run in a clean clone of 1f7ea85 with an empty HOME (passed in 44 min 25 s beside eco_12 and clocks_4),,,,,,,,runs/36_change_stage_routing.rst
eco_13,make eco of 4b0e075 on route_6 (83 overlapping cells legalized; 11315 nets at risk routed again; no DRT-1231 stop in rounds 0 to 5; 139 violations after round 5; ended unfinished),,,,,,,,runs/36_change_stage_routing.rst
place_43,make place from synthesis on a new machine (8 threads; 27 min; place_42's figures),0.1,0.0000,-8.3,,,30708.3,,runs/37_flow_rebuilt_to_routing.rst
cts_40,clock-tree stage of f98cdc7 on place_43 (trunk and spines at double spacing and layer width; 4624 hold cells; 3052 pad buffers),-1.3,-0.0015,3.0,,,33426.0,,runs/37_flow_rebuilt_to_routing.rst
ci_b8ad675,.ci/run in a clean clone of b8ad675 with an empty HOME (passed in 46 min 27 s; detailed placement byte-identical to place_43),,,,,,,,runs/37_flow_rebuilt_to_routing.rst
groute_59,global-route stage on cts_40 (clock routed in detail with 0 violations; signal nets without overflow; 2859107 um),,,,0,0,,,runs/37_flow_rebuilt_to_routing.rst
clkest_1,tree-stage estimate of clock arrivals against groute_59's extracted clock wires at SS (extracted earlier by 71.9 to 117.5 ps; mean 92.5 ps),,,,,,,,runs/37_flow_rebuilt_to_routing.rst
groute_60,repair stage on groute_59 (322 resized clock-net cells freed; check_placement passes; 11221 clock nets' wires removed),-13.5,-0.1027,-24.8,,,33735.8,,runs/37_flow_rebuilt_to_routing.rst
vt_1,threshold-swap rounds on place_43 with the placement estimate and a 40 ps margin (633 cells swapped; none taken back; SLVT 23.7% to 23.9%),26.3,,,,,,,runs/37_flow_rebuilt_to_routing.rst
route_7,routing stage on groute_60 (14 threads; ended unfinished with the working session),,,,,,,,runs/37_flow_rebuilt_to_routing.rst
place_44,make place from synthesis on a new machine (8 threads; 42 min; byte-identical to place_43),0.1,0.0000,-8.3,,,30708.3,,runs/38_repair_before_routing.rst
cts_41,tree stage on place_44 (8 threads; 44 min; cts_40's figures),-1.3,-0.0015,3.0,,,33426.0,,runs/38_repair_before_routing.rst
groute_61,global-route stage on cts_41 (8 threads; 76 min; clock routed in detail with 0 violations; signal nets without overflow; 2859107 um),,,,0,0,,,runs/38_repair_before_routing.rst
groute_62,repair stage of 8565c04 on groute_61 (8 ports buffered; 569 slew buffers in 272 nets with scan_en's case lifted; 291 delay cells for 950 hold endpoints; 36 min),-13.5,-0.1162,5.1,,,34012.9,,runs/38_repair_before_routing.rst
vtmix_1,core cells by threshold flavour in groute_62's database (214024 cells: L 29.3% R 48.9% SL 21.8%),,,,,,,,runs/38_repair_before_routing.rst
ci_31c2a7d,.ci/run in a clean clone of 31c2a7d with an empty HOME (passed in 76 min 44 s beside route_8; detailed placement byte-identical to place_44),,,,,,,,runs/38_repair_before_routing.rst
route_8,routing stage on groute_62 (14 threads; rounds 0 and 1 left 125024 and 29128 violations in 48 and 49 min; peak 28.5 GB; ended unfinished in round 2 with the working session),,,,,,,,runs/38_repair_before_routing.rst
place_45,make gds from synthesis on a new machine (8 threads; 25 min to detailed placement; byte-identical to place_44),0.1,0.0000,-8.3,,,30708.3,,runs/39_outline_goal_and_views.rst
so_outline_1,signoff --only bench placement goals with place_45 as the layout (goals open on die_aspect alone: no figure width_um; die_width_um 411.264 and die_height_um 257.040),,,,,,,,runs/39_outline_goal_and_views.rst
check_26,floorplan check of 0665c52 on place_45 (outline 1.6000 against 1.5995 to 1.6005; utilization 52.8% open),,,,,,,,runs/39_outline_goal_and_views.rst
goal_probe_1,signoff --only placement goals on a one-cell database of the outline (die_aspect fails with and without a configuration goal that computes width_um),,,,,,,,runs/39_outline_goal_and_views.rst
outline_bad_1,outline item of 0665c52 on a one-cell database 258.000 um tall (FAIL at 1.5940) and with limits lacking the goal or its min (the check stops),,,,,,,,runs/39_outline_goal_and_views.rst
ci_0c57ad4,.ci/run in a clean clone of 0c57ad4 with an empty HOME (passed in 44 min 44 s beside make gds; outline item passes at 1.6000; detailed placement byte-identical to place_45),,,,,,,,runs/39_outline_goal_and_views.rst
cts_42,tree stage on place_45 within make gds (8 threads; 24 min; cts_41's figures),-1.3,-0.0015,3.0,,,33426.0,,runs/39_outline_goal_and_views.rst
groute_63,global-route stage on cts_42 within make gds (8 threads; 38 min; 0 clock violations; no overflow; 2859107 um as groute_61),,,,0,0,,,runs/39_outline_goal_and_views.rst
groute_64,repair stage on groute_63 within make gds (8 threads; 22 min; groute_62's figures),-13.5,-0.1162,5.1,,,34012.9,,runs/39_outline_goal_and_views.rst
route_9,routing stage on groute_64 within make gds (14 threads; round 0 left 125024 violations in about 48 min as route_8; ended in round 1 since it could not finish before the results had to land),,,,,,,,runs/39_outline_goal_and_views.rst
so_outline_2,signoff --only bench placement goals with place_45 as the layout and the corrected limits (goals 8 of 8; die_aspect 1.6; placement 4 of 4),,,,,,,,runs/40_mended_layout.rst
route_10,routing stage on groute_64 within make gds (14 threads; about 1 h 36 min with extraction; 0 router violations after 20 rounds; peak 28.4 GB),-88.8,-3.9217,-4.4,,0,34012.9,,runs/40_mended_layout.rst
vt_2,threshold swaps on route_10 within make gds (14 threads; 6 min; 824 cells one flavour faster; SLVT 22.1%),-47.2,-0.3034,-4.4,,,,,runs/40_mended_layout.rst
final_6,final stage and stream on vt_2 within make gds (860212 fillers; both supplies connected),,,,,,,,runs/40_mended_layout.rst
views_1,make views on final_6 (16 min 23 s; LEF and SS and FF models committed under views/),,,,,,,,runs/40_mended_layout.rst
own_6,make own-checks on final_6 with signoff_3's parasitics (four-state scan-flush and check_bank_paths pass; check_layout fails on utilization 58.4%; bank routes 53 over 300 um; check_clocks fails at SS on 98.6 ps of spread and at TT on tree slew),,,,,,,,runs/40_mended_layout.rst
ci_3eb0b98,.ci/run in a clean clone of 3eb0b98 with an empty HOME (passed in 57 min 53 s beside make views and signoff_3; placement byte-identical to place_45),,,,,,,,runs/40_mended_layout.rst
signoff_3,whole sign-off run on final_6 (8 jobs; 2 h 29 min; SIGNOFF FAIL only on the stale pending rows of ir and clocks; drc slack and electrical open; lvs rtl routing and goals pass),-47.2,-0.260,-6.5,,,33599.4,,runs/40_mended_layout.rst
ci_2e0352d,.ci/run in a clean clone of 2e0352d with an empty HOME (passed in 43 min 20 s; floorplan check open on utilization alone; placement byte-identical to place_45),,,,,,,,runs/40_mended_layout.rst

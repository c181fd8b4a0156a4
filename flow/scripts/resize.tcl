# ---------------------------------------------------------------------------
# resize.tcl : electrical and setup repair on the global placement
# ---------------------------------------------------------------------------

source $::env(FLOW_ROOT)/flow/scripts/common.tcl

open_stage $::env(FLOW_INPUT)
read_constraints $::env(FLOW_SDC)

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Synthesis gives one tie cell to all constant inputs
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H

# scan_en reaches every scan flip-flop, and each flip-flop that repair
# resized made the estimator rebuild that net's Steiner tree of 35,000 pins
# on one thread (33 minutes of the first pass). The net is constant in this
# mode and gets its own tree in the clock-tree stage, so both repairs skip
# it as a special net that nothing may touch.
set scan_net [[ord::get_db_block] findNet scan_en]
$scan_net setSpecial
set_dont_touch [get_nets scan_en]

estimate_parasitics -placement
repair_design

# Setup repair with ideal clocks; hold waits for the clock tree
estimate_parasitics -placement
repair_timing -setup -repair_tns 20

unset_dont_touch [get_nets scan_en]
$scan_net clearSpecial

estimate_parasitics -placement
report_stage resize

write_db $::env(FLOW_OUTPUT)

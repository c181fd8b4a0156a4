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

estimate_parasitics -placement
repair_design

# Setup repair with ideal clocks; hold waits for the clock tree
estimate_parasitics -placement
repair_timing -setup -repair_tns 20

estimate_parasitics -placement
report_stage resize

write_db $::env(FLOW_OUTPUT)

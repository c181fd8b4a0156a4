# ---------------------------------------------------------------------------
# place_global.tcl : timing and routability driven global placement
# ---------------------------------------------------------------------------

source $::env(FLOW_ROOT)/flow/scripts/common.tcl

open_stage $::env(FLOW_INPUT)
read_constraints $::env(FLOW_SDC)

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# The scan inputs are open until stitching, which follows the placement
global_placement \
  -density $place_density \
  -timing_driven \
  -routability_driven

estimate_parasitics -placement
report_stage place_global

write_db $::env(FLOW_OUTPUT)

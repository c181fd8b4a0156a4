# ---------------------------------------------------------------------------
# place_global.tcl : timing and routability driven global placement
# ---------------------------------------------------------------------------

source $::env(FLOW_ROOT)/flow/scripts/common.tcl

open_stage $::env(FLOW_INPUT)
read_constraints $::env(FLOW_SDC)

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# The scan inputs are open until stitching, which follows the placement.
# The placer runs without its timing mode: at 180,000 cells its resizer,
# kept or virtual, ran one thread for over 20 minutes in rebuffering before
# its first net weights. The resize stage repairs timing afterwards.
global_placement \
  -density $place_density \
  -routability_driven

estimate_parasitics -placement
report_stage place_global

write_db $::env(FLOW_OUTPUT)

# ---------------------------------------------------------------------------
# place_global.tcl : timing and routability driven global placement
# ---------------------------------------------------------------------------

source $::env(FLOW_ROOT)/flow/scripts/common.tcl

open_stage $::env(FLOW_INPUT)
read_constraints $::env(FLOW_SDC)

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# The scan inputs are open until stitching, which follows the placement.
# Resizing inside the placer stays virtual and only weights the nets: kept,
# its repair ran one thread for over 20 minutes at 180,000 cells without
# finishing a pass. The resize stage repairs afterwards.
global_placement \
  -density $place_density \
  -timing_driven \
  -keep_resize_below_overflow 0 \
  -routability_driven

estimate_parasitics -placement
report_stage place_global

write_db $::env(FLOW_OUTPUT)

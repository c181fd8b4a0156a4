# ---------------------------------------------------------------------------
# global_route.tcl : global routing, parasitics and timing after it
# ---------------------------------------------------------------------------

source $::env(FLOW_ROOT)/flow/scripts/common.tcl

open_stage_corners $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Capacity kept back on each layer for the detailed router's vias and pins
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Detailed routing starts only from a global route without overflow. Where
# overflow is left after the rounds, the stage fails, and the congested
# routes are kept beside the output for the congestion map.
# The rounds are printed as they end: without -verbose the stage printed
# nothing for over an hour on cts_24 and cts_25 (groute_27, groute_30).
if {[catch {global_route -verbose -congestion_iterations $route_congestion_iterations \
              -congestion_report_file $::env(FLOW_REPORTS)/global_route_congestion.rpt} message]} {
  global_route -allow_congestion -congestion_iterations 0
  write_db $::env(FLOW_OUTPUT).congested
  error "global route left overflow: $message"
}

# ===========================================================================
# Repair on the routes
# ===========================================================================

# The tree stage times wires by placement, and on groute_46 a clock gate's
# enable net reached it at 628 ps of slew over its route (-169.9 ps of
# setup). Slew and setup are repaired here on the routes' parasitics, and
# the moved and added cells are routed again. Hold waits for the extracted
# routes of the change stage. The scan enable keeps its own tree.
set scan_net [[ord::get_db_block] findNet scan_en]
$scan_net setSpecial
set_dont_touch [get_nets scan_en]

estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement -max_displacement {60 60}
global_route -end_incremental -congestion_report_file $::env(FLOW_REPORTS)/global_route_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 20
global_route -start_incremental
detailed_placement -max_displacement {60 60}
global_route -end_incremental -congestion_report_file $::env(FLOW_REPORTS)/global_route_timing.rpt

unset_dont_touch [get_nets scan_en]
$scan_net clearSpecial
connect_supplies

estimate_parasitics -global_routing
report_stage global_route

write_db $::env(FLOW_OUTPUT)

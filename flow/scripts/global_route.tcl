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

estimate_parasitics -global_routing
report_stage global_route

write_db $::env(FLOW_OUTPUT)

# ---------------------------------------------------------------------------
# report_congestion.tcl : global-route overflow of the placed design
# ---------------------------------------------------------------------------

source $::env(FLOW_ROOT)/flow/scripts/common.tcl

open_stage $::env(FLOW_INPUT)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# The platform's uniform layer adjustment, as a first estimate
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

# Nothing is written back: the routes only measure the placement. A few
# rip-up rounds are enough for that; at 200,000 cells each takes minutes.
global_route -allow_congestion -verbose -congestion_iterations 5 \
  -congestion_report_file $::env(FLOW_REPORTS)/place_congestion.rpt

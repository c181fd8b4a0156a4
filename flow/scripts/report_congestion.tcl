# ---------------------------------------------------------------------------
# report_congestion.tcl : global-route overflow of the placed design
# ---------------------------------------------------------------------------

source $::env(FLOW_ROOT)/flow/scripts/common.tcl

open_stage $::env(FLOW_INPUT)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# The routing stage's capacity per layer, so that the placement is judged
# against the tracks that global routing will have
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Nothing is written back: the routes only measure the placement. A few
# rip-up rounds are enough for that; at 200,000 cells each takes minutes.
global_route -allow_congestion -verbose -congestion_iterations 5 \
  -congestion_report_file $::env(FLOW_REPORTS)/place_congestion.rpt

# Congestion map over the placement, when a picture is asked for
if {[info exists ::env(FLOW_IMAGE)]} {
  gui::show "
    gui::fit
    gui::set_display_controls {*} visible false
    gui::set_display_controls {Layers/*} visible true
    gui::set_display_controls {Instances/*} visible true
    gui::set_display_controls {Instances/StdCells/*} visible false
    gui::set_display_controls {Instances/Physical/*} visible false
    gui::set_display_controls {Misc/Instances/Pins} visible true
    gui::set_display_controls {Misc/Scale bar} visible true
    gui::set_display_controls {Heat Maps/Routing Congestion} visible true
    save_image -resolution 0.1 $::env(FLOW_IMAGE)
  " false
}

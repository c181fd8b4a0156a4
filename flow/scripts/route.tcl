# ---------------------------------------------------------------------------
# route.tcl : detailed routing and antenna repair
# ---------------------------------------------------------------------------

source $::env(FLOW_ROOT)/flow/scripts/common.tcl
source $::env(FLOW_ROOT)/flow/route_settings.tcl

open_stage_corners $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

if {![grt::have_routes]} {
  error "the input database holds no global routes"
}

# The layers come from set_routing_layers above
set route_arguments [list \
  -output_drc $::env(FLOW_REPORTS)/route_drc.rpt \
  -droute_end_iter $route_iterations \
  -verbose 1]

detailed_route {*}$route_arguments

# ASAP7's technology LEF states no antenna rules, so both calls are
# expected to find nothing. They stay so that a kit with rules is covered.
for {set round 0} {$round < $antenna_rounds} {incr round} {
  if {![check_antennas -report_file $::env(FLOW_REPORTS)/route_antenna_$round.rpt]} {
    break
  }
  repair_antennas
  detailed_route {*}$route_arguments
}

connect_supplies
write_db $::env(FLOW_OUTPUT)

set violations [detailed_route_num_drvs]
puts [format "%-24s %10d" "router violations" $violations]

# Extracted parasitics for both corners, from the kit's one rule set
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_REPORTS)/route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_REPORTS)/route.spef
}
report_stage route

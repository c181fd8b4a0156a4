# ---------------------------------------------------------------------------
# eco_route.tcl : detailed routing of the repaired database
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

# Routing around the kept wires stopped with DRT-1231 (pins of untouched
# flip-flops with no access point), so every signal net is routed afresh
# along the global routes of the change stage.
set block [ord::get_db_block]
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "signal wires removed: $removed"

# The layers come from set_routing_layers above
detailed_route \
  -output_drc $::env(FLOW_REPORTS)/eco_route_drc.rpt \
  -droute_end_iter $route_iterations \
  -verbose 1

connect_supplies
write_db $::env(FLOW_OUTPUT)

puts [format "%-24s %10d" "router violations" [detailed_route_num_drvs]]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_REPORTS)/eco_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_REPORTS)/eco_route.spef
}
report_stage eco_route

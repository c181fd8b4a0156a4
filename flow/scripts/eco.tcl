# ---------------------------------------------------------------------------
# eco.tcl : timing repair on the routed database
# ---------------------------------------------------------------------------

source $::env(FLOW_ROOT)/flow/scripts/common.tcl
source $::env(FLOW_ROOT)/flow/route_settings.tcl

open_stage_corners $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]

# ===========================================================================
# Extracted parasitics
# ===========================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_REPORTS)/eco_before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_REPORTS)/eco_before.spef
}
report_stage eco_before

# ===========================================================================
# Repair
# ===========================================================================

# Pins and places of every net before repair, so that each net whose
# pins change or move loses its wires and is routed again
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]"
  }
  return [lsort $pins]
}

set signatures [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set signatures [$net getName] [net_signature $net]
}

set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] 1
}

global_route -start_incremental

repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $eco_hold_margin

# Only new and resized cells move while they are legalized
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $placed_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
connect_supplies

set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "nets routed again: $rerouted"

global_route -end_incremental \
  -congestion_report_file $::env(FLOW_REPORTS)/eco_congestion.rpt

# The layers come from set_routing_layers above
detailed_route \
  -output_drc $::env(FLOW_REPORTS)/eco_drc.rpt \
  -droute_end_iter $route_iterations \
  -verbose 1

connect_supplies
write_db $::env(FLOW_OUTPUT)

puts [format "%-24s %10d" "router violations" [detailed_route_num_drvs]]

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_REPORTS)/eco_after.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_REPORTS)/eco_after.spef
}
report_stage eco

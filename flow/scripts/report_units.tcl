# ---------------------------------------------------------------------------
# report_units.tcl : standard cells, area and flavours per unit
# ---------------------------------------------------------------------------

source $::env(FLOW_ROOT)/flow/scripts/common.tcl

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]

# Units are the instances of the top module; its own cells count as top
set cells  [dict create]
set areas  [dict create]
set flops  [dict create]
set flavours [dict create]
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  set unit [lindex [split [$inst getName] /] 0]
  if {$unit eq [$inst getName]} {
    set unit (top)
  }
  dict incr cells $unit
  if {![dict exists $areas $unit]} {
    dict set areas $unit 0.0
  }
  dict set areas $unit [expr {[dict get $areas $unit] + [master_area $master]}]
  if {[$master isSequential]} {
    dict incr flops $unit
  }
  if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}

set path $::env(FLOW_REPORTS)/synth_units.rpt
set report [open $path w]
puts $report [format "%-24s %8s %8s %12s" unit cells flops "area um2"]
set total_cells 0
set total_area 0.0
foreach unit [lsort [dict keys $cells]] {
  set flop_count [expr {[dict exists $flops $unit] ? [dict get $flops $unit] : 0}]
  puts $report [format "%-24s %8d %8d %12.1f" $unit [dict get $cells $unit] $flop_count [dict get $areas $unit]]
  incr total_cells [dict get $cells $unit]
  set total_area [expr {$total_area + [dict get $areas $unit]}]
}
puts $report [format "%-24s %8d %8s %12.1f" total $total_cells "" $total_area]
puts $report ""
puts $report "macros $macros"
foreach flavour [lsort [dict keys $flavours]] {
  puts $report [format "flavour %-4s %8d cells %5.1f %%" $flavour [dict get $flavours $flavour] \
    [expr {100.0 * [dict get $flavours $flavour] / $total_cells}]]
}
close $report
puts [exec cat $path]

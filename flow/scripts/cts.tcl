# ---------------------------------------------------------------------------
# cts.tcl : clock tree, SRAM clock offset, setup and hold repair
# ---------------------------------------------------------------------------

source $::env(FLOW_ROOT)/flow/scripts/common.tcl

open_stage_corners $::env(FLOW_INPUT)
read_constraints $::env(FLOW_SDC)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]

# Clock wires are estimated on M5, where the tree is routed
set_wire_rc -clock -layer M5

# ===========================================================================
# Register tree
# ===========================================================================

# The tree builder would put the SRAMs on a macro tree of their own, ahead
# of every register. Their clock pins leave the net while the register tree
# is built and join it at a chosen level afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend sram_clock_pins $iterm
  $iterm disconnect
}

clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -repair_clock_nets

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ===========================================================================
# SRAM clock pins
# ===========================================================================

# Arrival of a rising clock at a pin, in ps, at one corner
proc clock_arrival_at {pin_name corner} {
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  return [sta::time_sta_ui [dict get $times clk $corner]]
}

set register_mean [mean_clock_arrival clk slow]
set sram_target   [expr {$register_mean - $sram_clock_lead}]

# Tree buffers and their output arrival at the slow corner
set taps {}
foreach inst [$block getInsts] {
  if {![string match "clkbuf*" [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  lassign [$output getAvgXY] found x y
  set arrival [clock_arrival_at "[$inst getName]/Y" slow]
  lappend taps [list $net $x $y $arrival]
}

# Each SRAM joins the tree net that comes nearest the target arrival, among
# the nets driven within reach of its clock pin, so that its wire stays short
# enough for the slew limit.
set microns [$block getDbUnitsPerMicron]
foreach iterm $sram_clock_pins {
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_cost 1e12
  foreach tap $taps {
    lassign $tap net x y arrival
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($microns)}]
    if {$distance > $sram_clock_reach} {
      continue
    }
    set cost [expr {abs($arrival + $distance * $sram_clock_ps_per_um - $sram_target)}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "no clock tree net within $sram_clock_reach um of [[$iterm getInst] getName]"
  }
  $iterm connect $best
}

estimate_parasitics -placement

# ===========================================================================
# Repair with the tree's latencies
# ===========================================================================

# Port budgets follow the built tree, so the constraints are read again
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set cells_before [llength [$block getInsts]]

repair_timing -setup -repair_tns 20
repair_timing -hold -hold_margin $hold_margin

detailed_placement
connect_supplies
estimate_parasitics -placement

# ===========================================================================
# Reports
# ===========================================================================

set path $::env(FLOW_REPORTS)/cts_clock.rpt
set channel [open $path w]
puts $channel [format "%-36s %8.1f ps" "register mean arrival, slow" $register_mean]
puts $channel [format "%-36s %8.1f ps" "register mean arrival, fast" [mean_clock_arrival clk fast]]
puts $channel [format "%-36s %8d" "cells added by repair" [expr {[llength [$block getInsts]] - $cells_before}]]
puts $channel ""
puts $channel "SRAM clock pins: arrival and lead on the register mean, ps"
puts $channel [format "  %-46s %8s %8s %8s %8s %8s" macro "slow" "lead" "fast" "lead" "slew"]
foreach iterm $sram_clock_pins {
  set name "[[$iterm getInst] getName]/clk"
  set slow [clock_arrival_at $name slow]
  set fast [clock_arrival_at $name fast]
  set slew [get_property [get_pins $name] slew_max]
  puts $channel [format "  %-46s %8.1f %8.1f %8.1f %8.1f %8.1f" [[$iterm getInst] getName] \
    $slow [expr {$register_mean - $slow}] $fast [expr {[mean_clock_arrival clk fast] - $fast}] $slew]
}
puts $channel ""
foreach corner {slow fast} {
  puts $channel [format "%-36s %8.1f ps" "worst setup slack, $corner" \
    [worst_slack -corner $corner -max]]
  puts $channel [format "%-36s %8.1f ps" "worst hold slack, $corner" \
    [worst_slack -corner $corner -min]]
}
close $channel
puts [exec cat $path]

report_stage cts

write_db $::env(FLOW_OUTPUT)

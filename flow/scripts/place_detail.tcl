# ---------------------------------------------------------------------------
# place_detail.tcl : legal placement, supply and placement checks
# ---------------------------------------------------------------------------

source $::env(FLOW_ROOT)/flow/scripts/common.tcl

open_stage $::env(FLOW_INPUT)
read_constraints $::env(FLOW_SDC)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Repair buffers land on the line between a register in a bank channel and
# its load, over the macros and their halos, and the placer's cells may
# stand in a fence that is not theirs. The legalizer searches 100 rows (27 um) and the tiers
# are 84 um tall, so such cells first move to the edge of the central
# channel, at the same x. A macro's area reaches the die edge behind it.
set block [ord::get_db_block]
set members [dict create]
set fences {}
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      dict set members [$inst getName] 1
    }
  }
  foreach box [$region getBoundaries] {
    lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set blocked $fences
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set middle [expr {[[$block getCoreArea] yMin] + [[$block getCoreArea] dy] / 2}]
set south_top 0
set north_bottom [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set die [$block getDieArea]
    if {[$box yMax] < $middle} {
      lappend blocked [list [$box xMin] [$die yMin] [$box xMax] [$box yMax]]
    } else {
      lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$die yMax]]
    }
    if {[$box yMax] < $middle} {
      set south_top [expr {max($south_top, [$box yMax])}]
    } else {
      set north_bottom [expr {min($north_bottom, [$box yMin])}]
    }
  }
}
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed] || [dict exists $members [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach area $blocked {
    lassign $area xl yl xh yh
    if {$x >= $xl && $x < $xh && $y >= $yl && $y < $yh} {
      set target [expr {$y < $middle ? $south_top : $north_bottom - [$box getDY]}]
      $inst setLocation [$box xMin] $target
      incr moved
      break
    }
  }
}
puts "place_detail: $moved cells moved out of macros, halos and fences to the central channel"

# At 52% of the free area the channel's edge fills, and the default search
# of 27 um left 6 cells unplaced (place_17, DPL-0036). The search reaches
# 60 um, less than a tier's height.
detailed_placement -max_displacement {60 60}
optimize_mirroring

# Legalization moves cells off the repaired positions, which stretches a
# few long wires from weak gates. Those are repaired and legalized again.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement -max_displacement {60 60}
check_placement -verbose

# Every cell on the grid, repair buffers included
connect_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(FLOW_REPORTS)/place_$net.rpt
}

estimate_parasitics -placement
report_stage place_detail

write_db $::env(FLOW_OUTPUT)

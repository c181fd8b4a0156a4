# ---------------------------------------------------------------------------
# place_detail.tcl : legal placement, supply and placement checks
# ---------------------------------------------------------------------------

source $::env(FLOW_ROOT)/flow/scripts/common.tcl

open_stage $::env(FLOW_INPUT)
read_constraints $::env(FLOW_SDC)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Repair buffers land on the line between a register in a bank channel and
# its loads, over the macros and their halos, and tie cells beside the SRAM
# pins that they hold. The legalizer searches 100 rows (27 um) and the
# tiers are 84 um tall, so such cells are first moved along their row to
# the nearest rows they may use, where that is within the search range. A
# cell that reaches a bank channel this way joins its fence, since it
# serves that channel's registers or SRAM pins. The rest move to the edge of
# the central channel, at the same x. A macro's area reaches the die edge
# behind it.
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set reach [expr {20 * $microns}]
set members [dict create]
set fences {}
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      dict set members [$inst getName] 1
    }
    foreach box [$region getBoundaries] {
      lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
  }
}
set blocked {}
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
set core_low  [[$block getCoreArea] xMin]
set core_high [[$block getCoreArea] xMax]

# The area that holds a point: a blocked box, a fence, or none
proc area_at {x y} {
  global blocked fences
  foreach area $blocked {
    lassign $area xl yl xh yh
    if {$x >= $xl && $x < $xh && $y >= $yl && $y < $yh} {
      return [list blocked $xl $xh]
    }
  }
  foreach area $fences {
    lassign $area xl yl xh yh group
    if {$x >= $xl && $x < $xh && $y >= $yl && $y < $yh} {
      return [list fence $xl $xh $group]
    }
  }
  return {}
}

# Row spans by the foot of their row, to find where rows begin and end
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set row_base [[$block getCoreArea] yMin]
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}

# The row edge nearest to a point in one direction, where the point lies
# in no row, or the point itself where it does
proc row_edge {x y step} {
  global row_spans row_height row_base
  set foot [expr {$row_base + int(($y - $row_base) / $row_height) * $row_height}]
  if {![dict exists $row_spans $foot]} {
    return ""
  }
  set edge ""
  foreach span [dict get $row_spans $foot] {
    lassign $span xl xh
    if {$x >= $xl && $x < $xh} {
      return $x
    }
    if {$step > 0 && $xl > $x && ($edge eq "" || $xl < $edge)} {
      set edge $xl
    }
    if {$step < 0 && $xh <= $x && ($edge eq "" || $xh - 1 > $edge)} {
      set edge [expr {$xh - 1}]
    }
  }
  return $edge
}

set moved_along 0
set joined 0
set moved_out 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed] || [dict exists $members [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set width [$box getDX]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set area [area_at $x $y]
  if {![llength $area]} {
    continue
  }

  # Nearest free or fenced rows to the west and to the east
  set best {}
  foreach step {-1 1} {
    set probe $x
    set found $area
    while {abs($probe - $x) <= $reach} {
      if {[lindex $found 0] eq "fence" && $found ne $area} {
        break
      }
      if {![llength $found]} {
        set edge [row_edge $probe $y $step]
        if {$edge eq $probe} {
          break
        }
        set probe $edge
      } else {
        set probe [expr {$step < 0 ? [lindex $found 1] - 1 : [lindex $found 2]}]
      }
      if {$probe eq "" || $probe < $core_low || $probe >= $core_high} {
        set probe $x
        set found blocked
        break
      }
      set found [area_at $probe $y]
    }
    if {[lindex $found 0] eq "blocked" || abs($probe - $x) > $reach} {
      continue
    }
    set target [expr {$step < 0 ? $probe - $width : $probe}]
    if {![llength $best] || abs($target - [$box xMin]) < abs([lindex $best 0] - [$box xMin])} {
      set best [list $target $found]
    }
  }

  if {[llength $best]} {
    lassign $best target found
    $inst setLocation $target [$box yMin]
    if {[llength $found]} {
      [lindex $found 3] addInst $inst
      incr joined
    } else {
      incr moved_along
    }
  } else {
    set target [expr {$y < $middle ? $south_top : $north_bottom - [$box getDY]}]
    $inst setLocation [$box xMin] $target
    incr moved_out
  }
}
puts "place_detail: $moved_along cells moved along their rows out of macros and halos, $joined into a bank channel's fence, $moved_out to the central channel"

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

# ---------------------------------------------------------------------------
# report_bank_routes.tcl : placed and routed length between lanes and banks
# ---------------------------------------------------------------------------

source $::env(FLOW_ROOT)/scripts/layout_rules.tcl
source $::env(FLOW_ROOT)/scripts/xbar_registers.tcl

# Longest lane-to-bank connection that the long stages allow, in um
set length_limit 300.0

# Cells between two registers of one stage, at most
set depth_limit 24

# ===========================================================================
# Pins and nets
# ===========================================================================

proc pin_centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Clock and scan pins carry no part of a connection
proc is_data_pin {iterm} {
  set mterm [$iterm getMTerm]
  return [expr {[$mterm getSigType] ne "CLOCK" && [$mterm getName] ni {CLK clk SI SE}}]
}

# ===========================================================================
# Routed length from a net's driver to each of its loads
# ===========================================================================

# The routed wire is a tree of segments. Their end points become nodes,
# keyed by place, so that vias and branches join where they stand, and the
# segments become edges. A segment's ends lie half its width inside its
# box. Each pin is taken at the nearest node on its own box. A connection's
# routed length runs along the tree, so the branches to other loads are not
# counted. The path iterators come from the layout rules.

proc wire_graph {net} {
  global wire_paths wire_path wire_shape
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "report_bank_routes: net [plain_name $net] is not routed"
  }
  set edges [dict create]
  set segments {}
  $wire_paths begin $wire
  while {[$wire_paths getNextPath $wire_path]} {
    while {[$wire_paths getNextShape $wire_shape]} {
      set shape [$wire_shape cget -shape]
      set x0 [$shape xMin]
      set y0 [$shape yMin]
      set x1 [$shape xMax]
      set y1 [$shape yMax]
      if {[$shape isVia]} {
        set node [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        if {![dict exists $edges $node]} {
          dict set edges $node {}
        }
        continue
      }
      if {$x1 - $x0 >= $y1 - $y0} {
        set half [expr {($y1 - $y0) / 2}]
        set from [list [expr {$x0 + $half}] [expr {$y0 + $half}]]
        set to [list [expr {$x1 - $half}] [expr {$y0 + $half}]]
      } else {
        set half [expr {($x1 - $x0) / 2}]
        set from [list [expr {$x0 + $half}] [expr {$y0 + $half}]]
        set to [list [expr {$x0 + $half}] [expr {$y1 - $half}]]
      }
      lassign $from xa ya
      lassign $to xb yb
      set step [expr {abs($xb - $xa) + abs($yb - $ya)}]
      dict lappend edges $from [list $to $step]
      dict lappend edges $to [list $from $step]
      lappend segments [list $xa $ya $xb $yb]
    }
  }
  return [list $edges $segments]
}

# A path may end on the middle of another path's segment. Such points are
# joined to the segment's ends, once a load is found unreached.
proc join_tees {edges segments} {
  foreach node [dict keys $edges] {
    lassign $node x y
    foreach segment $segments {
      lassign $segment x0 y0 x1 y1
      set inside [expr {($x0 == $x1 && $x == $x0 && $y > min($y0, $y1) && $y < max($y0, $y1)) ||
                        ($y0 == $y1 && $y == $y0 && $x > min($x0, $x1) && $x < max($x0, $x1))}]
      if {$inside} {
        foreach end [list [list $x0 $y0] [list $x1 $y1]] {
          lassign $end xe ye
          set step [expr {abs($xe - $x) + abs($ye - $y)}]
          dict lappend edges $node [list $end $step]
          dict lappend edges $end [list $node $step]
        }
      }
    }
  }
  return $edges
}

proc nearest_node {edges iterm} {
  set box [$iterm getBBox]
  set best ""
  set best_distance ""
  foreach node [dict keys $edges] {
    lassign $node x y
    set dx [expr {$x < [$box xMin] ? [$box xMin] - $x : ($x > [$box xMax] ? $x - [$box xMax] : 0)}]
    set dy [expr {$y < [$box yMin] ? [$box yMin] - $y : ($y > [$box yMax] ? $y - [$box yMax] : 0)}]
    if {$best eq "" || $dx + $dy < $best_distance} {
      set best $node
      set best_distance [expr {$dx + $dy}]
    }
  }
  return [list $best $best_distance]
}

proc tree_distances {edges start offset} {
  set distance [dict create $start $offset]
  set waiting [list $start]
  while {[llength $waiting]} {
    set waiting [lassign $waiting node]
    set reached [dict get $distance $node]
    foreach edge [dict get $edges $node] {
      lassign $edge next step
      set candidate [expr {$reached + $step}]
      if {![dict exists $distance $next] || $candidate < [dict get $distance $next]} {
        dict set distance $next $candidate
        lappend waiting $next
      }
    }
  }
  return $distance
}

# Shapes that overlap without a shared centre point, such as the router's
# patches, leave a load unreached. It is reached from the nearest reached
# node, and counted.
set bridged 0
proc bridge {distance node} {
  lassign $node x y
  set best ""
  dict for {reached length} $distance {
    lassign $reached xr yr
    set candidate [expr {$length + abs($xr - $x) + abs($yr - $y)}]
    if {$best eq "" || $candidate < $best} {
      set best $candidate
    }
  }
  return $best
}

# Placed and routed length in um from the net's driver to each load pin,
# a dict by load iterm, computed once a net
set hop_cache [dict create]
proc hops {net} {
  global hop_cache bridged
  if {[dict exists $hop_cache $net]} {
    return [dict get $hop_cache $net]
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    error "report_bank_routes: net [plain_name $net] has no driver"
  }
  lassign [wire_graph $net] edges segments
  lassign [nearest_node $edges $driver] start offset
  set distance [tree_distances $edges $start $offset]

  lassign [pin_centre $driver] driver_x driver_y
  set result [dict create]
  set joined 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [pin_centre $iterm] x y
    set placed [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    lassign [nearest_node $edges $iterm] node gap
    if {![dict exists $distance $node] && !$joined} {
      set edges [join_tees $edges $segments]
      set distance [tree_distances $edges $start $offset]
      set joined 1
    }
    set routed [expr {[dict exists $distance $node] ? [dict get $distance $node] : ""}]
    if {$routed eq ""} {
      set routed [bridge $distance $node]
      incr bridged
    }
    dict set result $iterm [list [um $placed] [um [expr {$routed + $gap}]]]
  }
  dict set hop_cache $net $result
  return $result
}

# ===========================================================================
# Connections between register groups
# ===========================================================================

# Longest placed and routed length from any source register to each target
# instance, through cells that hold no state. Only the nets in the targets'
# fan-in cone are followed, so a source's other loads are left alone.
set cones [dict create]
proc fanin_cone {targets} {
  global depth_limit cones
  if {[dict exists $cones $targets]} {
    return [dict get $cones $targets]
  }
  set cone [dict create]
  set waiting {}
  foreach target $targets {
    foreach iterm [$target getITerms] {
      if {[$iterm isInputSignal] && [is_data_pin $iterm] && [$iterm getNet] ne "NULL"} {
        lappend waiting [list [$iterm getNet] 0]
      }
    }
  }
  while {[llength $waiting]} {
    set waiting [lassign $waiting entry]
    lassign $entry net depth
    if {[dict exists $cone $net] || $depth > $depth_limit} {
      continue
    }
    dict set cone $net 1
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set master [[$driver getInst] getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      continue
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend waiting [list [$iterm getNet] [expr {$depth + 1}]]
      }
    }
  }
  dict set cones $targets $cone
  return $cone
}

proc connections {sources targets} {
  set cone [fanin_cone $targets]
  set arrival [dict create]
  set waiting {}
  foreach source $sources {
    foreach net [output_nets $source] {
      if {[dict exists $cone $net]} {
        dict set arrival $net {0.0 0.0}
        lappend waiting $net
      }
    }
  }
  set reached [dict create]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    lassign [dict get $arrival $net] placed routed
    dict for {iterm hop} [hops $net] {
      if {![is_data_pin $iterm]} {
        continue
      }
      set inst [$iterm getInst]
      set total [list [expr {$placed + [lindex $hop 0]}] [expr {$routed + [lindex $hop 1]}]]
      if {$inst in $targets} {
        if {[dict exists $reached $inst]} {
          lassign [dict get $reached $inst] old_placed old_routed
          set total [list [expr {max($old_placed, [lindex $total 0])}] [expr {max($old_routed, [lindex $total 1])}]]
        }
        dict set reached $inst $total
        continue
      }
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        continue
      }
      foreach next [output_nets $inst] {
        if {![dict exists $cone $next]} {
          continue
        }
        if {[dict exists $arrival $next]} {
          lassign [dict get $arrival $next] old_placed old_routed
          if {$old_placed >= [lindex $total 0] && $old_routed >= [lindex $total 1]} {
            continue
          }
          set total [list [expr {max($old_placed, [lindex $total 0])}] [expr {max($old_routed, [lindex $total 1])}]]
        }
        dict set arrival $next $total
        lappend waiting $next
      }
    }
  }
  return $reached
}

# Per SRAM pin: the bank register's leg, the longest over the registers
# that reach the pin, as a dict by register
proc sram_legs {registers sram direction} {
  set legs [dict create]
  if {$direction eq "request"} {
    foreach register $registers {
      set reached [connections [list $register] [list $sram]]
      if {[dict exists $reached $sram]} {
        dict set legs $register [dict get $reached $sram]
      }
    }
  } else {
    dict for {register length} [connections [list $sram] $registers] {
      dict set legs $register $length
    }
  }
  return $legs
}

# ===========================================================================
# Request and return routes of each bank
# ===========================================================================

# A request connection runs from a lane address register through the
# request multiplexer to a bank request register and on to the SRAM's input
# pins; a return connection from the SRAM's output pins through a bank
# return register and the return multiplexer to a lane data register.
set read_ports [dict keys [dict filter $xbar_ports script {port entry} {expr {[lindex $entry 2] eq "read"}}]]
set rows {}
set over_limit {}
set lane_worst {0.0 0.0 "" ""}
for {set bank 0} {$bank < $bank_count} {incr bank} {
  set sram [lindex [dict get $xbar "sram $bank"] 0]
  set tier [expr {[[$sram getBBox] yMin] < $middle_y ? "south" : "north"}]
  set requests [dict get $xbar "request $bank"]
  set returns [dict get $xbar "return $bank"]

  foreach direction {request return} {
    set bank_registers [expr {$direction eq "request" ? $requests : $returns}]
    set legs [sram_legs $bank_registers $sram $direction]
    if {![dict size $legs]} {
      error "report_bank_routes: no $direction register of bank $bank reaches its SRAM"
    }

    set farthest ""
    foreach port [expr {$direction eq "request" ? [dict keys $xbar_ports] : $read_ports}] {
      if {$direction eq "request"} {
        set lane [connections [dict get $xbar "address $port"] $bank_registers]
      } else {
        set lane [dict create]
        foreach register $bank_registers {
          dict for {target length} [connections [list $register] [dict get $xbar "lane $port"]] {
            if {![dict exists $lane $register] || [lindex $length 1] > [lindex [dict get $lane $register] 1]} {
              dict set lane $register $length
            }
          }
        }
      }
      if {![dict size $lane]} {
        error "report_bank_routes: port $port has no $direction connection with bank $bank"
      }

      # Lane legs against the limit, over every port
      dict for {register length} $lane {
        lassign $length placed routed
        if {$routed > [lindex $lane_worst 1]} {
          set lane_worst [list $placed $routed "$direction port $port bank $bank" [plain_name $register]]
        }
        if {max($placed, $routed) > $length_limit} {
          lappend over_limit [format "%s port %d bank %d at %s, placed %.1f um, routed %.1f um" \
            $direction $port $bank [plain_name $register] $placed $routed]
        }
      }

      # Whole connections through the bank register
      set whole {}
      dict for {register length} $lane {
        if {[dict exists $legs $register]} {
          lassign $length lane_placed lane_routed
          lassign [dict get $legs $register] leg_placed leg_routed
          lappend whole [list [expr {$lane_placed + $leg_placed}] [expr {$lane_routed + $leg_routed}] $lane_routed]
        }
      }
      if {![llength $whole]} {
        error "report_bank_routes: port $port reaches no bank $bank register that reaches the SRAM"
      }
      set placed_values [lmap item $whole {lindex $item 0}]
      set routed_values [lmap item $whole {lindex $item 1}]
      set figures [list $port [llength $whole] \
        [tcl::mathfunc::max {*}$placed_values] [expr {[tcl::mathop::+ {*}$placed_values] / [llength $whole]}] \
        [tcl::mathfunc::max {*}$routed_values] [expr {[tcl::mathop::+ {*}$routed_values] / [llength $whole]}] \
        [tcl::mathfunc::max {*}[lmap item $whole {lindex $item 2}]]]
      if {$farthest eq "" || [lindex $figures 4] > [lindex $farthest 4]} {
        set farthest $figures
      }
    }
    lappend rows [list $bank $tier [um [[$sram getBBox] xMin]] $direction {*}$farthest]
  }
}

# ===========================================================================
# Tables
# ===========================================================================

set source [file tail $::env(FLOW_INPUT)]
set path $::env(FLOW_REPORTS)/bank_routes.rpt
set csv_path $::env(FLOW_REPORTS)/bank_routes.csv
set report [open $path w]
set csv [open $csv_path w]
puts $csv "bank,tier,x_um,direction,farthest_port,connections,placed_longest_um,placed_mean_um,routed_longest_um,routed_mean_um,routed_lane_leg_um"
puts $report "Lane-to-bank connections of $source, farthest port of each bank, um"
foreach direction {request return} {
  puts $report ""
  puts $report [expr {$direction eq "request" ?
    "Request: lane address register, request multiplexer, bank request register, SRAM input pin" :
    "Return: SRAM output pin, bank return register, return multiplexer, lane data register"}]
  puts $report [format "  %-4s %-5s %7s  %4s %5s   %8s %8s   %8s %8s   %8s" \
    bank tier x port conn "placed" "mean" "routed" "mean" "lane leg"]
  foreach row $rows {
    lassign $row bank tier x row_direction port count placed_longest placed_mean routed_longest routed_mean lane_leg
    if {$row_direction ne $direction} {
      continue
    }
    puts $report [format "  %-4d %-5s %7.1f  %4d %5d   %8.1f %8.1f   %8.1f %8.1f   %8.1f" \
      $bank $tier $x $port $count $placed_longest $placed_mean $routed_longest $routed_mean $lane_leg]
    puts $csv [format "%d,%s,%.1f,%s,%d,%d,%.1f,%.1f,%.1f,%.1f,%.1f" \
      $bank $tier $x $direction $port $count $placed_longest $placed_mean $routed_longest $routed_mean $lane_leg]
  }
}
puts $report ""
puts $report "Placed lengths are the pin-to-pin spans of each net on the way, routed"
puts $report "lengths the routed wire from each driver to the load on the way. The"
puts $report "longest and mean columns cover the whole connection of the farthest port,"
puts $report "whose lane leg (lane register to bank register) is judged against"
puts $report [format "%.0f um for every port. %d loads were reached across touching shapes" $length_limit $bridged]
puts $report "that share no centre point, from the nearest reached point."
close $report
close $csv
puts [exec cat $path]

# ===========================================================================
# Verdict
# ===========================================================================

set farthest_bank ""
foreach row $rows {
  if {$farthest_bank eq "" || [lindex $row 8] > [lindex $farthest_bank 8]} {
    set farthest_bank $row
  }
}
lassign $farthest_bank bank tier x direction port
set summary [format "farthest bank %d (%s, port %d, %.1f um routed), longest lane leg %.1f um routed (%s); table in %s" \
  $bank $direction $port [lindex $farthest_bank 8] [lindex $lane_worst 1] [lindex $lane_worst 2] $path]
if {[llength $over_limit]} {
  puts "report_bank_routes: FAIL, [llength $over_limit] lane-to-bank connections over $length_limit um, $summary"
  foreach item [lrange $over_limit 0 9] {
    puts "  $item"
  }
  exit 1
}
puts "report_bank_routes: PASS, every lane-to-bank connection within $length_limit um, $summary"

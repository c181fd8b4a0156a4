# ---------------------------------------------------------------------------
# check_floorplan.tcl : placed design held to floorplan and scan targets
# ---------------------------------------------------------------------------

source $::env(FLOW_ROOT)/scripts/layout_rules.tcl

# ===========================================================================
# Macros, orientation and keep-outs
# ===========================================================================

check_macro_orientation

# A halo strip of the keep-out width on the pin edge, none elsewhere. A
# macro that faces the back of its neighbour across a channel of its own
# has its halo against that back, which is no halo of the neighbour's.
set missing_halo {}
set extra_halo 0
set halo [expr {round($pin_edge_halo * $microns)}]
set pin_edges {}
set pin_edges_all {}
foreach inst $macros {
  set box [$inst getBBox]
  set clock_box [[$inst findITerm clk] getBBox]
  set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
  set pin_west [expr {$clock_x - [$box xMin] < [$box xMax] - $clock_x}]
  set expected [expr {$pin_west ? [list [expr {[$box xMin] - $halo}] [$box xMin]] : [list [$box xMax] [expr {[$box xMax] + $halo}]]}]
  dict set pin_edges $inst [list $pin_west $expected]
  lappend pin_edges_all [list [lindex $expected 0] [$box yMin] [lindex $expected 1] [$box yMax]]
}

foreach inst $macros {
  set box [$inst getBBox]
  lassign [dict get $pin_edges $inst] pin_west expected
  set found 0
  foreach strip $blockages {
    if {[$strip yMin] != [$box yMin] || [$strip yMax] != [$box yMax]} {
      continue
    }
    if {[$strip xMin] == [lindex $expected 0] && [$strip xMax] == [lindex $expected 1]} {
      set found 1
    } elseif {[$strip xMax] == [$box xMin] && !$pin_west || [$strip xMin] == [$box xMax] && $pin_west} {
      if {[list [$strip xMin] [$strip yMin] [$strip xMax] [$strip yMax]] ni $pin_edges_all} {
        incr extra_halo
      }
    }
  }
  if {!$found} {
    lappend missing_halo [$inst getName]
  }
}
verdict [expr {![llength $missing_halo] && !$extra_halo}] "pin-edge keep-outs" \
  "[expr {[llength $macros] - [llength $missing_halo]}] on pin edges, $extra_halo on backs"

# No standard cell inside a macro or its keep-out
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach strip [concat $blockages [lmap macro $macros {$macro getBBox}]] {
    if {[$box xMin] < [$strip xMax] && [$strip xMin] < [$box xMax] &&
        [$box yMin] < [$strip yMax] && [$strip yMin] < [$box yMax]} {
      incr intruders
      break
    }
  }
}
verdict [expr {$intruders == 0}] "keep-outs clear" "$intruders cells inside macros or halos"

# ===========================================================================
# Utilization of the free area
# ===========================================================================

check_utilization
check_outline

# ===========================================================================
# Pin sides
# ===========================================================================

check_pin_sides

# West and east pins against the pin order table of the interface
# specification: one row a port or a bus, its first pin's centre in um from
# the die's south-west corner and the step between bits
set table_path [expr {[info exists ::env(FLOW_PIN_TABLE)] ? $::env(FLOW_PIN_TABLE) : "$::env(FLOW_ROOT)/doc/interface.rst"}]
set channel [open $table_path]
set table_lines [split [read $channel] "\n"]
close $channel

set expected {}
foreach line $table_lines {
  if {![regexp {^(west|east)\s+(\w+)(?:\[(\d+)\](?:\s+to\s+\[(\d+)\])?)?\s+(M\d)\s+([0-9.]+)(?:\s+([0-9.]+))?\s*$} \
        $line -> edge port low high layer first step]} {
    continue
  }
  if {$low eq ""} {
    lappend expected [list $edge $port $layer $first]
    continue
  }
  if {$high eq ""} {
    set high $low
  }
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend expected [list $edge "$port\[$bit\]" $layer [expr {$first + ($bit - $low) * ($step eq "" ? 0 : $step)}]]
  }
}

set table_faults {}
set previous [dict create west -1.0 east -1.0]
foreach entry $expected {
  lassign $entry edge bit layer place
  if {$place <= [dict get $previous $edge]} {
    lappend table_faults "$bit listed out of order"
  }
  dict set previous $edge $place
  set bterm [$block findBTerm $bit]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
    lappend table_faults "$bit has no pin"
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set centre [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]
  if {[[$box getTechLayer] getName] ne $layer || abs($centre - $place) > 0.5 / $microns} {
    lappend table_faults [format "%s on %s at %.3f um, table %s at %.3f um" $bit [[$box getTechLayer] getName] $centre $layer $place]
  }
}
set side_ports 0
foreach bterm [$block getBTerms] {
  if {[port_edge [$bterm getName]] in {west east}} {
    incr side_ports
  }
}
if {$side_ports != [llength $expected]} {
  lappend table_faults "[llength $expected] pins in the table, $side_ports on the west and east edges"
}
verdict [expr {![llength $table_faults]}] "pin order table" \
  [expr {[llength $table_faults] ? [join [lrange $table_faults 0 4] "; "] : "[llength $expected] west and east pins at their places in [file tail $table_path]"}]

# ===========================================================================
# Routing layers and reserved M7 tracks
# ===========================================================================

set allowed_layers {M1 M2 M3 M4 M5 M6 M7}
set layer_settings [concat $signal_layers $clock_layers]
verdict [expr {[llength [lmap layer $layer_settings {if {$layer ni $allowed_layers} {set layer} else continue}]] == 0}] \
  "routing layers" "signals $signal_layers, clock $clock_layers, within M1 to M7"

set wires_above 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    incr wires_above [llength [wire_boxes $net {M8 M9}]]
  }
}
verdict [expr {$wires_above == 0}] "signal wires above M7" "$wires_above shapes"

check_m7_grid
check_reserved_tracks

# ===========================================================================
# Scan chains
# ===========================================================================

set scan_enable [[$block findBTerm scan_en] getNet]
set flops {}
set loose_enable 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [$inst getName]
    if {[[$inst findITerm SE] getNet] ne $scan_enable} {
      incr loose_enable
    }
  }
}
verdict [expr {$loose_enable == 0}] "scan enables" "$loose_enable of [llength $flops] not on scan_en"

# Synchronizer first stages: D from an asynchronous port through buffers
set first_stages {}
foreach port $asynchronous_ports {
  set waiting [list [[$block findBTerm $port] getNet]]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
        lappend first_stages [$inst getName]
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend waiting [[$inst getFirstOutput] getNet]
      }
    }
  }
}

# The scan input and output port that a net reaches through buffers, which
# repair may have put on a flip-flop's output
proc scan_loads {net} {
  set inputs {}
  set ports {}
  set waiting [list $net]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend inputs $inst
      } elseif {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend waiting [[$inst getFirstOutput] getNet]
      }
    }
  }
  return [list $inputs $ports]
}

# Each chain from scan_in through SI and QN to scan_out
set lengths {}
set in_chains [dict create]
set chain_faults {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set first ""
  set last ""
  set ended 0
  while {$net ne "NULL" && $length <= [llength $flops]} {
    lassign [scan_loads $net] inputs ports
    if {"scan_out\[$chain\]" in $ports} {
      set ended 1
    }
    if {[llength $inputs] != 1} {
      if {[llength $inputs] > 1} {
        lappend chain_faults "chain $chain forks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      }
      break
    }
    set last [lindex $inputs 0]
    if {$first eq ""} {
      set first $last
    }
    incr length
    dict incr in_chains [$last getName]
    set net [[$last findITerm QN] getNet]
  }
  if {!$ended} {
    lappend chain_faults "chain $chain does not reach scan_out"
  }
  if {$first ne ""} {
    foreach end [list $first $last] {
      lassign [$end getLocation] x y
      if {$y < $middle_y} {
        lappend chain_faults "chain $chain ends at [$end getName] in the southern half"
      }
    }
    if {[$last getName] in $first_stages} {
      lappend chain_faults "chain $chain ends on the synchronizer stage [$last getName]"
    }
  }
  lappend lengths $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
set twice [llength [lmap {name count} $in_chains {if {$count > 1} {set name} else continue}]]
verdict [expr {$longest - $shortest <= 1}] "chain balance" "$scan_chains chains of $shortest to $longest flip-flops"
verdict [expr {[dict size $in_chains] == [llength $flops] && $twice == 0}] "chain coverage" \
  "[dict size $in_chains] of [llength $flops] scan flip-flops in chains, $twice twice"
verdict [expr {![llength $chain_faults]}] "chain ends" \
  [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 5] "; "] : "all start and end in the northern half, none on a synchronizer's first stage"}]

# ===========================================================================
# Verdict
# ===========================================================================

if {$failures} {
  error "check_floorplan: $failures checks failed"
}
puts "check_floorplan: every check passed"

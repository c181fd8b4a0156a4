# ---------------------------------------------------------------------------
# check_floorplan.tcl : placed design held to floorplan and scan targets
# ---------------------------------------------------------------------------

source $::env(FLOW_ROOT)/flow/settings.tcl

read_db $::env(FLOW_INPUT)
set db      [ord::get_db]
set block   [ord::get_db_block]
set tech    [$db getTech]
set microns [$block getDbUnitsPerMicron]
set core    [$block getCoreArea]
set die     [$block getDieArea]

set failures 0
proc verdict {passed label detail} {
  global failures
  puts [format "%-5s %-28s %s" [expr {$passed ? "pass" : "FAIL"}] $label $detail]
  if {!$passed} {
    incr failures
  }
}

proc um {value} {
  global microns
  return [expr {double($value) / $microns}]
}

# Edges of the ports, as the interface specification gives them
set port_edges {
  west   {pix_in_* par_in_*}
  east   {pix_out_*}
  north  {clk rst_n reg_* scan_*}
}

# ===========================================================================
# Macros, orientation and keep-outs
# ===========================================================================

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]

# The pin edge is the side of the clock pin; address and clock pins sit at
# the end facing the central channel
set blockages [lmap blockage [$block getBlockages] {$blockage getBBox}]
set wrong_orient {}
set wrong_pins {}
set missing_halo {}
set extra_halo 0
foreach inst $macros {
  set box  [$inst getBBox]
  set tier [expr {[$box yMin] < $middle_y ? "south" : "north"}]
  set clock_box [[$inst findITerm clk] getBBox]
  set clock_y [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]
  set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set allowed [dict get {south {R0 MY} north {MX R180}} $tier]
  if {[$inst getOrient] ni $allowed} {
    lappend wrong_orient "[$inst getName] [$inst getOrient]"
  }
  if {$tier eq "south" && $clock_y < $centre_y || $tier eq "north" && $clock_y > $centre_y} {
    lappend wrong_pins [$inst getName]
  }

  # A halo strip of the keep-out width on the pin edge, none elsewhere
  set pin_west [expr {$clock_x - [$box xMin] < [$box xMax] - $clock_x}]
  set halo [expr {round($pin_edge_halo * $microns)}]
  set expected [expr {$pin_west ? [list [expr {[$box xMin] - $halo}] [$box xMin]] : [list [$box xMax] [expr {[$box xMax] + $halo}]]}]
  set found 0
  foreach strip $blockages {
    if {[$strip yMin] != [$box yMin] || [$strip yMax] != [$box yMax]} {
      continue
    }
    if {[$strip xMin] == [lindex $expected 0] && [$strip xMax] == [lindex $expected 1]} {
      set found 1
    } elseif {[$strip xMax] == [$box xMin] && !$pin_west || [$strip xMin] == [$box xMax] && $pin_west} {
      incr extra_halo
    }
  }
  if {!$found} {
    lappend missing_halo [$inst getName]
  }
}
verdict [expr {[llength $macros] == 22}] "macro count" "[llength $macros] macros"
verdict [expr {![llength $wrong_orient]}] "macro orientation" \
  [expr {[llength $wrong_orient] ? [join $wrong_orient ", "] : "south R0 or MY, north MX or R180"}]
verdict [expr {![llength $wrong_pins]}] "address and clock pins" \
  [expr {[llength $wrong_pins] ? "away from the channel: $wrong_pins" : "all face the central channel"}]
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

set core_area  [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set halo_area 0.0
foreach strip $blockages {
  set halo_area [expr {$halo_area + [um [$strip getDX]] * [um [$strip getDY]]}]
}
set cell_area 0.0
set unplaced 0
foreach inst $cells {
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + [um [$box getDX]] * [um [$box getDY]]}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set free_area   [expr {$core_area - $macro_area - $halo_area}]
set utilization [expr {$cell_area / $free_area}]
verdict [expr {$unplaced == 0}] "cells placed" "$unplaced of [llength $cells] unplaced"
verdict [expr {$utilization <= $target_utilization}] "utilization of free area" \
  [format "%.1f %% of %.0f um2, target %.0f %%" [expr {100 * $utilization}] $free_area [expr {100 * $target_utilization}]]
set ratio [expr {double([$die dx]) / [$die dy]}]
verdict [expr {abs($ratio - $aspect_ratio) < 0.01}] "outline" \
  [format "%.2f x %.2f um, width over height %.3f" [um [$die dx]] [um [$die dy]] $ratio]

# ===========================================================================
# Pin sides
# ===========================================================================

set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set edge ""
  dict for {side patterns} $port_edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set edge $side
      }
    }
  }
  set bpins [$bterm getBPins]
  if {$edge eq "" || ![llength $bpins]} {
    lappend misplaced "$name (no edge)"
    continue
  }
  set box [[lindex $bpins 0] getBBox]
  set at [dict get [list \
    west  [expr {[$box xMin] == [$die xMin]}] \
    east  [expr {[$box xMax] == [$die xMax]}] \
    north [expr {[$box yMax] == [$die yMax]}]] $edge]
  if {!$at} {
    lappend misplaced "$name (not $edge)"
  }
  incr counted
}
verdict [expr {![llength $misplaced]}] "pin sides" \
  [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] ", "] : "$counted ports on their edges"}]

# ===========================================================================
# Routing layers and reserved M7 tracks
# ===========================================================================

set allowed_layers {M1 M2 M3 M4 M5 M6 M7}
set layer_settings [concat $signal_layers $clock_layers]
verdict [expr {[llength [lmap layer $layer_settings {if {$layer ni $allowed_layers} {set layer} else continue}]] == 0}] \
  "routing layers" "signals $signal_layers, clock $clock_layers, within M1 to M7"

set wires_above 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] in {M8 M9}} {
        incr wires_above
      }
    }
  }
}
verdict [expr {$wires_above == 0}] "signal wires above M7" "$wires_above shapes"

# M7 tracks: defined on the two phases in three that are not reserved
set m7 [$tech findLayer M7]
set grid [$block findTrackGrid $m7]
set phases {}
set ok [expr {$grid ne "NULL"}]
if {$ok} {
  for {set index 0} {$index < [$grid getNumGridPatternsX]} {incr index} {
    lassign [$grid getGridPatternX $index] origin count step
    if {$step != round(3 * $m7_pitch * $microns)} {
      set ok 0
    }
    lappend phases [expr {round(($origin - $m7_offset * $microns) / ($m7_pitch * $microns)) % 3}]
  }
}
set phases [lsort -integer $phases]
set wanted [lsort -integer [lmap phase {0 1 2} {if {$phase == $m7_reserved_phase} continue; set phase}]]
verdict [expr {$ok && $phases eq $wanted}] "M7 track grid" "phases $phases defined, phase $m7_reserved_phase reserved"

# No special shape on M7 may touch a reserved track
set reserved_hits 0
set m7_shapes 0
set pitch  [expr {round($m7_pitch * $microns)}]
set offset [expr {round(($m7_offset + $m7_reserved_phase * $m7_pitch) * $microns)}]
set half   [expr {[$m7 getWidth] / 2}]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set boxes {}
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        lassign [$sbox getViaXY] via_x via_y
        foreach shape [$via getBoxes] {
          if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "M7"} {
            lappend boxes [list [expr {[$shape xMin] + $via_x}] [expr {[$shape xMax] + $via_x}]]
          }
        }
      } elseif {[[$sbox getTechLayer] getName] eq "M7"} {
        lappend boxes [list [$sbox xMin] [$sbox xMax]]
      }
      foreach box $boxes {
        lassign $box low high
        incr m7_shapes
        set track [expr {int(ceil(double($low - $half - $offset) / (3 * $pitch)))}]
        if {$offset + $track * 3 * $pitch - $half < $high} {
          incr reserved_hits
        }
      }
    }
  }
}
verdict [expr {$reserved_hits == 0}] "reserved M7 tracks" "$reserved_hits of $m7_shapes supply shapes on them"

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

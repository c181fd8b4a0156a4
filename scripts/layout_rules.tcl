# ---------------------------------------------------------------------------
# layout_rules.tcl : floorplan rules shared by the layout checks
# ---------------------------------------------------------------------------

source $::env(FLOW_ROOT)/flow/settings.tcl

if {![file readable $::env(FLOW_INPUT)]} {
  error "layout rules: no database at $::env(FLOW_INPUT)"
}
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
set blockages [lmap blockage [$block getBlockages] {$blockage getBBox}]

# ===========================================================================
# Macro orientation
# ===========================================================================

# The pin edge is the side of the clock pin. Address and clock pins sit at
# the end that faces the central channel, except on the macros of the roles
# that turn their read-data pins to it, whose clock pin sits at the far end.
proc check_macro_orientation {} {
  global macros middle_y role_units read_edge_roles
  set read_edge_masters {}
  foreach {role owner} $role_units {
    if {$role in $read_edge_roles} {
      lappend read_edge_masters [lindex $owner 1]
    }
  }
  set wrong_orient {}
  set wrong_pins {}
  foreach inst $macros {
    set box  [$inst getBBox]
    set tier [expr {[$box yMin] < $middle_y ? "south" : "north"}]
    set clock_box [[$inst findITerm clk] getBBox]
    set clock_y [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set read_edge [expr {[[$inst getMaster] getName] in $read_edge_masters}]
    if {$read_edge} {
      set allowed [dict get {south {MX R180} north {R0 MY}} $tier]
    } else {
      set allowed [dict get {south {R0 MY} north {MX R180}} $tier]
    }
    if {[$inst getOrient] ni $allowed} {
      lappend wrong_orient "[$inst getName] [$inst getOrient]"
    }
    set clock_north [expr {$clock_y > $centre_y}]
    set clock_near  [expr {$tier eq "south" ? $clock_north : !$clock_north}]
    if {$clock_near == $read_edge} {
      lappend wrong_pins [$inst getName]
    }
  }
  verdict [expr {[llength $macros] == 22}] "macro count" "[llength $macros] macros"
  verdict [expr {![llength $wrong_orient]}] "macro orientation" \
    [expr {[llength $wrong_orient] ? [join $wrong_orient ", "] : \
      "south R0 or MY, north MX or R180; [join $read_edge_roles ,] macros south MX or R180, north R0 or MY"}]
  verdict [expr {![llength $wrong_pins]}] "pins facing the channel" \
    [expr {[llength $wrong_pins] ? "wrong end toward the channel: $wrong_pins" : \
      "address and clock pins, or read-data pins where the role turns them, face the central channel"}]
}

# ===========================================================================
# Utilization of the free area
# ===========================================================================

# Every standard cell counts, taps and tie cells too. Fillers and decaps
# only take what placement left over, so they do not.
proc counts_as_cell {master} {
  return [expr {[$master getType] ne "CORE_SPACER" && ![string match DECAP* [$master getName]] &&
                ![string match FILLER* [$master getName]]}]
}

proc check_utilization {} {
  global core macros cells blockages target_utilization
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
  set counted 0
  set unplaced 0
  foreach inst $cells {
    if {![counts_as_cell [$inst getMaster]]} {
      continue
    }
    set box [$inst getBBox]
    set cell_area [expr {$cell_area + [um [$box getDX]] * [um [$box getDY]]}]
    incr counted
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  set free_area   [expr {$core_area - $macro_area - $halo_area}]
  set utilization [expr {$cell_area / $free_area}]
  verdict [expr {$unplaced == 0}] "cells placed" "$unplaced of $counted unplaced"
  verdict [expr {$utilization <= $target_utilization}] "utilization of free area" \
    [format "%.1f %% of %.0f um2, target %.0f %%" [expr {100 * $utilization}] $free_area [expr {100 * $target_utilization}]]
  return [list $cell_area $free_area $counted]
}

# ===========================================================================
# Outline
# ===========================================================================

# Bounds of one goal of the locked limits, which the layout checks judge
# where the sign-off command measures no figure for the goal's formula
proc goal_bounds {figure} {
  set path $::env(FLOW_ROOT)/signoff/dbf.limits.toml
  set file [open $path]
  set text [read $file]
  close $file
  foreach table [lrange [split [string map [list {[[goal]]} \x01] $text] \x01] 1 end] {
    regexp {^(.*?)(\n\[|$)} $table -> table
    if {![regexp -line "^figure *= *\"$figure\" *\$" $table]} {
      continue
    }
    if {![regexp -line {^min *= *([0-9.]+) *$} $table -> low] ||
        ![regexp -line {^max *= *([0-9.]+) *$} $table -> high]} {
      error "layout rules: goal $figure in $path has no min and max"
    }
    return [list $low $high]
  }
  error "layout rules: no goal $figure in $path"
}

proc check_outline {} {
  global die
  lassign [goal_bounds die_aspect] low high
  set ratio [expr {double([$die dx]) / [$die dy]}]
  verdict [expr {$ratio >= $low && $ratio <= $high}] "outline" \
    [format "%.3f x %.3f um, width over height %.4f, goal %s to %s" [um [$die dx]] [um [$die dy]] $ratio $low $high]
}

# ===========================================================================
# Pin sides
# ===========================================================================

proc port_edge {name} {
  global port_edges
  set edge ""
  dict for {side patterns} $port_edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set edge $side
      }
    }
  }
  return $edge
}

proc check_pin_sides {} {
  global block die
  set misplaced {}
  set counted 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set edge [port_edge $name]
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
}

# ===========================================================================
# Wires and reserved M7 tracks
# ===========================================================================

# Boxes of a net's routed wire on the given layers, via enclosures included,
# each as {layer xMin yMin xMax yMax}
set wire_paths  [odb::dbWirePathItr]
set wire_path   [odb::dbWirePath]
set wire_shape  [odb::dbWirePathShape]
proc wire_boxes {net layers} {
  global wire_paths wire_path wire_shape
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set boxes {}
  $wire_paths begin $wire
  while {[$wire_paths getNextPath $wire_path]} {
    while {[$wire_paths getNextShape $wire_shape]} {
      set shape [$wire_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] via_x via_y
        foreach part [$via getBoxes] {
          set layer [$part getTechLayer]
          if {$layer ne "NULL" && [$layer getName] in $layers} {
            lappend boxes [list [$layer getName] [expr {[$part xMin] + $via_x}] [expr {[$part yMin] + $via_y}] \
              [expr {[$part xMax] + $via_x}] [expr {[$part yMax] + $via_y}]]
          }
        }
      } elseif {[[$shape getTechLayer] getName] in $layers} {
        lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $boxes
}

# M7 tracks: defined on the two phases in three that are not reserved
proc check_m7_grid {} {
  global tech block microns m7_pitch m7_offset m7_reserved_phase
  set grid [$block findTrackGrid [$tech findLayer M7]]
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
}

# A box lies on a reserved track when it reaches within half a wire width
# of the track's centre line
proc on_reserved_track {low high} {
  global tech microns m7_pitch m7_offset m7_reserved_phase
  set pitch  [expr {round($m7_pitch * $microns)}]
  set offset [expr {round(($m7_offset + $m7_reserved_phase * $m7_pitch) * $microns)}]
  set half   [expr {[[$tech findLayer M7] getWidth] / 2}]
  set track  [expr {int(ceil(double($low - $half - $offset) / (3 * $pitch)))}]
  return [expr {$offset + $track * 3 * $pitch - $half < $high}]
}

# Supply shapes, signal wires, pins and fill on M7
proc check_reserved_tracks {} {
  global block
  set counts [dict create supply 0 signal 0 pin 0 fill 0]
  set hits [dict create supply 0 signal 0 pin 0 fill 0]
  set examples {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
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
            dict incr counts supply
            if {[on_reserved_track {*}$box]} {
              dict incr hits supply
              lappend examples "[$net getName] at x [um [lindex $box 0]]"
            }
          }
        }
      }
    }
    foreach box [wire_boxes $net M7] {
      lassign $box layer low bottom high top
      dict incr counts signal
      if {[on_reserved_track $low $high]} {
        dict incr hits signal
        lappend examples "[$net getName] at x [um $low]"
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M7"} {
          dict incr counts pin
          if {[on_reserved_track [$box xMin] [$box xMax]]} {
            dict incr hits pin
            lappend examples "pin [$bterm getName]"
          }
        }
      }
    }
  }
  foreach fill [$block getFills] {
    if {[[$fill getTechLayer] getName] eq "M7"} {
      set rect [$fill getRect]
      dict incr counts fill
      if {[on_reserved_track [$rect xMin] [$rect xMax]]} {
        dict incr hits fill
        lappend examples "fill at x [um [$rect xMin]]"
      }
    }
  }
  set total [tcl::mathop::+ {*}[dict values $hits]]
  set detail [join [lmap kind {supply signal pin fill} {
    format "%d of %d %s" [dict get $hits $kind] [dict get $counts $kind] $kind
  }] ", "]
  append detail " shapes on them"
  if {$total} {
    append detail "; [join [lrange $examples 0 4] {, }]"
  }
  verdict [expr {$total == 0}] "reserved M7 tracks" $detail
  return $counts
}

# ---------------------------------------------------------------------------
# floorplan.tcl : outline, tracks, macro tiers, rows and pins
# ---------------------------------------------------------------------------

source $::env(FLOW_ROOT)/flow/scripts/common.tcl

open_stage $::env(FLOW_INPUT)
read_constraints $::env(FLOW_SDC)
check_constraints "synthesized netlist"

set db      [ord::get_db]
set block   [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set site    [lindex [lmap lib [$db getLibs] {
  set found [$lib findSite asap7sc7p5t]
  if {$found eq "NULL"} continue
  set found
}] 0]
set site_width [expr {double([$site getWidth]) / $microns}]
set row_height [expr {double([$site getHeight]) / $microns}]

# ===========================================================================
# Cell area after the scan swap
# ===========================================================================

# Each cell's scanned area also counts to the region of its unit
set cell_area  0.0
set scan_extra 0.0
set flop_count 0
set region_area [dict create]
foreach {region units} $region_units {
  dict set region_area $region 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [master_area $master]
  set cell_area [expr {$cell_area + $area}]
  set twin [scan_twin $master]
  if {$twin ne ""} {
    set scan_extra [expr {$scan_extra + [master_area $twin] - $area}]
    set area [master_area $twin]
    incr flop_count
  }
  set unit [lindex [split [$inst getName] /] 0]
  foreach {region units} $region_units {
    if {[lsearch -glob $units $unit] >= 0} {
      dict set region_area $region [expr {[dict get $region_area $region] + $area * (1.0 + $repair_allowance)}]
      break
    }
  }
}
set scanned_area [expr {$cell_area + $scan_extra}]
set target_area  [expr {$scanned_area * (1.0 + $repair_allowance)}]

# ===========================================================================
# Macros by role
# ===========================================================================

# Each role's macros are found by their unit and master, in index order
set macros_of [dict create]
foreach {role owner} $role_units {
  lassign $owner unit master_name
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match "$unit/*" [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  dict set macros_of $role [lsort -dictionary $names]
}

# Both tiers take the same roles in the same order
set tier_size [expr {[llength $tier_roles] / 2}]
foreach {role owner} $role_units {
  set wanted [expr {2 * [llength [lsearch -all -exact $tier_roles $role]]}]
  set found  [llength [dict get $macros_of $role]]
  if {$found != $wanted} {
    error "floorplan: role $role wants $wanted macros under [lindex $owner 0], found $found"
  }
}

set south {}
set north {}
set taken [dict create]
foreach {role facing} $tier_roles {
  set names [dict get $macros_of $role]
  set count [expr {[llength $names] / 2}]
  dict incr taken $role
  set index [dict get $taken $role]
  lappend south [list [lindex $names [expr {$index - 1}]] $facing]
  lappend north [list [lindex $names [expr {$count + $index - 1}]] $facing]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -exact -index 0 [concat $south $north] [$inst getName]] < 0} {
    error "floorplan: macro [$inst getName] has no place in the tiers"
  }
}

set macro_area  0.0
set tier_width  0.0
set macro_height 0.0
foreach entry $south {
  set master [[$block findInst [lindex $entry 0]] getMaster]
  set tier_width   [expr {$tier_width + double([$master getWidth]) / $microns}]
  set macro_height [expr {max($macro_height, double([$master getHeight]) / $microns)}]
}
foreach entry [concat $south $north] {
  set macro_area [expr {$macro_area + [master_area [[$block findInst [lindex $entry 0]] getMaster]]}]
}
set halo_area [expr {[llength [concat $south $north]] * $pin_edge_halo * $macro_height}]

# ===========================================================================
# Outline
# ===========================================================================

# Cells fill the target share of what macros and halos leave free in the
# core, which the margin keeps a row inside the die
if {[llength $frozen_outline]} {
  lassign $frozen_outline die_width die_height
} else {
  set core_needed [expr {$target_area / $target_utilization + $macro_area + $halo_area}]
  set sum         [expr {2 * $core_margin * ($aspect_ratio + 1)}]
  set die_height  [expr {($sum + sqrt($sum * $sum - 4 * $aspect_ratio * (4 * $core_margin * $core_margin - $core_needed))) / (2 * $aspect_ratio)}]
  set die_height  [expr {ceil($die_height / (2 * $row_height)) * 2 * $row_height}]
  set die_width   [expr {round($aspect_ratio * $die_height / $site_width) * $site_width}]
}
set core_low_x  $core_margin
set core_low_y  $core_margin
set core_high_x [expr {$die_width - $core_margin}]
set core_high_y [expr {$die_height - $core_margin}]
set core_area   [expr {($core_high_x - $core_low_x) * ($core_high_y - $core_low_y)}]
set free_area   [expr {$core_area - $macro_area - $halo_area}]

# Macro rows in y: R0 and MY sit on the 0.048 um M4 grid, and MX and R180
# sit 0.024 um off it, which puts their mirrored pins on tracks.
set south_y [expr {ceil($core_low_y / 0.048) * 0.048}]
set north_y [expr {floor(($core_high_y - $macro_height - 0.024) / 0.048) * 0.048 + 0.024}]
set central_channel [expr {$north_y - $south_y - $macro_height}]

if {$central_channel < 10 * $row_height} {
  error "floorplan: a height of $die_height um leaves no central channel"
}

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_low_x $core_low_y $core_high_x $core_high_y]

# ===========================================================================
# Tracks
# ===========================================================================

# The kit's grid, with M7 defined on two thirds of its tracks
source $platform_dir/openRoad/make_tracks.tcl

set m7 [[$db getTech] findLayer M7]
odb::dbTrackGrid_destroy [$block findTrackGrid $m7]
foreach phase {0 1 2} {
  if {$phase == $m7_reserved_phase} {
    continue
  }
  make_tracks M7 \
    -x_offset [expr {$m7_offset + $phase * $m7_pitch}] -x_pitch [expr {3 * $m7_pitch}] \
    -y_offset $m7_offset -y_pitch $m7_pitch
}

# ===========================================================================
# Pin channels
# ===========================================================================

# A channel is the gap that one or two macros face with their pins
set channels {}
set position 0
while {$position < $tier_size} {
  set facing [lindex $south $position 1]
  set next   [lindex $south [expr {$position + 1}] 1]
  if {$facing eq "east" && $next eq "west"} {
    lappend channels [list $position [expr {$position + 1}]]
    incr position 2
  } elseif {$facing eq "east" && $position == $tier_size - 1} {
    lappend channels [list $position]
    incr position
  } elseif {$facing eq "west"} {
    lappend channels [list $position]
    incr position
  } else {
    error "floorplan: macro $position of the tier faces a back"
  }
}

# Flip-flops wired to a net through at most two buffers or inverters, which
# is how a QN output reaches a macro's input. Nets of wide fanout, such as
# enables and resets, belong to no channel.
proc flops_on_net {net depth} {
  set found {}
  set iterms [$net getITerms]
  if {[llength $iterms] > 16} {
    return {}
  }
  foreach iterm $iterms {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[scan_twin $master] ne ""} {
      if {[[$iterm getMTerm] getName] in {D QN}} {
        lappend found $inst
      }
      continue
    }
    set signals [lmap other [$inst getITerms] {
      if {[[$other getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
      set other
    }]
    if {$depth == 0 || [$master isBlock] || [llength $signals] != 2} {
      continue
    }
    foreach other $signals {
      if {$other ne $iterm && [$other getNet] ne "NULL"} {
        lappend found {*}[flops_on_net [$other getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

# Channel weight: area of the scan flip-flops wired to the facing macros'
# data, address and control pins, and of the gates on those pins' nets,
# each counted once, and of one repeater for every such pin. Repair buffers
# the long wires from the pins, and a channel too narrow for them leaves
# buffers that cannot be legalized. Gates count because the line buffer's
# read select and write drivers are drawn to its pins: with the line-buffer
# channels sized for registers alone, the resize stage took 28 minutes on
# place_27 (and had not ended after 33 on place_25) against 12 minutes on
# place_26 with the gates counted.
set repeater_area [master_area [$db findMaster $repeater_master]]
set weights {}
set register_weights {}
foreach members $channels {
  set flops [dict create]
  set gates [dict create]
  set pins 0
  foreach position $members {
    foreach tier [list $south $north] {
      set inst [$block findInst [lindex $tier $position 0]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm isClocked]} {
          continue
        }
        incr pins
        foreach flop [flops_on_net $net 2] {
          dict set flops [$flop getName] [master_area [scan_twin [$flop getMaster]]]
        }
        if {[llength [$net getITerms]] > 16} {
          continue
        }
        foreach other [$net getITerms] {
          set peer [$other getInst]
          if {![[$peer getMaster] isBlock] && [scan_twin [$peer getMaster]] eq ""} {
            dict set gates [$peer getName] [master_area [$peer getMaster]]
          }
        }
      }
    }
  }
  lappend register_weights [tcl::mathop::+ 0.0 {*}[dict values $flops]]
  lappend weights [expr {[lindex $register_weights end] + [tcl::mathop::+ 0.0 {*}[dict values $gates]] + $pins * $repeater_area}]
}

# A channel's rows hold its weight in both tiers at the target utilization,
# and never less than the minimum. A channel of bank registers holds those
# alone, at the fence density, and a channel with no weight keeps its halos
# only and no rows. The lone macro at the east end faces the east tier end,
# which serves as its channel.
set channel_widths {}
set needed_rows {}
set channel_regions {}
foreach members $channels weight $weights registers $register_weights {
  set role [lindex $tier_roles [expr {2 * [lindex $members 0]}]]
  set unit [lindex [dict get $role_units $role] 0]
  foreach {region units} $region_units {
    if {$unit in $units} {
      lappend channel_regions $region
    }
  }
  if {$role in $register_channel_roles} {
    set rows [expr {$registers / ($bank_register_density * 2 * $macro_height)}]
  } else {
    set rows [expr {$weight / ($target_utilization * 2 * $macro_height)}]
  }
  lappend needed_rows $rows
  if {$rows > 0} {
    set rows [expr {ceil(max($rows, $minimum_channel_rows) / $site_width) * $site_width}]
  }
  if {[llength $members] == 1 && [lindex $south [lindex $members 0] 1] eq "east"} {
    set rows 0.0
  }
  lappend channel_widths [expr {[llength $members] * $pin_edge_halo + $rows}]
}
set free_width [expr {$core_high_x - $core_low_x - $tier_width}]
set end_width  [expr {$free_width - [tcl::mathop::+ {*}$channel_widths]}]
if {$end_width < 0} {
  error "floorplan: the tiers need [format %.2f [expr {$free_width - $end_width}]] um of the $free_width um that the core leaves"
}

# Free area that each region holds without its tier end: the central
# channel along its macros and the rows of its pin channels
set core_height [expr {$core_high_y - $core_low_y}]
set region_span [dict create]
foreach {region units} $region_units {
  dict set region_span $region 0.0
}
foreach members $channels width $channel_widths region $channel_regions {
  set span $width
  foreach position $members {
    set master [[$block findInst [lindex $south $position 0]] getMaster]
    set span [expr {$span + double([$master getWidth]) / $microns}]
  }
  set rows [expr {$width - [llength $members] * $pin_edge_halo}]
  dict set region_span $region [expr {[dict get $region_span $region] + \
    ($core_height - 2 * $macro_height) * $span + 2 * $macro_height * $rows}]
}

# The tier ends take the width that is left, split so that the west and east
# regions reach one density: west area over west free area equals east area
# over east free area, with the tier ends at the full core height.
set west_cells [dict get $region_area west]
set east_cells [dict get $region_area east]
set west_span  [dict get $region_span west]
set east_span  [dict get $region_span east]
set west_end [expr {($west_cells * ($end_width * $core_height + $east_span) - $east_cells * $west_span) /
                    ($core_height * ($west_cells + $east_cells))}]
set west_end [expr {min(max($west_end, 0.0), $end_width)}]
set west_end [expr {round($west_end / $site_width) * $site_width}]
set east_end [expr {$end_width - $west_end}]
set own_widths $channel_widths
set last [expr {[llength $channel_widths] - 1}]
set last_members [lindex $channels $last]
if {[llength $last_members] == 1 && [lindex $south [lindex $last_members 0] 1] eq "east"} {
  lset channel_widths $last [expr {[lindex $channel_widths $last] + $east_end}]
}

# ===========================================================================
# Macro placement
# ===========================================================================

# South tier R0 and MY, north tier MX and R180, so that address and clock
# pins face the central channel. The macros of the roles that turn their
# read-data pins to the channel are mirrored in y: south MX and R180, north
# R0 and MY.
set orientations {south,west R0 south,east MY north,west MX north,east R180}
set flipped      {south,west MX south,east R180 north,west R0 north,east MY}
set flipped_macros {}
foreach {role owner} $role_units {
  if {$role in $read_edge_roles} {
    lappend flipped_macros {*}[dict get $macros_of $role]
  }
}

set cursor [expr {$core_low_x + $west_end}]
set macro_x {}
foreach members $channels width $channel_widths {
  set widths [lmap position $members {
    expr {double([[[$block findInst [lindex $south $position 0]] getMaster] getWidth]) / $microns}
  }]
  if {[llength $members] == 2} {
    lappend macro_x $cursor [expr {$cursor + [lindex $widths 0] + $width}]
    set cursor [expr {$cursor + [lindex $widths 0] + $width + [lindex $widths 1]}]
  } elseif {[lindex $south [lindex $members 0] 1] eq "west"} {
    lappend macro_x [expr {$cursor + $width}]
    set cursor [expr {$cursor + $width + [lindex $widths 0]}]
  } else {
    lappend macro_x $cursor
    set cursor [expr {$cursor + [lindex $widths 0] + $width}]
  }
}

foreach tier {south north} y [list $south_y $north_y] {
  foreach entry [set $tier] x $macro_x {
    lassign $entry name facing
    # A mirrored macro moves 0.024 um, which keeps its pins on M4 tracks
    set table $orientations
    set macro_y $y
    if {$name in $flipped_macros} {
      set table $flipped
      set macro_y [expr {$tier eq "south" ? $y + 0.024 : $y - 0.024}]
    }
    place_macro -macro_name $name -location [list $x $macro_y] \
      -orientation [dict get $table $tier,$facing] -exact
    [$block findInst $name] setPlacementStatus FIRM
  }
}

# ===========================================================================
# Rows and keep-outs
# ===========================================================================

# Each macro blocks its own box and a halo on its pin edge only
set blocked {}
foreach entry [concat $south $north] {
  lassign $entry name facing
  set box [[$block findInst $name] getBBox]
  set xl [expr {double([$box xMin]) / $microns}]
  set xh [expr {double([$box xMax]) / $microns}]
  set yl [expr {double([$box yMin]) / $microns}]
  set yh [expr {double([$box yMax]) / $microns}]
  if {$facing eq "west"} {
    set halo [list [expr {$xl - $pin_edge_halo}] $yl $xl $yh]
    set xl [expr {$xl - $pin_edge_halo}]
  } else {
    set halo [list $xh $yl [expr {$xh + $pin_edge_halo}] $yh]
    set xh [expr {$xh + $pin_edge_halo}]
  }
  lappend blocked [list $xl $yl $xh $yh]
  odb::dbBlockage_create $block {*}[lmap value $halo {expr {round($value * $microns)}}]
}

# Rows are split around the blocked boxes on the site grid
foreach row [$block getRows] {
  set origin [$row getOrigin]
  set row_y  [expr {double([lindex $origin 1]) / $microns}]
  set orient [$row getOrient]
  set spans  [list [list $core_low_x $core_high_x]]
  foreach box $blocked {
    lassign $box xl yl xh yh
    if {$yh <= $row_y || $yl >= $row_y + $row_height} {
      continue
    }
    set kept {}
    foreach span $spans {
      lassign $span from to
      if {$xh <= $from || $xl >= $to} {
        lappend kept $span
        continue
      }
      if {$xl > $from} {
        lappend kept [list $from $xl]
      }
      if {$xh < $to} {
        lappend kept [list $xh $to]
      }
    }
    set spans $kept
  }
  set name [$row getName]
  odb::dbRow_destroy $row
  set part 0
  foreach span $spans {
    lassign $span from to
    set first_site [expr {int(ceil($from / $site_width - 1e-6))}]
    set sites [expr {int(floor($to / $site_width + 1e-6)) - $first_site}]
    if {$sites < 4} {
      continue
    }
    odb::dbRow_create $block ${name}_$part $site \
      [expr {$first_site * [$site getWidth]}] [lindex $origin 1] $orient HORIZONTAL $sites [$site getWidth]
    incr part
  }
}

# ===========================================================================
# Macro legality
# ===========================================================================

set placed [concat $south $north]
foreach entry $placed {
  set inst [$block findInst [lindex $entry 0]]
  set box  [$inst getBBox]
  if {[$box xMin] < round($core_low_x * $microns) || [$box yMin] < round($core_low_y * $microns) ||
      [$box xMax] > round($core_high_x * $microns) || [$box yMax] > round($core_high_y * $microns)} {
    error "floorplan: macro [$inst getName] lies outside the core"
  }
  foreach other $placed {
    set peer [$block findInst [lindex $other 0]]
    if {$peer eq $inst} {
      continue
    }
    set peer_box [$peer getBBox]
    if {[$box xMin] < [$peer_box xMax] && [$peer_box xMin] < [$box xMax] &&
        [$box yMin] < [$peer_box yMax] && [$peer_box yMin] < [$box yMax]} {
      error "floorplan: macros [$inst getName] and [$peer getName] overlap"
    }
  }
}

# ===========================================================================
# Pins
# ===========================================================================

# Ports in bit order, a bus by its bits and a scalar by itself
proc port_bits {names} {
  set block [ord::get_db_block]
  set bits {}
  foreach name $names {
    if {[$block findBTerm $name] ne "NULL"} {
      lappend bits $name
      continue
    }
    set indices {}
    foreach bterm [$block getBTerms] {
      if {[regexp "^${name}\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
        lappend indices $index
      }
    }
    if {![llength $indices]} {
      error "floorplan: no port $name"
    }
    foreach index [lsort -integer $indices] {
      lappend bits "$name\[$index\]"
    }
  }
  return $bits
}

# West and east edges, south to north, in the central channel. Each edge has
# one pitch, the widest whole number of tracks at which its pins fit, and
# its pins are centred on the channel.
set west_pins [port_bits {pix_in_valid pix_in_data pix_in_ready par_in_valid par_in_data par_in_ready}]
set east_pins [port_bits {pix_out_valid pix_out_data pix_out_ready}]

set pin_report {}
set layer [[$db getTech] findLayer $side_pin_layer]
lassign [[$block findTrackGrid $layer] getGridPatternY 0] track_offset count track_pitch
set track_offset [expr {double($track_offset) / $microns}]
set track_pitch  [expr {double($track_pitch) / $microns}]
set pin_width    [expr {double([$layer getWidth]) / $microns}]
set channel_low  [expr {$south_y + $macro_height + 1.0}]
set channel_high [expr {$north_y - 1.0}]
foreach edge {west east} {
  set pins  [set ${edge}_pins]
  set pitch [expr {floor(($channel_high - $channel_low) / [llength $pins] / $track_pitch) * $track_pitch}]
  set first [expr {($channel_low + $channel_high - ([llength $pins] - 1) * $pitch) / 2}]
  set first [expr {$track_offset + round(($first - $track_offset) / $track_pitch) * $track_pitch}]
  set x [expr {$edge eq "west" ? $pin_length / 2 : $die_width - $pin_length / 2}]
  set y $first
  foreach pin $pins {
    place_pin -pin_name $pin -layer $side_pin_layer -location [list $x $y] \
      -pin_size [list $pin_length $pin_width]
    lappend pin_report [list $edge $pin $side_pin_layer $y]
    set y [expr {$y + $pitch}]
  }
}

# North edge, west to east: the first chains over the west tier end, the
# register port with clock and reset beside them, and the other chains over
# the east tier end. Each chain's input and output stand two tracks apart.
set layer [[$db getTech] findLayer $north_pin_layer]
lassign [[$block findTrackGrid $layer] getGridPatternX 0] north_offset count north_pitch
set north_offset [expr {double($north_offset) / $microns}]
set north_pitch  [expr {double($north_pitch) / $microns}]
set north_y_pin  [expr {$die_height - $pin_length / 2}]

set north_places {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {$chain < $north_west_chains} {
    set x [expr {$core_low_x + $north_chain_margin + $chain * $north_chain_pitch}]
  } else {
    set x [expr {$core_high_x - $north_chain_margin - ($scan_chains - 1 - $chain) * $north_chain_pitch - 2 * $north_pitch}]
  }
  lappend north_places [list "scan_in\[$chain\]" $x] [list "scan_out\[$chain\]" [expr {$x + 2 * $north_pitch}]]
}

set centre_pins [concat \
  [port_bits {reg_wdata reg_addr reg_we reg_req}] \
  [port_bits {clk rst_n scan_en}] \
  [port_bits {reg_ack reg_rdata}]]
set x [expr {$core_low_x + $north_chain_margin + $north_west_chains * $north_chain_pitch + $north_port_margin}]
foreach pin $centre_pins {
  lappend north_places [list $pin $x]
  set x [expr {$x + $north_pin_tracks * $north_pitch}]
}
if {$x > $core_low_x + $west_end} {
  error "floorplan: the register port reaches [format %.2f $x] um, past the west tier end"
}

set north_places [lsort -real -index 1 $north_places]
set previous -1.0
foreach place $north_places {
  lassign $place pin x
  set x [expr {$north_offset + round(($x - $north_offset) / $north_pitch) * $north_pitch}]
  if {$x - $previous < 2 * $north_pitch} {
    error "floorplan: north pin $pin crowds its neighbour at $x um"
  }
  set previous $x
  place_pin -pin_name $pin -layer $north_pin_layer -location [list $x $north_y_pin] \
    -pin_size [list [expr {double([$layer getWidth]) / $microns}] $pin_length]
  lappend pin_report [list north $pin $north_pin_layer $x]
}

foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no edge"
  }
}

# ===========================================================================
# Report
# ===========================================================================

set report [open $::env(FLOW_REPORTS)/floorplan.rpt w]
puts $report "Outline"
puts $report [format "  %-34s %10.2f um2" "cell area, synthesized" $cell_area]
puts $report [format "  %-34s %10.2f um2 (%d flip-flops)" "scan swap" $scan_extra $flop_count]
puts $report [format "  %-34s %10.2f um2 (+%.0f%%)" "target, with repair allowance" $target_area [expr {100 * $repair_allowance}]]
puts $report [format "  %-34s %10.2f um2" "macros" $macro_area]
puts $report [format "  %-34s %10.2f um2" "pin-edge halos" $halo_area]
puts $report [format "  %-34s %10.2f x %.2f um" "die" $die_width $die_height]
puts $report [format "  %-34s %10.2f" "width over height" [expr {$die_width / $die_height}]]
puts $report [format "  %-34s %10.2f um2" "core area" $core_area]
puts $report [format "  %-34s %10.2f um2" "free area" $free_area]
puts $report [format "  %-34s %10.1f %%" "target cells over free area" [expr {100 * $target_area / $free_area}]]
puts $report [format "  %-34s %10.2f um" "central channel height" $central_channel]
puts $report [format "  %-34s %10.2f um" "tier width of macros" $tier_width]
puts $report ""
puts $report "Pin channels, west to east; rows and flip-flops of both tiers"
puts $report [format "  %-7s %-12s %8s %8s %10s %10s %10s" channel macros width rows "rows um2" "cells um2" "needed um"]
puts $report [format "  %-7s %-12s %8.2f %8.2f" "west" "(backs)" $west_end $west_end]
foreach members $channels width $own_widths weight $weights needed $needed_rows {
  set row_width [expr {$width - [llength $members] * $pin_edge_halo}]
  set roles [join [lmap position $members {lindex $tier_roles [expr {2 * $position}]}] ","]
  puts $report [format "  %-7d %-12s %8.2f %8.2f %10.1f %10.1f %10.2f" \
    [lsearch $channels $members] $roles $width $row_width [expr {2 * $row_width * $macro_height}] $weight $needed]
}
puts $report [format "  %-7s %-12s %8.2f %8.2f" "east" "(end)" $east_end $east_end]
puts $report ""
puts $report [format "  %-34s %10.2f um" "width the tiers need" [expr {$free_width - $end_width + $tier_width}]]
puts $report [format "  %-34s %10.2f um" "width the core gives" [expr {$core_high_x - $core_low_x}]]
puts $report [format "  %-34s %10.2f um" "left to the tier ends" $end_width]
puts $report ""
puts $report "Regions, cells with repair allowance over free area"
foreach {region units} $region_units {
  set free [dict get $region_span $region]
  if {$region eq "west"} {
    set free [expr {$free + $west_end * $core_height}]
  } elseif {$region eq "east"} {
    set free [expr {$free + $east_end * $core_height}]
  }
  puts $report [format "  %-10s %10.1f um2 %10.1f um2 %8.1f %%" $region [dict get $region_area $region] $free \
    [expr {100 * [dict get $region_area $region] / $free}]]
}
puts $report ""
puts $report "Macros"
foreach tier {south north} {
  foreach entry [set $tier] {
    set inst [$block findInst [lindex $entry 0]]
    set box  [$inst getBBox]
    puts $report [format "  %-5s %-44s %-5s %9.3f %9.3f" $tier [$inst getName] [$inst getOrient] \
      [expr {double([$box xMin]) / $microns}] [expr {double([$box yMin]) / $microns}]]
  }
}
puts $report ""
puts $report "Pins by edge"
foreach entry $pin_report {
  puts $report [format "  %-6s %-18s %-3s %9.3f" {*}$entry]
}
close $report
puts [exec head -45 $::env(FLOW_REPORTS)/floorplan.rpt]

write_db $::env(FLOW_OUTPUT)

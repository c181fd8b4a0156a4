# ---------------------------------------------------------------------------
# eco.tcl : timing repair on the routed database
# ---------------------------------------------------------------------------

source $::env(FLOW_ROOT)/flow/scripts/common.tcl
source $::env(FLOW_ROOT)/flow/route_settings.tcl
source $::env(FLOW_ROOT)/flow/eco_settings.tcl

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

# The routing stage extracted its own result, which is this stage's input
set routed_spef $::env(FLOW_ROUTE_SPEF)
if {![file exists $routed_spef]} {
  error "the routing stage's parasitics are missing: $routed_spef"
}
foreach corner {slow fast} {
  read_spef -corner $corner $routed_spef
}

proc log_step {label} {
  puts "eco step: $label at [clock format [clock seconds] -format %H:%M:%S]"
}
log_step "parasitics read"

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
  dict set placed_before [$inst getName] [[$inst getMaster] getName]
}

# Cells that overlap in the input
# The global-route repair resized flip-flops while every cell on a clock
# net was locked, so 55 of them overlap their neighbours in route_6 and
# legalize here with the new and resized cells.
set rows [dict create]
foreach inst [$block getInsts] {
  if {[string match CORE* [[$inst getMaster] getType]]} {
    dict lappend rows [[$inst getBBox] yMin] [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] $inst]
  }
}
set overlapping [dict create]
dict for {row cells} $rows {
  set reach -1
  set previous ""
  foreach cell [lsort -integer -index 0 $cells] {
    lassign $cell low high inst
    if {$low < $reach} {
      foreach cell [list $inst $previous] {
        if {[[$cell getMaster] getType] eq "CORE"} {
          dict set overlapping [$cell getName] 1
        }
      }
    }
    if {$high > $reach} {
      set reach $high
      set previous $inst
    }
  }
}
puts "cells that overlap another in the input: [dict size $overlapping]"

# The guides stored in the routed database do not reach every pin of
# every net (RSZ-0074 on u_sequencer/_2440_: a route to 1 of 3 pins), so
# the global routes are made again before the incremental start.
global_route -allow_congestion -congestion_iterations $route_congestion_iterations
global_route -start_incremental -allow_congestion \
  -congestion_iterations $route_congestion_iterations
log_step "global routes made"

# ---------------------------------------------------------------------------
# Port buffers, where the repair stage has not placed them
# ---------------------------------------------------------------------------
source $::env(FLOW_ROOT)/flow/scripts/port_buffers.tcl
buffer_ports $block BUFx4f_ASAP7_75t_R
log_step "ports buffered"

# ---------------------------------------------------------------------------
# Slew and capacitance. The functional constraints hold scan_en at zero,
# which hides its tree from repair; sign-off judges its slew all the same.
# ---------------------------------------------------------------------------
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
set_case_analysis 0 [get_ports scan_en]
log_step "slew repaired"

# ---------------------------------------------------------------------------
# Clock pins. A tree buffer whose register clock pins see more slew than
# the limit at the slow corner takes the next size of its family.
# ---------------------------------------------------------------------------
proc next_size {master} {
  global eco_clock_sizes
  foreach family $eco_clock_sizes {
    set index [lsearch -exact $family $master]
    if {$index >= 0 && $index + 1 < [llength $family]} {
      return [lindex $family [expr {$index + 1}]]
    }
  }
  return ""
}

set db [ord::get_db]
set resized_drivers {}
set untraced 0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew <= $eco_clock_slew_slow} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set driver NULL
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set driver [[$iterm getNet] getFirstOutput]
  }
  if {$driver eq "NULL"} {
    puts "clock pin [get_full_name $pin] at [format %.1f $slew] ps: no driving instance found"
    incr untraced
    continue
  }
  set inst [$driver getInst]
  if {[lsearch -exact $resized_drivers $inst] >= 0} {
    continue
  }
  set bigger [next_size [[$inst getMaster] getName]]
  if {$bigger eq ""} {
    puts "clock driver [$inst getName] ([[$inst getMaster] getName]) has no larger size, [format %.1f $slew] ps at [get_full_name $pin]"
    continue
  }
  puts "clock driver [$inst getName]: [[$inst getMaster] getName] to $bigger, [format %.1f $slew] ps at [get_full_name $pin]"
  $inst swapMaster [$db findMaster $bigger]
  lappend resized_drivers $inst
}
puts "clock drivers resized: [llength $resized_drivers], clock pins over without a driving instance: $untraced"
log_step "clock drivers resized"

# ---------------------------------------------------------------------------
# Setup, then hold
# ---------------------------------------------------------------------------
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
log_step "setup repaired"

set delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
unset_dont_use [get_lib_cells $delay_cells]
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 10
log_step "hold repaired"

# Endpoints that hold repair leaves (RSZ-0064) get delay cells on their own
# pin, as many as their hold miss needs, where setup leaves room for them
proc hold_misses {margin} {
  set misses {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $margin] {
    lappend misses [list [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]]
  }
  return $misses
}

set inserted 0
for {set round 0} {$round < $eco_hold_rounds} {incr round} {
  set misses [hold_misses $eco_hold_margin]
  puts "hold round $round: [llength $misses] endpoints under $eco_hold_margin ps"
  if {![llength $misses]} {
    break
  }
  foreach miss $misses {
    lassign $miss name slack
    set pin [get_pins $name]
    set setup [get_property $pin slack_max]
    if {![string is double -strict $setup]} {
      set setup 1e6
    }
    set shortfall [expr {$eco_hold_margin - $slack}]
    set room [expr {$setup - $eco_setup_margin}]

    # The fewest cells that cover the miss within the setup room, the
    # weaker cell on a tie
    set choice ""
    set weakest ""
    foreach {cell hold cost} $eco_delay_cells {
      set count [expr {int(ceil($shortfall / $hold))}]
      if {$weakest eq ""} {
        set weakest [list $cell [expr {max(0, int(floor($room / $cost)))}]]
      }
      if {$count * $cost <= $room && ($choice eq "" || $count < [lindex $choice 1])} {
        set choice [list $cell $count]
      }
    }
    if {$choice eq ""} {
      set choice $weakest
      puts [format "  %s: hold %.1f ps, setup %.1f ps leaves room for %d %s only" \
        $name $slack $setup [lindex $choice 1] [lindex $choice 0]]
    }

    lassign $choice cell count
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $cell -load_pins $pin \
        -buffer_name eco_hold_$inserted -net_name eco_hold_net_$inserted
      incr inserted
    }
  }
}
puts "delay cells inserted on single pins: $inserted"
log_step "delay cells inserted"
set_dont_use [get_lib_cells $delay_cells]

# Only new, resized and overlapping cells move while they are legalized
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq [[$inst getMaster] getName]
      && ![dict exists $overlapping $name] && [$inst getPlacementStatus] eq "PLACED"} {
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

# The detailed router then keeps every other wire. Around the kept wires,
# pins of untouched flip-flops next to a cell that the repair had added
# were left with no access point (DRT-1231, eco_8): the nets of every cell
# within a micron of a new or resized cell in its row are routed again too.
# The clock nets among them keep their wires. Routed again, they would
# follow this stage's global routes: in a run of this stage on route_4
# (eco_9), which removed the wires of 2,019 clock nets, 7 of them had
# global routes over 30 um out of their way (clock_fanout_67_net 128 um).
set neighbour_reach 1000
set bin_width 2000
set bins [dict create]
set changed {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![dict exists $placed_before $name] || [dict get $placed_before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
  for {set bin [expr {[$box xMin] / $bin_width}]} {$bin <= [$box xMax] / $bin_width} {incr bin} {
    dict lappend bins "[$box yMin],$bin" $inst
  }
}
set neighbour_nets 0
set neighbour_clock_nets [dict create]
foreach inst $changed {
  set box [$inst getBBox]
  set low [expr {[$box xMin] - $neighbour_reach}]
  set high [expr {[$box xMax] + $neighbour_reach}]
  for {set bin [expr {$low / $bin_width}]} {$bin <= $high / $bin_width} {incr bin} {
    if {![dict exists $bins "[$box yMin],$bin"]} {
      continue
    }
    foreach other [dict get $bins "[$box yMin],$bin"] {
      set other_box [$other getBBox]
      if {[$other_box xMax] < $low || [$other_box xMin] > $high} {
        continue
      }
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$net getSigType] eq "CLOCK"} {
          dict set neighbour_clock_nets [$net getName] 1
          continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
          incr neighbour_nets
        }
      }
    }
  }
}
puts "new or resized cells: [llength $changed]; nets of their neighbours routed again: $neighbour_nets; clock nets beside them that keep their wires: [dict size $neighbour_clock_nets]"
log_step "wires of changed nets removed"

# The router takes the overflow flag and the round count at each call, 50
# rounds by default. Without both, the end of the incremental run had not
# ended after 25 minutes on this layout.
global_route -end_incremental -allow_congestion \
  -congestion_iterations $route_congestion_iterations \
  -congestion_report_file $::env(FLOW_REPORTS)/eco_congestion.rpt

# Repaired and legal, with global routes for the routing stage after it
write_db $::env(FLOW_OUTPUT)
report_stage eco_repair
log_step "repaired database written"

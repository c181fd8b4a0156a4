# ---------------------------------------------------------------------------
# cts.tcl : scan enable and clock trees, setup and hold repair
# ---------------------------------------------------------------------------

source $::env(FLOW_ROOT)/flow/scripts/common.tcl

open_stage_corners $::env(FLOW_INPUT)
read_constraints $::env(FLOW_SDC)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]
source $::env(FLOW_ROOT)/flow/scripts/clock_balance.tcl


# ===========================================================================
# Scan enable tree
# ===========================================================================

# scan_en reaches every scan flip-flop. Repair leaves it alone because the
# functional constraints hold it constant, so its tree is built here: loads
# are grouped by tiles of the given size, one buffer a tile at the loads'
# centre, level by level towards the port.
proc buffer_by_tiles {net tile master prefix} {
  global block
  set microns [$block getDbUnitsPerMicron]
  set groups [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set key [list [expr {int($x / ($tile * $microns))}] [expr {int($y / ($tile * $microns))}]]
    dict lappend groups $key $iterm
  }
  set index 0
  dict for {key iterms} $groups {
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set count [llength $iterms]
    insert_buffer -buffer_cell $master -load_pins $pins \
      -location [list [expr {$sum_x / $count / $microns}] [expr {$sum_y / $count / $microns}]] \
      -buffer_name ${prefix}_$index -net_name ${prefix}_$index
    incr index
  }
  return $index
}

set scan_net [[$block findBTerm scan_en] getNet]
foreach {tile master prefix} $scan_enable_levels {
  set count [buffer_by_tiles $scan_net $tile $master $prefix]
  puts "scan enable tree: $count buffers of $master on tiles of $tile um"
}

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
# Tree nets
# ===========================================================================

# Arrival of a rising clock at a pin, in ps, at one corner
proc clock_arrival_at {pin_name corner} {
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  return [sta::time_sta_ui [dict get $times clk $corner]]
}

# The clock gate above a clock net, or "free" for the ungated tree. A pin
# moves only between nets of the same gate.
proc gating_domain {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return free
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return free
    }
    set net [$input getNet]
  }
  return free
}

set register_mean [mean_clock_arrival clk slow]
set microns [$block getDbUnitsPerMicron]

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
  lappend taps [list $net $x $y $arrival [gating_domain $net]]
}

# Tree net within reach of a point whose arrival, with the wire to the
# point and an added delay, comes nearest the target
proc nearest_tap {x y domain target added reach} {
  global taps microns sram_clock_ps_per_um
  set best ""
  set best_cost 1e12
  foreach tap $taps {
    lassign $tap net tap_x tap_y arrival tap_domain
    if {$tap_domain ne $domain} {
      continue
    }
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($microns)}]
    if {$distance > $reach} {
      continue
    }
    set cost [expr {abs($arrival + $distance * $sram_clock_ps_per_um + $added - $target)}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  return [list $best $best_cost]
}

# ===========================================================================
# SRAM clock pins
# ===========================================================================

# Each SRAM gets a buffer of its own at its clock pin, which keeps the pin's
# slew low, fed from the tree net that puts the pin the planned lead ahead
# of the registers that drive its address and controls.
set sram_targets [dict create]
set sram_request_counts {}
set index 0
foreach iterm $sram_clock_pins {
  set inst [$iterm getInst]
  set name [$inst getName]
  set arrivals {}
  foreach register [request_registers $inst] {
    lappend arrivals [clock_arrival_at "$register/CLK" slow]
  }
  if {[llength $arrivals]} {
    set request_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  } else {
    # No direct request register: the lead counts from the mean
    set request_mean $register_mean
  }
  lappend sram_request_counts $name [llength $arrivals]
  set target [expr {$request_mean - $sram_clock_lead}]
  dict set sram_targets $name [list $request_mean $target]

  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [nearest_tap $pin_x $pin_y free $target $sram_buffer_delay $sram_clock_reach] net cost
  if {$net eq ""} {
    error "no clock tree net within $sram_clock_reach um of $name"
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] sram_clock_buffer_$index]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set pin_net [odb::dbNet_create $block sram_clock_$index]
  $pin_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $pin_net
  $iterm connect $pin_net
  incr index
}

estimate_parasitics -placement

# ===========================================================================
# Port registers
# ===========================================================================

# Port budgets count from the mean arrival, so each register on a port path
# whose arrival strays from the mean moves to a tree net of its own gate
# that comes nearer.
set port_registers [dict create]
set inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {clk rst_n scan_en}} {
    lappend inputs $port
  }
}
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {![catch {get_cells -of_objects $pin} cell] && [llength $cell]} {
    dict set port_registers [[sta::sta_to_db_inst $cell] getName] 1
  }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [get_property $path startpoint]
  if {![catch {get_cells -of_objects $pin} cell] && [llength $cell]} {
    dict set port_registers [[sta::sta_to_db_inst $cell] getName] 1
  }
}

set moved 0
set tap_loads [dict create]
foreach name [dict keys $port_registers] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "port register $name is not in the database"
  }
  # A clock gate stays, since its registers follow it by their own branch
  if {[string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  set arrival [clock_arrival_at "$name/CLK" slow]
  set error [expr {abs($arrival - $register_mean)}]
  if {$error <= $port_register_tolerance} {
    continue
  }
  lassign [$clock getAvgXY] found x y
  lassign [nearest_tap $x $y [gating_domain [$clock getNet]] $register_mean 0 $port_register_reach] net cost
  if {$net eq "" || $cost >= $error - 5} {
    continue
  }
  set key [$net getName]
  if {[dict exists $tap_loads $key] && [dict get $tap_loads $key] >= $port_register_tap_loads} {
    continue
  }
  dict incr tap_loads $key
  $clock disconnect
  $clock connect $net
  incr moved
}
puts "port registers: [dict size $port_registers], moved nearer the mean: $moved"

# Registers still early by more than the tolerance get delay on their
# clock pin; a late one can only move, above.
set port_delays [delay_early_registers [dict keys $port_registers] $register_mean \
  $port_register_tolerance $port_register_delay_buffer $port_register_delay_rounds port_clock_delay]
puts "port registers: clock delay buffers added: $port_delays"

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
# Delay cells serve hold repair only
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
set_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]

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
puts $channel "SRAM clock pins: arrival and lead on their request registers, ps"
puts $channel [format "  %-40s %8s %8s %8s %8s %9s" macro "request" "pin" "lead" "slew" "registers"]
foreach iterm $sram_clock_pins {
  set inst_name [[$iterm getInst] getName]
  set name "$inst_name/clk"
  lassign [dict get $sram_targets $inst_name] request_mean target
  set slow [clock_arrival_at $name slow]
  set slew [get_property [get_pins $name] slew_max]
  puts $channel [format "  %-40s %8.1f %8.1f %8.1f %8.1f %9d" $inst_name \
    $request_mean $slow [expr {$request_mean - $slow}] $slew \
    [dict get $sram_request_counts $inst_name]]
}
puts $channel ""
set offsets {}
set final_mean [mean_clock_arrival clk slow]
# Clock gates are no sinks of the tree and are left out, as sign-off does
foreach name [dict keys $port_registers] {
  if {[string match ICG* [[[$block findInst $name] getMaster] getName]]} {
    continue
  }
  if {[catch {clock_arrival_at "$name/CLK" slow} arrival]} {
    continue
  }
  lappend offsets [expr {$arrival - $final_mean}]
}
set offsets [lsort -real $offsets]
puts $channel [format "%-36s %8d" "port registers" [llength $offsets]]
puts $channel [format "%-36s %8.1f to %.1f ps" "port register offset from mean" [lindex $offsets 0] [lindex $offsets end]]
puts $channel [format "%-36s %8d" "port registers moved" $moved]
puts $channel [format "%-36s %8d" "port register delay buffers" $port_delays]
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

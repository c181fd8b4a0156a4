# ---------------------------------------------------------------------------
# global_route_repair.tcl : repair on the global routes
# ---------------------------------------------------------------------------
# The repair runs in a process of its own, started from the global-route
# stage's database. Run in the process that had routed the clock in detail,
# every incremental global route after a resizer change also brought the
# detailed router's pin access up to date for the changed cells, and on
# groute_57 that update ended the process with a segmentation fault
# (odb::dbITerm::setAccessPoint, called from TritonRoute::updateDirtyPAData,
# at the first incremental route after repair_design); groute_56 had passed
# the same point on the same database. The repair needs no detailed pin
# access: a fresh process has no detailed router state to update, and takes
# the global routes from the guides in the database.

source $::env(FLOW_ROOT)/flow/scripts/common.tcl

open_stage_corners $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# The same capacity kept back on each layer as in the global-route stage
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
if {![grt::have_routes]} {
  error "the input database holds no global routes"
}
if {![grt::have_detailed_routes]} {
  error "the input database holds no detailed clock wires"
}

# ===========================================================================
# Repair on the routes
# ===========================================================================

# The tree stage times wires by placement, and on groute_46 a clock gate's
# enable net reached it at 628 ps of slew over its route (-169.9 ps of
# setup). Slew and setup are repaired here on the routes' parasitics, and
# the moved and added cells are routed again. The scan enable keeps its own
# tree.
set scan_net [$block findNet scan_en]
$scan_net setSpecial
set_dont_touch [get_nets scan_en]

# The clock's routes stay valid only while its cells and their pins stay
# where they are: every cell on a clock net keeps its place through the
# repair, and the tree's own cells (those with clock and supply pins only)
# keep their size as well. The clock nets whose pins change all the same
# are counted at the end of the stage. Registers and
# clock gates stay open to sizing, since a dont-touch load pin stops the
# repair buffering the signal net that it reads (RSZ-3006 on a lane
# register of the horizontal pass, groute_55).
proc clock_net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]"
  }
  return [lsort $pins]
}
set clock_signatures [dict create]
set clock_cells [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  dict set clock_signatures [$net getName] [clock_net_signature $net]
  foreach iterm [$net getITerms] {
    dict set clock_cells [[$iterm getInst] getName] [$iterm getInst]
  }
}
set locked {}
set untouched {}
foreach inst [dict values $clock_cells] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  set clock_only 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
      set clock_only 0
      break
    }
  }
  if {$clock_only} {
    $inst setDoNotTouch 1
    lappend untouched $inst
  }
}
puts "cells on clock nets kept in place: [dict size $clock_cells] ([llength $locked] locked); tree cells kept in size as well: [llength $untouched]"

# A locked cell that the repair resizes keeps its place and can overlap
# its neighbours, which detailed_placement does not move it off (55
# overlaps, DPL-0033 in check_placement of final_5). Each such cell is
# freed before legalization.
set locked_masters [dict create]
foreach inst $locked {
  dict set locked_masters [$inst getName] [[$inst getMaster] getName]
}
proc free_resized_cells {} {
  upvar #0 locked locked locked_masters locked_masters
  set kept {}
  set freed 0
  foreach inst $locked {
    if {[[$inst getMaster] getName] ne [dict get $locked_masters [$inst getName]]} {
      $inst setPlacementStatus PLACED
      incr freed
    } else {
      lappend kept $inst
    }
  }
  set locked $kept
  puts "resized cells on clock nets freed for legalization: $freed"
}

estimate_parasitics -global_routing
repair_design
free_resized_cells
global_route -start_incremental
detailed_placement -max_displacement {60 60}
global_route -end_incremental -congestion_report_file $::env(FLOW_REPORTS)/global_route_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 20
free_resized_cells
global_route -start_incremental
detailed_placement -max_displacement {60 60}
global_route -end_incremental -congestion_report_file $::env(FLOW_REPORTS)/global_route_timing.rpt

# Port buffers, the scan enable's slew and hold, so that the routed
# database needs no change stage. The functional constraints hold scan_en
# at zero, which hides its tree from repair; sign-off judges its slew all
# the same. Hold is repaired on the routes' estimate with a margin in ps.
set hold_margin 5
set delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
source $::env(FLOW_ROOT)/flow/scripts/port_buffers.tcl
global_route -start_incremental
estimate_parasitics -global_routing
buffer_ports $block BUFx4f_ASAP7_75t_R
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
unset_dont_use [get_lib_cells $delay_cells]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
set_dont_use [get_lib_cells $delay_cells]
free_resized_cells
detailed_placement -max_displacement {60 60}
global_route -end_incremental -congestion_report_file $::env(FLOW_REPORTS)/global_route_hold.rpt

unset_dont_touch [get_nets scan_en]
$scan_net clearSpecial
foreach inst $untouched {
  $inst setDoNotTouch 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Stops the stage on any overlap or off-site cell
check_placement -verbose

# The clock's detailed wires leave the stage; its global routes stay. The
# detailed router of the routing stage stopped at the end of its first
# round with DRT-0206 on a clock net that kept its wires from here
# (clock_pad_487_net, route_5). Its global route, made before any signal
# net, and the signal routes laid around its wires both stay, so the
# routing stage routes every net from guides, the clock nets along their
# own short routes.
set unrouted 0
set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set name [$net getName]
  if {![dict exists $clock_signatures $name]
      || [dict get $clock_signatures $name] ne [clock_net_signature $net]} {
    incr changed
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "clock nets whose pins changed in the repair: $changed"
puts "clock nets whose detailed wires were removed, to route from their guides: $unrouted"
if {[grt::have_detailed_routes]} {
  error "a net still holds detailed wires at the end of the global-route stage"
}
connect_supplies

estimate_parasitics -global_routing
report_stage global_route

write_db $::env(FLOW_OUTPUT)

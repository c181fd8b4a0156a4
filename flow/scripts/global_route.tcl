# ---------------------------------------------------------------------------
# global_route.tcl : global routing, parasitics and timing after it
# ---------------------------------------------------------------------------

source $::env(FLOW_ROOT)/flow/scripts/common.tcl

open_stage_corners $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Capacity kept back on each layer for the detailed router's vias and pins
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]

# ===========================================================================
# Clock nets first
# ===========================================================================

# The clock nets are routed, globally and in detail, before any signal
# net. Routed together with the signal nets (groute_51), the congestion
# rounds sent about 20 clock nets around the crowded east end of the
# central channel, one of them 128 um out of its way, and the routed
# layout (route_4) spread the flip-flops' clock arrivals over 124.7 ps at
# SS. Alone, the clock nets take their short routes; the signal nets are
# then routed around their wires, and the clock's global routes are the
# guides by which the routing stage routes it again (see the end of the
# stage).
set clock_route_iterations 20

proc report_clock_arrivals {label} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals $arrival
    }
  }
  set count [llength $arrivals]
  if {!$count} {
    error "no register clock pin has an arrival ($label)"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
  set late 0
  foreach arrival $arrivals {
    if {$arrival - $mean > 50} {
      incr late
    }
  }
  puts [format "register clock arrivals at the slow corner, %s: %d pins, %.1f to %.1f ps, mean %.1f ps, %d over the mean by 50 ps" \
    $label $count [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean $late]
}

set held {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} {
    continue
  }
  $net setSpecial
  lappend held $net
}
puts "signal nets held back while the clock nets route: [llength $held]"

if {[catch {global_route -verbose -congestion_iterations $route_congestion_iterations \
              -congestion_report_file $::env(FLOW_REPORTS)/global_route_clock.rpt} message]} {
  error "global route of the clock nets left overflow: $message"
}
detailed_route -output_drc $::env(FLOW_REPORTS)/clock_route_drc.rpt \
  -droute_end_iter $clock_route_iterations -verbose 1
puts [format "%-32s %10d" "clock router violations" [detailed_route_num_drvs]]

foreach net $held {
  $net clearSpecial
}

# The clock wires as routed, extracted, before any signal net is routed
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_REPORTS)/global_route_clock.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_REPORTS)/global_route_clock.spef
}
report_clock_arrivals "clock nets routed"

# ===========================================================================
# Signal nets
# ===========================================================================

# Detailed routing starts only from a global route without overflow. Where
# overflow is left after the rounds, the stage fails, and the congested
# routes are kept beside the output for the congestion map.
# The rounds are printed as they end: without -verbose the stage printed
# nothing for over an hour on cts_24 and cts_25 (groute_27, groute_30).
if {[catch {global_route -verbose -congestion_iterations $route_congestion_iterations \
              -congestion_report_file $::env(FLOW_REPORTS)/global_route_congestion.rpt} message]} {
  global_route -allow_congestion -congestion_iterations 0
  write_db $::env(FLOW_OUTPUT).congested
  error "global route left overflow: $message"
}

# The routed clock and the signal routes before the repair, kept beside
# the output as a point to start the repair again from. It is not an
# input of any later stage.
set unrepaired [file rootname [file rootname $::env(FLOW_OUTPUT)]]_unrepaired.odb
write_db $unrepaired.part
file rename -force $unrepaired.part $unrepaired

# ===========================================================================
# Repair on the routes
# ===========================================================================

# The tree stage times wires by placement, and on groute_46 a clock gate's
# enable net reached it at 628 ps of slew over its route (-169.9 ps of
# setup). Slew and setup are repaired here on the routes' parasitics, and
# the moved and added cells are routed again. Hold waits for the extracted
# routes of the change stage. The scan enable keeps its own tree.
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

estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement -max_displacement {60 60}
global_route -end_incremental -congestion_report_file $::env(FLOW_REPORTS)/global_route_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 20
global_route -start_incremental
detailed_placement -max_displacement {60 60}
global_route -end_incremental -congestion_report_file $::env(FLOW_REPORTS)/global_route_timing.rpt

unset_dont_touch [get_nets scan_en]
$scan_net clearSpecial
foreach inst $untouched {
  $inst setDoNotTouch 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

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

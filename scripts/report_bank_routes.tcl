# ---------------------------------------------------------------------------
# report_bank_routes.tcl : routed length between crossbar and banks
# ---------------------------------------------------------------------------

source $::env(FLOW_ROOT)/scripts/layout_rules.tcl
source $::env(FLOW_ROOT)/scripts/xbar_registers.tcl

# Pin-box spans stand in for wires only when asked for, on a placement
set estimate [expr {[info exists ::env(FLOW_ESTIMATE)] && $::env(FLOW_ESTIMATE) eq "placement"}]

# Centre-line length of a net's routed segments in um. A segment box runs
# half a width past each end, so its short side is taken off its long one.
proc wire_length {net} {
  global wire_paths wire_path wire_shape estimate
  if {$estimate} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend xs $x
      lappend ys $y
    }
    return [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "report_bank_routes: net [plain_name $net] is not routed"
  }
  set length 0
  $wire_paths begin $wire
  while {[$wire_paths getNextPath $wire_path]} {
    while {[$wire_paths getNextShape $wire_shape]} {
      set shape [$wire_shape cget -shape]
      if {![$shape isVia]} {
        set long  [expr {max([$shape getDX], [$shape getDY])}]
        set short [expr {min([$shape getDX], [$shape getDY])}]
        incr length [expr {$long - $short}]
      }
    }
  }
  return [um $length]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The nets from a start net through repeaters to the target instances. Only
# nets on the way to a target count, each once for its bank, and a
# connection adds up the nets on its way.
proc follow {start targets} {
  global lengths connections
  set parents [dict create $start ""]
  set waiting [list $start]
  set ends {}
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {$inst in $targets} {
        lappend ends $net
      } elseif {[is_repeater [$inst getMaster]]} {
        set next [output_net $inst]
        if {$next ne "NULL" && ![dict exists $parents $next]} {
          dict set parents $next $net
          lappend waiting $next
        }
      }
    }
  }
  foreach net $ends {
    set reached 0.0
    while {$net ne ""} {
      if {![dict exists $lengths $net]} {
        dict set lengths $net [wire_length $net]
      }
      set reached [expr {$reached + [dict get $lengths $net]}]
      set net [dict get $parents $net]
    }
    lappend connections $reached
  }
}

# ===========================================================================
# Request and return routes of each bank
# ===========================================================================

set rows {}
for {set bank 0} {$bank < $bank_count} {incr bank} {
  set sram [lindex [dict get $xbar "sram $bank"] 0]
  set row [list $bank [expr {[[$sram getBBox] yMin] < $middle_y ? "south" : "north"}] \
    [um [[$sram getBBox] xMin]]]

  set lengths [dict create]
  set connections {}
  foreach register [dict get $xbar "request $bank"] {
    set net [output_net $register]
    if {$net ne "NULL"} {
      follow $net [list $sram]
    }
  }
  if {![llength $connections]} {
    error "report_bank_routes: no request register reaches bank $bank"
  }
  lappend row [dict size $lengths] [tcl::mathop::+ {*}[dict values $lengths]] [tcl::mathfunc::max {*}$connections]

  set lengths [dict create]
  set connections {}
  foreach iterm [$sram getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      follow [$iterm getNet] [dict get $xbar "return $bank"]
    }
  }
  if {![llength $connections]} {
    error "report_bank_routes: bank $bank reaches no return register"
  }
  lappend row [dict size $lengths] [tcl::mathop::+ {*}[dict values $lengths]] [tcl::mathfunc::max {*}$connections]
  lappend rows $row
}

# ===========================================================================
# Table
# ===========================================================================

set source [expr {$estimate ? "pin spans of the placement, an estimate" : "routed wires"}]
set path $::env(FLOW_REPORTS)/bank_routes.rpt
set report [open $path w]
puts $report "Wire between the crossbar's bank registers and each bank SRAM, [file tail $::env(FLOW_INPUT)], $source, um"
puts $report ""
puts $report [format "  %-4s %-5s %8s   %6s %9s %8s   %6s %9s %8s   %9s" \
  bank tier x "req" "req um" longest "ret" "ret um" longest "total um"]
set farthest {}
foreach row $rows {
  lassign $row bank tier x request_nets request_length request_longest return_nets return_length return_longest
  set total [expr {$request_length + $return_length}]
  puts $report [format "  %-4d %-5s %8.1f   %6d %9.1f %8.1f   %6d %9.1f %8.1f   %9.1f" \
    $bank $tier $x $request_nets $request_length $request_longest $return_nets $return_length $return_longest $total]
  if {![llength $farthest] || $total > [lindex $farthest 1]} {
    set farthest [list $bank $total [expr {max($request_longest, $return_longest)}]]
  }
}
puts $report ""
puts $report "Request nets run from the bank request registers to the SRAM inputs, and return"
puts $report "nets from the SRAM outputs to the bank return registers, repeaters included."
puts $report "The longest column is the longest single connection, the nets on its way added."
close $report
puts [exec cat $path]

lassign $farthest bank total longest
puts [format "report_bank_routes: FIGURES, most wire at bank %d, %.1f um in all, longest connection %.1f um, %s; table in %s" \
  $bank $total $longest $source $path]

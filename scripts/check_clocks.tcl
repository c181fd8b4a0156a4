# ---------------------------------------------------------------------------
# check_clocks.tcl : clock skew, insertion, slew and SRAM lead
# ---------------------------------------------------------------------------

source $::env(FLOW_ROOT)/scripts/timing_session.tcl

set block [ord::get_db_block]

# Without an extraction, clock wires are estimated on M5, as the
# clock-tree stage estimates them. The platform's default clock wire has
# 2.7 times M5's resistance, and the tree is routed on M4 to M7.
if {$estimate} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set session "$session, clock wires on M5"
}

# Limits: skew between any two registers at SS, slew at every pin of the
# tree at TT, and the port registers' distance from the mean arrival at
# every corner, the larger of a share of the period and a floor
set skew_limit       60.0
set skew_corner      SS
set clock_slew_limit 60.0
set slew_corner      TT
set port_share       0.05
set port_floor       30.0

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc clock_pin_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [$iterm isClocked]} {
      return [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  error "check_clocks: [plain_name $inst] has no clock pin"
}

# Late and early arrival of the rising clock, in ps. The clock is defined
# on the clk port at time zero, so this is also the insertion delay.
proc arrival {pin side} {
  set value [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $value]} {
    error "check_clocks: no clock arrival at [get_full_name $pin]"
  }
  return $value
}

proc statistics {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# ===========================================================================
# Register clock pins
# ===========================================================================

# A register is gated when a clock gate drives its clock net through tree
# buffers, which is how the tree builder leaves the gated branches
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc behind_gate {net} {
  while {$net ne "NULL" && [set driver [net_driver $net]] ne ""} {
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {[string match ICG* $name]} {
      return 1
    }
    if {![regexp {^(BUF|INV)} $name]} {
      return 0
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return 0
}

set late {}
set early {}
set groups [dict create gated {} ungated {}]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set value [arrival $pin max]
  lappend late $value
  lappend early [arrival $pin min]
  set iterm [sta::sta_to_db_pin $pin]
  dict lappend groups [expr {[behind_gate [$iterm getNet]] ? "gated" : "ungated"}] $value
}
if {![llength $late]} {
  error "check_clocks: no register clock pin"
}
lassign [statistics $late] late_min late_mean late_max
lassign [statistics $early] early_min early_mean early_max
set local_setup [sta::worst_clock_skew -setup]
set local_hold  [sta::worst_clock_skew -hold]

# ===========================================================================
# SRAM clock pins and their request registers
# ===========================================================================

# Request registers drive a macro's inputs through repeaters only
proc request_registers {sram} {
  set found [dict create]
  foreach iterm [$sram getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set waiting [list [$iterm getNet] 0]
    while {[llength $waiting]} {
      set waiting [lassign $waiting net depth]
      set driver [net_driver $net]
      if {$driver eq ""} {
        continue
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        dict set found [$inst getName] $inst
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]] && $depth < 8} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend waiting [$input getNet] [expr {$depth + 1}]
          }
        }
      }
    }
  }
  return [dict values $found]
}

set sram_rows {}
set bank_leads {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set sram_arrival [arrival [sta::find_pin "[$inst getName]/clk"] max]
  set registers [lmap register [request_registers $inst] {arrival [clock_pin_of $register] max}]
  if {[llength $registers]} {
    lassign [statistics $registers] least mean most
    set row [list [plain_name $inst] $sram_arrival [llength $registers] $mean \
      [expr {$mean - $sram_arrival}] [expr {$least - $sram_arrival}]]
  } else {
    set row [list [plain_name $inst] $sram_arrival 0 "" "" ""]
  }
  if {[string match u_xbar/* [plain_name $inst]]} {
    if {![llength $registers]} {
      error "check_clocks: bank [plain_name $inst] has no request register"
    }
    lappend bank_leads [lindex $row 4]
  }
  lappend sram_rows $row
}
if {[llength $bank_leads] != 8} {
  error "check_clocks: [llength $bank_leads] working-store banks found, 8 expected"
}

# ===========================================================================
# Every pin of the tree
# ===========================================================================

# From the clock port through buffers, inverters and clock gates to the
# registers and SRAMs, by the netlist. Each pin is read once.
set tree_pins [dict create]
set waiting [list [[$block findBTerm clk] getNet]]
set seen [dict create]
while {[llength $waiting]} {
  set waiting [lassign $waiting net]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      dict set tree_pins $name driver
      continue
    }
    if {[$master isBlock]} {
      dict set tree_pins $name sram
    } elseif {[string match ICG* [$master getName]]} {
      dict set tree_pins $name gate
      lappend waiting [[$inst findITerm GCLK] getNet]
    } elseif {[$master isSequential]} {
      dict set tree_pins $name register
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
      dict set tree_pins $name buffer
      foreach output [$inst getITerms] {
        if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          dict set tree_pins "[$inst getName]/[[$output getMTerm] getName]" driver
          lappend waiting [$output getNet]
        }
      }
    } else {
      error "check_clocks: [plain_name $inst] ([$master getName]) on the clock tree is no buffer, gate, register or SRAM"
    }
  }
}

# Slew at each pin, the worst of rise and fall
set slew_path $::env(FLOW_REPORTS)/clock_slew_${corner}_${mode}.txt
set slew_list [open $slew_path w]
set slew_worst [dict create]
set slew_over {}
dict for {name kind} $tree_pins {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "check_clocks: tree pin $name not found by the timer"
  }
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    error "check_clocks: no slew at $name"
  }
  puts $slew_list [format "%-9s %8.1f %s" $kind $slew [string map {\\ {}} $name]]
  if {![dict exists $slew_worst $kind] || $slew > [lindex [dict get $slew_worst $kind] 1]} {
    dict set slew_worst $kind [list [string map {\\ {}} $name] $slew]
  }
  dict lappend slew_counts $kind 1
  if {$slew > $clock_slew_limit} {
    lappend slew_over [list [string map {\\ {}} $name] $slew]
  }
}
close $slew_list

# ===========================================================================
# Port registers
# ===========================================================================

# Registers at the ends of port paths, clock gates and SRAMs aside,
# against the mean arrival of every register, as the port budgets count
set ports_in {}
foreach port [all_inputs] {
  if {[get_name $port] ni {clk rst_n}} {
    lappend ports_in $port
  }
}
set port_pins [dict create]
foreach path_end [find_timing_paths -from $ports_in -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  dict set port_pins [get_full_name [get_property $path_end endpoint]] 1
}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  dict set port_pins [get_full_name [get_property $path_end startpoint]] 1
}
set mean_arrival [mean_clock_arrival clk]
set port_offsets {}
set port_registers [dict create]
dict for {name found} $port_pins {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq "" || [$pin instance] eq "NULL" || [$pin instance] eq ""} {
    continue
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  if {[dict exists $port_registers [$inst getName]]} {
    continue
  }
  set clock [clock_pin_of $inst]
  set times [::clock_arrival::at_vertex [lindex [$clock vertices] 0] rise]
  set offset [expr {[sta::time_sta_ui [lindex [dict get $times clk] 1]] - $mean_arrival}]
  dict set port_registers [$inst getName] $offset
}
if {![dict size $port_registers]} {
  error "check_clocks: no register on a port path"
}
set port_offsets [lsort -real [dict values $port_registers]]
set port_bar [expr {max($port_share * [get_property [get_clocks clk] period], $port_floor)}]
set port_worst [tcl::mathfunc::max [expr {-[lindex $port_offsets 0]}] [lindex $port_offsets end]]

# ===========================================================================
# Hold buffers
# ===========================================================================

# Cells that hold repair added, by the names that the resizer and the
# change stage give them in any hierarchy
set hold_buffers 0
foreach inst [$block getInsts] {
  if {[regexp {(^|/)(hold[0-9]+|eco_hold_[0-9]+)$} [$inst getName]]} {
    incr hold_buffers
  }
}

# ===========================================================================
# Report
# ===========================================================================

set path $::env(FLOW_REPORTS)/clocks_${corner}_${mode}.rpt
set report [open $path w]
puts $report "Clock arrival at the clock pins, $session, ps"
puts $report ""
puts $report [format "  %-34s %8s %8s %8s %8s" "registers" pins min mean max]
puts $report [format "  %-34s %8d %8.1f %8.1f %8.1f" "all, late" [llength $late] $late_min $late_mean $late_max]
puts $report [format "  %-34s %8d %8.1f %8.1f %8.1f" "all, early" [llength $early] $early_min $early_mean $early_max]
foreach group {ungated gated} {
  set values [dict get $groups $group]
  if {[llength $values]} {
    puts $report [format "  %-34s %8d %8.1f %8.1f %8.1f" "$group, late" [llength $values] {*}[statistics $values]]
  }
}
puts $report ""
puts $report [format "  %-34s %8.1f" "skew, late arrival spread" [expr {$late_max - $late_min}]]
puts $report [format "  %-34s %8.1f" "skew, worst local for setup" $local_setup]
puts $report [format "  %-34s %8.1f" "skew, worst local for hold" $local_hold]
puts $report [format "  %-34s %8.1f to %.1f" "insertion delay, early to late" $early_min $late_max]
puts $report ""
puts $report "SRAM clock pins against their request registers, late arrival, ps"
puts $report [format "  %-46s %8s %9s %8s %8s %8s" macro sram registers mean lead least]
foreach row $sram_rows {
  lassign $row name sram_arrival count mean lead least
  if {$count} {
    puts $report [format "  %-46s %8.1f %9d %8.1f %8.1f %8.1f" $name $sram_arrival $count $mean $lead $least]
  } else {
    puts $report [format "  %-46s %8.1f %9s" $name $sram_arrival "none"]
  }
}
puts $report ""
puts $report "Lead is the registers' mean arrival less the SRAM's, and least uses the"
puts $report "earliest register. A macro with none takes its inputs through logic."
puts $report ""

puts $report "Slew at the pins of the tree, ps (every pin in [file tail $slew_path])"
puts $report [format "  %-10s %8s %8s  %s" kind pins worst "worst pin"]
dict for {kind worst} $slew_worst {
  puts $report [format "  %-10s %8d %8.1f  %s" $kind [llength [dict get $slew_counts $kind]] [lindex $worst 1] [lindex $worst 0]]
}
puts $report ""

puts $report [format "Port registers against the mean arrival of %.1f ps" $mean_arrival]
puts $report [format "  %-34s %8d" "registers" [llength $port_offsets]]
puts $report [format "  %-34s %8.1f to %.1f" "offset from the mean" [lindex $port_offsets 0] [lindex $port_offsets end]]
puts $report [format "  %-34s %8.1f" "bar" $port_bar]
foreach name [dict keys $port_registers] {
  set offset [dict get $port_registers $name]
  if {abs($offset) > $port_bar} {
    puts $report [format "  over: %-50s %8.1f" [string map {\\ {}} $name] $offset]
  }
}
puts $report ""
puts $report [format "%-36s %8d" "hold buffers in the layout" $hold_buffers]
puts $report ""

# ===========================================================================
# Verdict
# ===========================================================================

set failures {}
set skew [expr {$late_max - $late_min}]
if {$corner eq $skew_corner && $skew >= $skew_limit} {
  lappend failures [format "skew %.1f ps, limit under %.1f ps" $skew $skew_limit]
}
if {$corner eq $slew_corner && [llength $slew_over]} {
  set worst [lindex [lsort -real -decreasing -index 1 $slew_over] 0]
  lappend failures [format "%d tree pins over %.1f ps of slew, worst %.1f ps at %s" \
    [llength $slew_over] $clock_slew_limit [lindex $worst 1] [lindex $worst 0]]
  foreach over [lsort -real -decreasing -index 1 $slew_over] {
    puts $report [format "  slew over: %-60s %8.1f" {*}$over]
  }
}
if {$port_worst > $port_bar} {
  lappend failures [format "port registers up to %.1f ps from the mean, bar %.1f ps" $port_worst $port_bar]
}
foreach failure $failures {
  puts $report "FAIL: $failure"
}
close $report
puts [exec cat $path]

set figures [format "skew %.1f ps, insertion %.1f to %.1f ps, slew up to %.1f ps, port registers %.1f to %.1f ps (bar %.1f), bank SRAM lead %.1f to %.1f ps, %d hold buffers" \
  $skew $early_min $late_max [tcl::mathfunc::max {*}[lmap worst [dict values $slew_worst] {lindex $worst 1}]] \
  [lindex $port_offsets 0] [lindex $port_offsets end] $port_bar \
  [tcl::mathfunc::min {*}$bank_leads] [tcl::mathfunc::max {*}$bank_leads] $hold_buffers]
if {[llength $failures]} {
  puts "check_clocks $corner $mode: FAIL, $figures"
  error "check_clocks $corner $mode: [join $failures {, }]"
}
puts "check_clocks $corner $mode: PASS, $figures"

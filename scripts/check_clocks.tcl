# ---------------------------------------------------------------------------
# check_clocks.tcl : clock arrival, skew and SRAM clock lead
# ---------------------------------------------------------------------------

source $::env(FLOW_ROOT)/scripts/timing_session.tcl

set block [ord::get_db_block]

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
puts $report "The plan gives no limit on skew, insertion delay or the exact lead, so"
puts $report "these figures carry no verdict. Hold at the bank SRAM inputs is judged"
puts $report "in the bank path stage slack."
close $report
puts [exec cat $path]

puts [format "check_clocks %s %s: FIGURES, arrival %.1f / %.1f / %.1f ps, skew %.1f ps (local %.1f setup, %.1f hold), bank SRAM lead %.1f to %.1f ps, no limit in the plan" \
  $corner $mode $late_min $late_mean $late_max [expr {$late_max - $late_min}] $local_setup $local_hold \
  [tcl::mathfunc::min {*}$bank_leads] [tcl::mathfunc::max {*}$bank_leads]]

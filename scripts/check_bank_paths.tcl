# ---------------------------------------------------------------------------
# check_bank_paths.tcl : slack of the four bank access stages
# ---------------------------------------------------------------------------

source $::env(FLOW_ROOT)/scripts/timing_session.tcl
source $::env(FLOW_ROOT)/scripts/xbar_registers.tcl

proc sta_cells {key} {
  global xbar
  return [lmap inst [dict get $xbar $key] {sta::find_instance [$inst getName]}]
}

# Worst slack in ps over the paths between two groups, empty without a path
proc stage_slack {from to side} {
  set worst ""
  foreach path_end [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 1] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# ===========================================================================
# Stage slacks
# ===========================================================================

# Stages 1 and 4 cross the crossbar, so they are timed for every port and
# bank. Stages 2 and 3 stay in the bank's pin channel.
set slack [dict create]
foreach side {max min} {
  for {set bank 0} {$bank < $bank_count} {incr bank} {
    set request [sta_cells "request $bank"]
    set returned [sta_cells "return $bank"]
    set sram [sta_cells "sram $bank"]
    dict set slack 2,$side,all,$bank [stage_slack $request $sram $side]
    dict set slack 3,$side,all,$bank [stage_slack $sram $returned $side]
    foreach {port entry} $xbar_ports {
      dict set slack 1,$side,$port,$bank [stage_slack [sta_cells "address $port"] $request $side]
      if {[lindex $entry 2] eq "read"} {
        dict set slack 4,$side,$port,$bank [stage_slack $returned [sta_cells "lane $port"] $side]
      }
    }
  }
}

# ===========================================================================
# Tables
# ===========================================================================

set stage_names {
  1 "lane address register to bank request register"
  2 "bank request register to SRAM address capture"
  3 "SRAM to bank return register"
  4 "bank return register to lane data register"
}

set path $::env(FLOW_REPORTS)/bank_paths_${corner}_${mode}.rpt
set report [open $path w]
puts $report "Bank access stage slack, $session, ps"
puts $report ""
puts $report "Registers found by name"
for {set bank 0} {$bank < $bank_count} {incr bank} {
  puts $report [format "  bank %d   %4d request   %4d return" $bank \
    [register_count "request $bank"] [register_count "return $bank"]]
}
foreach {port entry} $xbar_ports {
  puts $report [format "  port %d   %4d address   %4d lane data   %s %s, %s" $port \
    [register_count "address $port"] [register_count "lane $port"] {*}$entry]
}

set negative {}
set missing {}
set worst ""
foreach {stage title} $stage_names {
  set rows [expr {$stage in {1 4} ? [dict keys $xbar_ports] : "all"}]
  foreach side {max min} {
    puts $report ""
    puts $report "Stage $stage, $title, [dict get {max setup min hold} $side]"
    set heading [format "  %-6s" port]
    for {set bank 0} {$bank < $bank_count} {incr bank} {
      append heading [format " %8s" "bank $bank"]
    }
    puts $report $heading
    foreach port $rows {
      set line [format "  %-6s" $port]
      for {set bank 0} {$bank < $bank_count} {incr bank} {
        set key $stage,$side,$port,$bank
        if {![dict exists $slack $key]} {
          if {$stage != 4 || [lindex [dict get $xbar_ports $port] 2] ne "write"} {
            error "check_bank_paths: stage $stage, port $port, bank $bank was not timed"
          }
          append line [format " %8s" "write"]
          continue
        }
        set value [dict get $slack $key]
        if {$value eq ""} {
          append line [format " %8s" "no path"]
          lappend missing "stage $stage port $port bank $bank"
          continue
        }
        append line [format " %8.1f" $value]
        if {$value < 0} {
          lappend negative [format "stage %d %s port %s bank %d %.1f" $stage \
            [dict get {max setup min hold} $side] $port $bank $value]
        }
        if {$worst eq "" || $value < [lindex $worst 0]} {
          set worst [list $value $stage $side $port $bank]
        }
      }
      puts $report $line
    }
  }
}

# Worst of each stage, and one row a stage, port and bank for the tables
puts $report ""
puts $report "Worst slack of each stage"
puts $report [format "  %-6s %-6s %9s  %-6s %-6s" stage check slack port bank]
set csv_path [file rootname $path].csv
set csv [open $csv_path w]
puts $csv "corner,mode,stage,port,bank,setup_ps,hold_ps"
foreach stage [dict keys $stage_names] {
  set rows [expr {$stage in {1 4} ? [dict keys $xbar_ports] : "all"}]
  foreach side {max min} {
    set stage_worst ""
    foreach port $rows {
      for {set bank 0} {$bank < $bank_count} {incr bank} {
        set key $stage,$side,$port,$bank
        if {[dict exists $slack $key] && [dict get $slack $key] ne ""} {
          if {$stage_worst eq "" || [dict get $slack $key] < [lindex $stage_worst 0]} {
            set stage_worst [list [dict get $slack $key] $port $bank]
          }
        }
      }
    }
    if {$stage_worst ne ""} {
      puts $report [format "  %-6d %-6s %9.1f  %-6s %-6d" $stage [dict get {max setup min hold} $side] {*}$stage_worst]
    }
  }
  foreach port $rows {
    for {set bank 0} {$bank < $bank_count} {incr bank} {
      set values {}
      foreach side {max min} {
        set key $stage,$side,$port,$bank
        if {![dict exists $slack $key]} {
          lappend values write
        } elseif {[dict get $slack $key] eq ""} {
          lappend values "no path"
        } else {
          lappend values [format %.1f [dict get $slack $key]]
        }
      }
      puts $csv [join [list $corner $mode $stage $port $bank {*}$values] ,]
    }
  }
}
close $csv
close $report
puts [exec cat $path]

# ===========================================================================
# Verdict
# ===========================================================================

lassign $worst value stage side port bank
set summary [format "worst %.1f ps, stage %d %s, port %s, bank %d; tables in %s and %s" \
  $value $stage [dict get {max setup min hold} $side] $port $bank $path $csv_path]
if {[llength $negative] || [llength $missing]} {
  puts "check_bank_paths $corner $mode: FAIL, [llength $negative] negative and [llength $missing] missing stage slacks, $summary"
  foreach item [lrange [concat $missing $negative] 0 9] {
    puts "  $item"
  }
  exit 1
}
puts "check_bank_paths $corner $mode: PASS, $summary"

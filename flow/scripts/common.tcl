# ---------------------------------------------------------------------------
# common.tcl : loading, constraints and checks shared by the stages
# ---------------------------------------------------------------------------

source $::env(FLOW_ROOT)/flow/settings.tcl

# ===========================================================================
# Loading
# ===========================================================================

# Liberty at the slow corner, with the mended sequential views from build/
proc read_slow_libraries {} {
  global platform_dir vt_flavours sram_masters
  source $platform_dir/liberty_suppressions.tcl
  foreach flavour $vt_flavours {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib.gz]
    }
    read_liberty $::env(FLOW_LIBERTY)/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
  }
  foreach master $sram_masters {
    read_liberty $platform_dir/lib/NLDM/$master.lib
  }
}

# Slow and fast corners in one session, for repair after the clock tree.
# The SRAMs have one typical view, which both corners take.
proc read_corner_libraries {} {
  global platform_dir vt_flavours sram_masters
  source $platform_dir/liberty_suppressions.tcl
  define_corners slow fast
  foreach corner {slow fast} code {SS FF} {
    foreach flavour $vt_flavours {
      # The kit has two fast files of SIMPLE RVT, which hold the same
      # library. The first in name order is read.
      foreach group {AO INVBUF OA SIMPLE} {
        set files [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${code}_nldm_*.lib.gz]]
        read_liberty -corner $corner [lindex $files 0]
      }
      read_liberty -corner $corner $::env(FLOW_LIBERTY)/asap7sc7p5t_SEQ_${flavour}_${code}_nldm_220123.lib
    }
    foreach master $sram_masters {
      read_liberty -corner $corner $platform_dir/lib/NLDM/$master.lib
    }
  }
}

proc open_stage_corners {odb} {
  global dont_use_cells
  read_corner_libraries
  read_db $odb
  set_dont_use $dont_use_cells
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
}

proc open_stage {odb} {
  global dont_use_cells
  read_slow_libraries
  read_db $odb
  set_dont_use $dont_use_cells
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
}

# Supply pins of every cell, new buffers included
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# ===========================================================================
# Constraints
# ===========================================================================

# Every query in the SDC must find something, so that a renamed port or
# instance stops the flow instead of dropping a constraint.
proc read_constraints {sdc} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::flow_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::flow_QUERY {*}$args]
      if {![llength $found]} {
        error "constraint matches nothing: QUERY $args"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $sdc} message]
  foreach query $queries {
    rename ::$query {}
    rename ::flow_$query ::$query
  }
  if {$failed} {
    error "reading $sdc: $message"
  }
}

# Inputs without delay, outputs without delay, unclocked registers,
# unconstrained endpoints, unbroken loops and stray generated clocks. A port
# or endpoint that a set_max_delay times is constrained, as in sign-off.
proc check_constraints {label} {
  set count 0
  foreach finding [sta::check_timing_cmd 1 1 0 1 1 1 1] {
    set kind other
    switch -glob -- [lindex $finding 0] {
      *set_input_delay*     { set kind input }
      *set_output_delay*    { set kind output }
      *unconstrained*       { set kind endpoint }
    }
    foreach name [lrange $finding 1 end] {
      set timed 0
      if {$kind ne "other"} {
        set object [expr {[string first / $name] < 0 ? [get_ports -quiet $name] : [get_pins -quiet $name]}]
        set side [expr {$kind eq "input" ? "-from" : "-to"}]
        set timed [expr {[llength $object] && [llength [find_timing_paths $side $object -path_delay max]]}]
      }
      if {!$timed} {
        puts "$label: [lindex $finding 0]: $name"
        incr count
      }
    }
  }
  if {$count} {
    error "$label: $count unconstrained items"
  }
  puts "$label: every endpoint and port is constrained"
}

# ===========================================================================
# Reports
# ===========================================================================

proc report_stage {name} {
  set path $::env(FLOW_REPORTS)/$name.rpt
  set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set total_setup [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set worst_hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set channel [open $path w]
  puts $channel [format "%-24s %10.1f ps" "worst setup slack" $worst_setup]
  puts $channel [format "%-24s %10.1f ps" "total negative slack" $total_setup]
  puts $channel [format "%-24s %10.1f ps" "worst hold slack" $worst_hold]
  puts $channel [format "%-24s %10.1f um2" "standard cell area" [standard_cell_area]]
  close $channel
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
    -digits 1 >> $path
  report_checks -path_delay min -group_path_count 3 -digits 1 >> $path
  puts [exec cat $path]
}

# ===========================================================================
# Cells
# ===========================================================================

proc master_area {master} {
  set microns [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($microns * $microns)}]
}

proc standard_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [master_area $master]}]
    }
  }
  return $area
}

# The scan flip-flop that replaces a plain one of the same drive and flavour
proc scan_twin {master} {
  set name [$master getName]
  if {![regsub {^DFFHQNx(\d)_} $name {SDFHx\1_} twin]} {
    return ""
  }
  return [[ord::get_db] findMaster $twin]
}

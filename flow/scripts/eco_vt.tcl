# ---------------------------------------------------------------------------
# eco_vt.tcl : threshold swaps on the routed database
# ---------------------------------------------------------------------------

# Setup on the routed database is repaired without touching a wire: each
# kit cell has L, R and SL flavours with the same outline, pins and
# routing-layer obstructions (all 212 cells of the kit, compared in the
# database), so a cell on a failing path takes the next faster flavour in
# place. The routed wires and their extracted parasitics stay valid. A
# swap that breaks hold at either corner is taken back.

source $::env(FLOW_ROOT)/flow/scripts/common.tcl
source $::env(FLOW_ROOT)/flow/route_settings.tcl
source $::env(FLOW_ROOT)/flow/eco_settings.tcl

open_stage_corners $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set routed_spef $::env(FLOW_ROUTE_SPEF)
if {![file exists $routed_spef]} {
  error "the routed database's parasitics are missing: $routed_spef"
}
foreach corner {slow fast} {
  read_spef -corner $corner $routed_spef
}

set block [ord::get_db_block]
set db [ord::get_db]

# ===========================================================================
# Candidates
# ===========================================================================

# The next faster flavour of a master, or "" where there is none
proc faster_flavour {master_name} {
  if {[regsub {_ASAP7_75t_L$} $master_name {_ASAP7_75t_R} twin]
      || [regsub {_ASAP7_75t_R$} $master_name {_ASAP7_75t_SL} twin]} {
    return $twin
  }
  return ""
}

proc slower_flavour {master_name} {
  if {[regsub {_ASAP7_75t_SL$} $master_name {_ASAP7_75t_R} twin]
      || [regsub {_ASAP7_75t_R$} $master_name {_ASAP7_75t_L} twin]} {
    return $twin
  }
  return ""
}

# Cells on a clock net (registers, clock gates, tree buffers), delay cells
# and physical cells keep their flavour
proc swappable {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst isDoNotTouch]} {
    return 0
  }
  if {[string match HB* [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [expr {double($slvt) / $cells}]
}

proc swap_to {inst master_name} {
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master_name] 0]
}

# ===========================================================================
# Setup rounds
# ===========================================================================

proc failing_paths {margin} {
  return [find_timing_paths -path_delay max -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max $margin]
}

proc path_cells {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    lappend cells [$iterm getInst]
  }
  return $cells
}

puts [format "before: setup %.1f ps (TNS %.1f ps), hold %.1f ps, SLVT %.1f%% of cells" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [expr {100.0 * [slvt_share]}]]

set swapped [dict create]
for {set round 0} {$round < $eco_vt_rounds} {incr round} {
  set paths [failing_paths $eco_vt_setup_margin]
  if {![llength $paths]} {
    break
  }
  set share [slvt_share]
  set count 0
  set seen [dict create]
  foreach path_end $paths {
    foreach inst [path_cells $path_end] {
      set name [$inst getName]
      if {[dict exists $seen $name] || ![swappable $inst]} {
        continue
      }
      dict set seen $name 1
      set twin [faster_flavour [[$inst getMaster] getName]]
      if {$twin eq "" || [$db findMaster $twin] eq "NULL"} {
        continue
      }
      if {[string match *_SL $twin] && $share >= $eco_vt_slvt_share} {
        continue
      }
      if {![dict exists $swapped $name]} {
        dict set swapped $name [[$inst getMaster] getName]
      }
      swap_to $inst $twin
      incr count
    }
  }
  puts [format "setup round %d: %d endpoints under %.1f ps, %d cells one flavour faster, setup now %.1f ps (TNS %.1f ps)" \
    $round [llength $paths] $eco_vt_setup_margin $count \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  if {!$count} {
    break
  }
}

# ===========================================================================
# Hold check
# ===========================================================================

# A swapped cell on a path that now misses hold goes back one flavour at a
# time, until the path holds or the cell has its first flavour again
set reverted 0
for {set round 0} {$round < $eco_vt_rounds} {incr round} {
  set misses [find_timing_paths -path_delay min -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max 0]
  set count 0
  foreach path_end $misses {
    foreach inst [path_cells $path_end] {
      set name [$inst getName]
      if {![dict exists $swapped $name]} {
        continue
      }
      set current [[$inst getMaster] getName]
      if {$current eq [dict get $swapped $name]} {
        continue
      }
      swap_to $inst [slower_flavour $current]
      incr count
    }
  }
  incr reverted $count
  if {!$count} {
    break
  }
}

set changed 0
dict for {name original} $swapped {
  if {[[[$block findInst $name] getMaster] getName] ne $original} {
    incr changed
  }
}
puts [format "after: setup %.1f ps (TNS %.1f ps), hold %.1f ps, SLVT %.1f%% of cells; %d cells in a faster flavour, %d steps taken back for hold" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [expr {100.0 * [slvt_share]}] $changed $reverted]

write_db $::env(FLOW_OUTPUT)
report_stage eco_vt

# ---------------------------------------------------------------------------
# timing_session.tcl : one corner and mode of the final layout
# ---------------------------------------------------------------------------

source $::env(FLOW_ROOT)/flow/scripts/common.tcl

set corner $::env(FLOW_CORNER)
set mode   $::env(FLOW_MODE)
if {$corner ni {SS TT FF}} {
  error "timing session: corner $corner is none of SS, TT and FF"
}
set mode_sdc [dict get [list func $::env(FLOW_SDC) shift $::env(FLOW_SHIFT_SDC)] $mode]

# Parasitics come from the sign-off extraction. Estimates from the placement
# are taken only when asked for, while no extraction exists.
set estimate [expr {[info exists ::env(FLOW_ESTIMATE)] && $::env(FLOW_ESTIMATE) eq "placement"}]
if {!$estimate} {
  set spef $::env(FLOW_SPEF)
  if {![file readable $spef]} {
    error "timing session: no parasitics at $spef"
  }
}

# ===========================================================================
# Libraries and layout
# ===========================================================================

# One corner a session, so that views never mix. The kit has two fast
# files of SIMPLE RVT, which hold the same library; the first in name
# order is read, as the flow does.
source $platform_dir/liberty_suppressions.tcl
foreach flavour $vt_flavours {
  foreach group {AO INVBUF OA SIMPLE} {
    set files [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib.gz]]
    read_liberty [lindex $files 0]
  }
  set sequential $::env(FLOW_LIBERTY)/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  if {![file readable $sequential]} {
    error "timing session: no mended sequential view $sequential"
  }
  read_liberty $sequential
}
foreach master $sram_masters {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}

if {![file readable $::env(FLOW_INPUT)]} {
  error "timing session: no database at $::env(FLOW_INPUT)"
}
read_db $::env(FLOW_INPUT)

# Clock-tree buffers and nets named after a hierarchical net keep an
# escaped slash in the database, which the extraction writes plain. They are
# renamed to the extraction's spelling, or their parasitics would not be found.
foreach object [concat [[ord::get_db_block] getNets] [[ord::get_db_block] getInsts]] {
  set name [$object getName]
  if {[string first "\\/" $name] >= 0} {
    $object rename [string map {"\\/" /} $name]
  }
}

# ===========================================================================
# Parasitics and constraints
# ===========================================================================

# A flat layout keeps slashes inside its names, so the extraction may give
# another divider. The SPEF is read again after the SDC, because loads set
# after a read are timed wrongly until then.
proc read_extraction {path} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $path] 1]
  sta::set_path_divider $divider
  read_spef $path
  sta::set_path_divider /
}

if {!$estimate} {
  read_extraction $spef
}

set ::clock_tree_built 1
read_constraints $mode_sdc
set_propagated_clock [all_clocks]

if {$estimate} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  read_extraction $spef
  set parasitics [file tail $spef]
}

# Every driver with a load must be annotated. Drivers without one, such as
# the tree builder's dummy loads and unused SRAM outputs, have no wire.
proc has_load {pin} {
  set loads 0
  set others [$pin connected_pin_iterator]
  while {[$others has_next]} {
    if {[[$others next] is_load]} {
      incr loads
    }
  }
  $others finish
  return [expr {$loads > 0}]
}

if {!$estimate} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set summaries 0
  set missing {}
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers\.$} $line]} {
      incr summaries
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        error "timing session: annotation names an unknown driver $name"
      }
      if {[has_load $pin]} {
        lappend missing $name
      }
    } elseif {[string trim $line] ne ""} {
      error "timing session: unread annotation line: $line"
    }
  }
  if {$summaries != 2} {
    error "timing session: annotation summary incomplete in\n$annotation"
  }
  if {[llength $missing]} {
    error "timing session: [llength $missing] loaded drivers without parasitics from $spef, first [lrange $missing 0 4]"
  }
}

set session "$corner $mode, $parasitics"

# ---------------------------------------------------------------------------
# place_global.tcl : timing and routability driven global placement
# ---------------------------------------------------------------------------

source $::env(FLOW_ROOT)/flow/scripts/common.tcl

open_stage $::env(FLOW_INPUT)
read_constraints $::env(FLOW_SDC)

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ===========================================================================
# Bank register channels
# ===========================================================================

# The request and return registers of each bank stand in the rows of its
# pin channel, beside the SRAM's pins. One fence holds both banks of a
# channel in one tier.
source $::env(FLOW_ROOT)/scripts/xbar_registers.tcl

set microns [$block getDbUnitsPerMicron]
set fences [dict create]
for {set bank 0} {$bank < $bank_count} {incr bank} {
  set sram_box [[lindex [dict get $xbar "sram $bank"] 0] getBBox]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < [$sram_box yMin] || [$box yMax] > [$sram_box yMax]} {
      continue
    }
    set gap [expr {round($pin_edge_halo * $microns)}]
    if {abs([$sram_box xMin] - $gap - [$box xMax]) < $microns / 10 ||
        abs([$box xMin] - $gap - [$sram_box xMax]) < $microns / 10} {
      lappend rows $box
    }
  }
  if {![llength $rows]} {
    error "place_global: bank $bank has no rows in its pin channel"
  }
  set xl [tcl::mathfunc::min {*}[lmap box $rows {$box xMin}]]
  set xh [tcl::mathfunc::max {*}[lmap box $rows {$box xMax}]]
  set yl [tcl::mathfunc::min {*}[lmap box $rows {$box yMin}]]
  set yh [tcl::mathfunc::max {*}[lmap box $rows {$box yMax}]]
  dict lappend fences [list $xl $yl $xh $yh] {*}[dict get $xbar "request $bank"] {*}[dict get $xbar "return $bank"]
}

# A register that drives its SRAM pin through an inverter, as a QN output
# does, or reads it through a buffer, keeps that cell in its fence. Left to
# the placer, 400 or so of these cells stood in the central channel, and
# each such bit crossed the tier edge twice (place_26: the bank request data
# overflowed 1,083 vertical tracks over the banks at the channel's edge).
proc sram_repeaters {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 2} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || ![is_repeater [$peer getMaster]]} {
        continue
      }
      foreach far [$peer getITerms] {
        set far_net [$far getNet]
        if {$far eq $other || $far_net eq "NULL" || [[$far getMTerm] getSigType] ne "SIGNAL"} {
          continue
        }
        foreach end [$far_net getITerms] {
          if {[[[$end getInst] getMaster] isBlock]} {
            lappend found $peer
            break
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}

set repeaters 0
dict for {box insts} $fences {
  set extra {}
  foreach inst $insts {
    foreach repeater [sram_repeaters $inst] {
      lappend extra $repeater
    }
  }
  incr repeaters [llength $extra]
  dict lappend fences $box {*}$extra
}
puts "place_global: $repeaters inverters and buffers between bank registers and SRAM pins join the fences"

# ===========================================================================
# Global placement
# ===========================================================================

# The placer diverged (GPL-0307) with the fences in its run, and without
# them it filled the channels with other cells, which legalization then
# pushed out to the channels' mouths. The channels are therefore blocked
# while it runs and opened for the registers afterwards.
set channel_blockages {}
dict for {box insts} $fences {
  lappend channel_blockages [odb::dbBlockage_create $block {*}$box]
}

# The scan inputs are open until stitching, which follows the placement.
# The placer runs without its timing mode: at 180,000 cells its resizer,
# kept or virtual, ran one thread for over 20 minutes in rebuffering before
# its first net weights. The resize stage repairs timing afterwards.
#
# The routability rounds judge congestion with the global router, at the
# capacities of the routing stage. Their default estimate (RUDY) counts no
# layer, blockage or grid pad. With it, one netlist placed on four and on
# eight threads ended at -137.5 and -515.1 ps of setup and 159 and 48,698
# overflowed tracks (place_32, place_31); with the router, 95 tracks at
# -1.5 ps (place_34). The run record of the line buffer's read select has
# these runs.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_placement \
  -density $place_density \
  -routability_driven \
  -routability_use_grt

foreach blockage $channel_blockages {
  odb::dbBlockage_destroy $blockage
}

# ===========================================================================
# Bank register fences
# ===========================================================================

# Each register is moved to the height of the SRAM pin that it drives or
# reads, and legalization keeps it in its fence.
# The SRAM pin that a register reaches through at most one buffer or
# inverter, or none
proc sram_pin {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    foreach level {0 1} {
      set next {}
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} {
          continue
        }
        if {[[$peer getMaster] isBlock]} {
          return $other
        }
        if {$level == 0 && [regexp {^(BUF|INV)} [[$peer getMaster] getName]] && [$other isInputSignal]} {
          set output [$peer getFirstOutput]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
      if {![llength $next] || [llength [$net getITerms]] > 16} {
        break
      }
      set net [lindex $next 0]
    }
  }
  return ""
}

set fence_index 0
dict for {box insts} $fences {
  set region [odb::dbRegion_create $block bank_registers_$fence_index]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region bank_registers_$fence_index]
  set area 0.0
  lassign $box xl yl xh yh
  set beside 0
  foreach inst $insts {
    $group addInst $inst
    set area [expr {$area + [master_area [$inst getMaster]]}]
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set pin [sram_pin $inst]
    if {$pin ne ""} {
      set pin_box [$pin getBBox]
      set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - [$master getHeight] / 2}]
      set x [expr {[$pin_box xMax] <= $xl ? $xl : $xh - [$master getWidth]}]
      incr beside
    } else {
      set x [expr {($xl + $xh - [$master getWidth]) / 2}]
    }
    set y [expr {min(max($y, $yl), $yh - [$master getHeight])}]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
  }
  set fence_area [expr {double($xh - $xl) * ($yh - $yl) / ($microns * $microns)}]
  puts [format "place_global: fence %d at x %.2f to %.2f um, %d registers and repeaters (%d beside their SRAM pins), %.1f of %.1f um2 (%.1f %%)" \
    $fence_index [expr {double($xl) / $microns}] [expr {double($xh) / $microns}] [llength $insts] $beside \
    $area $fence_area [expr {100 * $area / $fence_area}]]
  incr fence_index
}

estimate_parasitics -placement
report_stage place_global

write_db $::env(FLOW_OUTPUT)

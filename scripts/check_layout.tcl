# ---------------------------------------------------------------------------
# check_layout.tcl : routed layout held to the floorplan targets
# ---------------------------------------------------------------------------

source $::env(FLOW_ROOT)/scripts/layout_rules.tcl

# A placement without wires is accepted only when asked for
set estimate [expr {[info exists ::env(FLOW_ESTIMATE)] && $::env(FLOW_ESTIMATE) eq "placement"}]

# ===========================================================================
# Routing present
# ===========================================================================

# Every signal net that joins two or more pins must have a wire
set routed 0
set signal_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr signal_nets
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$estimate} {
  puts "note  routing                      placement only, $routed of $signal_nets nets have wires"
} else {
  verdict [expr {$routed == $signal_nets}] "routed database" "$routed of $signal_nets signal nets have wires"
}

# ===========================================================================
# Macro orientation
# ===========================================================================

check_macro_orientation

# ===========================================================================
# Utilization of the free area
# ===========================================================================

# The outline gives the scanned netlist and its repair allowance together
# the target share, so the routed cells are held to the target itself.
lassign [check_utilization] cell_area free_area counted
puts [format "      %-28s %d cells, %.0f um2; before repair the outline allows %.1f %%" \
  "counted" $counted $cell_area [expr {100 * $target_utilization / (1.0 + $repair_allowance)}]]
puts "      [format %-28s {}] every standard cell with taps and ties, no filler or decap"

# ===========================================================================
# Outline
# ===========================================================================

check_outline

# ===========================================================================
# Threshold voltage mix
# ===========================================================================

# Cells with a function count. Taps, fillers and decaps carry no logic.
set flavours [dict create]
set functional 0
foreach inst $cells {
  set master [$inst getMaster]
  if {![counts_as_cell $master] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  if {![regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} {
    error "check_layout: no threshold flavour in [$master getName]"
  }
  dict incr flavours $flavour
  incr functional
}
set shares [lmap flavour [lsort [dict keys $flavours]] {
  format "%s %.1f %%" [dict get {L LVT R RVT SL SLVT SRAM SRAM} $flavour] [expr {100.0 * [dict get $flavours $flavour] / $functional}]
}]
set slvt [expr {[dict exists $flavours SL] ? [dict get $flavours SL] : 0}]
verdict [expr {$slvt <= 0.35 * $functional}] "SLVT share of cells" \
  "[join $shares {, }] of $functional cells, SLVT at most 35 %"

# ===========================================================================
# Reserved M7 tracks
# ===========================================================================

check_m7_grid
check_reserved_tracks

# ===========================================================================
# Pin sides and order
# ===========================================================================

check_pin_sides

# Pin order on each edge, south to north on the sides and west to east on
# the north edge. The register port stands between chains 7 and 8.
proc port_bits {names} {
  global block
  set bits {}
  foreach name $names {
    if {[$block findBTerm $name] ne "NULL"} {
      lappend bits $name
      continue
    }
    set indices {}
    foreach bterm [$block getBTerms] {
      if {[regexp "^${name}\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
        lappend indices $index
      }
    }
    if {![llength $indices]} {
      error "check_layout: no port $name"
    }
    foreach index [lsort -integer $indices] {
      lappend bits "$name\[$index\]"
    }
  }
  return $bits
}

set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set west_chains [expr {2 * ($scan_chains / 2)}]
set pin_order [dict create \
  west  [port_bits {pix_in_valid pix_in_data pix_in_ready par_in_valid par_in_data par_in_ready}] \
  east  [port_bits {pix_out_valid pix_out_data pix_out_ready}] \
  north [concat [lrange $chains 0 [expr {$west_chains - 1}]] \
                [port_bits {reg_wdata reg_addr reg_we reg_req clk rst_n scan_en reg_ack reg_rdata}] \
                [lrange $chains $west_chains end]]]

set order_faults {}
set ordered 0
dict for {edge bits} $pin_order {
  set previous ""
  foreach bit $bits {
    set bterm [$block findBTerm $bit]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
      lappend order_faults "$bit has no pin"
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set place [expr {$edge eq "north" ? [$box xMin] + [$box xMax] : [$box yMin] + [$box yMax]}]
    if {$previous ne "" && $place <= [lindex $previous 1]} {
      lappend order_faults "$bit not after [lindex $previous 0] on the $edge edge"
    }
    set previous [list $bit $place]
    incr ordered
  }
}
set listed [llength [concat {*}[dict values $pin_order]]]
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr ports
  }
}
if {$listed != $ports} {
  lappend order_faults "$listed ports in the order, $ports in the block"
}
verdict [expr {![llength $order_faults]}] "pin order" \
  [expr {[llength $order_faults] ? [join [lrange $order_faults 0 4] "; "] : "$ordered ports in order on the west, east and north edges"}]

# ===========================================================================
# Verdict
# ===========================================================================

if {$failures} {
  puts "check_layout [file tail $::env(FLOW_INPUT)]: FAIL, checks failed: $failures"
  exit 1
}
puts "check_layout [file tail $::env(FLOW_INPUT)]: PASS, every check passed"

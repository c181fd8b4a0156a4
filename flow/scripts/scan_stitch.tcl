# ---------------------------------------------------------------------------
# scan_stitch.tcl : scan chains by location, from and to the north edge
# ---------------------------------------------------------------------------

source $::env(FLOW_ROOT)/flow/scripts/common.tcl

open_stage $::env(FLOW_INPUT)
set block [ord::get_db_block]

# ===========================================================================
# Synchronizer first stages
# ===========================================================================

# A first stage takes an asynchronous port on D, through buffers and
# inverters at most. Its output must not leave the block on a chain.
set first_stages {}
foreach port $asynchronous_ports {
  set waiting [list [[$block findBTerm $port] getNet]]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match SDFH* [$master getName]]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          lappend first_stages [$inst getName]
        }
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        lappend waiting [[$inst getFirstOutput] getNet]
      }
    }
  }
}
puts "scan stitch: synchronizer first stages: $first_stages"

# ===========================================================================
# Chains
# ===========================================================================

# Flip-flops by x cut into chains whose lengths differ by one at most
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]

# Chain ports in order of their places on the north edge
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set pin [lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0]
  lappend chains [list $chain [[$pin getBBox] xMin]]
}
set chains [lsort -integer -index 1 $chains]

set start 0
set position 0
set lengths {}
foreach entry $chains {
  set chain [lindex $entry 0]
  set length [expr {$total / $scan_chains + ($position < $total % $scan_chains)}]
  incr position
  set members [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length
  lappend lengths $length

  # Down the western half and up the eastern half, so that a chain starts
  # and ends at the north edge
  set members [lsort -integer -index 1 $members]
  set half [expr {[llength $members] / 2}]
  set order [concat \
    [lsort -integer -decreasing -index 2 [lrange $members 0 [expr {$half - 1}]]] \
    [lsort -integer -increasing -index 2 [lrange $members $half end]]]
  set order [lmap member $order {lindex $member 0}]

  # A first stage that would end the chain trades places with the one ahead
  if {[[lindex $order end] getName] in $first_stages} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }

  # scan_in, SI through QN to SI, and QN to scan_out
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $net
  }
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
  }

  # The RTL ties scan_out low; the tie loses that load
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$out_port getNet]
  if {$tie_net ne "NULL"} {
    $out_port disconnect
    if {![llength [$tie_net getBTerms]] && [llength [$tie_net getITerms]] == 1} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
  $out_port connect $net
}

puts "scan stitch: $total flip-flops in $scan_chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"

write_db $::env(FLOW_OUTPUT)

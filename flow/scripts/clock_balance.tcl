# ---------------------------------------------------------------------------
# clock_balance.tcl : clock arrival offsets at SRAMs and port registers
# ---------------------------------------------------------------------------

# Sourced by cts.tcl once the register tree is built. The procedures share
# the stage's block through ::block.

# Registers that drive an SRAM's address and controls, found through the
# netlist: each input's driver, through buffers, inverters and delay
# cells, back to a flip-flop. An input behind other logic has no request
# register and adds nothing.
proc request_registers {inst} {
  set names {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match addr_in* $pin] && $pin ni {we_in ce_in}} {
      continue
    }
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set driver_inst [$driver getInst]
      set master [[$driver_inst getMaster] getName]
      if {[string match DFF* $master] || [string match SDF* $master]} {
        lappend names [$driver_inst getName]
        break
      }
      if {![string match BUF* $master] && ![string match INV* $master]
          && ![string match HB* $master]} {
        break
      }
      set input [$driver_inst findITerm A]
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
  }
  return [lsort -unique $names]
}

# Registers whose clock arrives more than the tolerance before the mean
# get a buffer on their clock pin, one a round for the registers that share
# a clock net, until none is early or the rounds run out. Returns the
# number of buffers.
proc delay_early_registers {names mean tolerance master rounds prefix} {
  set count 0
  for {set round 0} {$round < $rounds} {incr round} {
    # Arrivals are read from the timer's paths. After database edits the
    # clock network is found again and a full search brings them up to date.
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set groups [dict create]
    foreach name $names {
      set inst [$::block findInst $name]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      set clock [$inst findITerm CLK]
      if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        continue
      }
      set arrival [clock_arrival_at "$name/CLK" slow]
      if {$arrival >= $mean - $tolerance} {
        continue
      }
      set net [$clock getNet]
      dict lappend groups [$net getName] $name
    }
    if {[dict size $groups] == 0} {
      break
    }
    # Database edits only: the resizer's own insertion refuses a design
    # whose nets were edited this way before (EST-0104).
    dict for {net_name group} $groups {
      set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] ${prefix}_$count]
      # Instance and net names differ, since a netlist holds both in one scope
      set net [odb::dbNet_create $::block ${prefix}_net_$count]
      $net setSigType CLOCK
      set sum_x 0
      set sum_y 0
      foreach name $group {
        set clock [[$::block findInst $name] findITerm CLK]
        lassign [$clock getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
        $clock disconnect
        $clock connect $net
      }
      set size [llength $group]
      $buffer setLocation [expr {$sum_x / $size}] [expr {$sum_y / $size}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect [$::block findNet $net_name]
      [$buffer findITerm Y] connect $net
      incr count
    }
  }
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  return $count
}

# ---------------------------------------------------------------------------
# port_buffers.tcl : a buffer at each switching port
# ---------------------------------------------------------------------------

# Sign-off asks for a buffer at each port that switches; in final_4 eight
# ports met logic directly (AND gates on the ready and valid outputs,
# several loads on the valid inputs, and the reset synchronizer). A port
# whose net reaches any cell other than one buffer, inverter or delay cell
# gets a buffer of its own beside its pin. The clock keeps its tree, and
# scan_en its trunk buffers.
proc is_port_buffer {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[string match BUF* [$master getName]] || [string match INV* [$master getName]]
                || [string match HB* [$master getName]]}]
}

proc buffer_ports {block cell} {
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
        || [$bterm getName] in {clk scan_en}} {
      continue
    }
    set iterms [$net getITerms]
    if {![llength $iterms]} {
      continue
    }
    if {[llength $iterms] == 1 && [is_port_buffer [lindex $iterms 0]]} {
      continue
    }
    set box [$bterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] \
                       [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
    set name [$bterm getName]
    if {[$bterm getIoType] eq "INPUT"} {
      set loads {}
      foreach iterm $iterms {
        lappend loads [get_pins [$iterm getName]]
      }
      insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
        -buffer_name port_buffer_$count -net_name port_buffer_net_$count
    } else {
      insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -location $location \
        -buffer_name port_buffer_$count -net_name port_buffer_net_$count
    }
    puts "port buffer $count on $name ([$bterm getIoType])"
    incr count
  }
  puts "ports buffered: $count"
  return $count
}

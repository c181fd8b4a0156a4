# ---------------------------------------------------------------------------
# xbar_registers.tcl : bank access registers and SRAMs found by name
# ---------------------------------------------------------------------------

# Crossbar ports: the master's request nets, its index there, and whether
# the port reads
set xbar_ports {
  0 {vertical   0 read}
  1 {output     0 read}
  2 {horizontal 0 read}
  3 {horizontal 1 write}
  4 {vertical   1 read}
  5 {output     1 read}
  6 {horizontal 2 read}
  7 {horizontal 3 write}
}
set bank_count 8

# Netlist names keep the RTL's brackets behind backslashes
proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

# The registers of one group, a dict of lists of instances
set xbar [dict create]
proc add_register {key inst} {
  global xbar
  dict lappend xbar $key $inst
}

# ===========================================================================
# Crossbar registers and banks
# ===========================================================================

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {![string match u_xbar/* $name]} {
    continue
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[regexp {^u_xbar/gen_bank\[(\d+)\]\.u_bank/} $name -> bank]} {
      add_register "sram $bank" $inst
    }
    continue
  }
  if {![$master isSequential]} {
    continue
  }
  if {[regexp {^u_xbar/gen_bank\[(\d+)\]\.bank_request_(valid|write|address|data)\M} $name -> bank]} {
    add_register "request $bank" $inst
  } elseif {[regexp {^u_xbar/gen_bank\[(\d+)\]\.bank_return_(valid|data)\M} $name -> bank]} {
    add_register "return $bank" $inst
  } elseif {[regexp {^u_xbar/gen_port\[(\d+)\]\.(gen_read\.)?lane_(valid|data)\M} $name -> port]} {
    add_register "lane $port" $inst
  }
}

# ===========================================================================
# Lane address registers
# ===========================================================================

# The masters' request nets, traced back through repeaters to the register
# that drives them. Constant requests, such as the write flag of a read
# port, end on a tie cell and have no register.
set master_nets [dict create]
foreach {port entry} $xbar_ports {
  lassign $entry master index
  dict set master_nets $master,$index $port
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

foreach net [$block getNets] {
  if {![regexp {^(vertical|horizontal|output)_req_(valid|write|address|data)\[(\d+)\]$} [plain_name $net] -> master field bit]} {
    continue
  }
  set index [dict get {valid 1 write 1 address 8 data 120} $field]
  set key $master,[expr {$bit / $index}]
  if {![dict exists $master_nets $key]} {
    error "xbar registers: request net [plain_name $net] has no port"
  }
  set port [dict get $master_nets $key]
  set driver [net_driver $net]
  while {$driver ne ""} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      add_register "address $port" $inst
      break
    }
    if {[string match CORE_TIE* [$master getType]]} {
      break
    }
    if {![is_repeater $master]} {
      error "xbar registers: request net [plain_name $net] is driven by [plain_name $inst], not by a register"
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    set driver [expr {$input eq "" || $input eq "NULL" ? "" : [net_driver $input]}]
  }
}

# ===========================================================================
# Completeness
# ===========================================================================

for {set bank 0} {$bank < $bank_count} {incr bank} {
  foreach group {sram request return} {
    if {![dict exists $xbar "$group $bank"]} {
      error "xbar registers: bank $bank has no $group instances"
    }
  }
}
foreach {port entry} $xbar_ports {
  if {![dict exists $xbar "address $port"]} {
    error "xbar registers: port $port has no lane address register"
  }
  if {[lindex $entry 2] eq "read" && ![dict exists $xbar "lane $port"]} {
    error "xbar registers: read port $port has no lane data register"
  }
}

proc register_count {key} {
  global xbar
  return [expr {[dict exists $xbar $key] ? [llength [dict get $xbar $key]] : 0}]
}

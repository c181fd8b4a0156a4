# ---------------------------------------------------------------------------
# write_netlist.tcl : logical netlist of a layout database
# ---------------------------------------------------------------------------

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# Taps, fillers and other cells without a signal pin stay out
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name in $physical} {
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0 || [$master isFiller]} {
    lappend physical $name
  }
}
puts "write netlist: left out [join [lsort $physical] {, }]"

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)

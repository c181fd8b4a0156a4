# ---------------------------------------------------------------------------
# final.tcl : fill, supplies and the final database
# ---------------------------------------------------------------------------

source $::env(FLOW_ROOT)/flow/scripts/common.tcl
source $::env(FLOW_ROOT)/flow/route_settings.tcl

open_stage $::env(FLOW_INPUT)

filler_placement $fill_masters
check_placement -verbose

connect_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(FLOW_REPORTS)/final_$net.rpt
}

# The database and DEF are written before any extraction, which would
# drop the router's patches
write_db $::env(FLOW_OUTPUT)
write_def $::env(FLOW_DEF)

# Netlist without taps and fillers
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $::env(FLOW_NETLIST)

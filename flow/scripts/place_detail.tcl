# ---------------------------------------------------------------------------
# place_detail.tcl : legal placement, supply and placement checks
# ---------------------------------------------------------------------------

source $::env(FLOW_ROOT)/flow/scripts/common.tcl

open_stage $::env(FLOW_INPUT)
read_constraints $::env(FLOW_SDC)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

detailed_placement
optimize_mirroring

# Legalization moves cells off the repaired positions, which stretches a
# few long wires from weak gates. Those are repaired and legalized again.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose

# Every cell on the grid, repair buffers included
connect_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(FLOW_REPORTS)/place_$net.rpt
}

estimate_parasitics -placement
report_stage place_detail

write_db $::env(FLOW_OUTPUT)

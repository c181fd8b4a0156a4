# ---------------------------------------------------------------------------
# report_ir.tcl : static drop estimate of the placed power grid
# ---------------------------------------------------------------------------

source $::env(FLOW_ROOT)/flow/scripts/common.tcl

open_stage $::env(FLOW_INPUT)
read_constraints $::env(FLOW_SDC)
set block [ord::get_db_block]

# The platform gives M8 and M9 no resistance, which stops the analysis, so
# they take the extraction rules' figures
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# Macros at the specification's power, in every cycle
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $sram_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $sram_power $master] * 1e-3}]
  }
}

# The analysis feeds a net that has block pins at their shapes, the M9
# straps, as sign-off does, and takes the source type only for a net
# without pins
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type FULL \
    -voltage_file $::env(FLOW_REPORTS)/ir_$net.csv \
    -error_file $::env(FLOW_REPORTS)/ir_$net.rpt
}

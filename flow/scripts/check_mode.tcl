# ---------------------------------------------------------------------------
# check_mode.tcl : one mode's constraints held to the stitched netlist
# ---------------------------------------------------------------------------

source $::env(FLOW_ROOT)/flow/scripts/common.tcl

open_stage $::env(FLOW_INPUT)
read_constraints $::env(FLOW_MODE_SDC)
check_constraints [file rootname [file tail $::env(FLOW_MODE_SDC)]]

# ---------------------------------------------------------------------------
# views_liberty.tcl : timing model of the final layout at one corner
# ---------------------------------------------------------------------------

# The model is written without driving cells. Each would be counted into
# the model's arcs, the clock port's into every one of them, and the top
# level adds its own drivers.
set source [open $::env(FLOW_SDC)]
set constraints [read $source]
close $source
if {![regsub -all -line {^set_driving_cell .*$} $constraints {} constraints]} {
  error "views_liberty: no driving cell found in $::env(FLOW_SDC)"
}
set model_sdc [file dirname $::env(FLOW_OUTPUT)]/dbf_func_model.sdc
set target [open $model_sdc w]
puts -nonewline $target $constraints
close $target

# One corner a session, with the layout, its parasitics and the functional
# constraints. With several corners loaded, the fast model would take the
# slow corner's clock-to-output times.
set ::env(FLOW_SDC) $model_sdc
set ::env(FLOW_MODE) func
source $::env(FLOW_ROOT)/scripts/timing_session.tcl

# ===========================================================================
# Model
# ===========================================================================

set model [file rootname $::env(FLOW_OUTPUT)].part
write_timing_model -library_name dbf_$corner -cell_name [[ord::get_db_block] getName] $model

set source [open $model]
set body [read $source]
close $source
set target [open $::env(FLOW_OUTPUT) w]
puts $target "/* dbf timing model at $corner, functional mode, from the final layout 6_final.odb"
puts $target "   and its extraction, written without driving cells by make views"
puts $target "   (flow/scripts/views_liberty.tcl with FLOW_CORNER=$corner) */"
puts -nonewline $target $body
close $target
file delete $model
puts "views_liberty: model of $session in [file tail $::env(FLOW_OUTPUT)]"

# ---------------------------------------------------------------------------
# views_spef.tcl : parasitics of the final layout for hand-off
# ---------------------------------------------------------------------------

source $::env(FLOW_ROOT)/flow/settings.tcl

read_db $::env(FLOW_INPUT)

# The kit has one rule set, so one extraction serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# The flat layout keeps slashes inside its names, and the clock nets named
# after a hierarchical net keep theirs escaped. The file takes | as its
# divider and every slash plain, as the netlist and the timing sessions
# spell them.
set part $::env(FLOW_OUTPUT).part
write_spef $part
exec sed -e {1,20s/^\*DIVIDER \/$/*DIVIDER |/} -e {s|\\/|/|g} $part > $::env(FLOW_OUTPUT)
file delete $part

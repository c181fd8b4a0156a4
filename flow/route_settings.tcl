# ---------------------------------------------------------------------------
# route_settings.tcl : routing, change and stream settings of dbf
# ---------------------------------------------------------------------------

# Kept apart from settings.tcl, which every stage up to global routing
# reads, so that a change here reruns only the stages after it.

# ===========================================================================
# Detailed routing
# ===========================================================================

# The router stops after this many rounds, and the violations left are
# reported. On the frozen RTL's clock tree (cts_3), pin access took 14
# minutes and the first round about 50 on 12 threads, with 24,760
# violations at 30% of it and 32 GB in use; ten rounds would take hours.
# The first full pass keeps one round.
set route_iterations     1
set antenna_rounds       3

# ===========================================================================
# Engineering change
# ===========================================================================

# Repair on the routed database aims past zero by these margins, in ps
set eco_setup_margin     5
set eco_hold_margin      5

# ===========================================================================
# Fill and stream
# ===========================================================================

# Fillers only, since decap cells placed after routing can break spacing
# to wires
set fill_masters         {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set stream_allow_empty   {fakeram.*}

# ---------------------------------------------------------------------------
# route_settings.tcl : routing, change and stream settings of dbf
# ---------------------------------------------------------------------------

# Kept apart from settings.tcl, which every stage up to global routing
# reads, so that a change here reruns only the stages after it.

# ===========================================================================
# Detailed routing
# ===========================================================================

# The router stops after this many rounds, and the violations left are
# reported and repaired in the change stage
set route_iterations     10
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

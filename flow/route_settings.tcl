# ---------------------------------------------------------------------------
# route_settings.tcl : routing, change and stream settings of dbf
# ---------------------------------------------------------------------------

# Kept apart from settings.tcl, which every stage up to global routing
# reads, so that a change here reruns only the stages after it.

# ===========================================================================
# Detailed routing
# ===========================================================================

# The router's last round, counted from zero. It ends sooner when no
# violation is left. Its first rounds on the congested layouts of the
# frozen RTL took 74 to 87 minutes each on 12 threads and peaked at 47.6
# GB (route_1, route_2); from a global route without overflow the later
# rounds only repair the windows that still hold violations.
set route_iterations     39
set antenna_rounds       3

# ===========================================================================
# Engineering change
# ===========================================================================

# Repair on the routed database aims past zero by these margins, in ps
set eco_setup_margin     5
set eco_hold_margin      5

# Slew and capacitance repair aims this far inside the limits, in percent
set eco_slew_margin      5

# A clock-tree buffer whose register clock pins see more than this slew at
# the slow corner, in ps, takes the next size of its family. Sign-off's
# limit is 60 ps at the typical corner; the slow corner reads higher.
set eco_clock_slew_slow  75
set eco_clock_sizes {
  {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
   BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
}

# Hold misses that repair_timing leaves get delay cells on their own pin.
# Each cell is listed with the hold it adds and the setup it costs, in ps,
# so that the count errs towards hold and away from setup. The hold figure
# is the faster edge at FF with 10 ps of input slew and 0.6 fF of load, the
# cost the slower edge at SS with 60 ps and 2 fF, each with the 5% derate
# of the constraints (kit RVT tables: HB1 14.2 and 56.3 ps, HB4 37.0 and
# 130.2 ps).
set eco_hold_rounds      3
set eco_delay_cells {
  HB1xp67_ASAP7_75t_R 13  59
  HB4xp67_ASAP7_75t_R 35 137
}

# ===========================================================================
# Fill and stream
# ===========================================================================

# Fillers only, since decap cells placed after routing can break spacing
# to wires. The placer fills each gap with the flavour of its neighbours,
# so every flavour in use needs its own fillers (DPL-0050).
set fill_masters         {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                          FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                          FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set stream_allow_empty   {fakeram.*}

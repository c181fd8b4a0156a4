# ---------------------------------------------------------------------------
# settings.tcl : physical flow settings of dbf, by stage
# ---------------------------------------------------------------------------

# Lengths in um, times in ps.

# ===========================================================================
# Libraries
# ===========================================================================

set platform_dir     $::env(FLOW_HOME)/platforms/asap7
set vt_flavours      $::env(FLOW_VT)
set sram_masters     {fakeram7_256x256 fakeram_256x128}
set dont_use_cells   {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* ICG*}

# ===========================================================================
# Floorplan
# ===========================================================================

# Outline: width over height, and the share of the free area that cells take
set aspect_ratio         1.6
set target_utilization   0.50

# Area added to the scanned netlist for buffers, resizing and hold repair.
# Cell area grew 8 to 24% from the scan netlist to routing in comparable
# ASAP7 blocks, so the middle of that range is kept.
set repair_allowance     0.16

# Fixed outline in um, width and height, from the floorplan of synth_5 at
# RTL freeze
set frozen_outline       {411.264 257.040}

# Core inset from the die, so that the edge rails get their via stacks
set core_margin          0.54

# Keep-out on the pin edge of every macro, and none on its other edges.
# It keeps taps and cells off the first via from each M4 pin.
set pin_edge_halo        1.08

# Narrowest rows in a pin channel, room for a VDD and VSS strap pair, and
# the repeater that each macro signal pin is allowed in its channel
set minimum_channel_rows 2.16
set repeater_master      BUFx2_ASAP7_75t_L

# Macro tiers, west to east; each entry is a role and its facing
set tier_roles {
  store  east
  store  west
  line   east
  line   west
  bank   east
  bank   west
  bank   east
  bank   west
  line   east
  line   west
  line   east
}

# Macro roles: the unit that owns the macros and their master
set role_units {
  store  {u_strength     fakeram_256x128}
  line   {u_line_buffer  fakeram7_256x256}
  bank   {u_xbar         fakeram_256x128}
}

# ===========================================================================
# Tracks
# ===========================================================================

# Every third M7 track is kept for the top level's buses over the block.
set m7_pitch             0.064
set m7_offset            0.016
set m7_reserved_phase    2

# ===========================================================================
# Pins
# ===========================================================================

set side_pin_layers      {M4 M6}
set north_pin_layer      M5
set pin_length           0.240

# ===========================================================================
# Taps
# ===========================================================================

set tap_master           TAPCELL_ASAP7_75t_L
set tap_distance         25

# ===========================================================================
# Power grid
# ===========================================================================

set rail_width           0.018
set strap_width          1.600

# One VDD and VSS pair of M9 straps over each such width of SRAM or of a
# row span between the tiers' macros
set pair_width           16.72

# M8 straps run through the central channel on rails: two in every eight,
# three rails apart, so that VDD and VSS alternate
set m8_strap_height      0.320
set m8_rail_period       8
set m8_rail_phases       {0 3}

# ===========================================================================
# Placement
# ===========================================================================

set place_density        0.60
set signal_layers        {M2 M7}
set clock_layers         {M4 M7}

# ===========================================================================
# Scan
# ===========================================================================

set scan_chains          16
set asynchronous_ports   {rst_n}

# ===========================================================================
# Clock tree
# ===========================================================================

# Trunk from the clock pin to the middle of the central channel, with a
# repeater at each step, and a binary spine along the channel whose leaves
# serve stretches of at most the given width
set clock_trunk_buffer     BUFx16f_ASAP7_75t_L
set clock_trunk_step       60
set clock_spine_buffer     BUFx16f_ASAP7_75t_L
set clock_spine_leaf_span  60

# Branch buffers feed the gating level, a few gates or level buffers each
set clock_branch_buffer    BUFx12f_ASAP7_75t_L
set clock_branch_fanout    8

# Registers are grouped by region in groups of at most this size, each
# behind a group buffer. Ungated groups sit behind a level buffer as well,
# one level below the branches as the gated ones are. A gate with several
# groups takes the wider size.
set clock_level_buffer     BUFx4f_ASAP7_75t_L
set clock_group_buffer     BUFx4f_ASAP7_75t_L
set clock_level_size       120
set clock_gate_wide        ICGx4_ASAP7_75t_L

# Tree builder below the gating level
set clock_root_buffer      BUFx12f_ASAP7_75t_L
set clock_buffers          {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size     20
set clock_cluster_diameter 40

# Early subtrees are padded with buffers whose delay, midway between SS
# and FF, starts at the given figure and is then measured, for at most the
# given rounds. A gate or level buffer later than the median by more than
# the margin takes the spine leaf instead of its branch.
set clock_advance_margin   30
set clock_pad_buffer       BUFx2_ASAP7_75t_L
set clock_pad_delay        16
set clock_balance_rounds   4

# SRAM clock pins run ahead of their request registers, which covers the
# macros' 55 ps of derated input hold without delay cells
set sram_clock_lead        50
set sram_clock_buffer      BUFx4f_ASAP7_75t_L

# Scan enable tree, from the loads up: tile size in um, buffer, name
set scan_enable_levels {
  12  BUFx4f_ASAP7_75t_L  scan_enable_leaf
  60  BUFx8_ASAP7_75t_L   scan_enable_branch
  180 BUFx12f_ASAP7_75t_L scan_enable_trunk
}

# Hold repair aims this far past zero at the fast corner
set hold_margin          10

# ===========================================================================
# Routing
# ===========================================================================

# Global-route capacity kept back per layer. M2 holds the cells' pins and
# M7 loses every third track to the top level. The horizontal layers keep
# less back, since the buses between the passes and the crossbar run east
# and west through the central channel, and the line buffer's read data
# cross the south macros on M6 alone. On the clock tree of cts_3, one
# round left 18,498 overflowed tracks with M4 at 0.20 and M6 at 0.15, and
# 6,608 with 0.10 and 0.05 (runs/13).
set route_adjustments {M2 0.35 M3 0.30 M4 0.10 M5 0.20 M6 0.05 M7 0.25}

# Rounds of rerouting against overflow. On the clock tree of cts_3 one
# round took under two minutes and left 18,498 overflowed tracks, most on
# M4 and M6; five rounds had not ended after 67 minutes. The overflow left
# is reported, and detailed routing is left to clear it.
set route_congestion_iterations 1

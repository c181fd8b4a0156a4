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

# Narrowest rows in a pin channel that holds cells, room for a VDD and VSS
# strap pair, and the repeater that each macro signal pin is allowed in its
# channel
set minimum_channel_rows 2.16
set repeater_master      BUFx2_ASAP7_75t_L

# Macro tiers, west to east; each entry is a role and its facing. The line
# buffer stands east of the banks, next to its only users. Its last macro
# faces west into a channel of its own, so that its data pins stand 39 um
# from those of the macros before it rather than 70 um away across two
# macros (groute_20, run record of the line-buffer channels).
set tier_roles {
  store  east
  store  west
  bank   east
  bank   west
  bank   east
  bank   west
  line   east
  line   west
  line   east
  line   west
  line   west
}

# Roles whose macros turn their read-data pins, rather than their address
# and clock pins, to the central channel. The line buffer's read select
# joins the same data bit of eight macros; with the read pins at the far
# end its wires crossed the macros on M6 within the 37 um band of those
# pins, where the most overflow lay (groute_25). Next to the channel they
# reach its layers after at most 37 um.
set read_edge_roles {line}

# Macro roles: the unit that owns the macros and their master
set role_units {
  store  {u_strength     fakeram_256x128}
  line   {u_line_buffer  fakeram7_256x256}
  bank   {u_xbar         fakeram_256x128}
}

# Pin channels whose cells are only the bank request and return registers.
# These are held in their channel by a fence at this density, and the
# channel is sized for them alone.
set register_channel_roles {bank}
set bank_register_density  0.45

# Placement regions along the central channel, west to east, and the units
# that stand in each. The west region is the west tier end with the store
# macros' span, the east region the line buffer's span with the east tier
# end. The two tier ends are sized so that these two reach one density.
set region_units {
  west     {u_pix_in u_strength u_vertical_pass u_sequencer u_reset_*}
  crossbar {u_xbar}
  east     {u_horizontal_pass u_line_buffer u_pix_out}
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

# Side pins on one layer at one pitch per edge, a whole number of tracks,
# centred on the central channel; north pins four M5 tracks apart
set side_pin_layer       M4
set north_pin_layer      M5
set north_pin_tracks     4
set pin_length           0.240

# North edge, west to east: eight chains over the west tier end, the
# register port with clock and reset over the rest of it, and eight chains
# over the east tier end. Lengths from the core's west and east edges.
set north_west_chains    8
set north_chain_margin   4.0
set north_chain_pitch    2.0
set north_port_margin    4.0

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
# row span between the tiers' macros. Half a narrow macro's width, since at
# 16.72 um the stacks and rails of the densest rows dropped twice the
# budget.
set pair_width           8.36

# Via stacks between the tier ends: in the central channel the rails reach
# the M9 straps only at column pairs about this far apart in each region,
# wider over the crossbar, where the buses to and from the banks run east
# and west and its cells stand at a third of the density. The tier ends and
# the pin channels keep a stack on every rail.
set channel_stack_pitch  {west 10.0 crossbar 20.0 east 10.0}

# Rails fed by each kept column in the central channel: one of the net's
# rails in this many, alternating between neighbouring columns. With a
# stack at every rail, 589 of the 647 overflowed horizontal tracks in the
# channel of place_28 lay under the straps, whose pads on M4 and M6 fence
# the east-west buses. Together with the SRAM stride below, the overflow
# on place_28 fell from 1,413 to 1,048 tracks (groute_32). The east
# region feeds every rail again, since with one rail in two its cells
# dropped 21.4 mV on VSS at the slow corner, over the 18.9 mV budget, and
# 14.8 mV with every rail fed (ir_37 and ir_38 on cts_33).
set channel_rail_stride  {west 1 crossbar 1 east 1}

# Over the SRAMs one supply stripe pair in this many keeps its stack. A
# macro draws a few mA, and every stack's pads lie in the paths of the
# buses that cross the macros on M6.
set sram_stack_stride    4

# Drop estimate: the specification's SRAM power in mW, at the supply in V
# of the slow corner, where the drop is judged. The cells' power comes
# from the slow libraries.
set sram_power           {fakeram7_256x256 3.0 fakeram_256x128 2.0}
set supply_voltage       0.63

# Drop estimate: transitions per clock cycle on every net but the clock.
# The sustained 4:4:4 workload of signoff_2 toggled a net 0.083 times a
# cycle on average and 0.23 at most in any unit. At this activity the
# estimate of route_2's layout gives 25.2 and 25.4 mV against the
# sign-off's 19.8 and 24.3 mV, with the same worst VSS node.
set ir_activity          0.25

# M8 straps run through the central channel on rails: two in every eight,
# three rails apart, so that VDD and VSS alternate
set m8_strap_height      0.320
set m8_rail_period       8
set m8_rail_phases       {0 3}

# ===========================================================================
# Placement
# ===========================================================================

# Target density of global placement. At 0.60 the central channel fills
# to 58 to 62% and the tier ends and the crossbar's channel stay at 41 to
# 52% (place_19). At 0.56 the placer spread the horizontal pass's item
# select over its region, and setup after detailed placement fell from -1.4
# to -196.5 ps (place_21).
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
set clock_trunk_step       120
set clock_spine_buffer     BUFx16f_ASAP7_75t_L
set clock_spine_leaf_span  60

# Branch buffers feed the gating level, a few gates or level buffers each.
# A wide gate's clock pin is 6.2 fF, so the branch takes the strongest
# buffer with BUFx12f's input load.
set clock_branch_buffer    BUFx16f_ASAP7_75t_L
set clock_branch_fanout    8

# Registers are grouped by region in groups of at most this size, each
# behind a group buffer. Ungated groups sit behind a level buffer as well,
# one level below the branches as the gated ones are. A gate with several
# groups takes the wider size.
set clock_level_buffer     BUFx4f_ASAP7_75t_L
set clock_group_buffer     BUFx4f_ASAP7_75t_L
set clock_level_size       60

# Groups are split further until none spans more than this in um. A group
# of the east tier end over 108 um of height left one leaf net of the tree
# builder with 96.5 ps of slew at TT (cts_22).
set clock_group_extent     40

# A wide gate drives its fanout buffers and repeaters over up to 150 um of
# wire. As ICGx4 such a gate carried 24 fF with 58.6 ps of slew at TT
# (cts_26), and ICGx8DC carries it at about half that.
set clock_gate_wide        ICGx8DC_ASAP7_75t_L

# Groups smaller than this join the nearest group of their gate or of the
# ungated registers
set clock_group_least      3

# A gate with more groups than this drives them through a fanout level,
# each buffer feeding at most this many nearby groups, and a gate with
# more such buffers than this through a second level above them
set clock_fanout_buffer    BUFx12f_ASAP7_75t_L
set clock_fanout_size      4

# Wires below a gate or fanout buffer take a repeater of the fanout
# buffer's size for each such length in um
set clock_repeat_length    50

# A gate whose enable an input port reaches through at most this many
# cells keeps its placed location beside that logic
set clock_port_depth       3

# Tree builder below the gating level
set clock_root_buffer      BUFx12f_ASAP7_75t_L
set clock_buffers          {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size     20
set clock_cluster_diameter 40

# Early subtrees are padded with buffers for at most the given rounds. A
# pad's delay is modelled at the balance corners as its own delay and a
# share of the wire that it repeats, per um; the model is scaled by what
# each round measures. At SS with the late derate a BUFx2 took 16 to 18 ps
# stacked on one spot and 25 to 27 ps repeating about 10 um of clock wire.
# A gate or level buffer later than the median by more than the margin
# takes the spine leaf instead of its branch, if it stands within the
# given reach of the leaf. Without the reach the west leaf drove 81 loads
# up to 126 um away, with 171 ps of slew at SS (cts_16).
set clock_advance_margin   30
set clock_advance_reach    50
set clock_pad_buffer       BUFx2_ASAP7_75t_L

# A pad that drives more wire than the reach in um takes the stronger
# buffer. A BUFx2 over 44 to 54 um gave 46 ps of slew at TT (cts_26).
set clock_pad_long_buffer  BUFx4f_ASAP7_75t_L
set clock_pad_reach        40
set clock_pad_delay        17
set clock_pad_wire_delay   0.8
set clock_balance_rounds   6
set clock_balance_corners  {slow}

# SRAM clock pins run ahead of their request registers, which covers the
# macros' 55 ps of derated input hold without delay cells. A BUFx4f gave
# 82 ps of slew at SS into the macro's clock pin (cts_13).
set sram_clock_lead        45
set sram_clock_buffer      BUFx12f_ASAP7_75t_L

# The lead is set at the fast corner, where the macros' hold is decided,
# because the macros' hold time does not scale with the corner. A lead of
# 50 ps set at SS was 30 to 41 ps at FF, and 744 hold cells went to the
# SRAM inputs (cts_26).
set sram_clock_lead_corner fast

# Scan ports stand at the north corners, up to 290 um from the ends of
# their chains. Each port wire takes a buffer at the port and a repeater
# for each given length in um.
set scan_port_buffer       BUFx4f_ASAP7_75t_L
set scan_port_repeat       60

# Scan enable tree, from the loads up: tile size in um, buffer, name
set scan_enable_levels {
  12  BUFx4f_ASAP7_75t_L  scan_enable_leaf
  60  BUFx8_ASAP7_75t_L   scan_enable_branch
  180 BUFx12f_ASAP7_75t_L scan_enable_trunk
}

# Hold repair aims this far past zero at the fast corner, and is repeated
# on the legalized layout for at most the given rounds
set hold_margin          10
set hold_rounds          3

# ===========================================================================
# Routing
# ===========================================================================

# Global-route capacity kept back per layer, for what the detailed router
# cannot use: the cells' pins and rail vias on M2, and on every layer the
# vias that reach the layers above. The grid's pads and the macros'
# obstructions are blockages that global routing already counts, and the
# reserved M7 tracks have no track pattern. These figures state capacity;
# lowering them to shrink an overflow count (groute_11, groute_12) only
# moved the overflow into detailed routing (route_2, eco_route_1).
set route_adjustments {M2 0.35 M3 0.30 M4 0.20 M5 0.20 M6 0.15 M7 0.25}

# Rounds of rerouting against overflow before the stage gives up. On the
# congested layouts of the frozen RTL one round took under two minutes and
# five had not ended after 67 minutes (groute_10), so a layout that needs
# more than a few rounds goes back to placement rather than on to routing.
set route_congestion_iterations 20

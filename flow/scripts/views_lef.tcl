# ---------------------------------------------------------------------------
# views_lef.tcl : LEF abstract of the final layout
# ---------------------------------------------------------------------------

source $::env(FLOW_ROOT)/flow/settings.tcl

read_db $::env(FLOW_INPUT)

set block   [ord::get_db_block]
set tech    [[ord::get_db] getTech]
set microns [$block getDbUnitsPerMicron]
set die     [$block getDieArea]

# ===========================================================================
# Obstructions
# ===========================================================================

# The layers below M7 and the cells' implants are the block's alone, so
# each is one obstruction over the outline. This keeps the abstract small
# where the shapes themselves run to millions of rectangles.
foreach layer [$tech getLayers] {
  set type [$layer getType]
  set below_m7 [expr {$type eq "ROUTING" && [$layer getRoutingLevel] < [[$tech findLayer M7] getRoutingLevel]}]
  if {$below_m7 || $type eq "IMPLANT"} {
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
}

# M7 is blocked over each pair of tracks that the flow defines, up to the
# wire edges, so that the reserved track between two pairs stays open at
# the minimum spacing. The layout's own M7 shapes are written unbloated on
# top, and any of them on a reserved track would show.
set m7       [$tech findLayer M7]
set pitch    [expr {round($m7_pitch * $microns)}]
set half     [expr {[$m7 getWidth] / 2}]
set first    [expr {round($m7_offset * $microns) + (($m7_reserved_phase + 1) % 3 - 3) * $pitch}]
set strips   0
for {set centre $first} {$centre - $half < [$die xMax]} {incr centre [expr {3 * $pitch}]} {
  set low  [expr {max($centre - $half, [$die xMin])}]
  set high [expr {min($centre + $pitch + $half, [$die xMax])}]
  if {$high > $low} {
    odb::dbObstruction_create $block $m7 $low [$die yMin] $high [$die yMax]
    incr strips
  }
}
puts "views_lef: $strips M7 strips over the defined track pairs"

# Shapes are taken as they are, without bloating, so that the M7
# obstructions keep to the layout's own wires
set abstract $::env(FLOW_OUTPUT).part
write_abstract_lef -bloat_factor 0 $abstract

set source [open $abstract]
set body [read $source]
close $source
set target [open $::env(FLOW_OUTPUT) w]
puts $target "# dbf abstract of the final layout 6_final.odb, written by make views"
puts $target "# (flow/scripts/views_lef.tcl). Every third M7 track is left to the top level."
puts -nonewline $target $body
close $target
file delete $abstract

# ---------------------------------------------------------------------------
# save_image.tcl : picture of a stage's database
# ---------------------------------------------------------------------------

read_db $::env(FLOW_INPUT)

# The GUI draws only once it is shown, so the settings go in as a script
set supplies [expr {$::env(FLOW_IMAGE_POWER) eq "1" ? "true" : "false"}]
gui::show "
  gui::fit
  gui::set_display_controls {*} visible false
  gui::set_display_controls {Layers/*} visible true
  gui::set_display_controls {Instances/*} visible true
  gui::set_display_controls {Instances/StdCells/*} visible true
  gui::set_display_controls {Instances/Physical/*} visible false
  gui::set_display_controls {Nets/*} visible true
  gui::set_display_controls {Shape Types/*} visible true
  gui::set_display_controls {Nets/Power} visible $supplies
  gui::set_display_controls {Nets/Ground} visible $supplies
  gui::set_display_controls {Misc/Instances/Blockages} visible true
  gui::set_display_controls {Misc/Instances/Pins} visible true
  gui::set_display_controls {Misc/Scale bar} visible true
  save_image -resolution 0.1 $::env(FLOW_IMAGE)
" false

# ====================================================================
# image.tcl
# Picture of a stage from its DEF
# ====================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The viewer applies display settings only once it runs, so the view is
# handed to it as a script. The floorplan shows the power grid and the
# halos, the placement the cells alone.
set grid [expr {[info exists ::env(IMAGE_GRID)] && $::env(IMAGE_GRID)}]
gui::show "
  gui::set_display_controls {*} visible false
  gui::set_display_controls {Instances/*} visible true
  gui::set_display_controls {Layers/*} visible true
  gui::set_display_controls {Shape Types/*} visible true
  gui::set_display_controls {Nets/*} visible true
  gui::set_display_controls {Layers/Metal1} visible false
  gui::set_display_controls {Nets/Power} visible $grid
  gui::set_display_controls {Nets/Ground} visible $grid
  gui::set_display_controls {Misc/Instances/Blockages} visible $grid
  gui::set_display_controls {Misc/Instances/Names} visible true
  gui::set_display_controls {Misc/Scale bar} visible true
  gui::fit
  save_image -width 1600 $::env(IMAGE_FILE)
" false

# ====================================================================
# image_change.tcl
# Picture of a metal-only change's nets and spares
# ====================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The change's new nets (eco_*) and the spares of its mapping report are
# highlighted over the placed cells, in the window that holds the spares
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spares {}
set channel [open $::env(IMAGE_MAP)]
gets $channel
while {[gets $channel line] >= 0} {
  if {[llength $line] >= 3} {
    lappend spares [lindex $line 2]
  }
}
close $channel

set xs {}
set ys {}
foreach spare $spares {
  set box [[$block findInst $spare] getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
set margin [expr {100 * $dbu}]
set window [lmap value [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]] {expr {$value / double($dbu)}}]

gui::show "
  gui::set_display_controls {*} visible false
  gui::set_display_controls {Instances/*} visible true
  gui::set_display_controls {Layers/*} visible true
  gui::set_display_controls {Shape Types/*} visible true
  gui::set_display_controls {Nets/*} visible false
  gui::set_display_controls {Layers/Metal5} visible false
  gui::set_display_controls {Layers/TopMetal1} visible false
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  gui::set_display_controls {Misc/Scale bar} visible true
  select -type Net -name eco_* -highlight 0
  foreach spare {$spares} {
    select -type Inst -name \$spare -highlight 1
  }
  gui::zoom_to {*}{$window}
  save_image -area {$window} -width 1600 $::env(IMAGE_FILE)
" false

# ====================================================================
# floorplan_sp.tcl
# Outline, SRAM places, halos and pins of the derivative
# ====================================================================

# ====================================================================
# Design
# ====================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ====================================================================
# Grids
# ====================================================================

foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite CoreSite] ne "NULL"} { set site [$lib findSite CoreSite] }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Down or up to a multiple of the step, within the 5 nm manufacturing grid
proc snap {value step {direction down}} {
  set count [expr {$value / $step}]
  set count [expr {$direction eq "up" ? ceil($count - 1e-9) : floor($count + 1e-9)}]
  return [expr {round($count * $step * 200.0) / 200.0}]
}

# ====================================================================
# Outline
# ====================================================================

# Die: a 3:2 rectangle at 51% starting utilization on the base netlist's
# 386,398 um2 of cells with the derivative's macros (8 history banks of
# 79,720 um2 and 2 weight banks of 150,102 um2), 1,324,362 um2 in all,
# which asks for a core of 2,596,788 um2. A die of 2013 x 1342 um gives a
# core of 1982.40 x 1311.66 um (2,600,235 um2, 50.9%); 2010 x 1340 um would
# start at 51.15%. The core keeps 15 um all round, as the base's does.
set die_width   2013.0
set die_height  1342.0
set core_margin 15.0

set core_x0 [snap $core_margin $site_width up]
set core_y0 [snap $core_margin $row_height up]
set core_x1 [expr {$core_x0 + [snap [expr {$die_width  - $core_x0 - $core_margin}] $site_width]}]
set core_y1 [expr {$core_y0 + [snap [expr {$die_height - $core_y0 - $core_margin}] $row_height]}]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(MAKE_TRACKS)

puts [format "Floorplan: die %.2f x %.2f, core %.2f %.2f %.2f %.2f" \
  $die_width $die_height $core_x0 $core_y0 $core_x1 $core_y1]

# ====================================================================
# Macros
# ====================================================================

# Instances of a master, by instance name
proc masters_of {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}

# Edge of the master that holds its signal pins, from its LEF
proc pin_edge {master} {
  set height [$master getHeight]
  set bottom 0
  set top    0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box yMin] == 0} { incr bottom }
        if {[$box yMax] == $height} { incr top }
      }
    }
  }
  if {$bottom > 0 && $top == 0} { return bottom }
  if {$top > 0 && $bottom == 0} { return top }
  error "[$master getName]: signal pins are not all on the bottom or the top edge"
}

# Place a macro with its lower left corner at x y (um) and its pins
# facing up or down.
proc place_bank {inst x y facing} {
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  set edge   [pin_edge [$inst getMaster]]
  set orient [expr {($edge eq "bottom") == ($facing eq "down") ? "R0" : "MX"}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Macro %-40s %-2s %9.3f %9.3f %9.3f %9.3f" [$inst getName] $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

set history [masters_of $::env(HISTORY_SRAM)]
set weight  [masters_of RM_IHPSG13_1P_512x64_c2_bm_bist]
if {[llength $history] != 8 || [llength $weight] != 2} {
  error "expected 8 history and 2 weight banks, found [llength $history] and [llength $weight]"
}

set history_master [[lindex $history 0] getMaster]
set weight_master  [[lindex $weight 0] getMaster]
set bank_width   [expr {double([$history_master getWidth])  / $dbu}]
set bank_height  [expr {double([$history_master getHeight]) / $dbu}]
set weight_width [expr {double([$weight_master getWidth])   / $dbu}]
set weight_height [expr {double([$weight_master getHeight]) / $dbu}]

# Each bank keeps a 40 um halo. Two facing banks share a pin channel of
# 130 um, which leaves 50 um of rows between their halos for the capture
# registers. The pairs stand back to back across a gap of two rows. The
# stack is 4 x 191.34 + 2 x 130 + 7.56 = 1032.9 um, 1039.5 um once every
# bank is snapped up to whole rows, of the 1311.66 um core height. It
# stands centred, with bands of about 136 um above and below it.
set halo    [lindex $::env(MACRO_PLACE_HALO) 0]
set channel 130.0
set gap     [expr {2 * $row_height}]

set stack_height [expr {4 * $bank_height + 2 * $channel + $gap}]
set stack_y0     [snap [expr {$core_y0 + ($core_y1 - $core_y0 - $stack_height) / 2}] $row_height]

# Bank rows of a stack, bottom up: MX with pins up, R0 with pins down
set pair_rows {}
set y $stack_y0
foreach pair {0 1} {
  lappend pair_rows [list $y up]
  set y [expr {$core_y0 + [snap [expr {$y + $bank_height + $channel - $core_y0}] $row_height up]}]
  lappend pair_rows [list $y down]
  set y [expr {$core_y0 + [snap [expr {$y + $bank_height + $gap - $core_y0}] $row_height up]}]
}

# Banks 0 to 3 against the west core edge, 4 to 7 against the east one,
# each stack from the bottom up.
set west_x $core_x0
set east_x [expr {$core_x0 + [snap [expr {$core_x1 - $bank_width - $core_x0}] $site_width]}]
foreach inst $history index {0 1 2 3 4 5 6 7} {
  lassign [lindex $pair_rows [expr {$index % 4}]] y facing
  set x [expr {$index < 4 ? $west_x : $east_x}]
  place_bank $inst $x $y $facing
}

# The central column is 1982.4 - 2 x 416.64 = 1149 um wide, 1069 um
# between the halos, and holds the crossbar, MAC array, requantizer,
# sequencer, register file and AXI slave. Weight bank 0 sits at its north
# edge and bank 1 at its south edge, both centred and with their pins
# towards the MAC array.
set weight_x [expr {$core_x0 + [snap [expr {($core_x0 + $core_x1 - $weight_width) / 2 - $core_x0}] $site_width]}]
set north_y  [expr {$core_y0 + [snap [expr {$core_y1 - $weight_height - $core_y0}] $row_height]}]
place_bank [lindex $weight 0] $weight_x $north_y down
place_bank [lindex $weight 1] $weight_x $core_y0 up

# ====================================================================
# Halos
# ====================================================================

set core_box [$block getCoreArea]
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [concat $history $weight] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo_dbu, [$core_box xMin])}] \
    [expr {max([$box yMin] - $halo_dbu, [$core_box yMin])}] \
    [expr {min([$box xMax] + $halo_dbu, [$core_box xMax])}] \
    [expr {min([$box yMax] + $halo_dbu, [$core_box yMax])}]
}

# ====================================================================
# Pins
# ====================================================================

# Ports of each pattern in bus order
proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched [lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
    if {![llength $matched]} { error "no port matches $pattern" }
    lappend names {*}$matched
  }
  return $names
}

# Spread ports evenly along one die edge between two positions (um),
# each centred on a track of its layer. Pins are 0.2 x 0.72 um, the
# least area of Metal2 and Metal3, and end at the die edge.
proc place_edge {names edge layer from to} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set die    [$block getDieArea]
  set die_x1 [expr {[$die xMax] / double($dbu)}]
  set die_y1 [expr {[$die yMax] / double($dbu)}]
  set pitch  [expr {$edge in {north south} ? 0.48 : 0.42}]
  set size   [expr {$edge in {north south} ? {0.2 0.72} : {0.72 0.2}}]
  set step   [expr {($to - $from) / max(1, [llength $names] - 1)}]
  set position $from
  foreach name $names {
    set along [expr {round($position / $pitch) * $pitch}]
    switch $edge {
      west  { set location [list 0.36 $along] }
      east  { set location [list [expr {$die_x1 - 0.36}] $along] }
      south { set location [list $along 0.36] }
      north { set location [list $along [expr {$die_y1 - 0.36}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    set position [expr {$position + $step}]
  }
}

# The ports stay clear of the macros' halos, so that each enters the band
# or column whose logic it serves: the feature stream the ingress in the
# south-west band, the results the FIFO in the south-east band, AXI its
# pin registers in the north-west band, and scan, clock and core reset the
# south edge on both sides of weight bank 1.
set band_top   [expr {$stack_y0 - $halo - 10.0}]
set north_end  [expr {$weight_x - $halo - 10.0}]
set south_west [expr {$weight_x - $halo - 10.0}]
set south_east [expr {$weight_x + $weight_width + $halo + 10.0}]

place_edge [ports_of {feat_valid feat_ready feat_data[*]}] west Metal3 \
  [expr {$core_y0 + 20.0}] $band_top
place_edge [ports_of {res_valid res_ready res_data[*] irq}] east Metal3 \
  [expr {$core_y0 + 20.0}] $band_top
place_edge [ports_of {aclk aresetn axi_aw* axi_w* axi_b* axi_ar* axi_r*}] north Metal2 \
  [expr {$core_x0 + 20.0}] $north_end
place_edge [ports_of {scan_mode scan_en scan_in[*] rst_n clk}] south Metal2 \
  [expr {$core_x0 + 300.0}] $south_west
place_edge [ports_of {scan_out[*]}] south Metal2 \
  $south_east [expr {$core_x1 - 300.0}]

# ====================================================================
# Result
# ====================================================================

file mkdir [file dirname $::env(FLOORPLAN_DEF)]
write_def $::env(FLOORPLAN_DEF)

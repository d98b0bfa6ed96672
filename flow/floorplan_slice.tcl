# tsdf_slice floorplan: outline, banks, hash macro, link pins and taps
source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

# Macros by query
set banks {}
set hash_macro ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend banks $inst }
    fakeram7_128x64 { set hash_macro $inst }
  }
}
if {[llength $banks] != 8 || $hash_macro eq ""} {
  error "expected 8 fakeram_256x128 banks and 1 fakeram7_128x64, found [llength $banks] and [expr {$hash_macro ne ""}]"
}
set bank_width [um [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [um [[[lindex $banks 0] getMaster] getHeight]]
set hash_width [um [[$hash_macro getMaster] getWidth]]
set hash_height [um [[$hash_macro getMaster] getHeight]]

# Utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization $::env(SLICE_UTILIZATION)
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# Outline
# Each row holds two facing pairs: a bank in MY and a bank in R0 with their
# pin edges across a channel, and the pairs back to back on the centre line.
# The width follows from the banks and channels, the height from the area.
# Sizes snap to 0.432 um in x (sites and M5 tracks) and 2.16 um in y (rows
# and M4 tracks), so that every macro pin lies on a track. The core keeps a
# small margin inside the die, so that the edge rails and their vias stay
# inside it.
set grid_x 0.432
set grid_y 2.16
set channel [expr {$grid_x * round($::env(SLICE_CHANNEL) / $grid_x)}]
set bank_pitch [expr {$grid_x * ceil($bank_width / $grid_x)}]
set core_width [expr {4 * $bank_pitch + 2 * $channel}]
set core_height [expr {$grid_y * ceil($core_area / $core_width / $grid_y)}]
set margin_x $grid_x
set margin_y $grid_y
set width [expr {$core_width + 2 * $margin_x}]
set height [expr {$core_height + 2 * $margin_y}]
set halo 2.16
set band [expr {$core_height - 2 * $bank_height - 2 * $halo}]
if {$band < $hash_height + 2 * $halo + 20.0} {
  error "middle band of [format %.1f $band] um is too low for the hash macro and its logic: raise the channel or lower the utilization"
}
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M5 -clock M4-M5
odb::dbDoubleProperty_create $block starting_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "slice outline %.3f x %.3f um, channel %.3f um, middle band %.2f um" $width $height $channel $band]
puts [format "standard cells %.1f um2, macros %.1f um2, utilization %.1f%%" $cell_area $macro_area \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Banks
# Banks 0 to 3 form the south row and 4 to 7 the north row, west to east.
set north_y [expr {$height - $margin_y - $bank_height}]
foreach inst $banks index {0 1 2 3 4 5 6 7} {
  set column [expr {$index % 4}]
  set pair [expr {$column / 2}]
  set x [expr {$margin_x + $pair * (2 * $bank_pitch + $channel) + ($column % 2) * ($bank_pitch + $channel)}]
  if {$column % 2} {
    set x [expr {$x + $bank_pitch - $bank_width}]
    set orientation R0
  } else {
    set orientation MY
  }
  set y [expr {$index < 4 ? $margin_y : $north_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# Hash macro
# Flush with the east core edge, centred in the middle band's height, pins
# west toward the step queue and link pins. At the centre it stood where the
# clock tree's root branches cross, and routing them around it skewed the
# east half of the registers by 100 ps.
set hash_x [expr {$width - $margin_x - $hash_width}]
set hash_y [expr {$grid_y * round(($height - $hash_height) / 2 / $grid_y)}]
place_macro -macro_name [$hash_macro getName] -location [list $hash_x $hash_y] -orientation R0

# Halos and taps
# Rows stop one halo short of every macro; the channels keep rows of 18 um,
# so each row segment ends in a tap cell.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# Channel blockages
# Global placement keeps out of the channels between facing banks, and
# legalization may still put repair and hold buffers there. With logic in
# the channels, the nets between the two channels of a row crossed the back
# to back banks, where M2 to M4 are blocked, and global routing overflowed
# by 28,000. Each channel then carries only its banks' own pins up to the
# middle band.
foreach inst $banks {
  if {[$inst getOrient] ne "MY"} continue
  set box [$inst getBBox]
  set facing ""
  foreach other $banks {
    set other_box [$other getBBox]
    if {[$other_box yMin] != [$box yMin] || [$other_box xMin] <= [$box xMax]} continue
    if {$facing eq "" || [$other_box xMin] < [[$facing getBBox] xMin]} {
      set facing $other
    }
  }
  set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] [[$facing getBBox] xMin] [$box yMax]]
  $blockage setSoft
}

# Link pins
# Every port sits on the west edge on M4 inside the middle band, clear of the
# south half where the top's keep-out lies. From north to south: paging
# write, paging request, paging read, clock, reset and test, events, steps.
set order {pgwr_* pgreq_* pgrd_* clk rst_n scan_* evt_* step_*}
set names {}
foreach pattern $order {
  set group {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && $name ni $names} {
      lappend group $name
    }
  }
  lappend names {*}[lsort -dictionary $group]
}
if {[llength $names] != [llength [$block getBTerms]]} {
  error "[expr {[llength [$block getBTerms]] - [llength $names]}] ports match no group of the pin order"
}
set pin_pitch [expr {0.048 * $::env(SLICE_PIN_TRACKS)}]
set span [expr {$pin_pitch * ([llength $names] - 1)}]
if {$span > $band - 2.0} {
  error "[llength $names] pins at [format %.3f $pin_pitch] um need [format %.1f $span] um of west edge, the middle band has [format %.1f $band]"
}
set y [expr {0.012 + 0.048 * floor(($height + $span) / 2 / 0.048)}]
foreach name $names {
  place_pin -pin_name $name -layer M4 -location [list 0.036 $y] -pin_size {0.072 0.024} -force_to_die_boundary
  set y [expr {$y - $pin_pitch}]
}

write_db $::env(OUT_DIR)/floorplan.odb

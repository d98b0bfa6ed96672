# tsdf_top floorplan: hub, four slices in a row, keep-out, edge pins and taps
source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
set grid_x 0.432
set grid_y 2.16
proc snap {value step} { return [expr {$step * round($value / $step)}] }

# Macros by query
set slices {}
set windows {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    tsdf_slice { lappend slices [$inst getName] }
    fakeram_256x128 { lappend windows [$inst getName] }
  }
}
set slices [lsort -dictionary $slices]
set windows [lsort -dictionary $windows]
if {$slices ne {u_slice0 u_slice1 u_slice2 u_slice3} || [llength $windows] != 2} {
  error "expected u_slice0 to u_slice3 and two staging macros, found {$slices} and {$windows}"
}
set slice_master [[$block findInst u_slice0] getMaster]
set slice_width [um [$slice_master getWidth]]
set slice_height [um [$slice_master getHeight]]
set window_master [[$block findInst [lindex $windows 0]] getMaster]
set window_width [um [$window_master getWidth]]
set window_height [um [$window_master getHeight]]

# Outline
# The slice row sets the height, and the die is about 2.2 times as wide as
# high. What the four slices and three channels leave on the west is the hub.
set margin [expr {2 * $grid_y}]
set channel [expr {$grid_x * floor($::env(TOP_CHANNEL) / $grid_x)}]
set height [expr {$grid_y * ceil(($slice_height + 2 * $margin) / $grid_y)}]
set row_width [expr {4 * $slice_width + 3 * $channel}]
set hub_width [snap [expr {$::env(TOP_ASPECT) * $height - $row_width - 2 * $margin}] $grid_x]

# The hub needs the staging pair, the keep-out and the top logic at about
# half density, and it must hold the west and north pins.
set cell_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set cell_area [expr {$cell_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  }
}
set keepout $::env(TOP_KEEPOUT)
set hub_need [expr {(2 * $window_width * $window_height + $keepout * $keepout + $cell_area / 0.5) / ($height - 2 * $margin)}]
if {$hub_width < $hub_need} {
  puts [format "hub of %.1f um at the aspect ratio is below the %.1f um it needs, so the die grows" $hub_width $hub_need]
  set hub_width [expr {$grid_x * ceil($hub_need / $grid_x)}]
}
set width [expr {$hub_width + $row_width + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $grid_y $grid_y [expr {$width - $grid_y}] [expr {$height - $grid_y}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
puts [format "die %.3f x %.3f um (%.2f:1), hub %.3f um, channels %.3f um" $width $height [expr {$width / $height}] $hub_width $channel]

# Slices
# R0 in a row east of the hub, every link pin facing west toward the hub.
set slice_x [expr {$margin + $hub_width}]
foreach name $slices {
  place_macro -macro_name $name -location [list $slice_x $margin] -orientation R0
  set slice_x [expr {$slice_x + $slice_width + $channel}]
}
set slice0_x [expr {$margin + $hub_width}]

# Keep-out
# In the south half of the hub, a quarter of the die height up and just over
# 12 um west of u_slice0, clear of the slices' pin band and the pin edges.
set keepout_x [expr {$grid_x * floor(($slice0_x - 12.0 - $keepout) / $grid_x)}]
set keepout_y [snap [expr {$height / 4 - $keepout / 2}] $grid_y]
set keepout_box [list $keepout_x $keepout_y [expr {$keepout_x + $keepout}] [expr {$keepout_y + $keepout}]]
if {$keepout_x < 10.0 || $slice0_x - ($keepout_x + $keepout) < 10.0 || $height - ($keepout_y + $keepout) < 10.0} {
  error "keep-out at [format {%.1f %.1f} $keepout_x $keepout_y] is closer than 10 um to a pin edge or to u_slice0"
}
if {$keepout_y + $keepout > $height / 2} {
  error "keep-out reaches the north half of the die"
}
create_blockage -region $keepout_box
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    {*}[lmap value $keepout_box { expr {round($value * $dbu)} }]
}
puts [format "keep-out %.3f %.3f to %.3f %.3f um" {*}$keepout_box]

# Staging pair
# The two window macros face each other across a channel in the south-west
# of the hub, between the west pins and the keep-out.
set window_gap [expr {$grid_x * round($::env(TOP_WINDOW_CHANNEL) / $grid_x)}]
set window_x $margin
set window_y $margin
place_macro -macro_name [lindex $windows 0] -location [list $window_x $window_y] -orientation MY
place_macro -macro_name [lindex $windows 1] -location [list [expr {$window_x + $window_width + $window_gap}] $window_y] -orientation R0
if {$window_x + 2 * $window_width + $window_gap > $keepout_x - 2.16} {
  error "staging pair reaches the keep-out"
}

# Halos and taps
# Rows stop one halo short of the macros and of the keep-out, so that no
# tap or endcap lands inside it.
set halo 2.16
cut_rows -halo_width_x $halo -halo_width_y $halo
lassign [lmap value $keepout_box { expr {round($value * $dbu)} }] keepout_x1 keepout_y1 keepout_x2 keepout_y2
set halo_dbu [expr {round($halo * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y1 - $halo_dbu || [$box yMin] >= $keepout_y2 + $halo_dbu} continue
  if {[$box xMax] <= $keepout_x1 - $halo_dbu || [$box xMin] >= $keepout_x2 + $halo_dbu} continue
  set site [$row getSite]
  set spacing [$row getSpacing]
  lassign [$row getOrigin] row_x row_y
  set row_end [$box xMax]
  set name [$row getName]
  set orientation [$row getOrient]
  odb::dbRow_destroy $row
  set west_sites [expr {($keepout_x1 - $halo_dbu - $row_x) / $spacing}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $row_x $row_y $orientation HORIZONTAL $west_sites $spacing
  }
  set east_x [expr {$row_x + $spacing * int(ceil(double($keepout_x2 + $halo_dbu - $row_x) / $spacing))}]
  set east_sites [expr {($row_end - $east_x) / $spacing}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x $row_y $orientation HORIZONTAL $east_sites $spacing
  }
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# Channels
# Only repeaters belong between the slices. Global placement otherwise
# draws link flops and the buffers and state behind them toward the slice
# pins, and soft blockages did not keep all of them out. The channels are
# blocked for global placement and opened again before repair
# (place_detail.tcl), which legalizes its repeaters there.
set slice_boxes [lsort -real -index 0 [lmap name $slices {
  set box [[$block findInst $name] getBBox]
  list [$box xMin] [$box xMax]
}]]
set core [$block getCoreArea]
for {set index 1} {$index < [llength $slice_boxes]} {incr index} {
  odb::dbBlockage_create $block [lindex $slice_boxes [expr {$index - 1}] 1] [$core yMin] \
    [lindex $slice_boxes $index 0] [$core yMax]
}

# West pins
# Clock, reset, points, events and test pins, north of the keep-out band
# with a 10 um margin, centred on the slices' link band.
proc place_edge_pins {patterns edge layer start step} {
  set position $start
  foreach pattern $patterns {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
    foreach name [lsort -dictionary $names] {
      if {$edge eq "west"} {
        place_pin -pin_name $name -layer $layer -location [list 0.036 $position] -pin_size {0.072 0.024} -force_to_die_boundary
      } else {
        place_pin -pin_name $name -layer $layer -location [list $position [expr {$::height - 0.036}]] -pin_size {0.024 0.072} -force_to_die_boundary
      }
      set position [expr {$position + $step}]
    }
  }
  return $position
}
set west {scan_out* scan_in* scan_en rst_n clk ev_* pt_*}
set west_count 0
foreach pattern $west {
  incr west_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] $pattern]]
}
set west_step [expr {0.048 * $::env(TOP_PIN_TRACKS)}]
set west_low [expr {$keepout_y + $keepout + 10.0}]
set west_start [expr {0.012 + 0.048 * ceil(max($west_low, $height / 2 - $west_step * $west_count / 2) / 0.048)}]
set west_end [place_edge_pins $west west M4 $west_start $west_step]
if {$west_end > $height - 10.0} {
  error "west pins run to [format %.1f $west_end] um, past the north margin"
}

# North pins
# The paging port spreads over the hub's north edge, 10 um in from the west
# corner and from u_slice0, at the widest pitch of whole M5 tracks that fits.
set north [list pg_req_* pg_wr_* pg_rd_*]
set north_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] pg_*]]
set north_span [expr {$slice0_x - 20.0}]
set north_tracks [expr {int(floor($north_span / $north_count / 0.048))}]
if {$north_tracks < 3} {
  error "$north_count paging pins do not fit above a hub of [format %.1f $hub_width] um at three M5 tracks each"
}
set north_step [expr {0.048 * $north_tracks}]
set north_start [expr {0.012 + 0.048 * ceil((10.0 + ($north_span - $north_step * $north_count) / 2) / 0.048)}]
place_edge_pins $north north M5 $north_start $north_step

set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getBPins] ne ""} {
    incr placed
  }
}
if {$placed != [llength [$block getBTerms]]} {
  error "[expr {[llength [$block getBTerms]] - $placed}] ports match no pin group"
}

write_db $::env(OUT_DIR)/floorplan.odb

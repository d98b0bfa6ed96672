# tsdf_top power grid: hub rails and straps, M8 and M9 mesh, via stacks to the slices
set input_db $::env(OUT_DIR)/scan_swap.odb
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/grid_rails.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
proc um {value} { return [expr {double($value) / $::dbu}] }

grid_supplies

# Slices by query, west to east
set slices [lmap entry [lsort -real -index 0 [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tsdf_slice"} continue
  list [[$inst getBBox] xMin] $inst
}]] { lindex $entry 1 }]

# Middle line
# The slices stand in one row, and their M5 supply pins run the full height,
# so every pin has its middle on one line.
proc supply_pins {inst net_name} {
  if {[$inst getOrient] ne "R0"} {
    error "[$inst getName] is not in R0"
  }
  lassign [$inst getOrigin] x y
  set boxes {}
  foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
    }
  }
  return $boxes
}
set middles {}
foreach slice $slices {
  foreach net_name {VDD VSS} {
    foreach box [supply_pins $slice $net_name] {
      lappend middles [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
    }
  }
}
set middles [lsort -integer $middles]
if {[lindex $middles end] - [lindex $middles 0] > 0.1 * $dbu} {
  error "the middles of the slices' supply pins spread from [um [lindex $middles 0]] to [um [lindex $middles end]] um"
}
set middle [um [lindex $middles [expr {[llength $middles] / 2}]]]

# Top grid
# Rails and M5 straps feed the cells of the hub and the channels. M8 runs
# east to west and M9 north to south, each in straps of the widest the deck
# allows (2 um) and at its spacing for them (1 um), VDD and VSS
# alternating. The middle line of the slices falls between the VDD M8 strap
# above it and the VSS strap below. M9 pairs stand 6.25 um apart, so that
# bumps 50 um apart land on a strap of their net.
grid_rails M9
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
set strap_width 2.0
set strap_spacing 1.0
set strap_step [expr {$strap_width + $strap_spacing}]
set m8_offset [expr {fmod($middle + $strap_step / 2 - [um [$core yMin]], 2 * $strap_step)}]
if {$m8_offset < $strap_width / 2} {
  set m8_offset [expr {$m8_offset + 2 * $strap_step}]
}
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_spacing -pitch [expr {2 * $strap_step}] \
  -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing 1.125 -pitch 6.25 -offset 3.0 -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# A stack keeps three rows of cuts where the links run on M6 (hub and
# channels), which blocks about five M6 tracks under each M8 strap.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 3
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slice grids
# Every crossing of an M8 strap with a slice M5 strap of its net gets a via
# stack, so each strap is fed every 6 um. Over the slices that the links
# cross, three rows of cuts. Over the east slice, which no link crosses, a
# stack takes the eight rows that an M6 pad may hold (0.6 um, under the
# deck's 0.64 um).
define_pdn_grid -name slices_linked -macro -instances [lmap slice [lrange $slices 0 end-1] { $slice getName }] \
  -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid slices_linked -layers {M5 M8} -cut_pitch 0.078 -max_rows 3
define_pdn_grid -name slices_open -macro -instances [[lindex $slices end] getName] \
  -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid slices_open -layers {M5 M8} -cut_pitch 0.078 -max_rows 8

# Staging macros
define_pdn_grid -name windows -macro -cells fakeram_256x128 -voltage_domains CORE -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid windows -layers {M4 M5}

pdngen

# Middle stacks
# The top's drop run draws a slice's current at the middle of each supply
# pin, where the slice's middle band of logic lies, and a pin is 0.12 um of
# M5 at 3.9 ohm per um. So every slice strap gets four stacks of eight cut
# rows at and beside its middle, 0.7 um apart. The deck holds an M6 pad to
# 0.64 um in height, and the middle line falls between the VDD and the VSS
# M8 strap, so each stack climbs from its 0.6 um pad to an M7 bar of 0.6 um
# beside the strap, and the bar reaches the M8 strap of its net.
proc dbu {microns} { return [expr {round($microns * $::dbu)}] }
proc cut_via {name cut_layer size rows cols enclosure} {
  set cut [$::tech findLayer $cut_layer]
  set params [odb::new_dbViaParams]
  $params setCutLayer $cut
  $params setBottomLayer [$cut getLowerLayer]
  $params setTopLayer [$cut getUpperLayer]
  lassign [lmap value $size { dbu $value }] cut_x cut_y
  $params setXCutSize $cut_x
  $params setYCutSize $cut_y
  $params setXCutSpacing [expr {[dbu 0.078] - $cut_x}]
  $params setYCutSpacing [expr {[dbu 0.078] - $cut_y}]
  $params setNumCutRows $rows
  $params setNumCutCols $cols
  lassign [lmap value $enclosure { dbu $value }] bottom_x bottom_y top_x top_y
  $params setXBottomEnclosure $bottom_x
  $params setYBottomEnclosure $bottom_y
  $params setXTopEnclosure $top_x
  $params setYTopEnclosure $top_y
  set via [odb::dbVia_create $::block $name]
  $via setViaParams $params
  return $via
}
set via56 [cut_via middle_via56 V5 {0.024 0.032} 8 1 {0.048 0.011 0.011 0.011}]
set via67 [cut_via middle_via67 V6 {0.032 0.032} 8 8 {0.011 0.011 0.011 0.011}]
set via78 [cut_via middle_via78 V7 {0.032 0.032} 25 8 {0.011 0.048 0.011 0.048}]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set bar [dbu 0.6]
set gap [dbu 0.1]
set half_pad [dbu 0.3]
set middle_dbu [dbu $middle]
set stacks 0
foreach net_name {VDD VSS} other {VSS VDD} {
  set net [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]

  # The M8 strap of this net next to the middle line
  set strap ""
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$strap eq "" || abs($centre - $middle_dbu) < abs([lindex $strap 0] - $middle_dbu)} {
        set strap [list $centre [$box yMin] [$box yMax]]
      }
    }
  }
  lassign $strap strap_centre strap_low strap_high

  # Pads 0.7 um apart, clear of the strap's own stack
  set rows {}
  foreach step {-2 -1 0 1 2} {
    set y [expr {$middle_dbu + $step * [dbu 0.7]}]
    if {abs($y - $strap_centre) >= [dbu 0.75]} {
      lappend rows $y
    }
  }
  set low [expr {min([lindex $rows 0] - $half_pad, $strap_low)}]
  set high [expr {max([lindex $rows end] + $half_pad, $strap_high)}]

  foreach slice $slices {
    set others [lmap box [supply_pins $slice $other] { expr {([lindex $box 0] + [lindex $box 2]) / 2} }]
    foreach box [supply_pins $slice $net_name] {
      lassign $box x0 y0 x1 y1
      set x [expr {($x0 + $x1) / 2}]
      set nearest [lindex $others 0]
      foreach other_x $others {
        if {abs($other_x - $x) < abs($nearest - $x)} {
          set nearest $other_x
        }
      }
      # The bar stands on the side away from the nearest strap of the other net
      if {$nearest > $x} {
        set bar_x0 [expr {$x0 - $gap - $bar}]
        set pad_x0 $bar_x0
        set pad_x1 [expr {$x + [dbu 0.027]}]
      } else {
        set bar_x0 [expr {$x1 + $gap}]
        set pad_x0 [expr {$x - [dbu 0.027]}]
        set pad_x1 [expr {$bar_x0 + $bar}]
      }
      set bar_x [expr {$bar_x0 + $bar / 2}]
      odb::dbSBox_create $swire $m7 $bar_x0 $low [expr {$bar_x0 + $bar}] $high STRIPE
      odb::dbSBox_create $swire $via78 $bar_x $strap_centre STRIPE
      foreach y $rows {
        odb::dbSBox_create $swire $m6 $pad_x0 [expr {$y - $half_pad}] $pad_x1 [expr {$y + $half_pad}] STRIPE
        odb::dbSBox_create $swire $via56 $x $y STRIPE
        odb::dbSBox_create $swire $via67 $bar_x $y STRIPE
        incr stacks
      }
    }
  }
}
puts "middle stacks: $stacks"

grid_write $::env(OUT_DIR)/grid.odb

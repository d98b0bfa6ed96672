# Bump feed points of tsdf_top for the sign-off drop run, as TOML lines
# One VDD and one VSS bump every 50 um in both directions. The rows lie on
# the middle line of the slices and every 50 um from it, with VDD and VSS
# alternating in a row. A bump is a 16 um pad over three M9 straps of its
# net, and each of them is fed at three points along the pad.
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set pitch 50.0
set pad 16.0
proc um {value} { return [expr {double($value) / $::dbu}] }

# M9 straps of each net: centre, bottom, top, width
foreach net_name {VDD VSS} {
  set straps($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ne "M9"} continue
      lappend straps($net_name) [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [um [$box yMin]] [um [$box yMax]] [um [expr {[$box xMax] - [$box xMin]}]]]
    }
  }
  set straps($net_name) [lsort -real -index 0 $straps($net_name)]
  if {![llength $straps($net_name)]} {
    error "$net_name has no M9 straps"
  }
}

# Slices and the middle line of their supply pins
set pins {}
set middles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tsdf_slice"} continue
  lassign [$inst getOrigin] x y
  foreach net_name {VDD VSS} {
    foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
      foreach box [$mpin getGeometry] {
        lappend pins [list $net_name [um [expr {$x + ([$box xMin] + [$box xMax]) / 2}]]]
        lappend middles [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
}
set middles [lsort -integer $middles]
if {[lindex $middles end] - [lindex $middles 0] > 0.1 * $dbu} {
  error "the middles of the slices' supply pins spread from [um [lindex $middles 0]] to [um [lindex $middles end]] um"
}
set middle [um [lindex $middles [expr {[llength $middles] / 2}]]]

# Rows
set rows {}
set low [expr {[um [$die yMin]] + $pad}]
set high [expr {[um [$die yMax]] - $pad}]
for {set row [expr {$middle - $pitch * floor(($middle - $low) / $pitch)}]} {$row <= $high} {set row [expr {$row + $pitch}]} {
  lappend rows $row
}

# Columns
# VDD columns every 50 um on VDD straps, each VSS column on the first VSS
# strap at least 25 um east of a VDD column. The VDD strap in the first 50
# um that leaves the least distance from a slice strap to the nearest bump
# of its net starts the columns.
proc columns {first net_name} {
  set columns {}
  set east [expr {[um [[$::block getDieArea] xMax]] - $::pad / 2}]
  foreach strap $::straps($net_name) {
    set x [lindex $strap 0]
    if {$x + 1e-3 < $first || $x > $east} continue
    if {![llength $columns] || $x + 1e-3 >= [lindex $columns end] + $::pitch} {
      lappend columns $x
    }
  }
  return $columns
}
set best ""
set west [expr {[um [$die xMin]] + $pad / 2}]
foreach strap $straps(VDD) {
  set first [lindex $strap 0]
  if {$first < $west} continue
  if {$first > $west + $pitch} break
  set candidate(VDD) [columns $first VDD]
  set candidate(VSS) [columns [expr {$first + $pitch / 2}] VSS]
  set reach 0.0
  foreach pin $pins {
    lassign $pin net_name x
    set nearest [tcl::mathfunc::min {*}[lmap column $candidate($net_name) { expr {abs($column - $x)} }]]
    set reach [expr {max($reach, $nearest)}]
  }
  if {$best eq "" || $reach < $best} {
    set best $reach
    array set chosen [array get candidate]
  }
}
puts [format "bump columns from x = %.3f um, slice straps at most %.1f um from a bump of their net" [lindex $chosen(VDD) 0] $best]

# Feed points under each pad
set lines {}
foreach net_name {VDD VSS} {
  set points {}
  foreach column $chosen($net_name) {
    foreach row $rows {
      foreach strap $straps($net_name) {
        lassign $strap x bottom top width
        if {abs($x - $column) + $width / 2 > $pad / 2 || $row - $pad / 2 < $bottom || $row + $pad / 2 > $top} continue
        foreach shift {-6.0 0.0 6.0} {
          lappend points [format {  ["M9", %.3f, %.3f],} $x [expr {$row + $shift}]]
        }
      }
    }
  }
  lappend lines "sources.$net_name = \[" {*}$points "\]"
  puts "$net_name: [llength $chosen($net_name)] columns, [llength $rows] rows, [llength $points] feed points"
}

# Between the markers
source $::env(FLOW_DIR)/splice_sources.tcl
splice_sources $::env(SIGNOFF_CONFIG) $lines

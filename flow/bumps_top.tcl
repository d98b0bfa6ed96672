# Bump feed points of tsdf_top for the sign-off drop run, as TOML lines
# One VDD and one VSS bump every 50 um, each on an M9 strap of its net, and
# the VSS rows half a pitch up from the VDD rows. A bump is a 16 um pad, so
# it feeds its strap at three points over the pad's length.
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set pitch 50.0
set pad 16.0

set lines {}
foreach net_name {VDD VSS} offset {0.0 25.0} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ne "M9"} continue
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  set straps [lsort -real -index 0 $straps]
  if {![llength $straps]} {
    error "$net_name has no M9 straps"
  }

  # Columns: the first strap at least the offset in, then one every pitch
  set points {}
  set next [expr {[lindex $straps 0 0] + $offset}]
  foreach strap $straps {
    lassign $strap x low high
    if {$x + 1e-3 < $next} continue
    set next [expr {$x + $pitch}]
    for {set y [expr {$low + $pad / 2 + $offset}]} {$y + $pad / 2 <= $high} {set y [expr {$y + $pitch}]} {
      foreach shift [list [expr {-$pad / 2}] 0.0 [expr {$pad / 2}]] {
        lappend points [format {  ["M9", %.3f, %.3f],} $x [expr {$y + $shift}]]
      }
    }
  }
  lappend lines "sources.$net_name = \[" {*}$points "\]"
  puts "$net_name: [llength $points] feed points"
}

# Between the markers
source $::env(FLOW_DIR)/splice_sources.tcl
splice_sources $::env(SIGNOFF_CONFIG) $lines

# Slice supply feed points for sign-off IR, from the top's grid
# The top feeds each slice through via stacks from M8, wherever an M8 strap
# crosses one of the slice's M5 straps and at the middle of every strap. The
# M5 end of every stack on u_slice0 is written, in slice coordinates,
# between the feed point markers of signoff/tsdf_slice.toml.
read_db $::env(TOP_GRID_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set slice [[$block findInst u_slice0] getBBox]
if {[[$block findInst u_slice0] getOrient] ne "R0"} {
  error "u_slice0 is not in R0, so the feed points would need a transform"
}

set lines {}
foreach net_name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] ne "M5"} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x < [$slice xMin] || $x > [$slice xMax] || $y < [$slice yMin] || $y > [$slice yMax]} continue
      lappend points [list [expr {$y - [$slice yMin]}] [expr {$x - [$slice xMin]}]]
    }
  }
  set points [lsort -unique $points]
  if {![llength $points]} {
    error "no via stack of $net_name lands on u_slice0"
  }
  lappend lines "sources.$net_name = \["
  set row ""
  foreach point [lsort -integer -index 0 [lsort -integer -index 1 $points]] {
    lassign $point y x
    if {$y ne $row && $row ne ""} {
      lappend lines "  $entries"
    }
    if {$y ne $row} {
      set entries ""
      set row $y
    }
    append entries [format {["M5", %.3f, %.3f], } [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  lappend lines "  $entries"
  lappend lines "\]"
  puts "$net_name: [llength $points] feed points"
}

# Between the markers
source $::env(FLOW_DIR)/splice_sources.tcl
splice_sources $::env(SIGNOFF_CONFIG) $lines

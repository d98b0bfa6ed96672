# tsdf_top views for the SoC: LEF and Liberty at one corner
set input_db $::env(DB)
source $::env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Parasitics as sign-off extracted them
source $::env(FLOW_DIR)/signoff_parasitics.tcl
read_signoff_parasitics $::env(SPEF)

# Constraints without port drivers
# write_timing_model would add the clock port's driver to every arc, so the
# view is written from a copy of the functional SDC without set_driving_cell.
set file [open $::env(SDC)]
set text [read $file]
close $file
regsub -all -line {^set_driving_cell .*$} $text {} text
set view_sdc $::env(WORK_DIR)/tsdf_top_view_$corner.sdc
set file [open $view_sdc w]
puts -nonewline $file $text
close $file
if {[read_constraints $view_sdc]} {
  puts "HANDOFF VIEWS FAILED: $::sdc_misses names in $::env(SDC) match nothing"
  exit 1
}

# Liberty
write_timing_model -library_name tsdf_top_$corner -cell_name tsdf_top $::env(LIB)
if {![info exists ::env(LEF)]} {
  exit 0
}

# LEF
# The abstract covers every used layer over the whole die. The keep-out of
# the process and thermal monitor is cut out of it, so that the SoC can
# place and wire the monitor there, and only the M8 and M9 supply straps
# that really cross it stay.
set keepout [lsearch -all -inline [lmap blockage [$block getBlockages] {
  set box [$blockage getBBox]
  expr {abs([$box getDX] - $::env(TOP_KEEPOUT) * $dbu) <= 1 && abs([$box getDY] - $::env(TOP_KEEPOUT) * $dbu) <= 1 ?
    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] : ""}
}] {?*}]
if {[llength $keepout] != 1} {
  puts "HANDOFF VIEWS FAILED: [llength $keepout] placement blockages of $::env(TOP_KEEPOUT) by $::env(TOP_KEEPOUT) um, where the keep-out should be one"
  exit 1
}
lassign [lindex $keepout 0] hole_x1 hole_y1 hole_x2 hole_y2

proc um {value} { return [format %.3f [expr {double($value) / $::dbu}]] }

# A rectangle less the hole, as up to four rectangles
proc around_hole {x1 y1 x2 y2} {
  global hole_x1 hole_y1 hole_x2 hole_y2
  if {$x2 <= $hole_x1 || $x1 >= $hole_x2 || $y2 <= $hole_y1 || $y1 >= $hole_y2} {
    return [list [list $x1 $y1 $x2 $y2]]
  }
  set pieces {}
  if {$y1 < $hole_y1} { lappend pieces [list $x1 $y1 $x2 $hole_y1] }
  if {$y2 > $hole_y2} { lappend pieces [list $x1 $hole_y2 $x2 $y2] }
  set low [expr {max($y1, $hole_y1)}]
  set high [expr {min($y2, $hole_y2)}]
  if {$x1 < $hole_x1} { lappend pieces [list $x1 $low $hole_x1 $high] }
  if {$x2 > $hole_x2} { lappend pieces [list $hole_x2 $low $x2 $high] }
  return $pieces
}

# Supply straps inside the hole, clipped to it
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M8 M9}} continue
      set x1 [expr {max([$box xMin], $hole_x1)}]
      set y1 [expr {max([$box yMin], $hole_y1)}]
      set x2 [expr {min([$box xMax], $hole_x2)}]
      set y2 [expr {min([$box yMax], $hole_y2)}]
      if {$x1 < $x2 && $y1 < $y2} {
        dict lappend straps $layer [list $x1 $y1 $x2 $y2]
      }
    }
  }
}

set raw $::env(WORK_DIR)/tsdf_top_bloated.lef
write_abstract_lef -bloat_occupied_layers $raw
set file [open $raw]
set lines [split [read $file] \n]
close $file
set output {}
set in_obs 0
set layer ""
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
    lappend output $line
    if {[dict exists $straps $layer]} {
      foreach rect [dict get $straps $layer] {
        lappend output "     RECT  [join [lmap value $rect { um $value }]] ;"
      }
    }
    continue
  } elseif {$in_obs && [regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
    foreach rect [around_hole {*}[lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]] {
      lappend output "     RECT  [join [lmap value $rect { um $value }]] ;"
    }
    continue
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
  }
  lappend output $line
}
set file [open $::env(LEF) w]
puts -nonewline $file [join $output \n]
close $file
file delete $raw
puts "handoff views: keep-out [um $hole_x1] [um $hole_y1] to [um $hole_x2] [um $hole_y2] um cut out of the LEF's obstructions"

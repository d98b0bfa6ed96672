# tsdf_top views for the SoC: LEF and Liberty at one corner and mode
set input_db $::env(DB)
source $::env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Parasitics as sign-off extracted them
source $::env(FLOW_DIR)/signoff_parasitics.tcl
read_signoff_parasitics $::env(SPEF)

# Constraints without port drivers
# write_timing_model would add the clock port's driver to every arc, so the
# view is written from a copy of the mode's SDC without set_driving_cell.
set file [open $::env(SDC)]
set text [read $file]
close $file
regsub -all -line {^set_driving_cell .*$} $text {} text
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set view_name [expr {$mode eq "func" ? "tsdf_top_$corner" : "tsdf_top_${mode}_$corner"}]
set view_sdc $::env(WORK_DIR)/${view_name}_view.sdc
set file [open $view_sdc w]
puts -nonewline $file $text
close $file
if {[read_constraints $view_sdc]} {
  puts "HANDOFF VIEWS FAILED: $::sdc_misses names in $::env(SDC) match nothing"
  exit 1
}

# Liberty
write_timing_model -library_name $view_name -cell_name tsdf_top $::env(LIB)
if {![info exists ::env(LEF)]} {
  exit 0
}

# LEF
# The abstract covers every used layer over the whole die. The keep-out of
# the process and thermal monitor is cut out of it on every layer, so that
# the SoC can place and wire the monitor there, and only the M8 and M9
# supply straps that really cross it stay. Where the database reserves the
# monitor's corridor to the south edge by a routing blockage, M7 and M9 are
# cut out along it too, keeping the grid's M7 landings and M9 straps.
source $::env(FLOW_DIR)/common.tcl
set keepout [keepout_boxes $block $::env(TOP_KEEPOUT)]
if {[llength $keepout] != 1} {
  puts "HANDOFF VIEWS FAILED: [llength $keepout] placement blockages of $::env(TOP_KEEPOUT) by $::env(TOP_KEEPOUT) um, where the keep-out should be one"
  exit 1
}
set keepout [lindex $keepout 0]
set holes [list [list $keepout {} {M8 M9}]]
set corridor [corridor_box $block $keepout]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $corridor} {
    lappend holes [list $corridor {M7 M9} {M7 M9}]
    break
  }
}

proc um {value} { return [format %.3f [expr {double($value) / $::dbu}]] }

# A rectangle less the holes that cut its layer, as a list of rectangles
proc less_hole {rect hole} {
  lassign $rect x1 y1 x2 y2
  lassign $hole hole_x1 hole_y1 hole_x2 hole_y2
  if {$x2 <= $hole_x1 || $x1 >= $hole_x2 || $y2 <= $hole_y1 || $y1 >= $hole_y2} {
    return [list $rect]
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
proc around_holes {layer rect} {
  set rects [list $rect]
  foreach hole $::holes {
    lassign $hole box cut_layers
    if {[llength $cut_layers] && $layer ni $cut_layers} continue
    set rects [concat {*}[lmap piece $rects {less_hole $piece $box}]]
  }
  return $rects
}

# Supply shapes inside the holes, clipped to them: straps, and the
# landings of the grid's vias
proc keep_shape {layer x1 y1 x2 y2} {
  foreach hole $::holes {
    lassign $hole box cut_layers kept_layers
    if {$layer ni $kept_layers} continue
    lassign $box hole_x1 hole_y1 hole_x2 hole_y2
    set clipped [list [expr {max($x1, $hole_x1)}] [expr {max($y1, $hole_y1)}] [expr {min($x2, $hole_x2)}] [expr {min($y2, $hole_y2)}]]
    lassign $clipped cx1 cy1 cx2 cy2
    if {$cx1 < $cx2 && $cy1 < $cy2 && $clipped ni [dict get [dict merge [list $layer {}] $::kept] $layer]} {
      dict lappend ::kept $layer $clipped
    }
  }
}
set kept {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      foreach part [swire_boxes $box] {
        if {[[$tech findLayer [lindex $part 0]] getType] eq "ROUTING"} {
          keep_shape {*}$part
        }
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
    if {[dict exists $kept $layer]} {
      foreach rect [dict get $kept $layer] {
        lappend output "     RECT  [join [lmap value $rect { um $value }]] ;"
      }
    }
    continue
  } elseif {$in_obs && [regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
    foreach rect [around_holes $layer [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]] {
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
foreach hole $holes {
  lassign $hole box cut_layers kept_layers
  puts "handoff views: [join [lmap value $box {um $value}]] um cut out of the LEF's obstructions on [expr {[llength $cut_layers] ? [join $cut_layers {, }] : "every layer"}], keeping the supply shapes on [join $kept_layers {, }]"
}

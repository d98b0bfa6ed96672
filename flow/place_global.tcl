# Timing-driven global placement, with the checks that gate every landing
set input_db $::env(OUT_DIR)/grid.odb
source $::env(FLOW_DIR)/setup.tcl

set unmatched [read_constraints $::env(SDC)]
release_scan_enable

set block [ord::get_db_block]

# Placement
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
global_connect

# Checks
set problems {}
if {$unmatched} {
  lappend problems "$unmatched names in $::env(SDC) match nothing"
}

# Unconstrained endpoints
set report $::env(OUT_DIR)/check_setup.rpt
check_setup -verbose > $report
set file [open $report]
set lines [llength [lsearch -all -regexp [split [read $file] \n] {\S}]]
close $file
if {$lines} {
  lappend problems "check_setup reports $lines lines in $report"
}

# Macros
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend problems "macro $name leaves the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend problems "macro $name is off the manufacturing grid"
  }
}
foreach inst $macros {
  foreach other $macros {
    if {[string compare [$other getName] [$inst getName]] <= 0} continue
    set a [$inst getBBox]
    set b [$other getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend problems "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# Supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend problems "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend problems "supply $net: $message"
  }
}

if {[llength $problems]} {
  foreach problem [lrange $problems 0 19] {
    puts "FLOW CHECK FAILED: $problem"
  }
  if {$::env(CHECKS_FATAL)} {
    write_db $::env(OUT_DIR)/place_global.failed.odb
    error "[llength $problems] flow checks failed after global placement"
  }
  puts "[llength $problems] flow checks failed, and CHECKS_FATAL=0 lets the run go on"
} else {
  puts "flow checks passed: constraints, endpoints, macros, supplies"
}

write_db $::env(OUT_DIR)/place_global.odb

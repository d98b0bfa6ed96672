# Electrical repair and detailed placement
# A level with scan starts from its stitched placement (PLACE_INPUT).
set input_db $::env(OUT_DIR)/[expr {[info exists ::env(PLACE_INPUT)] ? $::env(PLACE_INPUT) : "place_global.odb"}]
source $::env(FLOW_DIR)/setup.tcl

read_constraints $::env(SDC)
release_scan_enable
estimate_parasitics -placement

# Repair
# A buffer at every switching port, then slew, capacitance and fanout.
# Setup repair waits for the clock tree.
buffer_ports
repair_design
global_connect

# Legalization
# At the top, repair leaves repeaters over the slices, up to 60 um from the
# nearest channel or the hub, beyond the legalizer's default reach.
if {$level eq "tsdf_top"} {
  detailed_placement -max_displacement {200 40}
} else {
  detailed_placement
}
optimize_mirroring
check_placement -verbose
global_connect

write_db $::env(OUT_DIR)/place.odb

# Reports
# Slow corner, placement parasitics and an ideal clock.
estimate_parasitics -placement
set report $::env(OUT_DIR)/place_timing.rpt
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master] || [[$inst getMaster] isBlock]} continue
  incr cells
  if {[string match *_SL $master]} {
    incr slvt
  }
}
set file [open $report w]
puts $file [format "wns_ps %.1f" [expr {min(0.0, [sta::worst_slack -max])}]]
puts $file [format "tns_ps %.1f" [sta::total_negative_slack -max]]
puts $file [format "cells %d" $cells]
puts $file [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
close $file
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_cell_usage -file $::env(OUT_DIR)/place_cells.rpt
report_design_area

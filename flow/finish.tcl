# Fill, final database, netlist and DEF
set input_db $::env(OUT_DIR)/$::env(FINISH_INPUT)
source $::env(FLOW_DIR)/setup.tcl

# Fill
# Every empty site gets a filler, so that wells and rails run through every
# row. Rows next to a flavor take its filler, hence one of each.
set fillers {}
foreach flavor {L SL R} {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $::env(OUT_DIR)/final.odb

# Hand-off netlist and DEF
# The netlist leaves out taps and fillers, which have no logic. The DEF,
# which the GDS is streamed from, is written before extraction, because
# extraction rewrites the wires as long paths. In those KLayout merges a
# few-nm end stub into its segment and drops the segment's end extension.
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fillers] $::env(OUT_DIR)/final.v
write_def $::env(OUT_DIR)/final.def

# Timing with extracted parasitics
# Every corner reads the SPEF on its own: with several corners loaded, one
# extraction annotated in place read 100 ps off at the slow corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT_DIR)/final.spef
foreach view_corner $corners {
  read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $view_corner] : {}}] $::env(OUT_DIR)/final.spef
}
set ::clock_tree_built 1
read_constraints $::env(SDC)
set report $::env(OUT_DIR)/final_timing.rpt
set file [open $report w]
foreach view_corner $corners {
  set scope [expr {[llength $corners] > 1 ? [list -corner $view_corner] : {}}]
  set line [format "%s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $view_corner \
    [sta::worst_slack -max {*}$scope] [sta::total_negative_slack -max {*}$scope] \
    [sta::worst_slack -min {*}$scope] [sta::total_negative_slack -min {*}$scope]]
  puts $line
  puts $file $line
}
close $file
foreach view_corner $corners {
  set scope [expr {[llength $corners] > 1 ? [list -corner $view_corner] : {}}]
  report_checks {*}$scope -path_delay max -group_path_count 3 -format full_clock_expanded >> $report
  report_checks {*}$scope -path_delay min -group_path_count 3 -format full_clock_expanded >> $report
}
tee -file $report -append {report_clock_skew -setup}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

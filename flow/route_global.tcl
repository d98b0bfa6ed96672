# Global route, then repair with its parasitics at the slow and fast corners
set input_db $::env(OUT_DIR)/cts.odb
source $::env(FLOW_DIR)/setup.tcl

set ::clock_tree_built 1
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
set_wire_rc -clock -layer M5

# Routing layers
# M1 carries the rails and pins only. The tree keeps to the two upper layers.
set top_layer $::env(TOP_LAYER)
set top_index [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set clock_bottom [[[ord::get_db_tech] findRoutingLayer [expr {$top_index - 1}]] getName]
set_routing_layers -signal M2-$top_layer -clock $clock_bottom-$top_layer
set_global_routing_layer_adjustment M2-$top_layer $::env(ROUTE_ADJUSTMENT)

proc report_corners {label} {
  foreach view_corner $::corners {
    puts [format "%s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $label $view_corner \
      [sta::worst_slack -max -corner $view_corner] [sta::total_negative_slack -max -corner $view_corner] \
      [sta::worst_slack -min -corner $view_corner] [sta::total_negative_slack -min -corner $view_corner]]
  }
}

# Route
global_route -congestion_report_file $::env(OUT_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing
read_constraints $::env(SDC)
release_scan_enable
report_corners "global route"

# Repair
# Each repair moves cells, and only the nets that legalization touched are
# routed again.
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(OUT_DIR)/congestion_design.rpt
estimate_parasitics -global_routing

repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 30
global_connect
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(OUT_DIR)/congestion_timing.rpt
check_placement -verbose

write_db $::env(OUT_DIR)/route_global.odb

# Reports
estimate_parasitics -global_routing
set report $::env(OUT_DIR)/route_global_timing.rpt
file delete $report
tee -file $report -append {report_corners "after repair"}
foreach view_corner $::corners {
  report_checks -corner $view_corner -path_delay max -group_path_count 3 -format full_clock_expanded >> $report
  report_checks -corner $view_corner -path_delay min -group_path_count 3 -format full_clock_expanded >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area

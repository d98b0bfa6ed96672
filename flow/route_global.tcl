# Global route, then repair with its parasitics at the slow and fast corners
set input_db $::env(OUT_DIR)/cts.odb
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report.tcl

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

# Route
global_route -congestion_report_file $::env(OUT_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing
read_constraints $::env(SDC)
release_scan_enable
report_corners "global route"

# Repair
# Slew and capacitance keep SLEW_MARGIN_PCT inside their limits, because
# extracted wires come out longer than the global routes, and no wire runs
# longer than MAX_WIRE_UM (the resizer's own bound where unset). Each repair
# moves cells, and only the nets that legalization touched are routed again.
# Rerouting can still move a slack, so timing is repaired up to twice more
# while any corner fails.
set margin [expr {[info exists ::env(SLEW_MARGIN_PCT)] ? $::env(SLEW_MARGIN_PCT) : 0}]
set wire_bound [expr {[info exists ::env(MAX_WIRE_UM)] ? [list -max_wire_length $::env(MAX_WIRE_UM)] : {}}]
repair_design -slew_margin $margin -cap_margin $margin {*}$wire_bound
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(OUT_DIR)/congestion_design.rpt
estimate_parasitics -global_routing

for {set round 1} {$round <= 3} {incr round} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 30
  global_connect
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(OUT_DIR)/congestion_timing.rpt
  estimate_parasitics -global_routing
  report_corners "repair round $round"
  if {[worst_slack_ps] >= 0} break
}
check_placement -verbose

write_db $::env(OUT_DIR)/route_global.odb

# Reports
estimate_parasitics -global_routing
set report $::env(OUT_DIR)/route_global_timing.rpt
file delete $report
tee -file $report -append {report_corners "after repair"}
report_paths $report
report_design_area

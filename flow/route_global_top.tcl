# tsdf_top global route, then repair with its parasitics at the slow and fast corners
# FastRoute cleared the congestion over u_slice0, where M6 carries the slice
# links, only by detours that added 20% of wire and cost 790 ps of setup
# slack. CUGR routes the same design in seconds with 20% less wire, so the
# top routes with it once, and the repaired nets incrementally. Otherwise the
# stage follows route_global.tcl.
set input_db $::env(OUT_DIR)/cts.odb
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report.tcl

set ::clock_tree_built 1
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]

# Routing layers
# M1 carries the rails and pins only. The tree keeps to M6 and M7, as its
# wires were estimated: on every layer it routed with 116 overflows against
# 196, but fast-corner hold fell from -8 to -38 ps.
set top_layer $::env(TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock $::env(CLOCK_WIRE_LAYER)-$top_layer
set_global_routing_layer_adjustment M2-$top_layer $::env(ROUTE_ADJUSTMENT)

# Route
# The constraints come first, so that every route sees the same clock nets.
# CUGR reports its overflow in its log only, and what it leaves is checked
# by detailed routing.
read_constraints $::env(SDC)
release_scan_enable
global_route -use_cugr -allow_congestion -verbose
estimate_parasitics -global_routing
report_corners "global route"

# Repair
# A second full CUGR route in one session counts the first one's demand
# again (4,027 overflows against 116), so the repaired nets are routed
# incrementally.
proc reroute {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

repair_design
reroute

for {set round 1} {$round <= 3} {incr round} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 30
  global_connect
  reroute
  report_corners "repair round $round"
  if {[worst_slack_ps] >= 0} break
}
check_placement -verbose

write_db $::env(OUT_DIR)/route_global.odb

# Reports
set report $::env(OUT_DIR)/route_global_timing.rpt
file delete $report
tee -file $report -append {report_corners "after repair"}
foreach view_corner $::corners {
  report_checks -corner $view_corner -path_delay max -group_path_count 3 -format full_clock_expanded >> $report
  report_checks -corner $view_corner -path_delay min -group_path_count 3 -format full_clock_expanded >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area

# tsdf_top global route
# FastRoute cleared the congestion over u_slice0, where M6 carries the slice
# links, only by detours that added 20% of wire and cost 790 ps of setup
# slack. CUGR routes the same design in seconds with 20% less wire, so the
# top routes with it.
set input_db $::env(OUT_DIR)/cts.odb
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report.tcl

set ::clock_tree_built 1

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
# None here. After CUGR, an incremental route of the repaired nets ran
# FastRoute over the whole top and took setup from -20 to -127 ps, and a
# second CUGR route counts the first one's demand again (4,027 overflows
# against 116). The clock tree stage repaired with placement parasitics,
# and the ECO stage repairs the rest with extracted ones.
check_placement -verbose

write_db $::env(OUT_DIR)/route_global.odb

# Reports
set report $::env(OUT_DIR)/route_global_timing.rpt
file delete $report
tee -file $report -append {report_corners "global route"}
report_paths $report
report_design_area

# ECO on the routed database: slew, capacitance and hold repair with extracted parasitics
set input_db $::env(OUT_DIR)/route.odb
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report.tcl

set ::clock_tree_built 1
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
set block [ord::get_db_block]
set top_layer $::env(TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer

# Extracted parasitics
# Each corner reads the SPEF on its own, as in the finish stage.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT_DIR)/eco_before.spef
foreach view_corner $corners {
  read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $view_corner] : {}}] $::env(OUT_DIR)/eco_before.spef
}
read_constraints $::env(SDC)
release_scan_enable
report_corners "routed"
report_check_types -max_slew -max_capacitance -violators

# Placement before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair
# Only new and resized cells may move, so every other cell is locked while
# they are legalized.
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(SLEW_MARGIN_PCT)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 10
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# Route again
# Detailed routing of the whole block from the updated guides. With the old
# wires kept, the router's first pass on the slice met 1.2 million
# violations against them.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    incr changed
  }
}
puts "eco: $changed cells new, resized or moved"
global_route -end_incremental
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Detailed route
detailed_route -output_drc $::env(OUT_DIR)/eco_drc.rpt -save_guide_updates -verbose 1
write_db $::env(OUT_DIR)/eco.odb

# tsdf_slice views for the top: LEF and Liberty at one corner
set source $::env(ABSTRACT_SOURCE)
set input_db $::env(OUT_DIR)/$source.odb
source $::env(FLOW_DIR)/setup.tcl

# Parasitics
# The routed slice is extracted, and its clock is propagated, so that every
# arc carries the tree's insertion delay. A placed slice has an ideal clock.
if {$source eq "final"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set ::clock_tree_built 1
} else {
  estimate_parasitics -placement
}

# Constraints without port drivers
# write_timing_model would add the clock port's driver to every arc, so the
# view is written from a copy of the SDC without set_driving_cell.
set file [open $::env(SDC)]
set text [read $file]
close $file
regsub -all -line {^set_driving_cell .*$} $text {} text
set view_sdc $::env(OUT_DIR)/abstract_$corner.sdc
set file [open $view_sdc w]
puts -nonewline $file $text
close $file
read_constraints $view_sdc

# Views
write_timing_model -library_name tsdf_slice_$corner -cell_name tsdf_slice $::env(OUT_DIR)/tsdf_slice_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/tsdf_slice.lef
}

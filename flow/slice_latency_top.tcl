# Mean clock arrival at the slice's registers, one corner a session, for the top's tree
set input_db $::env(SLICE_DB)
set ::env(LEVEL) tsdf_slice
source $::env(FLOW_DIR)/setup.tcl

# Parasitics
# The routed slice is extracted as its views are. A slice with only a tree
# is estimated on the clock layer of its own flow.
if {[file rootname [file tail $input_db]] eq "final"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  # extract_parasitics does not annotate the timer by itself, so the
  # insertion read 67 ps short at the slow corner until the SPEF was read
  set spef $::env(OUT_DIR)/slice_latency_$corner.spef
  write_spef $spef
  read_spef $spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Constraints without the clock port's driver
# The top's own buffer drives the slice's clock pin, and its delay is timed
# at the top.
set file [open $::env(SLICE_SDC)]
set text [read $file]
close $file
regsub -all -line {^set_driving_cell .*$} $text {} text
set sdc $::env(OUT_DIR)/slice_latency_$corner.sdc
set file [open $sdc w]
puts -nonewline $file $text
close $file
set ::clock_tree_built 1
read_constraints $sdc

set mean [mean_clock_arrival clk]
puts [format "slice mean clock arrival at the %s corner: %.1f ps" $corner $mean]
set file [open $::env(OUT_DIR)/slice_latency_$corner.txt w]
puts $file [format "%.1f" $mean]
close $file

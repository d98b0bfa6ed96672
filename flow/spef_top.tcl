# Extracted parasitics of one level's final database, for the flat timing of the top
set input_db $::env(DB)
source $::env(FLOW_DIR)/setup.tcl

# The extractor only warns on a database without wires and then writes
# nothing, so an older SPEF is removed first and a missing one fails.
file delete $::env(SPEF)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
if {![file exists $::env(SPEF)] || [file size $::env(SPEF)] == 0} {
  puts "SPEF EXTRACTION FAILED: no parasitics extracted from $input_db (see the RCX messages above)"
  exit 1
}

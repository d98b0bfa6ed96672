# Extracted parasitics of one level's final database, for the flat timing of the top
set input_db $::env(DB)
source $::env(FLOW_DIR)/setup.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)

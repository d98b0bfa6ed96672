# Fill, final database, netlist and DEF
set input_db $::env(OUT_DIR)/route.odb
source $::env(FLOW_DIR)/setup.tcl

# Fill
# Every empty site gets a filler of the base flavor, so that wells and
# rails run through every row.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

write_db $::env(OUT_DIR)/final.odb

# Hand-off netlist and DEF
# The netlist leaves out taps and fillers, which have no logic.
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L} $::env(OUT_DIR)/final.v
write_def $::env(OUT_DIR)/final.def

# tsdf_top, functional mode (ps, fF)

# Clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Functional mode: scan shift is off.
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The staging SRAMs have a typical view only, so they get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports {pt_ready ev_valid ev_data[*] scan_out[*]}]
set_load 10 [get_ports {pg_req_ready pg_wr_ready pg_rd_valid pg_rd_data[*] pg_rd_last pg_rd_status[*] pg_rd_retired[*]}]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# West edge, next to the depth engine
set west_inputs [get_ports {rst_n pt_valid pt_data[*] ev_ready scan_en scan_in[*]}]
set west_outputs [get_ports {pt_ready ev_valid ev_data[*] scan_out[*]}]
set_input_delay {*}$outside -max 350 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 350 $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# North edge, paging port to a distant NoC stop
set north_inputs [get_ports {pg_req_valid pg_req_op[*] pg_req_slice[*] pg_req_slot[*] pg_wr_valid pg_wr_data[*] pg_wr_last pg_rd_ready}]
set north_outputs [get_ports {pg_req_ready pg_wr_ready pg_rd_valid pg_rd_data[*] pg_rd_last pg_rd_status[*] pg_rd_retired[*]}]
set_input_delay {*}$outside -max 550 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max 550 $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# Scan ports
# Every chain, the slices' too, leaves through an AND with scan_en at its
# scan_out port (the flow's scan stitch, traced by the floorplan check), so
# with scan_en held low scan_out is constant, as the RTL's tie is, and no
# path reaches it. The flow, which frees scan_en, reads these constraints
# through tsdf_top.flow.sdc, which adds a setup false path to scan_out.

# scan_in runs up to 470 um to a slice with no flop between, which cannot
# meet the 350 ps port budget at 1 GHz, and it never has to: with scan_en
# low no register's next state depends on it. The slice's RTL never reads
# scan_in and the top's only passes it on to the slices, and sign-off's rtl
# check proves each level's final netlist equal to its RTL with scan_en
# held at 0. Every testbench run also drives scan_in with noise. The hold
# check stays, and the shift mode times the paths at 100 MHz.
set_false_path -setup -from [get_ports {scan_in[*]}]

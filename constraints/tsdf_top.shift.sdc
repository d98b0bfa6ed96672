# tsdf_top, scan shift mode (ps, fF)

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Shift only: every scan flop takes its scan input.
# The case analysis holds the scan flops' SE pins, not the scan_en port. The
# port also drives the clock gates' test enables, and a gate whose test
# enable is held at 1 passes no rising edge in the kit's Liberty, which
# would leave every register behind a gate untimed. The slices' view then
# sees scan_en free and times the arcs of both modes. A netlist from
# synthesis has no scan flops yet, and the mode then holds nothing.
set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"]
if {[llength $scan_flops]} {
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
}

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
# The tester takes 30% of the 10 ns shift period on either side.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 3000 $outputs
set_output_delay {*}$outside -min 0 $outputs

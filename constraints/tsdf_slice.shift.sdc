# tsdf_slice, scan shift mode (ps, fF)

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Shift only: every scan flop takes its scan input.
# The case analysis holds the scan flops' SE pins, not the scan_en port. The
# port also drives the clock gates' test enables, and a gate whose test
# enable is held at 1 passes no rising edge in the kit's Liberty, which
# would leave every register behind a gate untimed. A netlist from synthesis
# has no scan flops yet, and the mode then holds nothing.
set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"]
if {[llength $scan_flops]} {
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
}

# Derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The SRAM macros have a typical view only, so they get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Link ports, flop to flop with the top as in functional mode
set link_inputs [get_ports {rst_n step_valid step_data[*] pgreq_valid pgreq_data[*] pgwr_valid pgwr_data[*] pgwr_last pgrd_credit evt_credit}]
set_input_delay {*}$outside -max 400 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set link_outputs [get_ports {step_credit pgreq_credit pgwr_credit pgrd_valid pgrd_data[*] pgrd_last pgrd_status[*] pgrd_retired[*] evt_valid evt_data[*]}]
set_output_delay {*}$outside -max 400 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# Scan chain ends
# 3000 ps on the tester side of the top port plus the 300 ps run to u_slice3.
set_input_delay {*}$outside -max 3300 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 3300 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

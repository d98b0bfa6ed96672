# tsdf_slice, functional mode (ps, fF)

# Clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Functional mode: scan shift is off.
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The SRAM macros have a typical view only, so they get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]

# Drivers and loads
# The top drives every slice input from a repeater or flop in the channel west of the slice.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
# A few um of wire to the first top repeater.
set_load 5 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Link inputs from top flops
set link_inputs [get_ports {rst_n step_valid step_data[*] pgreq_valid pgreq_data[*] pgwr_valid pgwr_data[*] pgwr_last pgrd_credit evt_credit}]
# 350 ps for the top launch flop and the 410 um M6 run to u_slice3, plus 50 ps of top-to-slice clock skew.
set_input_delay {*}$outside -max 400 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs

# Link outputs to top flops
set link_outputs [get_ports {step_credit pgreq_credit pgwr_credit pgrd_valid pgrd_data[*] pgrd_last pgrd_status[*] pgrd_retired[*] evt_valid evt_data[*]}]
# 300 ps for the 410 um run back to the hub, 50 ps of skew and 50 ps for the setup of the top flop.
set_output_delay {*}$outside -max 400 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# Test pins, wired through the top from its west edge
set test_inputs [get_ports {scan_en scan_in[*]}]
# 350 ps top port budget plus the 300 ps run to u_slice3 with no flop between.
set_input_delay {*}$outside -max 650 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
# 300 ps run back to the west edge plus the 350 ps top port budget.
set_output_delay {*}$outside -max 650 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# tsdf_top functional mode for the ECO stage only, with the hold margin that flat timing asks at u_slice0 (ps)
source constraints/tsdf_top.func.sdc

# Hold at u_slice0's inputs
# The slice's fast view asks 37 ps of hold at pgwr_data, and the flat
# netlist 96 ps. Flat timing read -18.5 ps there where the top alone read
# +42.8 ps. u_slice0 sits next to the hub with no link repeaters, so only
# its inputs get 70 ps more uncertainty while the ECO repairs hold.
set_clock_uncertainty -hold 78 [get_pins u_slice0/clk]

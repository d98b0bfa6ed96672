# tsdf_top power grid: hub rails and straps, M8 and M9 mesh, via stacks to the slices
set input_db $::env(OUT_DIR)/scan_swap.odb
source $::env(FLOW_DIR)/setup.tcl

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Top grid
# Rails and M5 straps feed the cells of the hub and the channels. M8 runs
# east to west over the slices and M9 north to south, where the bumps land
# (one VDD and one VSS every 50 um). M6 and M7 stay free for the long buses.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
add_pdn_stripe -grid core -layer M8 -width 1.2 -spacing 1.2 -pitch $::env(TOP_M8_PITCH) -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 6.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The M5 to M8 stacks keep three rows of cuts, so that M6 stays open under
# the M8 straps for the slice links. A stack carries about a quarter of a
# mA, some 2 mV across three cuts a level, against the top's 14 mV.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 3
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slice grid
# Every crossing of an M8 strap with a slice M5 strap gets a via stack, so
# the slice is fed at most one M8 pitch apart along each strap.
define_pdn_grid -name slices -macro -cells tsdf_slice -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch 0.078 -max_rows 3

# Staging macros
define_pdn_grid -name windows -macro -cells fakeram_256x128 -voltage_domains CORE -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid windows -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(OUT_DIR)/grid.odb

# tsdf_slice power grid: M1 and M2 rails, M5 straps as block pins
set input_db $::env(OUT_DIR)/scan_swap.odb
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/grid_rails.tcl

grid_supplies

# Standard cell grid
# M2 doubles the M1 rails and takes the via stacks from M5. The M5 straps run
# the full height over the banks, and the top reaches them from M8 through
# via stacks, so they are the block's supply pins.
grid_rails M5
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(SLICE_STRAP_PITCH) -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Macro grid
# Bank and hash macro supplies are M4 bars across the whole macro, joined to
# every M5 strap that crosses them.
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeram7_128x64} \
  -voltage_domains CORE -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

grid_write $::env(OUT_DIR)/grid.odb

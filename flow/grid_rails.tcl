# Supplies, cell rails and the closing checks of both levels' power grids

proc grid_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS
}

# The core grid with the M1 and M2 rails, its pins on pin_layer
proc grid_rails {pin_layer} {
  define_pdn_grid -name core -voltage_domains CORE -pins $pin_layer
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
}

proc grid_write {path} {
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  write_db $path
}

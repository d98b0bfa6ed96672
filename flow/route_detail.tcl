# Detailed route and antenna check
set input_db $::env(OUT_DIR)/route_global.odb
source $::env(FLOW_DIR)/setup.tcl

# Route
set top_layer $::env(TOP_LAYER)
set_routing_layers -signal M2-$top_layer
detailed_route -output_drc $::env(OUT_DIR)/route_drc.rpt -save_guide_updates -verbose 1

set markers 0
set file [open $::env(OUT_DIR)/route_drc.rpt]
foreach line [split [read $file] \n] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $file
puts "router DRC markers: $markers"

# Antennas
# The kit's technology LEF has no antenna rules, so this check finds nothing
# on ASAP7. It stays for a kit that has them.
set violations [check_antennas -report_file $::env(OUT_DIR)/antenna.rpt]
puts "antenna violations: $violations"
if {$violations} {
  error "$violations antenna violations, and the kit has no diode for repair"
}

write_db $::env(OUT_DIR)/route.odb

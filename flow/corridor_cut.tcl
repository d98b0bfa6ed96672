# Monitor corridor, step 1 of 3: reserve the corridor on the released top
# and take out the wires that cross it
# From the top's final database (START_DB) this step finds the corridor
# below the monitor keep-out, lists the signal nets with a wire, via or
# patch on CORRIDOR_LAYER in it, puts a routing blockage on that layer over
# the corridor, destroys those nets' wires and writes the result as cut.odb
# and cut.def. Nothing else changes. For step 3 it notes each cut net's
# length, and a checksum of every other net's wiring and of every
# instance's master, place and orientation.
set input_db $::env(START_DB)
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/common.tcl

# Corridor
corridor_context
puts "corridor: [join [lmap value $corridor {um $value}]] um on [$layer getName]"
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $layer && [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $corridor} {
    error "the start database already reserves the corridor on [$layer getName]"
  }
}

# Nets that cross it
set moved [nets_over $block [$layer getName] $corridor]
if {![llength $moved]} {
  error "no signal net crosses the corridor on [$layer getName]"
}
set channel [open $::env(OUT_DIR)/corridor_nets.txt w]
foreach net $moved {
  puts $channel [list [$net getName] [wire_length [$net getWire]]]
}
close $channel
puts "corridor: [llength $moved] signal nets cross it on [$layer getName]: [join [lmap net $moved {$net getName}] {, }]"

set channel [open $::env(OUT_DIR)/start_design.txt w]
puts $channel [design_checksums $block $moved]
close $channel

# Reservation
# The blockage stays in the database, so that any later route keeps out of
# the corridor too.
odb::dbObstruction_create $block $layer {*}$corridor
foreach net $moved {
  odb::dbWire_destroy [$net getWire]
}
write_db $::env(OUT_DIR)/cut.odb
write_def $::env(OUT_DIR)/cut.def

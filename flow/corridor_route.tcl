# Monitor corridor, step 2 of 3: route the cut nets with every other wire held
# The detailed router also moves the wires of other nets when it routes a
# few nets in a routed block: on the platform's small example block, ten
# nets routed so changed the wires of seven more. This step therefore works
# on a scratch copy: the block is read again from cut.def, every net other
# than the cut ones is made a special net whose shapes are its own wires,
# vias and patches, and the routers then see them as fixed. Only the cut
# nets are routed, with the top's router settings, and their wiring is
# written to route_steps.tcl for step 3.
set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/common.tcl

# The block from its DEF, on the top's LEF views (LEFS)
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(OUT_DIR)/cut.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set cut {}
set channel [open $::env(OUT_DIR)/corridor_nets.txt]
foreach line [split [string trim [read $channel]] \n] {
  set net [$block findNet [lindex $line 0]]
  if {$net eq "NULL" || [$net getWire] ne "NULL"} {
    error "cut net [lindex $line 0] is missing from cut.def or still has a wire"
  }
  lappend cut $net
}
close $channel

# Held nets
set held 0
foreach net [$block getNets] {
  if {$net in $cut || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $wire] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape - name x y
        set via [$tech findVia $name]
        if {$via eq "NULL"} {
          set via [$block findVia $name]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        lassign $shape name x1 y1 x2 y2
        odb::dbSBox_create $swire [$tech findLayer $name] $x1 $y1 $x2 $y2 NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "corridor route: $held nets held as special nets, [llength $cut] to route"

# Route
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock $::env(CLOCK_WIRE_LAYER)-$::env(TOP_LAYER)
set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) $::env(ROUTE_ADJUSTMENT)
global_route -use_cugr -allow_congestion -verbose
set_routing_layers -signal M2-$::env(TOP_LAYER)
detailed_route -output_drc $::env(OUT_DIR)/route_drc.rpt -verbose 1

# Wiring of the cut nets
set channel [open $::env(OUT_DIR)/route_steps.tcl w]
puts $channel "# Written by flow/corridor_route.tcl: the wiring of the nets rerouted out of the corridor"
foreach net $cut {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "net [$net getName] was not routed"
  }
  puts $channel [list dict set route_steps [$net getName] [wire_steps $wire]]
  puts $channel [list dict set route_shapes [$net getName] [wire_shapes $wire]]
}
close $channel

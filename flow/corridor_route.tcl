# Monitor corridor, step 2 of 3: route the cut nets with every other wire held
# The detailed router also moves the wires of other nets when it routes a
# few nets in a routed block: on the platform's small example block, ten
# nets routed so changed the wires of seven more. This step therefore works
# on a scratch copy: the block is read again from cut.def, every net other
# than the cut ones is made a special net whose shapes are its own wires,
# vias and patches, and the routers then see them as fixed. Only the cut
# nets are routed, with the top's router settings, and their wiring is
# written to route_steps.tcl for step 3.
source $::env(FLOW_DIR)/common.tcl

# The block from its DEF, on the top's LEF views (LEFS)
# setup.tcl reads the Liberty and the session's settings as in every
# stage; only its database is the DEF here, so that the global router
# sees the clock nets of the constraints and keeps them to their layers.
rename read_db read_db_file
proc read_db {path} {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $path
}
set input_db $::env(OUT_DIR)/cut.def
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report.tcl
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

# Places that the router must leave, from earlier rounds' rules checks
# (step 3), as blockages of this copy only
set avoided 0
if {[file exists $::env(OUT_DIR)/route_avoid.txt]} {
  set channel [open $::env(OUT_DIR)/route_avoid.txt]
  foreach line [split [string trim [read $channel]] \n] {
    lassign $line name x1 y1 x2 y2
    odb::dbObstruction_create $block [$tech findLayer $name] $x1 $y1 $x2 $y2
    incr avoided
  }
  close $channel
}
puts "corridor route: $avoided places to leave from earlier rules checks"

# Route
set ::clock_tree_built 1
read_constraints $::env(SDC)
release_scan_enable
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

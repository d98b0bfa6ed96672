# Monitor corridor, step 3 of 3: write the new wiring into the cut database
# The wiring that step 2 routed on its scratch copy is encoded into
# cut.odb net by net and compared shape by shape with the scratch copy's.
# Where the rules check finds a fault near them, the block is routed again
# in place. The stage then fails on a router DRC marker, on a design-rule
# fault within 2 um of the new wires, on a signal net left on
# CORRIDOR_LAYER in the corridor, and on any instance that differs from
# the start; other nets whose wiring differs from the start (step 1's
# checksums) are listed.
set input_db $::env(OUT_DIR)/cut.odb
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/common.tcl
corridor_context
proc count_markers {report} {
  set markers 0
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $channel
  return $markers
}

set markers [count_markers $::env(OUT_DIR)/route_drc.rpt]
puts "corridor: step 2 left $markers router DRC markers"

# New wiring
source $::env(OUT_DIR)/route_steps.tcl
set before [dict create]
set channel [open $::env(OUT_DIR)/corridor_nets.txt]
foreach line [split [string trim [read $channel]] \n] {
  dict set before {*}$line
}
close $channel
if {[lsort [dict keys $before]] ne [lsort [dict keys $route_steps]]} {
  error "step 2 routed [lsort [dict keys $route_steps]], not the cut nets [lsort [dict keys $before]]"
}
set area {}
set moved {}
dict for {name steps} $route_steps {
  set net [$block findNet $name]
  lappend moved $net
  wire_encode $block $net $steps
  set wire [$net getWire]
  if {[wire_shapes $wire] ne [dict get $route_shapes $name]} {
    error "net $name: the encoded wire differs from the routed one"
  }
  foreach shape [dict get $route_shapes $name] {
    foreach part [shape_boxes $tech $shape] {
      set bounds [lrange $part 1 4]
      if {[llength $area]} {
        set bounds [lmap value $bounds low $area op {min min max max} {expr "${op}($value, $low)"}]
      }
      set area $bounds
    }
  }
}

# Design rules around the new wires, 2 um beyond their extent
lassign $area x1 y1 x2 y2
set margin [expr {2 * $dbu}]
set check_box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
proc check_rules {name} {
  drt::check_drc -box $::check_box -output_file $::env(OUT_DIR)/$name.rpt
  set faults [count_markers $::env(OUT_DIR)/$name.rpt]
  puts "corridor: $faults design-rule faults in [join [lmap value $::check_box {um $value}]] um ($name.rpt)"
  return $faults
}
set faults [check_rules eco_drc]

# Repair
# The held copy's router keeps its wires off the held nets, but judges
# fewer rules against special wiring than against a net's own (on the
# platform's small example block it missed corner spacing). Where the
# check finds a fault, the block is routed again in place, as the top's
# own route stages do it: the detailed router then mends the faults and
# may move the wires of the nets beside them, which the comparison below
# lists.
if {$faults} {
  source $::env(FLOW_DIR)/report.tcl
  set ::clock_tree_built 1
  set_routing_layers -signal M2-$::env(TOP_LAYER) -clock $::env(CLOCK_WIRE_LAYER)-$::env(TOP_LAYER)
  set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) $::env(ROUTE_ADJUSTMENT)
  read_constraints $::env(SDC)
  release_scan_enable
  global_route -use_cugr -allow_congestion -verbose
  set_routing_layers -signal M2-$::env(TOP_LAYER)
  detailed_route -output_drc $::env(OUT_DIR)/repair_drc.rpt -verbose 1
  set markers [count_markers $::env(OUT_DIR)/repair_drc.rpt]
  puts "corridor: the repair route left $markers router DRC markers"
  set faults [check_rules repair_check_drc]
}

# The corridor, the rerouted nets, and the rest of the design against the start
set left [nets_over $block [$layer getName] $corridor]
puts "corridor: [llength $left] signal nets on [$layer getName] in it after the route[expr {[llength $left] ? ": [join [lmap net $left {$net getName}] {, }]" : ""}]"
foreach net $moved {
  set name [$net getName]
  puts [format "corridor: net %s rerouted, %s um before, %s um after" $name [um [dict get $before $name]] [um [wire_length [$net getWire]]]]
}
set channel [open $::env(OUT_DIR)/start_design.txt]
set start [read $channel]
close $channel
set now [design_checksums $block $moved]
set changed [lmap key [lsort -unique [concat [dict keys $start] [dict keys $now]]] {
  expr {[dict exists $start $key] && [dict exists $now $key] && [dict get $start $key] eq [dict get $now $key] ? [continue] : $key}
}]
set instances [lsearch -all -inline $changed "inst *"]
puts "corridor: [llength $changed] other nets and instances differ from the start[expr {[llength $changed] ? ": [join $changed {, }]" : ""}]"
if {$markers || $faults || [llength $left] || [llength $instances]} {
  error "the corridor ECO left $markers router markers, $faults design-rule faults and [llength $left] nets in the corridor, and changed [llength $instances] instances"
}
write_db $::env(OUT_DIR)/eco.odb

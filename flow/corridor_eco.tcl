# Monitor corridor, step 3 of 3: write the new wiring into the cut database
# The wiring that step 2 routed on its scratch copy is encoded into
# cut.odb net by net and compared shape by shape with the scratch copy's.
# The stage then fails on a router DRC marker of step 2, on a design-rule
# fault within 2 um of the new wires, on a signal net left on
# CORRIDOR_LAYER in the corridor, and on any other net's wiring or any
# instance that differs from the start (step 1's checksums).
set input_db $::env(OUT_DIR)/cut.odb
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/common.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [format %.3f [expr {double($value) / $::dbu}]] }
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
set layer [$tech findLayer $::env(CORRIDOR_LAYER)]
set corridor [corridor_box $block [lindex [keepout_boxes $block $::env(TOP_KEEPOUT)] 0]]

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
  puts [format "corridor: net %s rerouted, %s um before, %s um after" $name [um [dict get $before $name]] [um [wire_length $wire]]]
}

# Design rules around the new wires
lassign $area x1 y1 x2 y2
set margin [expr {2 * $dbu}]
set check_box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
drt::check_drc -box $check_box -output_file $::env(OUT_DIR)/eco_drc.rpt
set faults [count_markers $::env(OUT_DIR)/eco_drc.rpt]
puts "corridor: $faults design-rule faults in [join [lmap value $check_box {um $value}]] um"

# The corridor, and the rest of the design against the start
set left [nets_over $block [$layer getName] $corridor]
puts "corridor: [llength $left] signal nets on [$layer getName] in it after the route[expr {[llength $left] ? ": [join [lmap net $left {$net getName}] {, }]" : ""}]"
set channel [open $::env(OUT_DIR)/start_design.txt]
set start [read $channel]
close $channel
set now [design_checksums $block $moved]
set changed [lmap key [lsort -unique [concat [dict keys $start] [dict keys $now]]] {
  expr {[dict exists $start $key] && [dict exists $now $key] && [dict get $start $key] eq [dict get $now $key] ? [continue] : $key}
}]
puts "corridor: [llength $changed] other nets and instances differ from the start[expr {[llength $changed] ? ": [join [lrange $changed 0 19] {, }]" : ""}]"
if {$markers || $faults || [llength $left] || [llength $changed]} {
  error "the corridor ECO left $markers router markers, $faults design-rule faults, [llength $left] nets in the corridor and [llength $changed] other changes"
}
write_db $::env(OUT_DIR)/eco.odb

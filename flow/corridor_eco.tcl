# Monitor corridor, step 3 of 3: write the new wiring into the cut database
# The wiring that step 2 routed on its scratch copy is encoded into
# cut.odb net by net and compared shape by shape with the scratch copy's.
# A design-rule fault of a new wire sends the flow back to step 2 (below).
# The stage fails on a router DRC marker, on a signal net left on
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
# OpenROAD's rules check also reports faults of untouched wiring, which the
# released top has as well, so only the faults that involve a rerouted net
# or a routing blockage count. The held copy's router judges fewer rules against held wiring than against a
# net's own (it missed corner spacing), so a fault of a rerouted net is
# avoided by the next round of step 2: its place, grown by the layer's
# pitch, is appended to route_avoid.txt, and the stage ends with exit code
# 3 for make to run step 2 again.
lassign $area x1 y1 x2 y2
set margin [expr {2 * $dbu}]
set check_box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
drt::check_drc -box $check_box -output_file $::env(OUT_DIR)/eco_drc.rpt
set names [lmap net $moved {string cat "net:" [$net getName]}]
set faults {}
set channel [open $::env(OUT_DIR)/eco_drc.rpt]
foreach line [split [read $channel] \n] {
  set line [string trim $line]
  if {[string match "violation type:*" $line]} {
    set fault [list [string trim [string range $line 15 end]]]
  } elseif {[string match "srcs:*" $line]} {
    lappend fault [lrange [regexp -all -inline {\S+} $line] 1 end]
  } elseif {[regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line - fx1 fy1 fx2 fy2 name]} {
    lappend fault $name [lmap value [list $fx1 $fy1 $fx2 $fy2] {expr {round($value * $dbu)}}]
    lappend faults $fault
  }
}
close $channel
set counted {}
set stuck {}
foreach fault $faults {
  lassign $fault type sources name box
  set ours [llength [lmap source $sources {expr {$source in $names ? 1 : [continue]}}]]
  set blockage [expr {[lsearch -glob $sources "obstruction*"] >= 0}]
  if {$ours || $blockage} {
    lappend counted $fault
  }
  if {$blockage && !$ours} {
    lappend stuck $fault
  }
}
puts "corridor: [llength $faults] design-rule faults in [join [lmap value $check_box {um $value}]] um, [llength $counted] of them of a rerouted net or a blockage"
foreach fault $counted {
  lassign $fault type sources name box
  puts "corridor: fault $type on $name at [join [lmap value $box {um $value}]] um: [join $sources {, }]"
}
if {[llength $stuck]} {
  error "[llength $stuck] faults between a routing blockage and a net that was not rerouted"
}
if {[llength $counted]} {
  set channel [open $::env(OUT_DIR)/route_avoid.txt a]
  foreach fault $counted {
    lassign $fault type sources name box
    set grow [[$tech findLayer $name] getPitch]
    lassign $box fx1 fy1 fx2 fy2
    puts $channel [list $name [expr {$fx1 - $grow}] [expr {$fy1 - $grow}] [expr {$fx2 + $grow}] [expr {$fy2 + $grow}]]
  }
  close $channel
  puts "corridor: [llength $counted] new faults; the next round of step 2 leaves their places"
  exit 3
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
if {$markers || [llength $left] || [llength $instances]} {
  error "the corridor ECO left $markers router markers and [llength $left] nets in the corridor, and changed [llength $instances] instances"
}
write_db $::env(OUT_DIR)/eco.odb

# Clock tree helpers shared by the tree stages of both levels
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_arrival_ps {iterm corner} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $arrivals clk $corner] * 1e12}]
}

# Free register tree below a net
# Returns its buffers and, apart, the leaf buffers that drive registers.
# Branches behind a clock gate are not followed.
proc register_tree_buffers {net} {
  set free_buffers {}
  set leaf_buffers {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend free_buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[regexp {^(SDF|DFF)} $master] && [$net getFirstOutput] ne "NULL"} {
        lappend leaf_buffers [[$net getFirstOutput] getInst]
      }
    }
  }
  set leaf_buffers [lsort -unique $leaf_buffers]
  if {![llength $leaf_buffers]} {
    error "the free register tree has no leaf buffers"
  }
  return [list $free_buffers $leaf_buffers]
}

proc nearest_instance {instances x y} {
  set nearest ""
  foreach inst $instances {
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $inst
      set best $distance
    }
  }
  return $nearest
}

# Repair and legalization once the tree is built
proc repair_and_legalize {args} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 30
  global_connect

  detailed_placement {*}$args
  optimize_mirroring
  check_placement -verbose
  global_connect
}

# tsdf_top clock tree: register tree, staging macros on it, slices fed early
set input_db $::env(OUT_DIR)/place.odb
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/clock_tree.tcl

read_constraints $::env(SDC)
release_scan_enable

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Hold cells
# The platform's dont-use list bars the HB delay cells with every *xp* cell.
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]

# Clock wires
# The tree in the hub and the feeds to the slices run on M4 to M7. The
# platform's average of 51 ohm/um is three times what these layers have.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# Macro clock pins
# The slices and the staging macros leave the clock for the build. The
# builder would put them on a tree of their own, balanced against the
# registers only coarsely.
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set slice_pins {}
set staging_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set iterm [$inst findITerm clk]
  if {[$iterm getNet] ne $clock_net} {
    error "[$inst getName] is not clocked by the clk port's net"
  }
  $iterm disconnect
  if {[$master getName] eq "tsdf_slice"} {
    lappend slice_pins $iterm
  } else {
    lappend staging_pins $iterm
  }
}
set slice_pins [lmap entry [lsort -dictionary -index 0 [lmap iterm $slice_pins {
  list [[$iterm getInst] getName] $iterm
}]] { lindex $entry 1 }]

# Register tree
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -apply_ndr none -dont_use_dummy_load
repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A buffer of the given master between net and the given loads, placed at
# x y (dbu) for legalization later. Returns the buffer.
proc buffer_loads {name master net loads x y} {
  set buffer [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set output [odb::dbNet_create $::block ${name}_clk]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Timing after an edit
# Arrivals are read after one refresh of parasitics and timing.
proc refresh {} {
  estimate_parasitics -placement
  sta::worst_slack -max
}

# Clock root
# One strong buffer beside the port drives both the register tree and the
# slice feeds, so the port's own driver sees a single short load.
set port_box [$clock_port getBBox]
set core [$block getCoreArea]
set root_x [expr {[$core xMin] + 2 * $dbu}]
set root_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set register_loads {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend register_loads $iterm
  }
}
set root [buffer_loads clock_root $::env(CTS_ROOT_BUFFER) $clock_net $register_loads $root_x $root_y]
set root_net [[$root findITerm Y] getNet]

# Slice feeds
# A trunk of strong buffers runs east at the height of the slice clock
# pins, one buffer in the hub beside u_slice0 and one in the middle of each
# channel. Each trunk buffer feeds the next one and a tap buffer for its
# slice's pin, so that delay added ahead of one pin barely moves the others.
set trunk_net $root_net
set taps {}
set index 0
set previous_east ""
foreach iterm $slice_pins {
  set box [[$iterm getInst] getBBox]
  lassign [pin_center $iterm] pin_x pin_y
  if {$previous_east eq ""} {
    set x [expr {[$box xMin] - 4 * $dbu}]
  } else {
    set x [expr {($previous_east + [$box xMin]) / 2}]
  }
  set trunk [buffer_loads slice_clock_trunk$index $::env(CTS_ROOT_BUFFER) $trunk_net {} $x $pin_y]
  set trunk_net [[$trunk findITerm Y] getNet]
  buffer_loads slice_clock_tap$index $::env(MACRO_CLOCK_BUFFER) $trunk_net [list $iterm] $x [expr {$pin_y - $dbu}]
  lappend taps [list $iterm $x $pin_y]
  set previous_east [$box xMax]
  incr index
}

# Delay chains
# Delay buffers go between a net and its loads, at the end of the chain
# that already drives them.
proc input_loads {net} {
  return [lsearch -all -inline -not -exact [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : ""}
  }] ""]
}

proc add_delays {prefix loads count x y} {
  global delay_count
  for {set step 0} {$step < $count} {incr step} {
    set net [[lindex $loads 0] getNet]
    set buffer [buffer_loads ${prefix}_delay[incr delay_count] $::env(CLOCK_DELAY_BUFFER) $net $loads $x $y]
  }
}

# Skew trim
# The builder balances each clock gate's branch against the free registers
# only coarsely, and the registers' arrivals spread over 90 ps. Groups of
# registers are brought within CLOCK_TRIM_PS of the 90th percentile of all
# arrivals (held for the leaf rounds): first whole branches (each clock gate's, and the free tree
# below the root), then the registers of each leaf net. An early group gets
# delay buffers ahead of the buffer or clock gate at its head, which costs
# no insertion delay, since the registers are delayed for the slices later
# anyway. A late head first loses a delay buffer of an earlier round, or
# else takes its clock from one buffer up, at most one head on each upper
# net a round, so that no net gathers load. A buffer behind a clock gate
# never moves past the gate.
proc head_input {inst} {
  switch -glob [[$inst getMaster] getName] {
    BUF* { return [$inst findITerm A] }
    ICG* { return [$inst findITerm CLK] }
  }
  return ""
}

proc branch_of {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      ICG* { return $inst }
      BUF* {
        set net [[$inst findITerm A] getNet]
        if {$net eq $::root_net} {
          return $inst
        }
      }
      default { return "" }
    }
  }
  return ""
}

# Registers by the head of their group: the head of their branch, or the
# driver of their own clock net.
proc register_groups {by_branch} {
  set groups [dict create]
  set branches [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
    if {$by_branch} {
      if {![dict exists $branches $net]} {
        dict set branches $net [branch_of $net]
      }
      set head [dict get $branches $net]
      if {$head eq ""} continue
    } else {
      set head [[$net getFirstOutput] getInst]
    }
    dict lappend groups $head $pin
  }
  return $groups
}

proc remove_delay {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set loads [input_loads $output]
  odb::dbInst_destroy $buffer
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

set trim_step $::env(CLOCK_DELAY_STEP_PS)

proc trim_groups {by_branch label {target ""}} {
  global trim_step
  refresh
  set arrivals [dict create]
  set all {}
  dict for {head pins} [register_groups $by_branch] {
    foreach pin $pins {
      set arrival [expr {[dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk slow] * 1e12}]
      dict lappend arrivals $head $arrival
      lappend all $arrival
    }
  }
  set all [lsort -real $all]
  if {$target eq ""} {
    set target [lindex $all [expr {[llength $all] * 9 / 10}]]
  }

  # Delay per buffer, as the last round's groups saw it
  if {[info exists ::trim_added] && [llength $::trim_added]} {
    set gained 0.0
    set added 0
    foreach entry $::trim_added {
      lassign $entry head before count
      if {![dict exists $arrivals $head]} continue
      set times [dict get $arrivals $head]
      set gained [expr {$gained + [tcl::mathop::+ {*}$times] / [llength $times] - $before}]
      incr added $count
    }
    if {$added && $gained / $added > 5.0} {
      set trim_step [expr {$gained / $added}]
    }
  }

  set ::trim_added {}
  set moved 0
  set delayed 0
  set taken {}
  dict for {head times} $arrivals {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set offset [expr {$mean - $target}]
    set input [head_input $head]
    if {abs($offset) <= $::env(CLOCK_TRIM_PS) || $input eq ""} continue
    set upper [[$input getNet] getFirstOutput]
    if {$upper eq "NULL"} continue
    set upper [$upper getInst]
    if {$offset > 0 && [string match trim_clock_delay* [$upper getName]]} {
      remove_delay $upper
      incr moved
    } elseif {$offset > 0} {
      if {![string match BUF* [[$upper getMaster] getName]] || $upper eq $::root} continue
      set upper_net [[$upper findITerm A] getNet]
      if {$upper_net in $taken} continue
      lappend taken $upper_net
      $input disconnect
      $input connect $upper_net
      incr moved
    } else {
      lassign [$head getLocation] x y
      set count [expr {max(1, int(round(-$offset / $trim_step)))}]
      add_delays trim_clock [list $input] $count $x $y
      lappend ::trim_added [list $head $mean $count]
      incr delayed
    }
  }
  puts [format "clock trim, %s: arrivals %.1f to %.1f ps, 90th percentile %.1f, %.1f ps a buffer, %d late groups moved, %d early groups delayed" \
    $label [lindex $all 0] [lindex $all end] $target $trim_step $moved $delayed]
  return $target
}

set delay_count 0
trim_groups 1 branches
trim_groups 1 branches
set target [trim_groups 0 leaves]
trim_groups 0 leaves $target
trim_groups 0 leaves $target
trim_groups 0 leaves $target

# Register tree delay
# Each slice's port flops lie the slice's own insertion delay behind its
# clock pin. The registers of the top are delayed until their mean lies
# that far behind the latest slice pin, and the earlier slice pins are then
# delayed to match. Each round adds the buffers that the last round's delay
# per buffer asks for.
foreach view_corner $corners {
  set file [open $::env(OUT_DIR)/slice_latency_$view_corner.txt]
  dict set slice_latency $view_corner [string trim [read $file]]
  close $file
}
set insertion [dict get $slice_latency slow]
refresh
set latest 0.0
foreach tap $taps {
  set latest [expr {max($latest, [clock_arrival_ps [lindex $tap 0] slow])}]
}
set target [expr {$latest + $insertion}]
set mean [mean_clock_arrival clk slow]
puts [format "clock: register mean %.1f ps, latest slice pin %.1f ps, target mean %.1f ps" $mean $latest $target]

set register_loads [lsearch -all -inline -not -exact [input_loads $root_net] [[$block findInst slice_clock_trunk0] findITerm A]]
set register_x [expr {$root_x + $dbu}]
set first_delay $delay_count
set step $::env(CLOCK_DELAY_STEP_PS)
for {set round 0} {$round < 4} {incr round} {
  set count [expr {int(round(($target - $mean) / $step))}]
  if {$count <= 0} break
  add_delays register_clock $register_loads $count $register_x $root_y
  refresh
  set later [mean_clock_arrival clk slow]
  if {($later - $mean) / $count > $step / 2} {
    set step [expr {($later - $mean) / $count}]
  }
  set mean $later
}
puts [format "clock: %d delay buffers ahead of the register tree, mean %.1f ps" [expr {$delay_count - $first_delay}] $mean]

# Slice pins
set goal [expr {$mean - $insertion}]
set feeds {}
foreach tap $taps {
  lassign $tap iterm x y
  dict set feeds $iterm [dict create arrival [clock_arrival_ps $iterm slow] delays 0 step $::env(CLOCK_DELAY_STEP_PS) x $x y $y]
}
for {set round 0} {$round < 4} {incr round} {
  set counts {}
  dict for {iterm feed} $feeds {
    set count [expr {int(round(($goal - [dict get $feed arrival]) / [dict get $feed step]))}]
    if {$count <= 0} continue
    add_delays [[$iterm getInst] getName]_clock [list $iterm] $count [dict get $feed x] [dict get $feed y]
    dict set counts $iterm $count
  }
  if {![dict size $counts]} break
  refresh
  dict for {iterm feed} $feeds {
    set arrival [clock_arrival_ps $iterm slow]
    if {[dict exists $counts $iterm]} {
      set count [dict get $counts $iterm]
      set step [expr {($arrival - [dict get $feed arrival]) / $count}]
      if {$step > [dict get $feed step] / 2} {
        dict set feed step $step
      }
      dict set feed delays [expr {[dict get $feed delays] + $count}]
    }
    dict set feed arrival $arrival
    dict set feeds $iterm $feed
  }
}

# Staging macros on the register tree
# Each macro gets a clock buffer beside its pin, fed first from the input
# of the nearest leaf buffer of the free register tree, then from one
# buffer up at a time until it is clocked MACRO_CLOCK_LEAD_PS ahead of the
# registers' mean. That buys hold at the macro inputs and gives the read
# path the same time.
lassign [register_tree_buffers [[lindex $register_loads 0] getNet]] free_buffers leaf_buffers

set macro_target [expr {$mean - $::env(MACRO_CLOCK_LEAD_PS)}]
set index 0
foreach iterm $staging_pins {
  set inst [$iterm getInst]
  lassign [pin_center $iterm] x y
  set nearest [nearest_instance $leaf_buffers $x $y]
  set macro_box [$inst getBBox]
  set side [expr {$x - [$macro_box xMin] < [$macro_box xMax] - $x ? -3 * $dbu : $dbu}]
  set edge [expr {$side < 0 ? [$macro_box xMin] : [$macro_box xMax]}]
  set feed [[$nearest findITerm A] getNet]
  set buffer [buffer_loads staging_clock_buffer$index $::env(MACRO_CLOCK_BUFFER) $feed {} [expr {$edge + $side}] $y]
  $iterm connect [[$buffer findITerm Y] getNet]
  set buffer_input [$buffer findITerm A]
  refresh
  set arrival [clock_arrival_ps $iterm slow]
  while {$arrival > $macro_target} {
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL" || [lsearch -exact $free_buffers [$driver getInst]] < 0} break
    set feed [[[$driver getInst] findITerm A] getNet]
    $buffer_input disconnect
    $buffer_input connect $feed
    refresh
    set arrival [clock_arrival_ps $iterm slow]
  }
  puts [format "clock: %s from %s, %.1f ps against a register mean of %.1f" [$inst getName] [$feed getName] $arrival $mean]
  incr index
}

# Constraints with the tree
# The port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints $::env(SDC)
release_scan_enable
estimate_parasitics -placement

proc report_feeds {} {
  sta::worst_slack -max
  foreach view_corner $::corners {
    set mean [mean_clock_arrival clk $view_corner]
    dict for {iterm feed} $::feeds {
      set arrival [clock_arrival_ps $iterm $view_corner]
      puts [format "slice clock %s %s: pin %.1f ps, register mean %.1f ps, fed %.1f ps early for %.1f, %d delay buffers" \
        [[$iterm getInst] getName] $view_corner $arrival $mean [expr {$mean - $arrival}] \
        [dict get $::slice_latency $view_corner] [dict get $feed delays]]
    }
  }
}
# Register arrivals
# Spread of the top's own registers, and the registers behind each group
# of ports, against the mean that the port budgets count from.
proc register_arrival_ps {pin corner} {
  return [expr {[dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk $corner] * 1e12}]
}

# Flops that a group of ports reaches through logic alone, both ways
proc port_registers {pattern} {
  set flops [dict create]
  set seen [dict create]
  set nets {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      lappend nets [list [$bterm getNet] [$bterm getIoType]]
    }
  }
  while {[llength $nets]} {
    lassign [lindex $nets 0] net direction
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {$direction eq "INPUT" && [$iterm isInputSignal] || $direction eq "OUTPUT" && [$iterm isOutputSignal]} {
        if {[regexp {^(SDF|DFF|DLL)} [$master getName]]} {
          dict set flops $inst 1
        } elseif {![regexp {^(ICG|TAP)} [$master getName]]} {
          foreach other [$inst getITerms] {
            set wanted [expr {$direction eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]}]
            if {$wanted && [$other getNet] ne "NULL"} {
              lappend nets [list [$other getNet] $direction]
            }
          }
        }
      }
    }
  }
  return [dict keys $flops]
}

proc report_registers {} {
  sta::worst_slack -max
  foreach view_corner $::corners {
    set mean [mean_clock_arrival clk $view_corner]
    set times {}
    foreach pin [sta::all_registers -clock_pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
      lappend times [register_arrival_ps $pin $view_corner]
    }
    set times [lsort -real $times]
    set count [llength $times]
    puts [format "registers %s: %d, arrival min %.1f, 5%% %.1f, median %.1f, 95%% %.1f, max %.1f, mean %.1f ps" \
      $view_corner $count [lindex $times 0] [lindex $times [expr {$count / 20}]] [lindex $times [expr {$count / 2}]] \
      [lindex $times [expr {$count * 19 / 20}]] [lindex $times end] $mean]
    foreach group {pt_* ev_* pg_* scan_in* scan_out*} {
      set pins {}
      foreach flop [port_registers $group] {
        lappend pins [get_pins [$flop getName]/CLK]
      }
      set offsets {}
      foreach pin $pins {
        lappend offsets [expr {[register_arrival_ps $pin $view_corner] - $mean}]
      }
      if {[llength $offsets]} {
        set offsets [lsort -real $offsets]
        puts [format "port registers %s %s: %d, %.1f to %.1f ps from the mean" \
          $group $view_corner [llength $offsets] [lindex $offsets 0] [lindex $offsets end]]
      }
    }
  }
}

report_corners "after the tree"
report_feeds
report_registers

# Repair and legalization
repair_and_legalize -max_displacement {200 40}

write_db $::env(OUT_DIR)/cts.odb

# Reports
# Slack at both corners, skew, insertion delay and the slice feeds, with
# placement parasitics.
estimate_parasitics -placement
report_corners "after repair"
set report $::env(OUT_DIR)/cts_timing.rpt
file delete $report
tee -file $report -append {report_corners "cts"}
tee -file $report -append {report_feeds}
tee -file $report -append {report_registers}
tee -file $report -append {report_clock_skew -setup}
tee -file $report -append {report_clock_skew -hold}
tee -file $report -append {report_clock_latency}
report_paths $report
report_cell_usage -file $::env(OUT_DIR)/cts_cells.rpt
report_design_area

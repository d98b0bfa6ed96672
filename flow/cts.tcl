# Clock tree, setup and hold repair at the slow and fast corners
set input_db $::env(OUT_DIR)/place.odb
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/clock_tree.tcl

if {"fast" ni $corners || "slow" ni $corners} {
  error "the tree stage repairs at the slow and the fast corner: set CORNERS"
}
read_constraints $::env(SDC)
release_scan_enable

set block [ord::get_db_block]

# Hold cells
# The platform's dont-use list bars the HB delay cells with every *xp* cell.
# Hold repair at the macro inputs needs them.
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]

# Clock wires
# The platform estimates clock wires at its average of 51 ohm/um. The tree
# runs on M4 and M5, and M5 has 19.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Macro clock pins
# The builder would put the macros on a tree of their own, balanced against
# the registers only coarsely, so their pins leave the clock for the build.
set clock_net [[$block findBTerm clk] getNet]
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    if {[$iterm getNet] ne $clock_net} {
      error "[$inst getName] is not clocked by the clk port's net"
    }
    $iterm disconnect
    lappend macro_pins $iterm
  }
}

# Tree
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -apply_ndr none -dont_use_dummy_load
repair_clock_nets
estimate_parasitics -placement

# Macros on the register tree
# Each macro gets a chain of its own buffers from beside a buffer of the
# free register tree to beside its clock pin, one every MACRO_CLOCK_SPAN um.
# It starts at the input of the leaf buffer nearest the pin, and moves one
# buffer up the tree while the macro is clocked less than
# MACRO_CLOCK_LEAD_PS ahead of the registers' mean at the fast corner, where
# its 50 ps of input hold binds. The lead buys that hold and gives the read
# path the same time. The north banks' pins lie 70 to 100 um from the
# nearest free leaf, and an unbuffered run that long clocked them 80 ps
# behind the registers. Gated branches are never tapped.
lassign [register_tree_buffers $clock_net] free_buffers leaf_buffers

proc build_chain {index iterm tap} {
  set master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
  lassign [$tap getLocation] x0 y0
  lassign [pin_center $iterm] x1 y1
  set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0}]
  set count [expr {$distance < 5.0 ? 1 : int(ceil($distance / $::env(MACRO_CLOCK_SPAN))) + 1}]
  set source [[$tap findITerm A] getNet]
  set chain {}
  for {set step 0} {$step < $count} {incr step} {
    set buffer [odb::dbInst_create $::block $master macro_clock_buffer_${index}_$step]
    set net [odb::dbNet_create $::block macro_clock_${index}_$step]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    set fraction [expr {$count > 1 ? double($step) / ($count - 1) : 0.0}]
    $buffer setLocation [expr {int($x0 + $fraction * ($x1 - $x0))}] [expr {int($y0 + $fraction * ($y1 - $y0))}]
    $buffer setPlacementStatus PLACED
    lappend chain $buffer
    set source $net
  }
  $iterm connect $source
  return $chain
}

proc remove_chain {iterm chain} {
  $iterm disconnect
  foreach buffer $chain {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

set taps {}
set chains {}
foreach iterm $macro_pins index [lsearch -all $macro_pins *] {
  set nearest [nearest_instance $leaf_buffers {*}[pin_center $iterm]]
  lappend taps $nearest
  lappend chains [build_chain $index $iterm $nearest]
}

set_propagated_clock [all_clocks]
for {set round 0} {$round < 12} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack -max
  set target [expr {[mean_clock_arrival clk fast] - $::env(MACRO_CLOCK_LEAD_PS)}]
  set moved 0
  foreach iterm $macro_pins index [lsearch -all $macro_pins *] {
    if {[clock_arrival_ps $iterm fast] <= $target} continue
    set driver [[[[lindex $taps $index] findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || [lsearch -exact $free_buffers [$driver getInst]] < 0} continue
    remove_chain $iterm [lindex $chains $index]
    lset taps $index [$driver getInst]
    lset chains $index [build_chain $index $iterm [$driver getInst]]
    incr moved
  }
  if {!$moved} break
}
estimate_parasitics -placement
sta::worst_slack -max
foreach iterm $macro_pins index [lsearch -all $macro_pins *] {
  puts [format "macro clock: %s at %.1f ps (fast), mean %.1f, through %d buffers from %s" \
    [[$iterm getInst] getName] [clock_arrival_ps $iterm fast] [mean_clock_arrival clk fast] \
    [llength [lindex $chains $index]] [[lindex $taps $index] getName]]
}
global_connect

# Constraints with the tree
# The port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints $::env(SDC)
release_scan_enable
estimate_parasitics -placement
report_corners "after the tree"

# Repair and legalization
repair_and_legalize

write_db $::env(OUT_DIR)/cts.odb

# Reports
# Slack at both corners, insertion delay and skew, placement parasitics.
estimate_parasitics -placement
set report $::env(OUT_DIR)/cts_timing.rpt
tee -file $report {report_corners "after repair"}
set lines {}
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
foreach view_corner $::corners {
  set values {}
  dict for {pin corner_times} $latencies {
    lappend values [expr {[dict get $corner_times $view_corner] * 1e12}]
  }
  set values [lsort -real $values]
  lappend lines [format "insertion delay %s: %d registers, min %.1f mean %.1f max %.1f ps" $view_corner \
    [llength $values] [lindex $values 0] [mean_clock_arrival clk $view_corner] [lindex $values end]]
}
foreach iterm $macro_pins {
  lappend lines [format "macro clock %s: slow %.1f fast %.1f ps" [[$iterm getInst] getName] \
    [clock_arrival_ps $iterm slow] [clock_arrival_ps $iterm fast]]
}
set file [open $report a]
foreach line $lines {
  puts $line
  puts $file $line
}
close $file
tee -file $report -append {report_clock_skew -setup}
tee -file $report -append {report_clock_skew -hold}
report_paths $report
report_cell_usage -file $::env(OUT_DIR)/cts_cells.rpt
report_design_area

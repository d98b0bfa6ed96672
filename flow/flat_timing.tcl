# Flat timing of tsdf_top with its four slices, one mode and one corner a session
set mode $::env(MODE)
set corner $::env(CORNER)
set limit_paths 20

proc fail {message} {
  puts "FLAT TIMING FAILED: $message"
  exit 1
}

# A failed run must not leave an older run's bus slack behind for the bus plan
set bus_slack [file dirname $::env(TOP_SPEF)]/bus_slack_${mode}_${corner}.txt
file delete $bus_slack

if {[catch {
  # Kit views at one corner
  set platform $::env(FLOW_HOME)/platforms/asap7
  set lib_dir $platform/lib/NLDM
  set process [dict get {slow SS typical TT fast FF} $corner]
  foreach flavor {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_${process}_nldm_*]] 0]
    }
  }
  read_liberty $lib_dir/fakeram_256x128.lib
  read_liberty $lib_dir/fakeram7_128x64.lib

  # Both levels' final netlists
  read_verilog $::env(SLICE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design tsdf_top

  # Parasitics
  # The top's SPEF stops at the slice pins, and each copy of the slice takes
  # the slice's own SPEF under its instance.
  foreach level {TOP SLICE} {
    if {![file exists $::env(${level}_SPEF)]} {
      fail "$mode $corner: no extracted parasitics in $::env(${level}_SPEF), and flat timing never runs without them"
    }
  }
  read_spef $::env(TOP_SPEF)
  foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    read_spef -path $slice $::env(SLICE_SPEF)
  }

  # Constraints
  # The top's SDC with the tree built, so that the port budgets count from
  # the registers' mean arrival. That mean is taken over the top's own
  # registers without the staging SRAMs, as in the top's sign-off where the
  # slices and the SRAMs are blocks: over the flat netlist the slices'
  # 26,000 registers pulled it 107 ps later and took that much from every
  # top port budget (flow/budget_registers.tcl).
  # The slices' hash macros have a typical view only, as the staging
  # macros do, and get the same derate.
  set ::clock_tree_built 1
  source $::env(FLOW_DIR)/budget_registers.tcl
  read_budget_sdc constraints/tsdf_top.$mode.sdc [file dirname $::env(TOP_SPEF)]/tsdf_top.$mode.flat.sdc \
    {fakeram_256x128 fakeram7_128x64} {u_slice*}
  puts "port budgets count from [join [budget_reference_pins] {, }]"
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]
} message]} {
  fail "$mode $corner could not be set up: $message"
}

# Annotation
# Every loaded net needs its extracted parasitics, or the flat run would
# time a wire load and pass what sign-off fails.
# A driver with no load has no wire and needs none: unread inputs such as
# pt_data[123:76] and the SRAMs' unused read bits.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "$mode $corner: report_parasitic_annotation gave no count"
}
set loaded {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string map {\\ {}} [string trim $line]]
  if {$name eq "" || [string match "Found *" $name]} continue
  set net [expr {[llength [get_ports -quiet $name]] ? [get_nets -quiet $name] : [get_nets -quiet -of_objects [get_pins $name]]}]
  if {![llength $net] || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
    lappend loaded $name
  }
}
puts "parasitics: $unannotated drivers unannotated, [llength $loaded] of them with loads"
if {[llength $loaded]} {
  fail "$mode $corner: [llength $loaded] loaded drivers have no parasitics, first [lindex $loaded 0]"
}

# Slack
if {[catch {
  set setup_wns [sta::worst_slack -max]
  set setup_tns [sta::total_negative_slack -max]
  set hold_wns [sta::worst_slack -min]
  set hold_tns [sta::total_negative_slack -min]
} message]} {
  fail "$mode $corner: $message"
}
puts [format "flat timing %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]

# Stage slack of the slice links
# The worst setup and hold slack through each slice's pins of each bus,
# for the bus plan. A bus with no timed path is written as none.
proc worst_through {pins path_delay} {
  set ends [find_timing_paths -through $pins -path_delay $path_delay -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return none
  }
  return [format %.1f [get_property [lindex $ends 0] slack]]
}

if {[catch {
  set lines {}
  foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    foreach bus {step pgreq pgwr pgrd evt} {
      set pins [get_pins $slice/${bus}_*]
      if {![llength $pins]} {
        error "$slice has no ${bus}_ pins"
      }
      lappend lines "$slice $bus [worst_through $pins max] [worst_through $pins min]"
    }
  }
  set channel [open $bus_slack w]
  puts $channel [join $lines \n]
  close $channel
} message]} {
  fail "$mode $corner: bus slack: $message"
}
puts "flat timing $mode $corner: bus slack in $bus_slack"

# North port registers for the design review's case S3
set north_ports [file dirname $::env(TOP_SPEF)]/north_ports_${mode}_${corner}.txt
file delete $north_ports
if {[catch {
  source flow/north_ports.tcl
  north_ports_report $mode $corner [file dirname $::env(TOP_SPEF)] $north_groups
} message]} {
  fail "$mode $corner: north ports: $message"
}
puts "flat timing $mode $corner: north ports in $north_ports"

set failed 0
if {$setup_wns < 0} {
  puts "failing setup paths, worst first:"
  report_checks -path_delay max -slack_max 0 -group_path_count $limit_paths -format end
  report_checks -path_delay max -format full_clock_expanded
  set failed 1
}
if {$hold_wns < 0} {
  puts "failing hold paths, worst first:"
  report_checks -path_delay min -slack_max 0 -group_path_count $limit_paths -format end
  report_checks -path_delay min -format full_clock_expanded
  set failed 1
}
if {$failed} {
  fail "$mode $corner has negative slack"
}
puts "flat timing $mode $corner passed"

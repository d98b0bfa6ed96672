# Stand-alone SDC of one level and mode: written in OpenROAD, read back in sta
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)

# Timing checks of the session: endpoints and worst slack, setup and hold
proc timing_checks {} {
  set counts {}
  foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint -sort_by_slack]
    set worst [expr {[llength $ends] ? [format %.2f [get_property [lindex $ends 0] slack]] : "none"}]
    lappend counts $side [llength $ends] $worst
  }
  return $counts
}

if {$::env(STEP) eq "write"} {
  # Mode as sign-off reads it: routed database, sign-off's SPEF, tree built
  set input_db $::env(DB)
  source $::env(FLOW_DIR)/setup.tcl
  source $::env(FLOW_DIR)/signoff_parasitics.tcl
  read_signoff_parasitics $::env(SPEF)
  if {[read_constraints $::env(SDC)]} {
    puts "HANDOFF SDC FAILED: $::sdc_misses names in $::env(SDC) match nothing"
    exit 1
  }
  set checks [timing_checks]

  # write_sdc expands the port budgets' arrival procedures into plain
  # -reference_pin options, so the file sources nothing.
  set body $::env(WORK_DIR)/${level}.${mode}.body.sdc
  write_sdc -no_timestamp -digits 4 $body
  set file [open $body]
  set text [read $file]
  close $file
  set file [open $::env(OUT) w]
  puts $file "# $level, [dict get {func functional shift {scan shift}} $mode] mode (ps, fF), stand-alone"
  puts $file "# Written by OpenSTA (flow/handoff_sdc.tcl) from $::env(SDC) on $::env(DB) at the $corner corner."
  puts $file "# The port budgets count from the register nearest the mean clock arrival, named in -reference_pin."
  puts -nonewline $file $text
  close $file
  file delete $body

  set file [open $::env(WORK_DIR)/${level}.${mode}.checks w]
  puts $file $checks
  close $file
  puts "handoff sdc $level $mode: $checks"
  exit 0
}

# Fresh sta session: kit views, final netlist, the same SPEF
source $::env(FLOW_DIR)/handoff_views.tcl
read_handoff_level $level $corner $::env(NETLIST) $::env(SPEF) [expr {$level eq "tsdf_top" ? $::env(SLICE_LIB) : ""}]

# Bad input on request
# BREAK=drop leaves the first set_output_delay out of the file read back.
set sdc $::env(OUT)
if {[info exists ::env(BREAK)] && $::env(BREAK) eq "drop"} {
  set file [open $sdc]
  set text [read $file]
  close $file
  regsub -line {^set_output_delay .*$} $text {} text
  set sdc $::env(WORK_DIR)/${level}.${mode}.broken.sdc
  set file [open $sdc w]
  puts -nonewline $file $text
  close $file
  puts "handoff sdc: BREAK=drop read back without one set_output_delay"
}

# Read back, counting names that match nothing
set misses 0
rename ::sta::sta_warn ::sta::sta_warn_plain
proc ::sta::sta_warn {id message} {
  if {[string match "*not found*" $message]} {
    incr ::misses
  }
  ::sta::sta_warn_plain $id $message
}
if {[catch {read_sdc $sdc} message]} {
  puts "HANDOFF SDC FAILED: $sdc does not read back: $message"
  exit 1
}
if {$misses} {
  puts "HANDOFF SDC FAILED: $misses names in $sdc match nothing"
  exit 1
}

set file [open $::env(WORK_DIR)/${level}.${mode}.checks]
set written [string trim [read $file]]
close $file
set read_back [timing_checks]
puts "handoff sdc $level $mode: written $written"
puts "handoff sdc $level $mode: read back $read_back"
if {$read_back ne $written} {
  puts "HANDOFF SDC FAILED: $sdc reads back with other timing checks than the session that wrote it"
  exit 1
}
puts "handoff sdc $level $mode passed"

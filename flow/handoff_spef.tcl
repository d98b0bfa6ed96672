# Hand-off SPEF read plainly in sta, against sign-off's worst slack
set level $::env(LEVEL)
set corner $::env(CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
source $::env(FLOW_DIR)/handoff_views.tcl

# Bad input on request
# BREAK=annotation reads a copy of the SPEF without its first net.
set spef $::env(SPEF)
if {[info exists ::env(BREAK)] && $::env(BREAK) eq "annotation"} {
  set file [open $spef]
  set text [read $file]
  close $file
  set start [string first "\n*D_NET " $text]
  set end [string first "\n*END\n" $text $start]
  regexp {^\n\*D_NET (\S+)} [string range $text $start end] -> dropped
  set spef $::env(WORK_DIR)/${level}_${corner}.broken.spef
  set file [open $spef w]
  puts -nonewline $file [string replace $text $start [expr {$end + 5}] ""]
  close $file
  puts "handoff spef: BREAK=annotation read without the parasitics of $dropped"
}

# The project's constraints, as sign-off reads them
# The port budgets take their reference register at this corner, from the
# mean clock arrival over the registers without the macros, as in
# sign-off's session (flow/budget_registers.tcl).
read_handoff_level $level $corner $::env(NETLIST) $spef [expr {$level eq "tsdf_top" ? $::env(SLICE_LIB) : ""}]
source $::env(FLOW_DIR)/budget_registers.tcl
set ::clock_tree_built 1
read_budget_sdc $::env(SDC) $::env(WORK_DIR)/${level}_${corner}.budget.sdc $::handoff_blocks
puts "handoff spef: port budgets count from [join [budget_reference_pins] {, }]"

# Drivers without parasitics
# Only a driver without a load may lack them: unread input bits and unused
# macro outputs have no wire to extract.
sta::with_output_to_variable report { report_parasitic_annotation -report_unannotated }
set unloaded 0
set missing {}
foreach line [split $report \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    lappend missing "$name (not in the netlist)"
    continue
  }
  set net [$pin net]
  set loads 0
  if {$net ne "NULL"} {
    foreach other [get_pins -of_objects $net] {
      if {[get_property $other direction] ne "output"} {
        incr loads
      }
    }
    incr loads [llength [get_ports -quiet -of_objects $net]]
  }
  if {$loads} {
    lappend missing $name
  } else {
    incr unloaded
  }
}
if {![regexp {Found (\d+) unannotated drivers} $report -> listed] || ![regexp {Found 0 partially} $report]} {
  puts $report
  puts "HANDOFF SPEF FAILED: $spef leaves nets partly annotated, or the report does not parse"
  exit 1
}
if {[llength $missing]} {
  puts "handoff spef: unannotated with loads: [join [lrange $missing 0 19] {, }]"
  puts "HANDOFF SPEF FAILED: [llength $missing] loaded drivers of $level have no parasitics in $spef"
  exit 1
}

# Worst slack against sign-off's run
# The stand-alone SDC fixes the reference registers of the slow corner and
# would move input paths at the other corners by up to 4 ps, so the
# session reads the project's constraints.
package require json
set file [open $::env(REPORT)]
set run [json::json2dict [read $file]]
close $file
set figures [dict get $run checks slack figures]
set result "handoff spef $level $corner: $listed drivers without a load unannotated, every other driver annotated"
foreach side {setup hold} min_max {-max -min} {
  set figure ${side}_slack_func_${process}_ns
  if {![dict exists $figures $figure]} {
    puts "HANDOFF SPEF FAILED: the sign-off run $::env(REPORT) has no $figure"
    exit 1
  }
  set signoff [expr {[dict get $figures $figure value] * 1000.0}]
  set here [worst_slack $min_max]
  append result [format "; %s %.2f ps, sign-off %.2f ps" $side $here $signoff]
  if {abs($here - $signoff) > $::env(TOLERANCE_PS)} {
    puts $result
    puts "HANDOFF SPEF FAILED: worst $side slack of $level at $corner is [format %.2f $here] ps, sign-off's [format %.2f $signoff] ps"
    exit 1
  }
}
set file [open $::env(OUT) w]
puts $file $result
close $file
puts $result

# tsdf_slice views for the top: LEF and Liberty at one corner and mode
set source $::env(ABSTRACT_SOURCE)
set input_db $::env(OUT_DIR)/$source.odb
source $::env(FLOW_DIR)/setup.tcl
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set stem [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
set view_name [expr {$mode eq "func" ? "tsdf_slice_$corner" : "tsdf_slice_${mode}_$corner"}]

# Parasitics
# The routed slice is extracted, and its clock is propagated, so that every
# arc carries the tree's insertion delay. A placed slice has an ideal clock.
# extract_parasitics does not annotate the timer by itself: without the
# SPEF read back, every wire was missing and the views asked 47 ps too
# little hold at the link inputs. A loaded net left bare stops the run.
if {$source eq "final"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef $::env(OUT_DIR)/abstract_$stem.spef
  write_spef $spef
  read_spef $spef
  set ::clock_tree_built 1

  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set bare {}
  foreach name [lrange [split $annotation \n] 1 end] {
    set name [string map {\\ {}} [string trim $name]]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
    if {![llength $net] || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      lappend bare $name
    }
  }
  if {[llength $bare]} {
    puts "ABSTRACT FAILED: [llength $bare] loaded drivers have no parasitics, first [lindex $bare 0]"
    exit 1
  }
} else {
  estimate_parasitics -placement
}

# Constraints without port drivers and port delays
# write_timing_model would add the clock port's driver to every arc, so the
# view is written from a copy of the SDC without set_driving_cell. The port
# delays go too, because the ports are timed from the clock edge below.
set file [open $::env(SDC)]
set text [read $file]
close $file
regsub -all -line {^set_(driving_cell|input_delay|output_delay) .*$} $text {} text
set view_sdc $::env(OUT_DIR)/abstract_$stem.sdc
set file [open $view_sdc w]
puts -nonewline $file $text
close $file
read_constraints $view_sdc

# Views
set view $::env(OUT_DIR)/$view_name.lib
set model_file $view.model
write_timing_model -library_name $view_name -cell_name tsdf_slice $model_file
if {$corner eq "slow" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/tsdf_slice.lef
}
if {$source ne "final"} {
  file rename -force $model_file $view
  exit
}

# Port timing by slew and load
# write_timing_model drops the derates, works at zero slew and writes each
# output's late delay alone, which left its checks up to 25 ps short of the
# flat netlist, and 50 ps where the top delivers a 150 ps edge. Its tables
# are replaced here: setup and hold measured with the derates for each
# clock and data slew, and clock-to-output without them for each clock slew
# and load, because the top derates the view's delays itself.
set file [open $model_file]
set model [split [read $file] \n]
close $file
set checked {}
set clocked {}
foreach line $model {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  if {[regexp {timing_type : (setup|hold)_rising;} $line]} {
    dict set checked $pin 1
  } elseif {[regexp {timing_type : rising_edge;} $line]} {
    dict set clocked $pin 1
  }
}
set loads [lindex [regexp -inline {lu_table_template\(template_1\)[^\}]*index_1\("([^"]+)"\)} [join $model \n]] 1]
set loads [string map {, { }} $loads]
set clock_slews {5 20 40 80}
set data_slews {5 25 50 100 200 400}

set clock [get_clocks clk]
set period [get_property $clock period]
set_clock_uncertainty 0 $clock
set_input_delay 0 -clock clk [all_inputs -no_clocks]
# Without pessimism removal a port's slack is exactly that of its worst
# path, and the ports launch from the ideal edge, which has none.
set ::sta_crpr_enabled 0

proc port_value {name property} {
  set value [get_property [sta::get_port_pin [get_ports $name]] $property]
  if {![string is double -strict $value]} {
    error "$name has no $property in the measurement"
  }
  return $value
}

# Checks, with derates
set measured {}
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew [get_ports clk]
  foreach data_slew $data_slews {
    set_input_transition $data_slew [all_inputs -no_clocks]
    dict for {name -} $checked {
      foreach edge {rise fall} {
        dict lappend measured $name,hold,$edge [expr {-[port_value $name slack_min_$edge]}]
        dict lappend measured $name,setup,$edge [expr {$period - [port_value $name slack_max_$edge]}]
      }
    }
  }
}

# Clock-to-output, without derates
# One table serves both edges of the top's timing, so the fast view takes
# the early path, for hold, and the others the late one, for setup. The
# spread between them is written to the log. A load set after the SPEF is
# timed only once the SPEF is read again.
unset_timing_derate
set side [expr {$corner eq "fast" ? "min" : "max"}]
set spread 0
set delays {}
foreach load $loads {
  set_load $load [all_outputs]
  read_spef $spef
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew [get_ports clk]
    dict for {name -} $clocked {
      foreach edge {rise fall} {
        set early [port_value $name arrival_min_$edge]
        set late [port_value $name arrival_max_$edge]
        set spread [expr {max($spread, $late - $early)}]
        dict lappend delays $name,$edge,$clock_slew [expr {$side eq "min" ? $early : $late}]
      }
    }
  }
}
dict for {key values} $delays {
  lassign [split $key ,] name edge clock_slew
  dict lappend measured $name,delay,$edge {*}$values
}
puts [format "clock-to-output tables from the %s paths; late minus early up to %.1f ps" \
  [expr {$side eq "min" ? "early" : "late"}] $spread]

# Liberty with the measured tables
proc table {values columns} {
  set rows {}
  for {set start 0} {$start < [llength $values]} {incr start $columns} {
    set row {}
    foreach value [lrange $values $start [expr {$start + $columns - 1}]] {
      lappend row [format %.4f $value]
    }
    lappend rows "\"[join $row {, }]\""
  }
  return "values([join $rows {, }]);"
}

set written {}
set replaced 0
set pin ""
set type ""
for {set index 0} {$index < [llength $model]} {incr index} {
  set line [lindex $model $index]
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {timing_type : (\w+);} $line -> type
  if {[regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{$} $line -> indent edge]} {
    set kind [lindex [split $type _] 0]
    lappend written "$indent${edge}_constraint(view_check) \{" \
      "$indent  [table [dict get $measured $pin,$kind,$edge] [llength $data_slews]]" "$indent\}"
    incr index 2
    incr replaced
  } elseif {$type eq "rising_edge" && [regexp {^(\s*)cell_(rise|fall)\(template_1\) \{$} $line -> indent edge]} {
    lappend written "${indent}cell_$edge\(view_delay) \{" \
      "$indent  [table [dict get $measured $pin,delay,$edge] [llength $loads]]" "$indent\}"
    incr index 3
    incr replaced
  } else {
    lappend written $line
  }
  if {[regexp {^  lu_table_template\(template_1\)} $line]} {
    while {[lindex $model [incr index]] ne "  \}"} {
      lappend written [lindex $model $index]
    }
    lappend written "  \}" \
      "  lu_table_template(view_check) \{" \
      "    variable_1 : related_pin_transition;" \
      "    variable_2 : constrained_pin_transition;" \
      "    index_1(\"[join $clock_slews {, }]\");" \
      "    index_2(\"[join $data_slews {, }]\");" \
      "  \}" \
      "  lu_table_template(view_delay) \{" \
      "    variable_1 : input_net_transition;" \
      "    variable_2 : total_output_net_capacitance;" \
      "    index_1(\"[join $clock_slews {, }]\");" \
      "    index_2(\"[join $loads {, }]\");" \
      "  \}"
  }
}
set expected [expr {4 * [dict size $checked] + 2 * [dict size $clocked]}]
if {$replaced != $expected} {
  puts "ABSTRACT FAILED: $replaced of $expected tables replaced in $model_file"
  exit 1
}
set file [open $view w]
puts -nonewline $file [join $written \n]
close $file
file delete $model_file
puts "view $view: [dict size $checked] inputs and [dict size $clocked] outputs measured"

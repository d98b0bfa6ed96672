# Shift mode of one level: every scan flop and scan port timed
source $::env(FLOW_DIR)/handoff_views.tcl
set level $::env(LEVEL)
set corner $::env(CORNER)

proc fail {message} {
  puts "SHIFT CHECK FAILED: $::level: $message"
  exit 1
}

# Kit views, final netlist and the shift SDC
# At the top, the slice is the view that the top's sign-off reads.
if {[catch {
  read_handoff_level $level $corner $::env(NETLIST) "" [expr {$level eq "tsdf_top" ? $::env(SLICE_LIB) : ""}]
  read_sdc $::env(SDC)
} message]} {
  fail "could not be set up: $message"
}
set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"]
if {![llength $scan_flops]} {
  fail "$::env(NETLIST) has no scan flops"
}

# Bad input on request
# BREAK=port holds scan_en at its port instead of at the scan flops.
if {[info exists ::env(BREAK)] && $::env(BREAK) eq "port"} {
  unset_case_analysis [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
  set_case_analysis 1 [get_ports scan_en]
  puts "shift check: BREAK=port holds scan_en at 1 on its port"
}

# Setup and hold at every scan input and port
# A pin that no check reaches has an infinite slack.
proc untimed {pins} {
  set missing {}
  foreach pin $pins {
    foreach side {max min} {
      set slack [get_property $pin slack_$side]
      if {![string is double -strict $slack] || abs($slack) > 1e20} {
        lappend missing "[get_full_name $pin] ($side)"
      }
    }
  }
  return $missing
}
set scan_inputs [get_pins -of_objects $scan_flops -filter "lib_pin_name == SI"]
set scan_ports {}
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  lappend scan_ports [sta::get_port_pin $port]
}
set missing [concat [untimed $scan_inputs] [untimed $scan_ports]]
if {[llength $missing]} {
  fail "[llength $missing] of [expr {2 * ([llength $scan_inputs] + [llength $scan_ports])}] setup and hold checks of the scan inputs (SI) and scan ports are missing, first [lrange $missing 0 2]"
}

# Shift arcs of the hand-off views
# Each view must carry setup and hold on every scan_in bit and a clocked
# arc on every scan_out bit, since write_timing_model leaves out silently
# what the timer did not reach.
if {[info exists ::env(VIEWS)]} {
  foreach view $::env(VIEWS) {
    if {[catch {open $view} file]} {
      fail "cannot read $view"
    }
    set pin ""
    set arcs {}
    foreach line [split [read $file] \n] {
      regexp {^\s*pin\("([^"]+)"\)} $line -> pin
      if {[regexp {timing_type : (\w+);} $line -> type]} {
        dict set arcs $pin $type 1
      }
    }
    close $file
    set bare {}
    foreach port [get_ports {scan_in[*] scan_out[*]}] {
      set name [get_full_name $port]
      set needed [expr {[string match scan_in* $name] ? {setup_rising hold_rising} : {rising_edge}}]
      foreach type $needed {
        if {![dict exists $arcs $name $type]} {
          lappend bare "$name $type"
        }
      }
    }
    if {[llength $bare]} {
      fail "$view lacks [llength $bare] scan arcs, first [lrange $bare 0 2]"
    }
    puts "shift check: $view has setup, hold and clocked arcs on every scan port"
  }
}

puts "shift check $level passed: [llength $scan_inputs] scan inputs and [llength $scan_ports] scan ports timed for setup and hold at the $corner corner"

# North port registers (Mesarthim-TSDF design review, North ports (S3))
# Sourced by flat_timing.tcl in its session, after the slack. For each
# group of paging ports: the registers that the ports reach through logic
# alone, their clock arrivals, the mean arrival over the top's registers
# that the port budgets count from, and the worst setup and hold slack
# through the group's ports. Writes north_ports_MODE_CORNER.txt beside the
# SPEF, one line a group:
#   NAME DIRECTION REGISTERS ARRIVAL_MIN ARRIVAL_MAX SETUP HOLD MEAN PORTS
# with times in ps. A group that reaches no register, or whose ports time
# no path, stops the run.
set north_groups {
  request in {pg_req_valid pg_req_op* pg_req_slice* pg_req_slot*}
  write in {pg_wr_valid pg_wr_data* pg_wr_last}
  read_ready in {pg_rd_ready}
  request_ready out {pg_req_ready}
  write_ready out {pg_wr_ready}
  read out {pg_rd_valid pg_rd_data* pg_rd_last pg_rd_status* pg_rd_retired*}
}

# Clock pins of the flops that the ports reach through logic alone, as the
# top's clock tree stage counts them: forward from input ports and back
# from output ports, through every cell but clock gates and taps, up to the
# first flop or latch, and never into a slice.
proc north_register_clocks {ports direction} {
  set side [expr {$direction eq "in" ? "input" : "output"}]
  set other_side [expr {$direction eq "in" ? "output" : "input"}]
  set nets {}
  foreach port $ports {
    lappend nets {*}[get_nets -quiet [get_full_name $port]]
  }
  set seen {}
  set clocks {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == $side"] {
      set inst [$pin instance]
      if {[get_property $inst is_hierarchical]} continue
      set cell [get_property $inst ref_name]
      if {[regexp {^(SDF|DFF|DLL)} $cell]} {
        dict set clocks [get_full_name $inst] [get_pins [get_full_name $inst]/CLK]
      } elseif {![regexp {^(ICG|TAP)} $cell]} {
        foreach next [get_pins -quiet -of_objects $inst -filter "direction == $other_side"] {
          lappend nets {*}[get_nets -quiet -of_objects $next]
        }
      }
    }
  }
  return [dict values $clocks]
}

proc north_slack {ports direction path_delay} {
  set side [expr {$direction eq "in" ? "-from" : "-to"}]
  set paths [find_timing_paths $side $ports -path_delay $path_delay -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "no $path_delay path through $ports"
  }
  return [expr {[get_property [lindex $paths 0] slack]}]
}

proc north_ports_report {mode corner out_dir groups} {
  set mean [mean_clock_arrival clk]
  set lines {}
  foreach {name direction patterns} $groups {
    set ports {}
    foreach pattern $patterns {
      lappend ports {*}[get_ports $pattern]
    }
    set times {}
    foreach pin [north_register_clocks $ports $direction] {
      set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {![dict exists $arrival clk]} continue
      lappend times [expr {[lindex [dict get $arrival clk] 1] * 1e12}]
    }
    if {![llength $times]} {
      error "north port group $name reaches no clocked register"
    }
    set times [lsort -real $times]
    lappend lines [format "%s %s %d %.1f %.1f %.1f %.1f %.1f %s" $name $direction [llength $times] \
      [lindex $times 0] [lindex $times end] [north_slack $ports $direction max] \
      [north_slack $ports $direction min] $mean [join $patterns ,]]
  }
  set file_name $out_dir/north_ports_${mode}_${corner}.txt
  set channel [open $file_name w]
  puts $channel [join $lines \n]
  close $channel
  return $file_name
}

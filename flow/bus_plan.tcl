# Bus plan of the slice links of tsdf_top
# The database is read with the slow and fast views, for the arrival times
# on the clock trunk.
set input_db $::env(DB)
source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "."}]
file mkdir $out_dir
set broken [info exists ::env(BREAK)]

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "bus plan: $message"
}

# Slices from west to east
set slices [lmap entry [lsort -real -index 0 [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tsdf_slice"} continue
  list [[$inst getBBox] xMin] $inst
}]] { lindex $entry 1 }]
if {[llength $slices] != 4} {
  puts "BUS PLAN FAILED: [llength $slices] instances of tsdf_slice in $::env(DB)"
  exit 1
}
set slice_master [[lindex $slices 0] getMaster]
set hub_east [[[lindex $slices 0] getBBox] xMin]

# Buses
# Every link pin of the slice's abstract belongs to one bus by its prefix,
# and each bus is served by one unit of the hub.
set buses {step pgreq pgwr pgrd evt}
set units {step u_step_router pgreq u_paging_hub pgwr u_paging_hub pgrd u_paging_hub evt u_event_merge}
set bus_pins {}
foreach mterm [$slice_master getMTerms] {
  if {![regexp {^(step|pgreq|pgwr|pgrd|evt)_} [$mterm getName] -> bus]} continue
  set direction [expr {[$mterm getIoType] eq "INPUT" ? "out" : "back"}]
  dict lappend bus_pins $bus [list $direction [$mterm getName]]
}
foreach bus $buses {
  if {![dict exists $bus_pins $bus]} {
    puts "BUS PLAN FAILED: the slice abstract has no $bus pins"
    exit 1
  }
}

# Stations that the plan sets for each bus, and for a bus of one slice
# where an entry such as u_slice3/pgrd is given
set planned [expr {[info exists ::env(STATIONS)] ? $::env(STATIONS) : {step 0 pgreq 0 pgwr 0 pgrd 0 evt 0}}]
foreach bus $buses {
  if {[catch {dict get $planned $bus} count] || ![string is integer -strict $count]} {
    puts "BUS PLAN FAILED: STATIONS gives no station count for $bus"
    exit 1
  }
}

# Bad input on request
# BREAK=station puts a flop on every wire of u_slice3's step link, just
# west of its pins, in memory only.
if {$broken && $::env(BREAK) eq "station"} {
  set slice [lindex $slices end]
  set flop [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L]
  set clock [[$slice findITerm clk] getNet]
  foreach pin [dict get $bus_pins step] {
    lassign $pin direction name
    if {$direction ne "out"} continue
    set iterm [$slice findITerm $name]
    set net [$iterm getNet]
    set station [odb::dbInst_create $block $flop station_[regsub -all {\W} $name _]]
    set output [odb::dbNet_create $block [$station getName]_q]
    [$station findITerm D] connect $net
    [$station findITerm CLK] connect $clock
    [$station findITerm QN] connect $output
    $iterm disconnect
    $iterm connect $output
    set box [$iterm getBBox]
    $station setLocation [expr {[$box xMin] - [$flop getWidth] - 2 * $dbu}] [$box yMin]
    $station setPlacementStatus PLACED
  }
  puts "bus plan: BREAK=station put a flop on every step wire of [$slice getName]"
}

# Cells and pins
proc cell_kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} { return block }
  if {[regexp {^(BUF|HB)} $name]} { return buffer }
  if {[regexp {^INV} $name]} { return inverter }
  if {[regexp {^(DFF|SDF)} $name]} { return flop }
  if {[regexp {^(DLL|DHL|ICG)} $name]} { return other_sequential }
  return logic
}

proc inside {inst unit} {
  return [string match "$unit/*" [$inst getName]]
}

proc pin_center {pin} {
  set box [$pin getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  lassign [pin_center $from] x0 y0
  lassign [pin_center $to] x1 y1
  return [um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  return ""
}

proc outputs {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc inst_x {inst} {
  set box [$inst getBBox]
  return [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# Wires
# Routed segments of a net, each as layer, rectangle and length, kept for
# the link nets; nothing on a database without wires
proc segments {net {keep 1}} {
  if {[dict exists $::net_segments [$net getId]]} {
    return [dict get $::net_segments [$net getId]]
  }
  set found {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $::paths begin $wire
    while {[$::paths getNextPath $::path]} {
      while {[$::paths getNextShape $::path_shape]} {
        set segment [$::path_shape cget -shape]
        if {[$segment isSegment]} {
          lappend found [list [[$segment getTechLayer] getName] [$segment xMin] [$segment yMin] [$segment xMax] \
            [$segment yMax] [$segment getLength]]
        }
      }
    }
  }
  if {$keep} {
    dict set ::net_segments [$net getId] $found
  }
  return $found
}
set net_segments {}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]

proc routed {net} {
  set lengths {}
  foreach segment [segments $net] {
    dict incr lengths [lindex $segment 0] [lindex $segment 5]
  }
  return $lengths
}

# A hop is the net's routed length, or the distance between its two pins
proc hop_length {net from to} {
  set lengths [routed $net]
  if {![llength $lengths]} {
    return [distance $from $to]
  }
  return [um [tcl::mathop::+ {*}[dict values $lengths]]]
}

# Link wire from the hub to a slice input
# The wire is walked back from the pin through repeaters to the unit's
# launch flop. A flop outside the unit on the way is a station.
proc trace_out {iterm unit} {
  set wire [dict create stations 0 repeaters 0 length 0.0 longest 0.0 nets {} cells {}]
  set sink $iterm
  while {1} {
    set net [$sink getNet]
    if {$net eq "NULL"} {
      error "[[$sink getMTerm] getName] of [[$sink getInst] getName] is not connected"
    }
    dict lappend wire nets $net
    set source [driver $net]
    if {$source eq ""} {
      error "net [$net getName] has no driver"
    }
    set hop [hop_length $net $source $sink]
    dict set wire length [expr {[dict get $wire length] + $hop}]
    dict set wire longest [expr {max([dict get $wire longest], $hop)}]
    if {[string match *dbBTerm* $source]} {
      error "net [$net getName] comes straight from port [$source getName]"
    }
    set inst [$source getInst]
    switch [cell_kind $inst] {
      buffer - inverter {
        if {![inside $inst $unit]} {
          dict incr wire repeaters
          dict set wire cells [$inst getId] $inst
        }
        set sink [$inst findITerm A]
      }
      flop {
        if {[inside $inst $unit]} {
          return $wire
        }
        dict incr wire stations
        set sink [$inst findITerm D]
      }
      default {
        error "[$inst getName] ([[$inst getMaster] getName]) drives the link where a flop should"
      }
    }
  }
}

# Link wire from a slice output back to the hub
# The wire is walked forward through repeaters and stations to every
# first cell of the unit, which captures it. Scan inputs are not followed.
proc trace_back {iterm unit} {
  set wire [dict create stations 0 repeaters 0 length 0.0 longest 0.0 nets {} cells {}]
  set ends {}
  set stack [list [list [$iterm getNet] $iterm 0 0 0.0]]
  while {[llength $stack]} {
    lassign [lindex $stack end] net source stations repeaters length
    set stack [lrange $stack 0 end-1]
    if {$net eq "NULL"} {
      error "[[$iterm getMTerm] getName] of [[$iterm getInst] getName] is not connected"
    }
    dict lappend wire nets $net
    if {[llength [$net getBTerms]]} {
      error "net [$net getName] reaches a port before $unit"
    }
    foreach load [$net getITerms] {
      if {[$load isOutputSignal] || $load eq $source} continue
      set inst [$load getInst]
      set hop [hop_length $net $source $load]
      dict set wire longest [expr {max([dict get $wire longest], $hop)}]
      set reach [expr {$length + $hop}]
      if {[inside $inst $unit]} {
        lappend ends [list $stations $repeaters $reach]
        continue
      }
      switch [cell_kind $inst] {
        buffer - inverter {
          dict set wire cells [$inst getId] $inst
          set output [lindex [outputs $inst] 0]
          lappend stack [list $output [$inst findITerm Y] $stations [expr {$repeaters + 1}] $reach]
        }
        flop {
          if {[[$load getMTerm] getName] ne "D"} continue
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend stack [list [$output getNet] $output [expr {$stations + 1}] $repeaters $reach]
            }
          }
        }
        default {
          error "[$inst getName] ([[$inst getMaster] getName]) takes the link outside $unit"
        }
      }
    }
  }
  if {![llength $ends]} {
    error "[[$iterm getMTerm] getName] of [[$iterm getInst] getName] never reaches $unit"
  }
  set counts [lsort -unique [lmap end $ends { lindex $end 0 }]]
  if {[llength $counts] > 1} {
    error "[[$iterm getMTerm] getName] of [[$iterm getInst] getName] reaches $unit through $counts stations"
  }
  dict set wire stations [lindex $counts 0]
  dict set wire repeaters [tcl::mathfunc::max {*}[lmap end $ends { lindex $end 1 }]]
  dict set wire length [tcl::mathfunc::max {*}[lmap end $ends { lindex $end 2 }]]
  return $wire
}

# Flop stages between two nets
# Breadth first over the netlist: a combinational cell costs nothing and a
# flop costs one stage from its D input. Clock gates, latches, scan inputs,
# macros and the slices end a path.
proc stages {from to limit} {
  set target [$to getId]
  set seen [dict create [$from getId] 1]
  set level [list $from]
  for {set cost 0} {$cost <= $limit} {incr cost} {
    set next {}
    for {set index 0} {$index < [llength $level]} {incr index} {
      set net [lindex $level $index]
      if {[$net getId] == $target} {
        return $cost
      }
      foreach load [$net getITerms] {
        if {[$load isOutputSignal] || [[$load getMTerm] getIoType] ne "INPUT"} continue
        set inst [$load getInst]
        switch [cell_kind $inst] {
          block - other_sequential { continue }
          flop {
            if {[[$load getMTerm] getName] ne "D"} continue
            set cell_cost 1
          }
          default { set cell_cost 0 }
        }
        foreach output [outputs $inst] {
          if {[dict exists $seen [$output getId]]} continue
          dict set seen [$output getId] 1
          if {$cell_cost} {
            lappend next $output
          } else {
            lappend level $output
          }
        }
      }
    }
    set level $next
  }
  return ""
}

# Regions along the die
# The hub lies west of u_slice0, with the links' first repeaters at its
# east edge, and channel k lies between u_slice(k-1) and u_slice(k).
proc region {x} {
  set edge [um $::hub_east]
  if {$x < $edge - 8.0} {
    return hub
  }
  if {$x < $edge} {
    return "hub edge"
  }
  for {set index 1} {$index < [llength $::slices]} {incr index} {
    set west [um [[[lindex $::slices [expr {$index - 1}]] getBBox] xMax]]
    set east [um [[[lindex $::slices $index] getBBox] xMin]]
    if {$x >= $west && $x <= $east} {
      return "channel $index"
    }
  }
  return "over a slice"
}

# Repeaters of one bus: their cells, and the columns they stand in
proc repeater_summary {cells} {
  set masters {}
  set columns {}
  dict for {id inst} $cells {
    dict incr masters [regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] {}]
    set x [inst_x $inst]
    dict lappend columns [region $x] $x
  }
  set master_text [join [lmap {name count} [lsort -stride 2 -index 1 -integer -decreasing $masters] { expr {"$count $name"} }] ", "]
  set column_text {}
  foreach name [concat hub {{hub edge}} [lmap index {1 2 3} { expr {"channel $index"} }] {{over a slice}}] {
    if {![dict exists $columns $name]} continue
    set xs [dict get $columns $name]
    if {$name eq "hub"} {
      lappend column_text "hub [llength $xs]"
    } else {
      lappend column_text [format "%s %d at %.0f" $name [llength $xs] [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
    }
  }
  return [list [expr {$master_text ne "" ? $master_text : "none"}] [expr {[llength $column_text] ? [join $column_text ", "] : "none"}]]
}

# Trace every wire of every bus
set rows {}
set has_wires 0
set missing_wires 0
set link_nets {}
foreach slice $slices {
  set slice_name [$slice getName]
  foreach bus $buses {
    set unit [dict get $units $bus]
    set row [dict create wires_out 0 wires_back 0 stations_out {} stations_back {} repeaters_out 0 repeaters_back 0 \
      longest 0.0 length 0.0 layers {} traced 1 cells {}]
    set nets {}
    foreach pin [dict get $bus_pins $bus] {
      lassign $pin direction name
      set iterm [$slice findITerm $name]
      if {[catch {
        if {$direction eq "out"} {
          set wire [trace_out $iterm $unit]
        } else {
          set wire [trace_back $iterm $unit]
        }
      } message]} {
        fail "$slice_name $bus: $message"
        dict set row traced 0
        continue
      }
      dict incr row wires_$direction
      dict lappend row stations_$direction [dict get $wire stations]
      dict set row repeaters_$direction [expr {max([dict get $row repeaters_$direction], [dict get $wire repeaters])}]
      dict set row longest [expr {max([dict get $row longest], [dict get $wire longest])}]
      dict set row length [expr {max([dict get $row length], [dict get $wire length])}]
      dict set row cells [dict merge [dict get $row cells] [dict get $wire cells]]
      foreach net [dict get $wire nets] {
        dict set nets [$net getId] $net
      }
    }

    # Every wire of one direction must pass the same stations
    foreach direction {out back} {
      set counts [lsort -unique -integer [dict get $row stations_$direction]]
      if {[llength $counts] > 1} {
        fail "$slice_name $bus: the wires $direction pass $counts stations"
        dict set row traced 0
      }
      dict set row stations_$direction [lindex $counts end]
    }
    if {[dict get $row traced]} {
      set counted [expr {[dict get $row stations_out] + [dict get $row stations_back]}]
      set plan [dict get $planned [expr {[dict exists $planned $slice_name/$bus] ? "$slice_name/$bus" : $bus}]]
      if {$counted != $plan} {
        fail "$slice_name $bus: stations $counted on the database, $plan in the plan"
      }
    }

    # Layers of the routed wires
    set layers {}
    dict for {id net} $nets {
      set lengths [routed $net]
      if {[llength $lengths]} {
        set has_wires 1
      } else {
        incr missing_wires
      }
      dict for {layer length} $lengths {
        dict incr layers $layer $length
      }
      dict set link_nets $id [list $net $bus]
    }
    dict set row layers $layers
    dict set row repeater_text [repeater_summary [dict get $row cells]]
    dict set rows $slice_name $bus $row
  }
}
if {$has_wires && $missing_wires} {
  fail "$missing_wires link nets have no routed wire on a routed database"
}

# Clock trunk to each slice
# Walked back from the slice's clock pin through the trunk, tap and delay
# buffers to the clock port. The layers count whole nets, so the trunk's
# branches to the other slices are in them too.
set trunks {}
foreach slice $slices {
  set slice_name [$slice getName]
  set trunk [dict create cells {} length 0.0 longest 0.0 nets {} traced 1]
  set layers {}
  set sink [$slice findITerm clk]
  while {1} {
    set net [$sink getNet]
    if {$net eq "NULL"} {
      fail "$slice_name: clk is not connected"
      dict set trunk traced 0
      break
    }
    dict lappend trunk nets $net
    set source [driver $net]
    set hop [hop_length $net [expr {$source eq "" ? $sink : $source}] $sink]
    dict set trunk length [expr {[dict get $trunk length] + $hop}]
    dict set trunk longest [expr {max([dict get $trunk longest], $hop)}]
    dict for {layer length} [routed $net] {
      dict incr layers $layer $length
    }
    dict set link_nets [$net getId] [list $net clock]
    if {$source eq "" || [string match *dbBTerm* $source]} break
    set inst [$source getInst]
    if {[cell_kind $inst] ni {buffer inverter}} {
      fail "$slice_name: [$inst getName] ([[$inst getMaster] getName]) drives the clock trunk"
      dict set trunk traced 0
      break
    }
    dict set trunk cells [$inst getId] $inst
    set sink [$inst findITerm A]
  }
  dict set trunk layers $layers
  dict set trunk repeater_text [repeater_summary [dict get $trunk cells]]
  dict set trunks $slice_name $trunk
}

# Clock arrival at each slice's clock pin
# The trunk feeds each slice early by the slice's own mean insertion delay,
# so that the slice's port flops and the top's link flops see one edge.
# Arrivals are read at the slow and fast corners with the flat run's SPEF of
# the top and the functional SDC, midway between early and late as the
# port budgets take them.
set arrivals {}
if {[info exists ::env(CLOCK_SPEF)] && !$broken} {
  if {![file exists $::env(CLOCK_SPEF)]} {
    fail "no SPEF of the top in $::env(CLOCK_SPEF) for the clock arrivals"
  } else {
    read_spef $::env(CLOCK_SPEF)
    set ::clock_tree_built 1
    if {[read_constraints constraints/tsdf_top.func.sdc]} {
      fail "$::sdc_misses names in constraints/tsdf_top.func.sdc match nothing"
    }
    foreach corner {slow fast} {
      set insertion ""
      if {[info exists ::env(SLICE_LATENCY_DIR)]} {
        set file [open $::env(SLICE_LATENCY_DIR)/slice_latency_$corner.txt]
        set insertion [string trim [read $file]]
        close $file
      }
      set mean [mean_clock_arrival clk $corner]
      foreach slice $slices {
        set vertex [lindex [[get_pins [$slice getName]/clk] vertices] 0]
        set times [::clock_arrival::at_vertex $vertex rise 1]
        if {![dict exists $times clk $corner]} {
          fail "[$slice getName]: no clock arrival at clk at the $corner corner"
          continue
        }
        set pin [sta::time_sta_ui [dict get $times clk $corner]]
        dict set arrivals [$slice getName] $corner [list $pin $mean $insertion]
      }
    }
  }
}

# Latency
# The database gives the flop stages of the top, through the router or the
# hub, between the slice pins and the ports. The slice adds the cycles that
# its RTL fixes: port flop, queue and credit flop in the credit loop, and
# port flop, request queue, lookup, bank address flop, macro, read mux flop
# and response flop in a paging read with idle banks, as the testbench
# measures them.
set slice_credit_cycles 3
set slice_read_cycles 7
set credit_limit 8
set read_limit 12
set latency {}
foreach slice $slices {
  set slice_name [$slice getName]
  set credit [stages [[$slice findITerm step_credit] getNet] [[$slice findITerm step_valid] getNet] $credit_limit]
  set request [stages [[$block findBTerm pg_req_valid] getNet] [[$slice findITerm pgreq_valid] getNet] $read_limit]
  set response [stages [[$slice findITerm pgrd_valid] getNet] [[$block findBTerm pg_rd_valid] getNet] $read_limit]
  if {$credit eq ""} {
    fail "$slice_name: no path from step_credit back to step_valid within $credit_limit stages"
    set credit_total ""
  } else {
    set credit_total [expr {$credit + $slice_credit_cycles}]
    if {$credit_total > $credit_limit} {
      fail "$slice_name: step credit loop of $credit_total cycles, limit $credit_limit"
    }
  }
  if {$request eq "" || $response eq ""} {
    fail "$slice_name: no path from pg_req_valid to pgreq_valid or from pgrd_valid to pg_rd_valid within $read_limit stages"
    set read_total ""
  } else {
    set read_total [expr {$request + $slice_read_cycles + $response}]
    if {$read_total > $read_limit} {
      fail "$slice_name: paging read of $read_total cycles, limit $read_limit"
    }
  }
  dict set latency $slice_name [list $credit $credit_total $request $response $read_total]
  puts "bus plan: $slice_name credit loop $credit + $slice_credit_cycles = $credit_total, paging read $request + $slice_read_cycles + $response = $read_total"
}

# Stages between the top ports and the slice pins of the paging and event buses
set port_paths {pgreq {pg_req_valid pgreq_valid} pgwr {pg_wr_valid pgwr_valid} pgrd {pgrd_valid pg_rd_valid} evt {evt_valid ev_valid}}
set port_stages {}
foreach slice $slices {
  set slice_name [$slice getName]
  dict for {bus ends} $port_paths {
    lassign $ends from to
    set nets [lmap end $ends {
      set port [$block findBTerm $end]
      expr {$port eq "NULL" ? [[$slice findITerm $end] getNet] : [$port getNet]}
    }]
    set count [stages {*}$nets $read_limit]
    if {$count eq ""} {
      fail "$slice_name $bus: no path from $from to $to within $read_limit stages"
    }
    dict set port_stages $slice_name $bus "$count ($from to $to)"
  }
}

# The testbench's figures beside the counted loops
# The sign-off run of the top gives them twice: the bench on the RTL and
# the gate-level runs on the netlist that it wrote from this database. Its
# one-slice run streams into each slice in turn, and a credit loop of L
# cycles would hold a slice to 8 / L steps a cycle when L is over 8.
set bench {}
if {[info exists ::env(BENCH_RUN)] && !$broken} {
  set report $::env(BENCH_RUN)/report.json
  set read [exec python3 -c {import json, sys; print(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2], "none"))} \
    $report $::env(DB)]
  set current [lindex [exec sha256sum $::env(DB)] 0]
  if {$read ne $current} {
    fail "the bench figures in $::env(BENCH_RUN) come from a sign-off run of another database than $::env(DB)"
  }
  foreach {source folder} [list rtl $::env(BENCH_RUN)/bench netlist $::env(BENCH_RUN)/gatesim/final] {
    foreach log [glob -nocomplain $folder/run.test=one_slice*.log $folder/run.test=paging_idle*.log] {
      set file [open $log]
      set text [read $file]
      close $file
      foreach {line stream rate} [regexp -all -inline -line {^one-slice stream (\d+): .* (\d+) steps per 1000 cycles$} $text] {
        set key [list $source one_slice $stream]
        if {![dict exists $bench $key] || $rate < [dict get $bench $key]} {
          dict set bench $key $rate
        }
      }
      foreach {line cycles} [regexp -all -inline -line {^FIGURE paging_read_cycles (\d+)$} $text] {
        set key [list $source paging_read]
        if {![dict exists $bench $key] || $cycles > [dict get $bench $key]} {
          dict set bench $key $cycles
        }
      }
    }
    if {![dict exists $bench [list $source paging_read]]} {
      fail "no paging_read_cycles figure in $folder"
    }
    for {set stream 0} {$stream < [llength $slices]} {incr stream} {
      if {![dict exists $bench [list $source one_slice $stream]]} {
        fail "no one-slice figure of stream $stream in $folder"
      }
    }
  }
}

# Stage slack from flat timing
# Each flat run leaves the worst setup and hold slack through every slice's
# bus pins. The worst over both modes is kept for each corner, with the mode
# it came from.
set slack {}
set slack_runs {}
if {[info exists ::env(SLACK_DIR)]} {
  set files [lsort [glob -nocomplain $::env(SLACK_DIR)/bus_slack_*.txt]]
  if {![llength $files]} {
    fail "no bus slack files in $::env(SLACK_DIR)"
  }
  foreach file $files {
    regexp {bus_slack_(.*)_(slow|fast)\.txt$} [file tail $file] -> mode corner
    lappend slack_runs "$mode $corner"
    if {[file mtime $file] < [file mtime $::env(DB)]} {
      fail "[file tail $file] is older than the database"
    }
    set channel [open $file]
    foreach line [split [string trim [read $channel]] \n] {
      if {[llength $line] != 4 || ![dict exists $rows [lindex $line 0] [lindex $line 1]]} {
        fail "[file tail $file]: cannot read '$line'"
        continue
      }
      lassign $line slice_name bus setup hold
      foreach check {setup hold} value [list $setup $hold] {
        if {$value eq "none"} continue
        if {![string is double -strict $value]} {
          fail "[file tail $file]: cannot read '$line'"
          continue
        }
        set key [list $slice_name $bus $check $corner]
        if {![dict exists $slack $key] || $value < [lindex [dict get $slack $key] 0]} {
          dict set slack $key [list $value $mode]
        }
      }
    }
    close $channel
  }
  dict for {slice_name row} $rows {
    foreach bus $buses {
      foreach check {setup hold} {
        foreach corner {slow fast} {
          set key [list $slice_name $bus $check $corner]
          if {![dict exists $slack $key]} {
            fail "$slice_name $bus: no $check slack at the $corner corner in any flat run"
          } elseif {[lindex [dict get $slack $key] 0] < 0} {
            fail "$slice_name $bus: $check slack [lindex [dict get $slack $key] 0] ps at the $corner corner"
          }
        }
      }
    }
  }
}

# Power shapes on M6 and M7
# The top's M5 to M8 via stacks land on the slice straps under every M8
# strap and pass M6 and M7 as small pads. Each pad is kept with the layer's
# width and spacing around it, so that it marks the tracks a wire cannot use.
proc via_layer_boxes {via} {
  set name [$via getName]
  if {![dict exists $::via_boxes $name]} {
    dict set ::via_boxes $name [lmap box [$via getBoxes] {
      list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
  }
  return [dict get $::via_boxes $name]
}
set via_boxes {}
set power_shapes {}
set stacks 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set layer [[$box getTechLayer] getName]
        if {$layer in {M6 M7}} {
          dict lappend power_shapes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} continue
      lassign [$box getViaXY] x y
      set layers [via_layer_boxes $via]
      if {[lsearch -index 0 $layers M7] >= 0 && [lsearch -index 0 $layers M8] >= 0} {
        incr stacks
      }
      foreach layer_box $layers {
        lassign $layer_box layer x1 y1 x2 y2
        if {$layer in {M6 M7}} {
          dict lappend power_shapes $layer [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
        }
      }
    }
  }
}

# Tracks of a layer inside a span, and those a power shape blocks
proc track_use {layer low high across_low across_high} {
  set tech_layer [$::tech findLayer $layer]
  set grid [$::block findTrackGrid $tech_layer]
  set horizontal [expr {[$tech_layer getDirection] eq "HORIZONTAL"}]
  set tracks {}
  foreach position [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}] {
    if {$position >= $low && $position <= $high} {
      lappend tracks $position
    }
  }
  set keep [expr {[$tech_layer getWidth] / 2 + [$tech_layer getSpacing]}]
  set intervals {}
  if {[dict exists $::power_shapes $layer]} {
    foreach shape [dict get $::power_shapes $layer] {
      lassign $shape x1 y1 x2 y2
      if {$horizontal} {
        if {$x2 < $across_low || $x1 > $across_high} continue
        lappend intervals [list [expr {$y1 - $keep}] [expr {$y2 + $keep}]]
      } else {
        if {$y2 < $across_low || $y1 > $across_high} continue
        lappend intervals [list [expr {$x1 - $keep}] [expr {$x2 + $keep}]]
      }
    }
  }
  set blocked 0
  set intervals [lsort -integer -index 0 $intervals]
  set index 0
  foreach track $tracks {
    while {$index < [llength $intervals] && [lindex $intervals $index 1] <= $track} {
      incr index
    }
    for {set probe $index} {$probe < [llength $intervals] && [lindex $intervals $probe 0] < $track} {incr probe} {
      if {[lindex $intervals $probe 1] > $track} {
        incr blocked
        break
      }
    }
  }
  return [list [llength $tracks] $blocked]
}

# Top wires over each slice
# Every signal and clock net of the top is clipped to each slice. On the
# horizontal layers the nets crossing the slice's north-south centre line
# are counted too, each on a track of its own.
set over {}
set crossing {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  foreach segment [segments $net 0] {
    lassign $segment layer x1 y1 x2 y2 length
    foreach slice $slices {
      set box [$slice getBBox]
      set clip_x [expr {min($x2, [$box xMax]) - max($x1, [$box xMin])}]
      set clip_y [expr {min($y2, [$box yMax]) - max($y1, [$box yMin])}]
      if {$clip_x <= 0 || $clip_y <= 0} continue
      dict incr over [list [$slice getName] $layer] [expr {max($clip_x, $clip_y)}]
      set middle [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$x1 <= $middle && $x2 >= $middle && $x2 - $x1 > $y2 - $y1} {
        set kind [expr {[dict exists $link_nets [$net getId]] ? "link" : "other"}]
        dict set crossing [list [$slice getName] $layer $kind] [$net getId] 1
      }
    }
  }
}

set tracks {}
foreach slice $slices {
  set box [$slice getBBox]
  set slice_name [$slice getName]
  foreach layer {M6 M7} {
    set horizontal [expr {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"}]
    if {$horizontal} {
      lassign [track_use $layer [$box yMin] [$box yMax] [$box xMin] [$box xMax]] count blocked
      set run [$box getDX]
    } else {
      lassign [track_use $layer [$box xMin] [$box xMax] [$box yMin] [$box yMax]] count blocked
      set run [$box getDY]
    }
    set length [expr {[dict exists $over [list $slice_name $layer]] ? [dict get $over [list $slice_name $layer]] : 0}]
    set crossings {}
    foreach kind {link other} {
      set key [list $slice_name $layer $kind]
      lappend crossings [expr {[dict exists $crossing $key] ? [dict size [dict get $crossing $key]] : 0}]
    }
    dict set tracks $slice_name $layer [list $count $blocked $crossings $length [expr {double($count - $blocked) * $run}]]
  }
  set lower 0
  foreach layer {M1 M2 M3 M4 M5} {
    if {[dict exists $over [list $slice_name $layer]]} {
      incr lower [dict get $over [list $slice_name $layer]]
    }
  }
  dict set tracks $slice_name lower $lower
}

# Channels
# The channels are the only top placement area east of the hub. Fillers
# and tap cells are left out of their use.
set channel_rows {}
for {set index 1} {$index < [llength $slices]} {incr index} {
  set west [[[lindex $slices [expr {$index - 1}]] getBBox] xMax]
  set east [[[lindex $slices $index] getBBox] xMin]
  dict set channel_rows $index [dict create west $west east $east link 0 clock 0 other 0 area 0]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  dict for {index row} $channel_rows {
    if {$x < [dict get $row west] || $x > [dict get $row east]} continue
    set name [$inst getName]
    set kind [expr {[string match link_repeater* $name] ? "link" :
      [regexp {^(slice_clock_|u_slice\d+_clock_)} $name] ? "clock" : "other"}]
    dict set channel_rows $index $kind [expr {[dict get $row $kind] + 1}]
    dict set channel_rows $index area [expr {[dict get $row area] + double([$master getWidth]) * [$master getHeight]}]
  }
}
set die [$block getDieArea]

# Keep-out
# The placement blockage of the keep-out's size. Link wires pass it on the
# north or the south, and the nearest one is measured.
set keepout {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[info exists ::env(TOP_KEEPOUT)] && abs([$box getDX] - $::env(TOP_KEEPOUT) * $dbu) <= 1
      && abs([$box getDY] - $::env(TOP_KEEPOUT) * $dbu) <= 1} {
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set passing {north {} south {}}
set nearest ""
if {[llength $keepout]} {
  lassign $keepout kx1 ky1 kx2 ky2
  dict for {id entry} $link_nets {
    lassign $entry net bus
    foreach segment [segments $net] {
      lassign $segment layer x1 y1 x2 y2
      set gap_x [expr {max(0, max($kx1 - $x2, $x1 - $kx2))}]
      set gap_y [expr {max(0, max($ky1 - $y2, $y1 - $ky2))}]
      set gap [expr {hypot($gap_x, $gap_y)}]
      if {$nearest eq "" || $gap < $nearest} {
        set nearest $gap
      }
      if {$x2 > $kx1 && $x1 < $kx2} {
        dict set passing [expr {$y1 >= $ky2 ? "north" : "south"}] $id 1
      }
    }
  }
} else {
  fail "no placement blockage of the keep-out's size (TOP_KEEPOUT)"
}

# Wires for the picture
# The link and clock trunk wires, the repeaters, the slices, the keep-out
# and the power pads on M6 and M7 go to a text file that
# flow/bus_plan_picture.py draws.
if {!$broken} {
  set channel [open $out_dir/bus_wires.txt w]
  puts $channel "die [join [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { um $value }]]"
  foreach slice $slices {
    set box [$slice getBBox]
    puts $channel "slice [$slice getName] [join [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { um $value }]]"
  }
  if {[llength $keepout]} {
    puts $channel "keepout [join [lmap value $keepout { um $value }]]"
  }
  dict for {id entry} $link_nets {
    lassign $entry net bus
    foreach segment [segments $net] {
      puts $channel "wire $bus [lindex $segment 0] [join [lmap value [lrange $segment 1 4] { um $value }]]"
    }
  }
  set drawn {}
  dict for {slice_name buses_of_slice} $rows {
    dict for {bus row} $buses_of_slice {
      set drawn [dict merge $drawn [dict get $row cells]]
    }
  }
  dict for {slice_name trunk} $trunks {
    set drawn [dict merge $drawn [dict get $trunk cells]]
  }
  dict for {id inst} $drawn {
    set box [$inst getBBox]
    puts $channel "cell [join [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { um $value }]]"
  }
  dict for {layer shapes} $power_shapes {
    foreach shape $shapes {
      puts $channel "power $layer [join [lmap value $shape { um $value }]]"
    }
  }
  close $channel
}

# Tables
proc list_table {title widths header body} {
  set lines [list ".. list-table:: $title" "   :header-rows: 1" "   :widths: $widths" ""]
  foreach row [concat [list $header] $body] {
    set first 1
    foreach cell $row {
      lappend lines "   [expr {$first ? "* -" : "  -"}] $cell"
      set first 0
    }
  }
  return [join $lines \n]
}

proc pair {row key} {
  return "[dict get $row ${key}_out] / [dict get $row ${key}_back]"
}

proc slack_cell {slice_name bus check corner} {
  set key [list $slice_name $bus $check $corner]
  if {![dict exists $::slack $key]} {
    return "not run"
  }
  lassign [dict get $::slack $key] value mode
  return [format "%.1f%s" $value [expr {$mode eq "func" ? "" : " ($mode)"}]]
}

proc layer_cell {layers} {
  if {![llength $layers]} {
    return "no wires"
  }
  set total [tcl::mathop::+ {*}[dict values $layers]]
  set cells {}
  foreach {layer length} [lsort -integer -decreasing -stride 2 -index 1 $layers] {
    set percent [expr {round(100.0 * $length / $total)}]
    if {$percent >= 1} {
      lappend cells [format "%s %.0f (%d%%)" $layer [um $length] $percent]
    }
  }
  return [join $cells ", "]
}

proc bench_cell {source key} {
  if {![dict exists $::bench [concat $source $key]]} {
    return "not read"
  }
  return [dict get $::bench [concat $source $key]]
}

set latency_body {}
set index 0
dict for {slice_name counts} $latency {
  lassign $counts credit credit_total request response read_total
  lappend latency_body [list $slice_name \
    [expr {$credit eq "" ? "not traced" : "$credit + $slice_credit_cycles = **$credit_total**"}] \
    "[bench_cell netlist [list one_slice $index]] / [bench_cell rtl [list one_slice $index]]" \
    [expr {$read_total eq "" ? "not traced" : "$request + $slice_read_cycles + $response = **$read_total**"}] \
    "[bench_cell netlist paging_read] / [bench_cell rtl paging_read]"]
  incr index
}

set bus_body {}
set layer_body {}
set slack_body {}
dict for {slice_name buses_of_slice} $rows {
  dict for {bus row} $buses_of_slice {
    if {![dict get $row traced]} {
      lappend bus_body [list $slice_name "``$bus``" "not traced" "" "" "" "" "" "" "" ""]
      continue
    }
    set stages_out [expr {1 + [dict get $row stations_out]}]
    set stages_back [expr {[dict get $row stations_back] + 1}]
    set port [expr {[dict exists $port_stages $slice_name $bus] ? [dict get $port_stages $slice_name $bus] : "no port"}]
    lassign [dict get $row repeater_text] master_text column_text
    lappend bus_body [list $slice_name "``$bus``" [pair $row wires] \
      [expr {[dict get $row stations_out] + [dict get $row stations_back]}] "$stages_out / $stages_back" $port \
      [pair $row repeaters] $master_text $column_text \
      [format %.0f [dict get $row longest]] [format %.0f [dict get $row length]]]
    lappend layer_body [list $slice_name "``$bus``" [layer_cell [dict get $row layers]]]
    lappend slack_body [list $slice_name "``$bus``" \
      [slack_cell $slice_name $bus setup slow] [slack_cell $slice_name $bus setup fast] \
      [slack_cell $slice_name $bus hold slow] [slack_cell $slice_name $bus hold fast]]
  }
}

set trunk_body {}
dict for {slice_name trunk} $trunks {
  lassign [dict get $trunk repeater_text] master_text column_text
  set timing {}
  foreach corner {slow fast} {
    if {[dict exists $arrivals $slice_name $corner]} {
      lassign [dict get $arrivals $slice_name $corner] pin mean insertion
      set lead [expr {$mean - $pin}]
      lappend timing [format "%.1f / %.1f / %.1f" $pin $mean $lead] \
        [expr {$insertion eq "" ? "not read" : [format "%+.1f" [expr {$lead - $insertion}]]}]
    } else {
      lappend timing "not run" "not run"
    }
  }
  lappend trunk_body [list $slice_name $master_text $column_text [format %.0f [dict get $trunk length]] \
    [layer_cell [dict get $trunk layers]] {*}$timing]
}

set track_body {}
dict for {slice_name layers} $tracks {
  lassign [dict get $layers M6] count blocked crossings length free
  lassign $crossings links others
  set m6 [list $count $blocked "$links + $others" [format "%.0f%%" [expr {100.0 * ($links + $others) / max(1, $count - $blocked)}]]]
  lassign [dict get $layers M7] count blocked crossings length free
  set m7 [list $count $blocked [format %.0f [um $length]] [format "%.2f%%" [expr {100.0 * $length / max(1.0, $free)}]]]
  lappend track_body [list $slice_name {*}$m6 {*}$m7 [format %.0f [um [dict get $layers lower]]]]
}

set channel_body {}
dict for {index row} $channel_rows {
  set width [expr {[dict get $row east] - [dict get $row west]}]
  set area [expr {double($width) * [$die dy]}]
  lappend channel_body [list "channel $index" [format "%.1f to %.1f" [um [dict get $row west]] [um [dict get $row east]]] \
    [dict get $row link] [dict get $row clock] [dict get $row other] \
    [format "%.0f%%" [expr {100.0 * [dict get $row area] / $area}]]]
}

set source $::env(DB)
set wires [expr {$has_wires ? "routed wires, lengths along the wires" : "no wires, lengths as Manhattan distances between pins"}]
set runs [expr {[llength $slack_runs] ? "flat timing runs [join $slack_runs {, }]" : "no flat timing"}]
set keepout_text [expr {[llength $keepout] ? [format \
  "The keep-out stands at (%.1f, %.1f) to (%.1f, %.1f) um. Of the link and clock trunk nets, %d pass it on the north and %d on the south within its width, and the nearest wire keeps %.3f um from it." \
  {*}[lmap value $keepout { um $value }] [dict size [dict get $passing north]] [dict size [dict get $passing south]] \
  [um $nearest]] : "No keep-out was found."}]
set tables [join [list \
  "Written by ``flow/bus_plan.tcl`` from ``$source`` of ``tsdf_top`` ($wires), $runs[expr {[info exists ::env(BENCH_RUN)] ? ", and the testbench runs of the sign-off run in ``$::env(BENCH_RUN)``" : ""}]." \
  "" \
  [list_table "Loop latency in cycles: top stages counted on the database plus the slice's own, with the testbench beside them (final netlist / RTL)" \
    "12 20 24 20 24" \
    [list Slice "Step credit loop (limit $credit_limit)" "One-slice run, steps per 1,000 cycles" \
      "Paging read, first row (limit $read_limit)" "``paging_read_cycles``, worst slice"] $latency_body] \
  "" \
  [list_table "Stations and repeaters per bus (out / back)" "8 6 8 6 7 12 8 12 17 7 7" \
    [list Slice Bus Wires Stations Stages "Port stages" "Repeaters on a wire" "Repeater cells" "Repeater columns, x (um)" \
      "Longest hop (um)" "Longest wire (um)"] \
    $bus_body] \
  "" \
  [list_table "Routed length per layer, all wires of the bus (um)" "12 10 78" [list Slice Bus Layers] $layer_body] \
  "" \
  [list_table "Worst stage slack from flat timing (ps), functional mode unless named" "14 10 19 19 19 19" \
    [list Slice Bus "Setup, slow" "Setup, fast" "Hold, slow" "Hold, fast"] $slack_body] \
  "" \
  [list_table "Clock trunk to each slice: cells on the path, and arrival at the slice's clock pin / mean of the top's registers / lead (ps), with the lead less the slice's own insertion delay" \
    "9 13 17 7 18 12 6 12 6" \
    [list Slice Cells "Columns, x (um)" "Path (um)" "Layers (um)" "Slow" "Lead error" "Fast" "Lead error"] $trunk_body] \
  "" \
  [list_table "Top tracks over each slice: M6 across the slice's height, M7 across its width" "10 9 9 10 8 9 9 10 8 10" \
    [list Slice "M6 tracks" "Blocked by via stacks" "Nets crossing the centre line, links and clock + others" "M6 use" \
      "M7 tracks" "Blocked by via stacks" "M7 wire (um)" "M7 use" "M1 to M5 wire at the pins (um)"] $track_body] \
  "" \
  [list_table "Channels: cells by kind and placement use, fillers and taps aside" "14 18 14 14 14 14" \
    [list Channel "x (um)" "Link repeaters" "Clock trunk cells" "Other cells" "Use"] $channel_body] \
  "" \
  "$keepout_text The top grid has $stacks via stacks from M7 to M8."] \n]

if {!$broken} {
  set channel [open $out_dir/bus_plan_tables.rst w]
  puts $channel $tables
  close $channel
}

# Tables into the document, between its marker lines, never from a broken
# database
if {[info exists ::env(DOC)] && !$broken} {
  source $::env(FLOW_DIR)/common.tcl
  if {[write_between_markers $::env(DOC) ".. bus plan tables begin" ".. bus plan tables end" $tables]} {
    puts "bus plan: tables written into $::env(DOC)"
  } else {
    fail "$::env(DOC) has no marker lines for the tables"
  }
}

if {[llength $failures]} {
  puts "BUS PLAN FAILED: [lindex $failures 0][expr {[llength $failures] > 1 ? " (and [expr {[llength $failures] - 1}] more above)" : ""}]"
  exit 1
}
puts "bus plan passed"

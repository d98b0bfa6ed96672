# Bus plan of the slice links of tsdf_top
read_db $::env(DB)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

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
if {[info exists ::env(BREAK)] && $::env(BREAK) eq "station"} {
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

# Wires
# Routed length by layer, or nothing on a database without wires
proc routed {net} {
  if {[dict exists $::routed_nets [$net getId]]} {
    return [dict get $::routed_nets [$net getId]]
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    dict set ::routed_nets [$net getId] {}
    return {}
  }
  set lengths {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set segment [$shape cget -shape]
      if {[$segment isSegment]} {
        dict incr lengths [[$segment getTechLayer] getName] [$segment getLength]
      }
    }
  }
  dict set ::routed_nets [$net getId] $lengths
  return $lengths
}
set routed_nets {}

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
  set wire [dict create stations 0 repeaters 0 length 0.0 longest 0.0 nets {}]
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
  set wire [dict create stations 0 repeaters 0 length 0.0 longest 0.0 nets {}]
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

# Trace every wire of every bus
set rows {}
set has_wires 0
set missing_wires 0
foreach slice $slices {
  set slice_name [$slice getName]
  foreach bus $buses {
    set unit [dict get $units $bus]
    set row [dict create wires_out 0 wires_back 0 stations_out {} stations_back {} repeaters_out 0 repeaters_back 0 \
      longest 0.0 length 0.0 layers {} traced 1]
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
    }
    dict set row layers $layers
    dict set rows $slice_name $bus $row
  }
}
if {$has_wires && $missing_wires} {
  fail "$missing_wires link nets have no routed wire on a routed database"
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

# Stage slack from flat timing
# Each flat run leaves the worst setup and hold slack through every slice's
# bus pins. The worst over all runs is kept, with the run it came from.
set slack {}
set slack_runs {}
if {[info exists ::env(SLACK_DIR)]} {
  set files [lsort [glob -nocomplain $::env(SLACK_DIR)/bus_slack_*.txt]]
  if {![llength $files]} {
    fail "no bus slack files in $::env(SLACK_DIR)"
  }
  foreach file $files {
    regexp {bus_slack_(.*)\.txt$} [file tail $file] -> run
    lappend slack_runs $run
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
        if {![dict exists $slack $slice_name $bus $check] || $value < [lindex [dict get $slack $slice_name $bus $check] 0]} {
          dict set slack $slice_name $bus $check [list $value $run]
        }
      }
    }
    close $channel
  }
  dict for {slice_name row} $rows {
    foreach bus $buses {
      foreach check {setup hold} {
        if {![dict exists $slack $slice_name $bus $check]} {
          fail "$slice_name $bus: no $check slack in any flat run"
        } elseif {[lindex [dict get $slack $slice_name $bus $check] 0] < 0} {
          fail "$slice_name $bus: $check slack [lindex [dict get $slack $slice_name $bus $check] 0] ps"
        }
      }
    }
  }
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

proc slack_cell {slice_name bus check} {
  if {![dict exists $::slack $slice_name $bus $check]} {
    return "not run"
  }
  lassign [dict get $::slack $slice_name $bus $check] value run
  return [format "%.1f (%s)" $value [string map {_ " "} $run]]
}

proc layer_cell {layers} {
  if {![llength $layers]} {
    return "no wires"
  }
  set total [tcl::mathop::+ {*}[dict values $layers]]
  set shares [lsort -integer -decreasing -stride 2 -index 1 $layers]
  set cells {}
  foreach {layer length} [lrange $shares 0 5] {
    set percent [expr {round(100.0 * $length / $total)}]
    if {$percent >= 5} {
      lappend cells "$layer $percent%"
    }
  }
  return [join $cells ", "]
}

set bus_body {}
dict for {slice_name buses_of_slice} $rows {
  dict for {bus row} $buses_of_slice {
    if {![dict get $row traced]} {
      lappend bus_body [list $slice_name "``$bus``" "not traced" "" "" "" "" "" "" "" "" ""]
      continue
    }
    set stages_out [expr {1 + [dict get $row stations_out]}]
    set stages_back [expr {[dict get $row stations_back] + 1}]
    set port [expr {[dict exists $port_stages $slice_name $bus] ? [dict get $port_stages $slice_name $bus] : "no port"}]
    lappend bus_body [list $slice_name "``$bus``" [pair $row wires] "$stages_out / $stages_back" $port \
      [expr {[dict get $row stations_out] + [dict get $row stations_back]}] [pair $row repeaters] \
      [format %.0f [dict get $row longest]] [format %.0f [dict get $row length]] [layer_cell [dict get $row layers]] \
      [slack_cell $slice_name $bus setup] [slack_cell $slice_name $bus hold]]
  }
}

set latency_body {}
dict for {slice_name counts} $latency {
  lassign $counts credit credit_total request response read_total
  lappend latency_body [list $slice_name \
    [expr {$credit eq "" ? "not traced" : "$credit + $slice_credit_cycles = **$credit_total**"}] \
    [expr {$read_total eq "" ? "not traced" : "$request + $slice_read_cycles + $response = **$read_total**"}]]
}

set source $::env(DB)
set wires [expr {$has_wires ? "routed wires, lengths along the wires" : "no wires, lengths as Manhattan distances between pins"}]
set runs [expr {[llength $slack_runs] ? "flat timing runs [join [lmap run $slack_runs { string map {_ " "} $run }] {, }]" : "no flat timing"}]
set tables [join [list \
  "Written by ``flow/bus_plan.tcl`` from ``$source`` of ``tsdf_top`` ($wires) and $runs." \
  "" \
  [list_table "Loop latency in cycles: top stages counted on the database plus the slice's own" "14 43 43" \
    [list Slice "Step credit loop (limit $credit_limit)" "Paging read, first row (limit $read_limit)"] $latency_body] \
  "" \
  [list_table "Buses per slice (out / back)" "9 7 8 7 12 7 8 7 7 10 9 9" \
    [list Slice Bus Wires Stages "Port stages" Stations Repeaters "Longest hop (um)" "Longest wire (um)" Layers \
      "Setup slack (ps)" "Hold slack (ps)"] \
    $bus_body]] \n]

if {[info exists ::env(OUT_DIR)] && ![info exists ::env(BREAK)]} {
  file mkdir $::env(OUT_DIR)
  set channel [open $::env(OUT_DIR)/bus_plan_tables.rst w]
  puts $channel $tables
  close $channel
}

# Tables into the document, between its marker lines, never from a broken
# database
if {[info exists ::env(DOC)] && ![info exists ::env(BREAK)]} {
  set begin ".. bus plan tables begin"
  set end ".. bus plan tables end"
  set channel [open $::env(DOC)]
  set text [read $channel]
  close $channel
  set first [string first $begin $text]
  set last [string first $end $text]
  if {$first < 0 || $last < $first} {
    fail "$::env(DOC) has no marker lines for the tables"
  } else {
    set text "[string range $text 0 [expr {$first + [string length $begin]}]]\n$tables\n\n[string range $text $last end]"
    set channel [open $::env(DOC) w]
    puts -nonewline $channel $text
    close $channel
    puts "bus plan: tables written into $::env(DOC)"
  }
}

if {[llength $failures]} {
  puts "BUS PLAN FAILED: [lindex $failures 0][expr {[llength $failures] > 1 ? " (and [expr {[llength $failures] - 1}] more above)" : ""}]"
  exit 1
}
puts "bus plan passed"

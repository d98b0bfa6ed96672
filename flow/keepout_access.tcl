# Routing tracks over the monitor keep-out and from it to the south and west edges
set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "keep-out access: $message"
}
proc stop {} {
  puts "KEEPOUT ACCESS FAILED: [lindex $::failures 0][expr {[llength $::failures] > 1 ? " (and [expr {[llength $::failures] - 1}] more above)" : ""}]"
  exit 1
}

# Database
foreach name {DB TOP_KEEPOUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
    stop
  }
}
if {![file readable $::env(DB)] || [catch {read_db $::env(DB)} message]} {
  fail "cannot read $::env(DB)"
  stop
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { return [format %.3f [expr {double($value) / $::dbu}]] }
set fault [expr {[info exists ::env(BREAK)] ? $::env(BREAK) : ""}]
if {$fault ni {"" move}} {
  fail "BREAK=$fault is not move"
  stop
}

# Keep-out
# The placement blockage of the keep-out's size, and a routing blockage of
# the same box on each of M1 to M7.
source $::env(FLOW_DIR)/common.tcl
set found [keepout_boxes $block $::env(TOP_KEEPOUT)]
if {[llength $found] != 1} {
  fail "found [llength $found] placement blockages of $::env(TOP_KEEPOUT) um square, not one keep-out"
  stop
}
set keepout [lindex $found 0]
set corridor [corridor_box $block $keepout]
set own_obstructions {}
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$bounds eq $keepout} {
    lappend own_obstructions $obstruction
    set blocked([[$box getTechLayer] getName]) 1
  } elseif {$bounds eq $corridor} {
    lappend own_obstructions $obstruction
    lappend reserved [[$box getTechLayer] getName]
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {![info exists blocked($layer)]} {
    fail "the keep-out has no routing blockage on $layer"
  }
}
if {[llength $failures]} {
  stop
}
puts "keep-out access: keep-out [join [lmap value $keepout {um $value}]] um on $::env(DB)"
puts "keep-out access: the south corridor is reserved by routing blockages on [expr {[llength $reserved] ? [join [lsort $reserved] {, }] : "no layer"}]"

# BREAK=move shifts the box that is measured 100 um north, onto the routed
# hub, while the keep-out's own blockages stay where they are.
if {$fault eq "move"} {
  lassign $keepout x1 y1 x2 y2
  set keepout [list $x1 [expr {$y1 + 100 * $dbu}] $x2 [expr {$y2 + 100 * $dbu}]]
  puts "keep-out access: BREAK moved the measured keep-out to [join [lmap value $keepout {um $value}]] um"
}

# Regions
# The corridors have the keep-out's width and run straight from its edge to
# the die's edge, to the south on vertical tracks and to the west on
# horizontal ones.
lassign $keepout kx1 ky1 kx2 ky2
set die [$block getDieArea]
set regions [dict create \
  keepout [list $kx1 $ky1 $kx2 $ky2] \
  south $corridor \
  west [list [$die xMin] $ky1 $kx1 $ky2]]
set reach [list [$die xMin] [$die yMin] $kx2 $ky2]

# Track grids
# Only tracks whose minimum-width wire lies wholly inside a region count.
set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
foreach name $layers {
  set layer [$tech findLayer $name]
  set grid [expr {$layer eq "NULL" ? "NULL" : [$block findTrackGrid $layer]}]
  if {$grid eq "NULL"} {
    fail "the database has no track grid on $name"
    continue
  }
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set direction($name) [expr {$vertical ? "vertical" : "horizontal"}]
  set half($name) [expr {[$layer getWidth] / 2}]
  set tracks($name) [lsort -integer -unique [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]]
  set counted($name) [list keepout [expr {$vertical ? "south" : "west"}]]
  foreach region $counted($name) {
    lassign [dict get $regions $region] x1 y1 x2 y2
    lassign [expr {$vertical ? [list $x1 $x2] : [list $y1 $y2]}] low high
    set first [expr {[lsearch -sorted -integer -bisect $tracks($name) [expr {$low + $half($name) - 1}]] + 1}]
    set last [lsearch -sorted -integer -bisect $tracks($name) [expr {$high - $half($name)}]]
    set range($region,$name) [list $first $last]
  }
}
if {[llength $failures]} {
  stop
}

# A shape takes every counted track whose minimum-width wire it overlaps,
# over the length that it covers.
proc take {name x1 y1 x2 y2} {
  if {![info exists ::tracks($name)]} return
  lassign $::reach rx1 ry1 rx2 ry2
  if {$x2 <= $rx1 || $x1 >= $rx2 || $y2 <= $ry1 || $y1 >= $ry2} return
  set vertical [expr {$::direction($name) eq "vertical"}]
  foreach region $::counted($name) {
    lassign [dict get $::regions $region] gx1 gy1 gx2 gy2
    if {$x2 <= $gx1 || $x1 >= $gx2 || $y2 <= $gy1 || $y1 >= $gy2} continue
    if {$vertical} {
      lassign [list $x1 $x2 [expr {max($y1, $gy1)}] [expr {min($y2, $gy2)}]] across_low across_high along_low along_high
    } else {
      lassign [list $y1 $y2 [expr {max($x1, $gx1)}] [expr {min($x2, $gx2)}]] across_low across_high along_low along_high
    }
    lassign $::range($region,$name) first last
    set from [expr {max($first, [lsearch -sorted -integer -bisect $::tracks($name) [expr {$across_low - $::half($name)}]] + 1)}]
    set to [expr {min($last, [lsearch -sorted -integer -bisect $::tracks($name) [expr {$across_high + $::half($name) - 1}]])}]
    for {set index $from} {$index <= $to} {incr index} {
      lappend ::taken($region,$name,$index) [list $along_low $along_high]
    }
    if {$from <= $to && $::net ne ""} {
      dict set ::nets($region,$name) $::net 1
    }
  }
}

# Signal wires
set net ""
set wired 0
foreach signal_net [$block getNets] {
  set wire [$signal_net getWire]
  if {$wire eq "NULL"} continue
  incr wired
  set net [$signal_net getName]
  if {[catch {wire_shapes $wire} net_shapes]} {
    fail $net_shapes
    stop
  }
  foreach shape $net_shapes {
    foreach part [shape_boxes $tech $shape] {
      take {*}$part
    }
  }
}
set net ""
if {$wired == 0} {
  fail "no net of $::env(DB) has a wire, so the database is not routed"
  stop
}

# Supply straps, rails and their vias
# The M8 and M9 straps that cross the keep-out are listed as well.
set straps {}
foreach special_net [$block getNets] {
  foreach swire [$special_net getSWires] {
    foreach box [$swire getWires] {
      foreach part [swire_boxes $box] {
        take {*}$part
      }
      if {[$box isVia]} continue
      set name [[$box getTechLayer] getName]
      if {$name in {M8 M9} && [$box xMax] > $kx1 && [$box xMin] < $kx2 && [$box yMax] > $ky1 && [$box yMin] < $ky2} {
        set across [expr {$name eq "M8" ? [list [$box yMin] [$box yMax]] : [list [$box xMin] [$box xMax]]}]
        dict set straps $name $across [$special_net getName]
      }
    }
  }
}

# Routing blockages other than those of the keep-out and the corridor
foreach obstruction [$block getObstructions] {
  if {$obstruction in $own_obstructions} continue
  set box [$obstruction getBBox]
  take [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Ports, and the signal pins of each edge
set edges {}
foreach bterm [$block getBTerms] {
  set signal [expr {[$bterm getSigType] ni {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      take [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      if {!$signal} continue
      foreach edge {west east south north} touches [list [expr {[$box xMin] <= [$die xMin]}] [expr {[$box xMax] >= [$die xMax]}] \
        [expr {[$box yMin] <= [$die yMin]}] [expr {[$box yMax] >= [$die yMax]}]] {
        if {!$touches} continue
        set along [expr {$edge in {west east} ? [list [$box yMin] [$box yMax]] : [list [$box xMin] [$box xMax]]}]
        if {[dict exists $edges $edge]} {
          lassign [dict get $edges $edge] count low high
          dict set edges $edge [list [incr count] [expr {min($low, [lindex $along 0])}] [expr {max($high, [lindex $along 1])}]]
        } else {
          dict set edges $edge [list 1 {*}$along]
        }
      }
    }
  }
}
set pin_text {}
foreach edge {west north east south} {
  if {[dict exists $edges $edge]} {
    lassign [dict get $edges $edge] count low high
    lappend pin_text [format "%d on the %s edge (%s = %s to %s um)" $count $edge [expr {$edge in {west east} ? "y" : "x"}] [um $low] [um $high]]
  } else {
    lappend pin_text "none on the $edge edge"
  }
}
puts "keep-out access: signal pins [join $pin_text {, }]"

# Cell and macro pins and obstructions, placed by each instance's
# orientation and bounding box
proc orient {orientation x y} {
  switch $orientation {
    R0 { return [list $x $y] }
    R90 { return [list [expr {-$y}] $x] }
    R180 { return [list [expr {-$x}] [expr {-$y}]] }
    R270 { return [list $y [expr {-$x}]] }
    MY { return [list [expr {-$x}] $y] }
    MX { return [list $x [expr {-$y}]] }
    MXR90 { return [list $y $x] }
    MYR90 { return [list [expr {-$y}] [expr {-$x}]] }
  }
  error "unknown orientation $orientation"
}
proc oriented {orientation x1 y1 x2 y2} {
  lassign [orient $orientation $x1 $y1] ax ay
  lassign [orient $orientation $x2 $y2] bx by
  return [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
}
lassign $reach rx1 ry1 rx2 ry2
foreach inst [$block getInsts] {
  set bbox [$inst getBBox]
  if {[$bbox xMax] <= $rx1 || [$bbox xMin] >= $rx2 || [$bbox yMax] <= $ry1 || [$bbox yMin] >= $ry2} continue
  set master [$inst getMaster]
  set key "[$master getName] [$inst getOrient]"
  if {![info exists shapes($key)]} {
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    lassign [oriented [$inst getOrient] 0 0 [$master getWidth] [$master getHeight]] ox oy
    set shapes($key) {}
    foreach box $boxes {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || ![info exists tracks([$layer getName])]} continue
      lassign [oriented [$inst getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      lappend shapes($key) [list [$layer getName] [expr {$x1 - $ox}] [expr {$y1 - $oy}] [expr {$x2 - $ox}] [expr {$y2 - $oy}]]
    }
  }
  set dx [$bbox xMin]
  set dy [$bbox yMin]
  foreach shape $shapes($key) {
    lassign $shape name x1 y1 x2 y2
    take $name [expr {$x1 + $dx}] [expr {$y1 + $dy}] [expr {$x2 + $dx}] [expr {$y2 + $dy}]
  }
}

# Free tracks and the share of track length in use
proc covered {intervals} {
  set length 0
  set end ""
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval low high
    if {$end eq "" || $low > $end} {
      incr length [expr {$high - $low}]
      set end $high
    } elseif {$high > $end} {
      incr length [expr {$high - $end}]
      set end $high
    }
  }
  return $length
}
foreach name $layers {
  foreach region $counted($name) {
    lassign $range($region,$name) first last
    lassign [dict get $regions $region] x1 y1 x2 y2
    set span [expr {$direction($name) eq "vertical" ? $y2 - $y1 : $x2 - $x1}]
    set total [expr {max(0, $last - $first + 1)}]
    set free 0
    set used 0
    for {set index $first} {$index <= $last} {incr index} {
      if {[info exists taken($region,$name,$index)]} {
        incr used [covered $taken($region,$name,$index)]
      } else {
        incr free
      }
    }
    set crossing [expr {[info exists nets($region,$name)] ? [dict size $nets($region,$name)] : 0}]
    set result($region,$name) [list $free $total [expr {$total ? 100.0 * $used / ($total * $span) : 0.0}] $crossing]
    puts [format "keep-out access: %-7s %s %-10s %5d of %5d tracks free, %5.1f%% of track length used, %d signal nets" \
      $region $name $direction($name) $free $total [lindex $result($region,$name) 2] $crossing]
  }
}

# M1 to M7 must be empty over the keep-out
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  lassign $result(keepout,$name) free total
  if {$free != $total} {
    fail "[expr {$total - $free}] of $total $name tracks over the keep-out carry shapes of the block"
  }
}

# The monitor's corridor
# With CORRIDOR set, its layers must carry no signal wire of the block in
# the south corridor, and CORRIDOR_RESERVED names the layers whose routing
# blockage must cover it.
if {[info exists ::env(CORRIDOR)] && $::env(CORRIDOR) ne ""} {
  foreach name $::env(CORRIDOR) {
    set crossing [expr {[info exists nets(south,$name)] ? [dict keys $nets(south,$name)] : {}}]
    if {[llength $crossing]} {
      fail "[llength $crossing] signal nets of the block run on $name in the south corridor: [join [lrange [lsort $crossing] 0 9] {, }]"
    }
  }
  foreach name [expr {[info exists ::env(CORRIDOR_RESERVED)] ? $::env(CORRIDOR_RESERVED) : {}}] {
    if {$name ni $reserved} {
      fail "no routing blockage reserves $name over the south corridor"
    }
  }
  if {![llength $failures]} {
    puts "keep-out access: no signal wire of the block on $::env(CORRIDOR) in the south corridor"
  }
}

# Table
proc cell {region name} {
  if {![info exists ::result($region,$name)]} {
    return [list "" ""]
  }
  lassign $::result($region,$name) free total used crossing
  set nets [expr {$region eq "keepout" ? "" : [format ", %d signal net%s" $crossing [expr {$crossing == 1 ? "" : "s"}]]}]
  return [list [format "%d of %d%s" $free $total $nets] [format "%.1f%%" $used]]
}
set crossings {}
foreach name {M8 M9} {
  set spans [lmap across [lsort -integer -index 0 [dict keys [dict get [dict merge {M8 {} M9 {}} $straps] $name]]] {
    format "%s to %s (%s)" [um [lindex $across 0]] [um [lindex $across 1]] [dict get $straps $name $across]
  }]
  if {[llength $spans]} {
    lappend crossings "$name straps cross it at [expr {$name eq "M8" ? "y" : "x"}] = [join $spans {, }] um"
  } else {
    lappend crossings "no $name strap crosses it"
  }
}
set crossings [join $crossings {, and }]
set crossings "[string toupper [string index $crossings 0]][string range $crossings 1 end]"
set lines [list \
  "Written by ``flow/keepout_access.tcl`` from ``$::env(DB)``. A track counts when a minimum-width wire on it lies wholly inside the region, and it is free when no wire, via, supply shape, routing blockage, port or cell or macro shape of the block overlaps that wire along the region. The signal nets of a corridor are those with a wire or via on the layer in it. Keep-out [join [lmap value $keepout {um $value}]] um, south corridor [join [lmap value [dict get $regions south] {um $value}]] um, west corridor [join [lmap value [dict get $regions west] {um $value}]] um. $crossings.[expr {[llength $reserved] ? " A routing blockage of the block reserves the south corridor on [join [lsort $reserved] {, }], and its tracks count as free." : ""}] Signal pins: [join $pin_text {, }]." \
  "" \
  ".. list-table:: Free tracks of the block's layers over the keep-out and along the corridors to the die's edges" \
  "   :header-rows: 1" \
  "   :widths: 8 11 14 19 10 19 10" \
  "" \
  "   * - Layer" \
  "     - Direction" \
  "     - Over the keep-out, free tracks" \
  "     - South corridor, free tracks and signal nets" \
  "     - South, length used" \
  "     - West corridor, free tracks and signal nets" \
  "     - West, length used"]
foreach name $layers {
  lassign [cell keepout $name] keepout_free
  lassign [cell south $name] south_free south_used
  lassign [cell west $name] west_free west_used
  foreach value [list $name $direction($name) $keepout_free $south_free $south_used $west_free $west_used] first {1 0 0 0 0 0 0} {
    lappend lines "   [expr {$first ? "* -" : "  -"}] [expr {$value eq "" ? "n/a" : $value}]"
  }
}
set table [join $lines \n]
puts $table

if {[llength $failures]} {
  stop
}

if {[info exists ::env(OUT)]} {
  file mkdir [file dirname $::env(OUT)]
  set channel [open $::env(OUT) w]
  puts $channel $table
  close $channel
  puts "keep-out access: table written to $::env(OUT)"
}

# Table into the document, between its marker lines
if {[info exists ::env(DOC)]} {
  if {![write_between_markers $::env(DOC) ".. keep-out access table begin" ".. keep-out access table end" $table]} {
    fail "$::env(DOC) has no marker lines for the table"
    stop
  }
  puts "keep-out access: table written into $::env(DOC)"
}
puts "keep-out access passed"

# Routed database of either level held to its layers, keep-out and floorplan
set failures {}
proc fail {message} {
  lappend ::failures $message
}
proc note {message} {
  puts "routed: $message"
}
proc finish {} {
  if {[llength $::failures]} {
    foreach message $::failures {
      puts "ROUTED CHECK FAILED: $message"
    }
    error "[llength $::failures] routed checks failed on $::env(DB)"
  }
  puts "routed checks passed on $::env(DB)"
}

# Inputs
foreach name {LEVEL DB FLOORPLAN_DB LIMITS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  } elseif {$name ne "LEVEL" && ![file readable $::env($name)]} {
    fail "cannot read $::env($name)"
  }
}
if {[llength $failures]} {
  finish
}
set level $::env(LEVEL)
set placed [expr {[info exists ::env(PLACED)] && $::env(PLACED) eq "1"}]
set fault [expr {[info exists ::env(BREAK)] ? $::env(BREAK) : ""}]
set faults [dict get {tsdf_slice {layer orient util} tsdf_top {layer orient keepout-cell keepout-wire}} $level]
if {$fault ne "" && $fault ni $faults} {
  fail "BREAK=$fault is not one of $faults at $level"
  finish
}

# Layer limits of the level, from its locked limits
set file [open $::env(LIMITS)]
set limits [read $file]
close $file
foreach key {top_layer top_supply_layer} {
  if {![regexp -line "^\\s*$key\\s*=\\s*\"(M\[0-9\])\"" $limits -> layer]} {
    fail "$::env(LIMITS) gives no $key"
    finish
  }
  set $key $layer
}

# Databases
if {[catch {read_db $::env(DB)} message]} {
  fail "cannot read $::env(DB): $message"
  finish
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
set floorplan_db [odb::dbDatabase_create]
if {[catch {odb::read_db $floorplan_db $::env(FLOORPLAN_DB)} message]} {
  fail "cannot read $::env(FLOORPLAN_DB): $message"
  finish
}
set floorplan [[$floorplan_db getChip] getBlock]
set signal_level [[$tech findLayer $top_layer] getRoutingLevel]
set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
note "$level: signals up to $top_layer, supplies up to $top_supply_layer"

# Keep-out
# The top's 25 um square placement blockage. Every shape on M1 to M7 and
# every instance must stay out of its inside, and may touch its edge.
set keepout {}
if {$level eq "tsdf_top"} {
  set size 25.0
  set found {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {abs([um [$box getDX]] - $size) < 0.01 && abs([um [$box getDY]] - $size) < 0.01} {
      lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $found] != 1} {
    fail "found [llength $found] placement blockages of $size um square, not one keep-out"
  } else {
    set keepout [lindex $found 0]
    note [format "keep-out %.3f %.3f to %.3f %.3f um" {*}[lmap value $keepout {um $value}]]
  }
}
proc in_keepout {x1 y1 x2 y2} {
  if {$::keepout eq ""} {
    return 0
  }
  lassign $::keepout kx1 ky1 kx2 ky2
  return [expr {$x2 > $kx1 && $x1 < $kx2 && $y2 > $ky1 && $y1 < $ky2}]
}

# Bad input on request, in memory only
# BREAK=layer adds a signal wire one layer above the limit, orient turns
# one macro, util raises the floorplan's utilization by 8 points,
# keepout-cell moves a standard cell into the keep-out and keepout-wire
# runs an M3 wire across it.
proc add_wire {layer x1 y1 x2 y2} {
  foreach net [$::block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 1} break
  }
  set wire [$net getWire]
  set encoder [odb::dbWireEncoder]
  if {$wire eq "NULL"} {
    $encoder begin [odb::dbWire_create $net]
  } else {
    $encoder append $wire
  }
  $encoder newPath [$::tech findLayer $layer] ROUTED
  $encoder addPoint $x1 $y1
  $encoder addPoint $x2 $y2
  $encoder end
  note "BREAK added an $layer wire to net [$net getName] from [um $x1] [um $y1] to [um $x2] [um $y2]"
}
set die [$block getDieArea]
switch $fault {
  layer {
    set layer [[$tech findRoutingLayer [expr {$signal_level + 1}]] getName]
    set x [expr {([$die xMin] + [$die xMax]) / 2}]
    set y [expr {([$die yMin] + [$die yMax]) / 2}]
    add_wire $layer $x $y [expr {$x + $dbu}] $y
  }
  orient {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} break
    }
    set turned [expr {[$inst getOrient] eq "R0" ? "MY" : "R0"}]
    note "BREAK turned [$inst getName] from [$inst getOrient] to $turned in its own footprint"
    set before [$inst getBBox]
    set x [$before xMin]
    set y [$before yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient $turned
    set after [$inst getBBox]
    lassign [$inst getLocation] origin_x origin_y
    $inst setLocation [expr {$origin_x + $x - [$after xMin]}] [expr {$origin_y + $y - [$after yMin]}]
  }
  util {
    set property [odb::dbDoubleProperty_find $floorplan starting_utilization]
    if {$property ne "NULL"} {
      $property setValue [expr {[$property getValue] + 0.08}]
      note [format "BREAK raised the floorplan's starting utilization to %.2f%%" [expr {100 * [$property getValue]}]]
    }
  }
  keepout-cell {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "CORE"} break
    }
    lassign $keepout kx1 ky1 kx2 ky2
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {($kx1 + $kx2) / 2}] [expr {($ky1 + $ky2) / 2}]
    note "BREAK moved [$inst getName] into the keep-out"
  }
  keepout-wire {
    lassign $keepout kx1 ky1 kx2 ky2
    set y [expr {($ky1 + $ky2) / 2}]
    add_wire M3 [expr {$kx1 - $dbu}] $y [expr {$kx2 + $dbu}] $y
  }
}

# Signal wires
# Every path, via and patch of a signal net is held to the layer limit, a
# via by its upper layer.
set decoder [odb::dbWireDecoder]
set end_code $odb::dbWireDecoder_END_DECODE
set path_codes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]
set routed 0
set signal_nets 0
set paths [dict create]
set vias [dict create]
set high_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  incr signal_nets
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  set high ""
  $decoder begin $wire
  while {[set code [$decoder next]] != $end_code} {
    if {$code == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
      dict incr vias [$layer getName]
    } elseif {$code == $odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
      dict incr vias [$layer getName]
    } else {
      set layer [$decoder getLayer]
      if {$code in $path_codes} {
        dict incr paths [$layer getName]
      }
    }
    if {[$layer getRoutingLevel] > $signal_level} {
      set high [$layer getName]
    }
  }
  if {$high ne ""} {
    lappend high_nets "[$net getName] ($high)"
  }
}
proc by_layer {counts} {
  set text [join [lmap {layer count} [lsort -stride 2 $counts] {string cat $layer " " $count}] ", "]
  return [expr {$text eq "" ? "none" : $text}]
}
note "$routed of $signal_nets signal nets have wires"
note "signal paths by layer: [by_layer $paths]"
note "signal vias by upper layer: [by_layer $vias]"
if {[llength $high_nets]} {
  fail "[llength $high_nets] signal nets have shapes above $top_layer: [join [lrange $high_nets 0 9] {, }]"
}
if {$routed == 0 && !$placed} {
  fail "no signal net has a wire, so the database is not routed"
} elseif {$placed} {
  note "taken as a placed database (PLACED=1): wires are judged only where they exist"
}

# Supply shapes
set high_supply {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set top [$via getTopLayer]
        set bottom [$via getBottomLayer]
      } else {
        set top [$box getTechLayer]
        set bottom $top
      }
      set limit [expr {[$net getSigType] in {POWER GROUND} ? $supply_level : $signal_level}]
      if {[$top getRoutingLevel] > $limit} {
        dict set high_supply [$net getName] [$top getName]
      }
      if {[$bottom getRoutingLevel] <= 7 && [in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        fail "special wire of [$net getName] on [$bottom getName] at [um [$box xMin]] [um [$box yMin]] lies in the keep-out"
      }
    }
  }
}
dict for {name layer} $high_supply {
  fail "special wires of $name reach $layer, above the limit"
}

# Pins
foreach bterm [$block getBTerms] {
  set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_level : $signal_level}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $limit} {
        fail "port [$bterm getName] has a pin on [$layer getName]"
      }
      if {[$layer getRoutingLevel] <= 7 && [in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        fail "port [$bterm getName] has a pin in the keep-out"
      }
    }
  }
}

# Keep-out contents
# Every wire segment, via and patch, by the boxes it covers on each layer
if {$keepout ne ""} {
  source $::env(FLOW_DIR)/common.tcl
  set wired {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [wire_shapes $wire] {
      foreach part [shape_boxes $tech $shape] {
        lassign $part name x1 y1 x2 y2
        set layer [$tech findLayer $name]
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= 7 && [in_keepout $x1 $y1 $x2 $y2]} {
          dict set wired [$net getName] $name
        }
      }
    }
  }
  dict for {name layer} $wired {
    fail "net $name has a $layer shape in the keep-out"
  }
  set cells 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      fail "instance [$inst getName] ([[$inst getMaster] getName]) lies in the keep-out"
      incr cells
    }
  }
  note "keep-out holds [dict size $wired] nets' shapes and $cells instances"
}

# Macros as floorplanned
set macros 0
foreach planned [$floorplan getInsts] {
  if {![[$planned getMaster] isBlock]} continue
  incr macros
  set inst [$block findInst [$planned getName]]
  if {$inst eq "NULL"} {
    fail "macro [$planned getName] of the floorplan is missing"
    continue
  }
  if {[$inst getOrient] ne [$planned getOrient] || [$inst getLocation] ne [$planned getLocation]} {
    fail "macro [$inst getName] is [$inst getOrient] at [lmap value [$inst getLocation] {um $value}] um, the floorplan has [$planned getOrient] at [lmap value [$planned getLocation] {um $value}] um"
  }
}
set placed_macros [llength [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? 1 : [continue]}}]]
if {$placed_macros != $macros} {
  fail "the database holds $placed_macros macros, the floorplan $macros"
}
set orientations [lmap inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$floorplan getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]] {string cat [$inst getName] " " [$inst getOrient]}]
note "$macros macros against the floorplan: [join $orientations {, }]"

# Starting utilization
# The slice's floorplan records the utilization it was sized for. It is
# read back and recomputed from the floorplan's cells (taps aside) and core.
if {$level eq "tsdf_slice"} {
  set target 0.52
  set property [odb::dbDoubleProperty_find $floorplan starting_utilization]
  set area 0.0
  foreach inst [$floorplan getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core [$floorplan getCoreArea]
  set recomputed [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
  if {$property eq "NULL"} {
    fail "the floorplan database records no starting utilization"
  } else {
    set recorded [$property getValue]
    note [format "starting utilization %.2f%% recorded, %.2f%% recomputed, target %.0f%%" [expr {100 * $recorded}] [expr {100 * $recomputed}] [expr {100 * $target}]]
    if {abs($recorded - $target) > 0.01} {
      fail [format "starting utilization %.2f%% is not the specification's %.0f%%" [expr {100 * $recorded}] [expr {100 * $target}]]
    }
    if {abs($recorded - $recomputed) > 0.001} {
      fail [format "recorded starting utilization %.2f%% differs from the floorplan's cells, %.2f%%" [expr {100 * $recorded}] [expr {100 * $recomputed}]]
    }
  }
}
finish

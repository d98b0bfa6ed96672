# Floorplan targets held against a placed database of either level
read_db $::env(DB)

set level $::env(LEVEL)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
set die [$block getDieArea]
set tolerance 0.01

set failures {}
proc fail {message} {
  lappend ::failures $message
}
proc note {message} {
  puts "floorplan: $message"
}

# Bad input on request
# BREAK=pin moves one west pin to the north edge, in memory only.
if {[info exists ::env(BREAK)] && $::env(BREAK) eq "pin"} {
  set name [expr {$level eq "tsdf_slice" ? "step_valid" : "pt_valid"}]
  set bpin [lindex [[$block findBTerm $name] getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  odb::dbBox_destroy $box
  set x [expr {([$die xMin] + [$die xMax]) / 2}]
  odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - 72}] [expr {$x + 24}] [$die yMax]
  note "BREAK=pin moved $name to the north edge"
}

# Pins by edge
proc pin_box {bterm} {
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    fail "port [$bterm getName] has [llength $bpins] pins"
    return ""
  }
  return [lindex [[lindex $bpins 0] getBoxes] 0]
}
proc on_edge {box edge} {
  switch $edge {
    west { return [expr {[$box xMin] == [$::die xMin]}] }
    north { return [expr {[$box yMax] == [$::die yMax]}] }
  }
}

# Layers
proc max_signal_layer {} {
  set layer [$::tech findRoutingLayer [$::block getMaxRoutingLayer]]
  return [expr {$layer eq "NULL" ? "unset" : [$layer getName]}]
}
proc supply_boxes {} {
  set boxes {}
  foreach net [$::block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          lappend boxes $box
        }
      }
    }
  }
  return $boxes
}

if {$level eq "tsdf_slice"} {

  # Utilization
  set property [odb::dbDoubleProperty_find $block starting_utilization]
  if {$property eq "NULL"} {
    fail "the database records no starting utilization"
  } else {
    set start [$property getValue]
    note [format "starting utilization %.1f%%, target %.0f%%" [expr {100 * $start}] [expr {100 * $::env(SLICE_UTILIZATION)}]]
    if {$start > $::env(SLICE_UTILIZATION) + $tolerance || $start < $::env(SLICE_UTILIZATION) - $tolerance} {
      fail [format "starting utilization %.1f%% is not the target %.0f%%" [expr {100 * $start}] [expr {100 * $::env(SLICE_UTILIZATION)}]]
    }
  }

  # Macro orientation
  # Each row, west to east: MY and R0 facing across a channel, twice.
  set banks {}
  set hash ""
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
      fakeram_256x128 { lappend banks $inst }
      fakeram7_128x64 { set hash $inst }
    }
  }
  if {[llength $banks] != 8 || $hash eq ""} {
    fail "found [llength $banks] banks and [expr {$hash ne ""}] hash macro"
  } else {
    set rows [dict create]
    foreach inst $banks {
      dict lappend rows [[$inst getBBox] yMin] $inst
    }
    if {[dict size $rows] != 2} {
      fail "banks stand in [dict size $rows] rows, not two"
    }
    foreach {y row} $rows {
      set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
      set orientations [lmap inst $row {$inst getOrient}]
      if {$orientations ne {MY R0 MY R0}} {
        fail "bank row at [um $y] um runs $orientations, not MY R0 MY R0"
        continue
      }
      foreach {west east} $row {
        set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
        if {abs($gap - $::env(SLICE_CHANNEL)) > 0.5} {
          fail [format "channel between %s and %s is %.3f um, the setting is %s" [$west getName] [$east getName] $gap $::env(SLICE_CHANNEL)]
        }
      }
    }
    set south_top [tcl::mathfunc::min {*}[lmap inst $banks {[$inst getBBox] yMax}]]
    set north_bottom [tcl::mathfunc::max {*}[lmap inst $banks {[$inst getBBox] yMin}]]
    set box [$hash getBBox]
    if {[$hash getOrient] ne "R0" || [$box yMin] < $south_top || [$box yMax] > $north_bottom} {
      fail "hash macro is [$hash getOrient] at [um [$box xMin]] [um [$box yMin]], not R0 in the middle band"
    }
    note [format "banks MY R0 MY R0 in both rows, middle band %.2f to %.2f um" [um $south_top] [um $north_bottom]]
  }

  # Link pins
  # West edge, M4, inside the middle band.
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [pin_box $bterm]
    if {$box eq ""} continue
    incr count
    if {![on_edge $box west] || [[$box getTechLayer] getName] ne "M4"} {
      fail "port [$bterm getName] is on [[$box getTechLayer] getName] at [um [$box xMin]] [um [$box yMin]], not on M4 on the west edge"
    } elseif {[info exists south_top] && ([$box yMin] < $south_top || [$box yMax] > $north_bottom)} {
      fail "port [$bterm getName] at [um [$box yMin]] um lies outside the middle band"
    }
  }
  note "$count link pins checked"

  # Layers
  set max_layer [max_signal_layer]
  if {[$block getMaxRoutingLayer] > 5 || [$block getMaxRoutingLayer] < 1} {
    fail "signal routing is set to $max_layer, not M5 or below"
  }
  foreach box [supply_boxes] {
    if {[[$box getTechLayer] getRoutingLevel] > 5} {
      fail "supply shape on [[$box getTechLayer] getName], above M5"
      break
    }
  }
  foreach name {VDD VSS} {
    set layers [lsort -unique [lmap bpin [[$block findBTerm $name] getBPins] {[[lindex [$bpin getBoxes] 0] getTechLayer] getName}]]
    if {$layers ne "M5"} {
      fail "$name pins are on {$layers}, not on the M5 straps"
    }
  }
  note "signals up to $max_layer, supplies up to M5 with M5 straps as pins"

} else {

  # Outline
  set width [um [$die dx]]
  set height [um [$die dy]]
  # BREAK=aspect reads the die 4% wider, in memory only.
  if {[info exists ::env(BREAK)] && $::env(BREAK) eq "aspect"} {
    set width [expr {$width * 1.04}]
    note "BREAK=aspect reads the die as [format %.3f $width] um wide"
  }
  set aspect [expr {$width / $height}]
  note [format "die %.3f x %.3f um, %.3f:1" $width $height $aspect]

  # The specification's outline is 2.15 to 2.25:1. Sign-off's goal for it
  # names figures that sign-off does not measure, so this check holds it.
  if {$aspect < 2.15 || $aspect > 2.25} {
    fail [format "die is %.3f:1, outside 2.15 to 2.25:1" $aspect]
  }

  # Slices
  set slices {}
  foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "no instance $name"
      continue
    }
    lappend slices $inst
    if {[$inst getOrient] ne "R0"} {
      fail "$name is [$inst getOrient], not R0"
    }
  }
  foreach west [lrange $slices 0 end-1] east [lrange $slices 1 end] {
    set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    if {$channel <= 0 || $channel > $::env(TOP_CHANNEL) + $tolerance || [[$east getBBox] yMin] != [[$west getBBox] yMin]} {
      fail [format "channel from %s to %s is %.3f um or the row is broken" [$west getName] [$east getName] $channel]
    }
  }
  set hub_east [[[lindex $slices 0] getBBox] xMin]
  note [format "slices R0 in a row, hub %.3f um" [um $hub_east]]

  # Slice link pins
  set master [[lindex $slices 0] getMaster]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box xMin] != 0 || [[$box getTechLayer] getName] ne "M4"} {
          fail "slice pin [$mterm getName] is not on M4 on the slice's west edge"
        }
      }
    }
  }

  # Keep-out
  set keepouts {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {abs([um [$box getDX]] - $::env(TOP_KEEPOUT)) < $tolerance && abs([um [$box getDY]] - $::env(TOP_KEEPOUT)) < $tolerance} {
      lappend keepouts $box
    }
  }
  if {[llength $keepouts] != 1} {
    fail "found [llength $keepouts] placement blockages of $::env(TOP_KEEPOUT) um square, not one"
  } else {
    set keepout [lindex $keepouts 0]
    note [format "keep-out %.3f %.3f to %.3f %.3f um" [um [$keepout xMin]] [um [$keepout yMin]] [um [$keepout xMax]] [um [$keepout yMax]]]
    if {[$keepout yMax] > [$die yMax] / 2} {
      fail "keep-out reaches the north half"
    }
    if {[um [expr {[$keepout xMin] - [$die xMin]}]] < 10.0 || [um [expr {[$die yMax] - [$keepout yMax]}]] < 10.0} {
      fail "keep-out is closer than 10 um to a pin edge"
    }
    if {[um [expr {$hub_east - [$keepout xMax]}]] < 10.0} {
      fail "keep-out is closer than 10 um to the west edge of u_slice0"
    }
    set covered {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box xMin] <= [$keepout xMin] && [$box yMin] <= [$keepout yMin] && [$box xMax] >= [$keepout xMax] && [$box yMax] >= [$keepout yMax]} {
        lappend covered [[$box getTechLayer] getName]
      }
    }
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
      if {$layer ni $covered} {
        fail "keep-out has no routing blockage on $layer"
      }
    }
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMax] > [$keepout xMin] && [$box xMin] < [$keepout xMax] && [$box yMax] > [$keepout yMin] && [$box yMin] < [$keepout yMax]} {
        fail "instance [$inst getName] lies in the keep-out"
      }
    }
    foreach box [supply_boxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} continue
      if {[$box xMax] > [$keepout xMin] && [$box xMin] < [$keepout xMax] && [$box yMax] > [$keepout yMin] && [$box yMin] < [$keepout yMax]} {
        fail "supply shape on [[$box getTechLayer] getName] crosses the keep-out"
        break
      }
    }
  }

  # Pins
  # pt_, ev_, scan_, clk and rst_n on the west edge outside the keep-out
  # band, pg_ on the north edge above the hub.
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [pin_box $bterm]
    if {$box eq ""} continue
    if {[string match pg_* $name]} {
      if {![on_edge $box north] || [$box xMax] > $hub_east} {
        fail "port $name is not on the north edge above the hub"
      }
    } elseif {![on_edge $box west]} {
      fail "port $name is not on the west edge"
    } elseif {[info exists keepout] && [$box yMax] > [$keepout yMin] && [$box yMin] < [$keepout yMax]} {
      fail "port $name lies in the keep-out band"
    }
  }

  # Staging pair
  set windows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      lappend windows $inst
    }
  }
  set windows [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $windows]
  if {[lmap inst $windows {$inst getOrient}] ne {MY R0}} {
    fail "staging macros are [lmap inst $windows {$inst getOrient}], not a facing MY R0 pair"
  }

  # Layers
  # Signals up to M7. Supplies on M8 and M9, with the hub's rails and M5
  # straps below and only via stack pads on the layers between. The middle
  # stacks over the slices climb from their pads to the M8 strap of their
  # net on M7 bars of 0.6 by 4.2 um.
  if {[$block getMaxRoutingLayer] != 7} {
    fail "signal routing stops at [max_signal_layer], not M7"
  }
  set supply_layers {}
  set straps 0
  foreach box [supply_boxes] {
    set layer [[$box getTechLayer] getName]
    dict incr supply_layers $layer
    set short [um [expr {min([$box getDX], [$box getDY])}]]
    set long [um [expr {max([$box getDX], [$box getDY])}]]
    set bar [expr {$layer eq "M7" && $short <= 0.6 && $long <= 4.2}]
    if {$layer in {M3 M4 M6 M7} && $long > 1.6 && !$bar && [incr straps] == 1} {
      fail "supply strap on $layer ($short by $long um), where only via stack pads belong"
    }
  }
  foreach layer {M8 M9} {
    if {![dict exists $supply_layers $layer]} {
      fail "no supply straps on $layer"
    }
  }
  foreach name {VDD VSS} {
    set layers [lsort -unique [lmap bpin [[$block findBTerm $name] getBPins] {[[lindex [$bpin getBoxes] 0] getTechLayer] getName}]]
    if {$layers ne "M9"} {
      fail "$name pins are on {$layers}, not on M9"
    }
  }
  note "signals up to M7, supplies on [lsort [dict keys $supply_layers]]"
}

# Scan
# Each chain is traced back from its scan_out port through port buffers,
# the top's chain end gates, lockup latches and scan flops (SI) to its
# scan_in port. A database whose
# chains are not stitched yet (scan_out still tied) is only noted.
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# True when a net is scan_en, or comes from it through buffers only.
proc from_scan_en {net} {
  while {[set source [driver $net]] ne "" && [regexp {^(BUF|HB)} [[[$source getInst] getMaster] getName]]} {
    set net [[[$source getInst] findITerm A] getNet]
  }
  return [expr {$source eq "" && [lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] scan_en] >= 0}]
}

proc trace_chain {index} {
  set net [[$::block findBTerm "scan_out\[$index\]"] getNet]
  set flops 0
  while {1} {
    set source [driver $net]
    if {$source eq ""} {
      set ports [lmap bterm [$net getBTerms] {$bterm getName}]
      set input [lsearch -inline -glob $ports "scan_in*"]
      if {$input ne "scan_in\[$index\]"} {
        fail "chain $index starts at {$ports}, not at scan_in\[$index\]"
      }
      return $flops
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]

    # A slice carries four chains, so each of its scan outputs is passed once.
    set stop [expr {$master eq "tsdf_slice" ? "[$inst getName]/[[$source getMTerm] getName]" : [$inst getName]}]
    if {[dict exists $::chain_seen $stop]} {
      fail "chain $index passes $stop a second time"
      return $flops
    }
    dict set ::chain_seen $stop $index
    switch -glob $master {
      SDFH* {
        incr flops
        set net [[$inst findITerm SI] getNet]
      }
      DLL* -
      HB* -
      BUF* {
        set net [[$inst findITerm [expr {[string match DLL* $master] ? "D" : "A"}]] getNet]
      }
      AND2* {
        # The top's chain end gate passes the chain on A while scan_en,
        # through its buffers, holds B high.
        if {![from_scan_en [[$inst findITerm B] getNet]]} {
          fail "chain $index leaves through [$inst getName], whose B is not driven from scan_en"
        }
        set net [[$inst findITerm A] getNet]
      }
      tsdf_slice {
        set pin [$source getMTerm]
        set net [[$inst findITerm [string map {scan_out scan_in} [$pin getName]]] getNet]
      }
      default {
        fail "chain $index passes $master [$inst getName]"
        return $flops
      }
    }
    if {$net eq "NULL" || $net eq ""} {
      fail "chain $index is open at [$inst getName]"
      return $flops
    }
  }
}

# Bad input on request
# BREAK=chain joins the SI of one scan flop to the net ahead of its
# driver, so that the chain skips a flop, in memory only.
if {[info exists ::env(BREAK)] && $::env(BREAK) eq "chain"} {
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set si [$inst findITerm SI]
    set before [driver [$si getNet]]
    if {$before eq "" || ![string match SDFH* [[[$before getInst] getMaster] getName]]} continue
    set skip [[[$before getInst] findITerm SI] getNet]
    $si disconnect
    $si connect $skip
    note "BREAK=chain joined [$inst getName]/SI past [[$before getInst] getName]"
    break
  }
}

set scan_flops [lmap inst [$block getInsts] {
  expr {[string match SDFH* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]
set plain_flops [llength [lmap inst [$block getInsts] {
  expr {[string match DFFHQN* [[$inst getMaster] getName]] ? 1 : [continue]}
}]]
if {$plain_flops} {
  fail "$plain_flops flops are not scan flops"
}
set net [[$block findBTerm "scan_out\[0\]"] getNet]
while {[set source [driver $net]] ne "" && [regexp {^(BUF|HB)} [[[$source getInst] getMaster] getName]]} {
  set net [[[$source getInst] findITerm A] getNet]
}
if {$source eq "" || [string match TIE* [[[$source getInst] getMaster] getName]]} {
  note "scan chains are not stitched yet and were not traced ([llength $scan_flops] scan flops)"
} else {
  set chain_seen {}
  set lengths {}
  set chains [expr {$level eq "tsdf_slice" ? 4 : 20}]
  for {set index 0} {$index < $chains} {incr index} {
    lappend lengths [trace_chain $index]
  }
  set own [lrange $lengths 0 3]
  if {[tcl::mathfunc::max {*}$own] - [tcl::mathfunc::min {*}$own] > 1} {
    fail "own chains are not balanced: $own"
  }
  set traced [llength [lmap name $scan_flops {expr {[dict exists $chain_seen $name] ? 1 : [continue]}}]]
  if {$traced != [llength $scan_flops]} {
    fail "[expr {[llength $scan_flops] - $traced}] of [llength $scan_flops] scan flops are on no chain"
  }
  foreach name $scan_flops {
    if {![from_scan_en [[[$block findInst $name] findITerm SE] getNet]]} {
      fail "$name/SE is not driven from scan_en"
      break
    }
  }
  note "scan chains of [join $own { }] flops traced, [llength $scan_flops] scan flops on SE from scan_en"
}

if {[llength $failures]} {
  foreach message $failures {
    puts "FLOORPLAN CHECK FAILED: $message"
  }
  error "[llength $failures] floorplan checks failed on $::env(DB)"
}
puts "floorplan checks passed on $::env(DB)"

# Slice links of tsdf_top: channels cleared, repeaters placed in them
set input_db $::env(OUT_DIR)/scan_stitch.odb
source $::env(FLOW_DIR)/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# Slices from west to east
set slices [lmap entry [lsort -real -index 0 [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tsdf_slice"} continue
  list [[$inst getBBox] xMin] $inst
}]] { lindex $entry 1 }]
set hub_east [[[lindex $slices 0] getBBox] xMin]

# Channels
# The channels were blocked for global placement, which still leaves a few
# hundred cells east of the hub, in the channels or over the slices. Those
# move to the hub's east edge at their own height and are legalized there,
# and the channels are then opened for repeaters.
set moved 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  lassign [$inst getLocation] x y
  if {$x + [[$inst getMaster] getWidth] > $hub_east} {
    $inst setLocation [expr {$hub_east - 3 * $dbu - [[$inst getMaster] getWidth]}] $y
    incr moved
  }
}
puts "links: $moved cells moved to the hub"
detailed_placement -max_displacement {100 20}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMin] == [$core yMin] && [$box yMax] == [$core yMax]} {
    odb::dbBlockage_destroy $blockage
  }
}

# Repeater sites
# Station 0 is at the hub's east edge, station j in the middle of the
# channel west of slice j. A wire to slice k's pins therefore runs from
# station 0 through stations 1 to k, and never crosses more than one slice
# without a repeater.
set stations [list [expr {$hub_east - 4 * $dbu}]]
for {set index 1} {$index < [llength $slices]} {incr index} {
  set west [[[lindex $slices [expr {$index - 1}]] getBBox] xMax]
  set east [[[lindex $slices $index] getBBox] xMin]
  lappend stations [expr {($west + $east) / 2}]
}
set repeater [$db findMaster $::env(LINK_REPEATER)]

proc slice_index {iterm} {
  return [lsearch -exact $::slices [$iterm getInst]]
}

proc make_repeater {name input x y {output ""}} {
  set inst [odb::dbInst_create $::block $::repeater $name]
  if {$output eq ""} {
    set output [odb::dbNet_create $::block ${name}_out]
  }
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {int($x - [$::repeater getWidth] / 2)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $output
}

proc pin_y {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Nets to the slices east of u_slice0, clock aside
set nets {}
set pin_heights {}
foreach slice [lrange $slices 1 end] {
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
    if {[[$iterm getMTerm] getName] eq "clk"} continue
    dict set nets [$net getName] $net
    dict set pin_heights [pin_y $iterm] 1
  }
}
set pin_heights [lsort -integer [dict keys $pin_heights]]
set pin_low [lindex $pin_heights 0]
set pin_high [lindex $pin_heights end]

# Lanes
# Over the slices only M6 runs east to west, since the slices keep M1 to M5
# and M8 carries power, and global routing found the slices' 63 um pin band
# far too narrow for the 1,300 nets over u_slice0. Each net therefore keeps
# its repeaters on a lane that spreads the pin band over LINK_SPAN_UM, in
# the order of the pins, and turns to its pin inside the pin's own channel.
# The nets of one pin on the three far slices take three neighbouring
# lanes, so that no routing row gets them all.
set span [expr {$::env(LINK_SPAN_UM) * $dbu}]
set scale [expr {double($span) / max(1, $pin_high - $pin_low)}]
set lane_step [expr {double($span) / [llength $pin_heights]}]
set lane_low [expr {max([$core yMin] + 2 * $dbu, ($pin_low + $pin_high - $span) / 2)}]
set lane_high [expr {min([$core yMax] - 2 * $dbu, $lane_low + $span)}]
proc lane {y slice} {
  set far [expr {[llength $::slices] - 1}]
  set lane [expr {$::lane_low + ($y - $::pin_low) * $::scale + ($slice - ($far + 1) / 2.0) * $::lane_step / $far}]
  return [expr {min($::lane_high, max($::lane_low, $lane))}]
}

# Repeaters
# A net driven from the hub runs east as a trunk, and slice j's pin hangs
# on the repeater in its own channel. A net driven by slice k runs west
# through stations k to 0 to its loads in the hub. Every segment that
# crosses a slice is kept from repair, which would put its buffers over the
# slice, up to 60 um from any row, and the repeaters are sized instead.
set count 0
set index 0
set crossing {}
dict for {name net} $nets {
  set driver ""
  set slice_loads {}
  foreach iterm [$net getITerms] {
    set slice [slice_index $iterm]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {$slice >= 0} {
      lappend slice_loads [list $slice $iterm]
    }
  }
  set source_slice [expr {$driver eq "" ? -1 : [slice_index $driver]}]

  if {$source_slice <= 0} {
    # From the hub (a cell, a port or u_slice0) to the slices east of it
    set last [tcl::mathfunc::max {*}[lmap load $slice_loads { lindex $load 0 }]]
    set y [tcl::mathop::+ {*}[lmap load $slice_loads { pin_y [lindex $load 1] }]]
    set y [lane [expr {$y / [llength $slice_loads]}] $last]
    set segment $net
    for {set station 0} {$station <= $last} {incr station} {
      set segment [make_repeater link_repeater$index $segment [lindex $stations $station] $y]
      if {$station < $last} {
        lappend crossing $segment
      }
      incr index
      incr count
      foreach load $slice_loads {
        lassign $load slice iterm
        if {$slice == $station} {
          $iterm disconnect
          $iterm connect $segment
        }
      }
    }
  } else {
    # From slice k back to the hub. The slice pin moves to a net of its
    # own, and the last repeater drives the original net, which keeps its
    # loads and any port.
    if {[llength $slice_loads]} {
      error "$name runs from [[$driver getInst] getName] to another slice"
    }
    set y [lane [pin_y $driver] $source_slice]
    set segment [odb::dbNet_create $::block link_source$index]
    $driver disconnect
    $driver connect $segment
    for {set station $source_slice} {$station >= 0} {incr station -1} {
      if {$station < $source_slice} {
        lappend crossing $segment
      }
      set output [expr {$station == 0 ? $net : ""}]
      set segment [make_repeater link_repeater$index $segment [lindex $stations $station] $y $output]
      incr index
      incr count
    }
  }
}
foreach segment $crossing {
  $segment setDoNotTouch 1
}
puts "links: [dict size $nets] nets to slices east of u_slice0, $count repeaters"

global_connect
write_db $::env(OUT_DIR)/links.odb

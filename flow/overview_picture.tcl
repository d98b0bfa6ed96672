# Overview picture of the top for the README, drawn by overview_picture.py
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc box_um {box} {
  return [join [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    format %.3f [expr {double($value) / $::dbu}]
  }]]
}

set shapes_file $::env(OUT_DIR)/overview_shapes.txt
set channel [open $shapes_file w]
puts $channel "die [box_um [$block getDieArea]]"

# Slices, macros and standard cells
# Fillers and taps are left out, because they would paint over the units.
# A cell that drives a clock net is marked as such.
set blocks 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $channel "block [$inst getName] [$master getName] [box_um [$inst getBBox]]"
    incr blocks
  } elseif {[$inst isPlaced] && [$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    set kind logic
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set kind clock
      }
    }
    puts $channel "cell [$inst getName] $kind [box_um [$inst getBBox]]"
  }
}

# Keep-out, and the monitor's corridor where a routing blockage reserves it
source $::env(FLOW_DIR)/common.tcl
set found [keepout_boxes $block $::env(TOP_KEEPOUT)]
set keepouts [llength $found]
foreach keepout $found {
  puts $channel "keepout [join [lmap value $keepout {format %.3f [expr {double($value) / $dbu}]}]]"
  set corridor [corridor_box $block $keepout]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $corridor} {
      puts $channel "corridor [[$box getTechLayer] getName] [box_um $box]"
    }
  }
}

# Signal wires on the link layers
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set wires 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isSegment]} continue
      set layer [[$shape getTechLayer] getName]
      if {$layer in {M6 M7}} {
        puts $channel "wire $layer [box_um $shape]"
        incr wires
      }
    }
  }
}
close $channel
puts "overview: $blocks blocks, $keepouts keep-out, $wires wire segments on M6 and M7"

# A picture without the slices or the keep-out would not show the floorplan.
if {$blocks != 6 || $keepouts != 1} {
  error "expected four slices, two staging macros and one $::env(TOP_KEEPOUT) um keep-out in $::env(DB)"
}

exec klayout -zz -r $::env(FLOW_DIR)/overview_picture.py -rd shapes=$shapes_file -rd out=$::env(IMAGE) \
  -rd width=1200 >@ stdout 2>@ stderr

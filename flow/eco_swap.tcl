# Metal-free ECO: setup, slew and hold repair by Vt swap alone on the routed database
# The flavors of a cell share its footprint and pins, so every wire stays
# as routed and only the GDS changes.
set input_db $::env(OUT_DIR)/eco.odb
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report.tcl

set ::clock_tree_built 1
set block [ord::get_db_block]

# Extracted parasitics
# They come from a session of their own, because extract_parasitics drops
# the router's patches from the database that this stage writes.
foreach view_corner $corners {
  read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $view_corner] : {}}] $::env(OUT_DIR)/swap_before.spef
}
read_constraints $::env(SDC)
release_scan_enable
report_corners "routed"

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Slew
# The driver of a pin over the limit takes its SLVT twin.
proc slvt_twin {master} {
  regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} twin
  return $twin
}

sta::redirect_string_begin
report_check_types -max_slew -violators
set slews [sta::redirect_string_end]
foreach line [split $slews \n] {
  if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name]} continue
  set net [$block findNet [get_full_name [get_nets -of_objects [get_pins $pin_name]]]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set twin [slvt_twin [[$inst getMaster] getName]]
    set twin_master [[ord::get_db] findMaster $twin]
    if {$twin_master ne "NULL" && $twin ne [[$inst getMaster] getName]} {
      $inst swapMaster $twin_master
      puts "slew: [$inst getName] to $twin for $pin_name"
    }
  }
}

# Setup
# Every gate on a path under the margin takes its SLVT twin, worst paths
# first, until none is left or no gate can change. Registers keep their
# flavor, so that no hold path gets a faster launch. The resizer's own Vt
# swap stops in the global router's callback on a routed database.
for {set round 1} {$round <= 20} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
    -slack_max $::env(SETUP_MARGIN_PS)]
  set changed 0
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF|DLL|ICG)} $master]} continue
      set twin [[ord::get_db] findMaster [slvt_twin $master]]
      if {$twin ne "NULL" && [$twin getName] ne $master} {
        $inst swapMaster $twin
        incr changed
      }
    }
  }
  puts "swap round $round: [llength $ends] endpoints under the margin, $changed cells to SLVT"
  if {!$changed} break
}

# Hold
# A path under HOLD_MARGIN_PS slows one gate to the next flavor (SLVT to
# LVT, LVT to RVT), the gate nearest the endpoint first. A swap is taken
# back if a setup path through the gate falls under SETUP_MARGIN_PS or a
# pin breaks the slew or capacitance limit. Sign-off read the worst north
# input path 0.2 ps worse than this session, hence the margin.
proc slower_twin {master} {
  if {[regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} twin]} {
    return $twin
  }
  regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} twin
  return $twin
}

proc setup_slack_through {pin} {
  set paths [find_timing_paths -path_delay max -through $pin -group_path_count 1]
  if {![llength $paths]} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

proc limit_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# The paths are read out first, because each trial swap updates timing
# and so invalidates the path objects of the round.
for {set round 1} {$round <= 10} {incr round} {
  set paths {}
  foreach end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
    -slack_max $::env(HOLD_MARGIN_PS)] {
    set pins {}
    foreach point [lreverse [get_property $end points]] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        lappend pins $pin
      }
    }
    lappend paths [list [get_full_name [get_property $end endpoint]] $pins]
  }
  set changed 0
  foreach path $paths {
    lassign $path endpoint pins
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF|DLL|ICG)} $master]} continue
      set twin [slower_twin $master]
      if {$twin eq $master || ![llength [get_lib_cells -quiet $twin]]} continue
      set violations [limit_violations]
      $inst swapMaster [[ord::get_db] findMaster $twin]
      set setup [setup_slack_through $pin]
      if {$setup < $::env(SETUP_MARGIN_PS) || [limit_violations] > $violations} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        continue
      }
      puts [format "hold: %s to %s for %s, setup through it %.1f ps" [$inst getName] $twin $endpoint $setup]
      incr changed
      break
    }
  }
  puts "hold round $round: [llength $paths] endpoints under the margin, $changed cells slowed"
  if {!$changed} break
}
report_corners "after the swap"
report_check_types -max_slew -max_capacitance -violators

# Every cell keeps its place and footprint
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "the swap added $name"
  }
  set old [[ord::get_db] findMaster [dict get $before $name]]
  set new [$inst getMaster]
  if {$old ne $new} {
    incr swapped
    if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
      error "$name changed its footprint from [$old getName] to [$new getName]"
    }
  }
}
if {[llength [$block getInsts]] != [dict size $before]} {
  error "the swap removed cells"
}
puts "swap: $swapped cells took another flavor"

write_db $::env(OUT_DIR)/swap.odb

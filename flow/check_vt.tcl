# SLVT share of the final databases, per level and over the whole engine
set failures {}
proc fail {message} {
  lappend ::failures $message
}
proc note {message} {
  puts "vt: $message"
}
proc finish {} {
  if {[llength $::failures]} {
    foreach message $::failures {
      puts "VT CHECK FAILED: $message"
    }
    error "[llength $::failures] Vt checks failed"
  }
  puts "vt check passed"
}

# Inputs
foreach name {SLICE_DB TOP_DB LIMITS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {SLICE_DB TOP_DB} {
  if {[info exists ::env($name)] && $::env($name) ne "" && ![file readable $::env($name)]} {
    fail "cannot read $::env($name)"
  }
}
if {[llength $failures]} {
  finish
}

# Limit
# The specification allows SLVT on at most 28% of the cells. A locked
# limits file may name a lower SLVT bar, which then holds.
set limit 28.0
set source "the specification's Vt target"
foreach path $::env(LIMITS) {
  if {[catch {open $path} file]} {
    fail "cannot read limits file $path"
    continue
  }
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(slvt\w*)\s*=\s*([0-9.]+)} $line -> key value] && $value < $limit} {
      set limit $value
      set source "$key in $path"
    }
  }
  close $file
}
note [format "limit %.1f%% of standard cells (%s)" $limit $source]

# Standard cells by flavor
# Cells are classed by their LEF class: fillers (CORE SPACER), taps (CORE
# WELLTAP), end caps and macros (BLOCK) are left out, and every other cell,
# tie cells and clock cells included, counts. The flavor is the suffix of
# the ASAP7 cell name.
proc count_cells {block} {
  set counts [dict create LVT 0 SLVT 0 RVT 0]
  set left_out [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "BLOCK" || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
      dict incr left_out $type
      continue
    }
    switch -regexp [$master getName] {
      {_ASAP7_75t_SL$} { dict incr counts SLVT }
      {_ASAP7_75t_L$} { dict incr counts LVT }
      {_ASAP7_75t_R$} { dict incr counts RVT }
      default {
        fail "[$inst getName] is a [$master getName], whose flavor is unknown"
      }
    }
  }
  dict set counts total [expr {[dict get $counts LVT] + [dict get $counts SLVT] + [dict get $counts RVT]}]
  dict set counts left_out $left_out
  return $counts
}

proc share {slvt total} {
  return [expr {$total ? 100.0 * $slvt / $total : 0.0}]
}

proc report_level {name counts} {
  set total [dict get $counts total]
  set left_out [join [lmap {type number} [dict get $counts left_out] {list $type $number}] ", "]
  note [format "%s: %d standard cells, LVT %d, SLVT %d, RVT %d, SLVT %.2f%% (left out: %s)" $name $total \
    [dict get $counts LVT] [dict get $counts SLVT] [dict get $counts RVT] \
    [share [dict get $counts SLVT] $total] [expr {$left_out eq "" ? "none" : $left_out}]]
  if {$total == 0} {
    fail "$name has no standard cells"
  }
}

# Databases
source $::env(FLOW_DIR)/common.tcl
lassign [open_block $::env(SLICE_DB)] slice_db slice
lassign [open_block $::env(TOP_DB)] top_db top
set slice_counts [count_cells $slice]
set top_counts [count_cells $top]

# The top holds the slice as a block, and each copy counts the slice's cells.
set copies [llength [lmap inst [$top getInsts] {
  expr {[[$inst getMaster] getName] eq [$slice getName] ? 1 : [continue]}
}]]
if {$copies != 4} {
  fail "the top holds $copies copies of [$slice getName], not four"
}

# Bad input on request
# BREAK=vt turns just enough LVT cells of the slice into their SLVT twins,
# in memory only, to lift the whole engine one cell over the limit.
if {[info exists ::env(BREAK)] && $::env(BREAK) ne ""} {
  if {$::env(BREAK) ne "vt" || $copies == 0} {
    fail "BREAK=$::env(BREAK) is not a Vt fault, or the top holds no slice"
    finish
  }
  set all_total [expr {$copies * [dict get $slice_counts total] + [dict get $top_counts total]}]
  set all_slvt [expr {$copies * [dict get $slice_counts SLVT] + [dict get $top_counts SLVT]}]
  set needed [expr {max(1, int(ceil(($limit * $all_total / 100.0 - $all_slvt + 1) / $copies)))}]
  set swapped 0
  foreach inst [$slice getInsts] {
    if {$swapped >= $needed} break
    if {![regexp {^(.*)_ASAP7_75t_L$} [[$inst getMaster] getName] -> base]} continue
    set twin [$slice_db findMaster ${base}_ASAP7_75t_SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr swapped
    }
  }
  note "BREAK=vt turned $swapped LVT cells of the slice into SLVT, in memory"
  set slice_counts [count_cells $slice]
}

report_level "tsdf_slice ($::env(SLICE_DB))" $slice_counts
report_level "tsdf_top ($::env(TOP_DB))" $top_counts

# Whole engine
set all_total [expr {$copies * [dict get $slice_counts total] + [dict get $top_counts total]}]
set all_slvt [expr {$copies * [dict get $slice_counts SLVT] + [dict get $top_counts SLVT]}]
note [format "whole engine (top and %d slices): %d standard cells, SLVT %d, %.2f%%" $copies $all_total $all_slvt [share $all_slvt $all_total]]

# Each level is held to the limit on its own as well, as synthesis caps it.
foreach {name slvt total} [list tsdf_slice [dict get $slice_counts SLVT] [dict get $slice_counts total] \
    tsdf_top [dict get $top_counts SLVT] [dict get $top_counts total] \
    "the whole engine" $all_slvt $all_total] {
  if {[share $slvt $total] > $limit} {
    fail [format "SLVT share of %s is %.3f%% (%d of %d cells), above %.1f%%" $name [share $slvt $total] $slvt $total $limit]
  }
}
finish

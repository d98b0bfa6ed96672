# Placed cells of both levels by origin, from the final databases
set failures {}
proc fail {message} {
  lappend ::failures $message
}
proc finish {} {
  if {[llength $::failures]} {
    foreach message $::failures {
      puts "CELL BREAKDOWN FAILED: $message"
    }
    error "[llength $::failures] cell breakdown checks failed"
  }
}

# Inputs
set levels {tsdf_slice tsdf_top}
set inputs [dict create tsdf_slice {SLICE_DB SLICE_NETLIST} tsdf_top {TOP_DB TOP_NETLIST}]
foreach name {SLICE_DB SLICE_NETLIST TOP_DB TOP_NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  } elseif {![file readable $::env($name)]} {
    fail "cannot read $name $::env($name)"
  }
}
set break [expr {[info exists ::env(BREAK)] ? $::env(BREAK) : ""}]
if {$break ni {"" rename}} {
  fail "BREAK=$break is unknown (rename is the one fault)"
}
if {$break eq "" && (![info exists ::env(OUT)] || $::env(OUT) eq "")} {
  fail "OUT is not set"
}
finish

# Synthesized netlist
# Yosys writes one module per kept unit. The leaf cells are collected down
# the hierarchy under the names that the database gives them, with the
# escapes of both dropped (u_probe/g_slot[7].stored_key[1]$_DFF_P_).
proc plain {name} {
  return [string map {\\ ""} $name]
}

proc read_netlist {path top} {
  set modules [dict create]
  set module ""
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^module (\\\S+|[^\s(]+)} $line -> name]} {
      set module [plain $name]
      dict set modules $module {}
    } elseif {$module ne "" && [regexp {^  (\\\S+|[^\s\\]\S*)\s+(\\\S+|[^\s\\]\S*)\s+\($} $line -> type name]} {
      dict lappend modules $module [list [plain $type] [plain $name]]
    }
  }
  close $file
  if {![dict exists $modules $top]} {
    error "$path has no module $top"
  }
  set cells [dict create]
  set pending [list [list $top ""]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] module prefix
    set pending [lrange $pending 1 end]
    foreach entry [dict get $modules $module] {
      lassign $entry type name
      if {[dict exists $modules $type] && [llength [dict get $modules $type]]} {
        lappend pending [list $type $prefix$name/]
      } else {
        dict set cells $prefix$name $type
      }
    }
  }
  return $cells
}

# Added cells
# Category, kind, pattern of the instance's own name (the last part of its
# hierarchical name) and that name as the report shows it. The names are
# those that the flow's scripts give, and OpenROAD's own where a stage
# leaves the naming to the tool.
set origins {
  scan   {scan enable tree}           {^scan_enable_(buffer\d+_\d+|root)$}
    {``scan_enable_buffer*``, ``scan_enable_root``}
  scan   {lockup latches}             {^scan_chain\d+_lockup\d+$}
    {``scan_chain*_lockup*``}
  scan   {scan_out buffers and gates} {^(scan_out\[\d+\]_buffer|scan_out_gate\d+)$}
    {``scan_out[*]_buffer``, ``scan_out_gate*``}
  clock  {tree builder}               {^(clkbuf_|clkload|delaybuf_)}
    {``clkbuf_*``, ``clkload*``, ``delaybuf_*``}
  clock  {macro clock chains}         {^(macro_clock_buffer_\d+_\d+|staging_clock_buffer\d+)$}
    {``macro_clock_buffer_*``, ``staging_clock_buffer*``}
  clock  {root and slice feeds}       {^(clock_root|slice_clock_(trunk|tap)\d+)$}
    {``clock_root``, ``slice_clock_trunk*``, ``slice_clock_tap*``}
  clock  {delay and trim buffers}     {^(trim|register|u_slice\d+)_clock_delay\d+$}
    {``*_clock_delay*``}
  repair {global placement}           {^place\d+$}
    {``place*``}
  repair {port buffers}               {^(input|output)\d+$}
    {``input*``, ``output*``}
  repair {slew, load and wire length} {^(wire|load_slew|max_length)\d+$}
    {``wire*``, ``load_slew*``, ``max_length*``}
  repair {setup}                      {^(rebuffer|split|clone)\d+$}
    {``rebuffer*``, ``split*``, ``clone*``}
  hold   {hold buffers}               {^hold\d+$}
    {``hold*``}
  links  {hub and channel stations}   {^link_repeater\d+$}
    {``link_repeater*``}
}

proc leaf_name {name} {
  set marked [string map [list "\\/" "\x01"] $name]
  return [plain [string map [list "\x01" "/"] [lindex [split $marked /] end]]]
}

# Classification
# Macros and physical-only cells come first, then ties by their master,
# then every cell of the synthesized netlist by its name, then the added
# cells by their names. Sign-off counts as placed cells the instances of a
# CORE-class master with a signal pin, the same set as the categories from
# synthesized logic to tie cells.
proc signal_pins {master} {
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}

set placed_categories {synthesized scan clock repair hold links ties}

proc classify {level block synthesized} {
  set counts [dict create]
  set kinds [dict create]
  set units [dict create]
  set others {}
  set seen [dict create]
  set rule_count 0
  foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    set master [$inst getMaster]
    set master_name [$master getName]
    set type [$master getType]
    set signals [signal_pins $master]
    if {[string match CORE* $type] && $signals} {
      incr rule_count
    }
    set synthesized_master ""
    if {[dict exists $synthesized $name]} {
      set synthesized_master [dict get $synthesized $name]
      dict set seen $name 1
    }

    if {$type eq "BLOCK"} {
      set category macros
      set kind [expr {[string match fakeram* $master_name] ? "SRAM macros" : "hardened slices"}]
    } elseif {![string match CORE* $type] || !$signals} {
      set category physical
      switch -glob $master_name {
        TAPCELL* { set kind "taps and end caps" }
        FILLER* { set kind fill }
        DECAP* { set kind decap }
        default {
          set category other
          set kind other
        }
      }
    } elseif {[string match TIE* $master_name]} {
      set category ties
      set kind [expr {$synthesized_master ne "" ? "from synthesis" : "added"}]
    } elseif {$synthesized_master ne ""} {
      set category synthesized
      if {$synthesized_master eq $master_name} {
        set kind "as synthesized"
      } elseif {[string match DFF* $synthesized_master] && [string match SDF* $master_name]} {
        set kind "flops replaced by scan flops"
      } else {
        set kind "resized or of another Vt"
      }
    } else {
      set category other
      set kind other
      set leaf [leaf_name [$inst getName]]
      foreach {origin_category origin_kind pattern shown} $::origins {
        if {[regexp $pattern $leaf]} {
          set category $origin_category
          set kind $origin_kind
          break
        }
      }
    }
    if {$category eq "other"} {
      lappend others "$name ($master_name)"
    }
    dict incr counts $category
    dict incr kinds "$category/$kind"

    if {$category ni {macros physical}} {
      set parts [split [string map [list "\\/" "\x01"] [$inst getName]] /]
      set unit [expr {[llength $parts] > 1 ? [plain [lindex $parts 0]] : ""}]
      dict incr units [list $unit [expr {$synthesized_master ne "" ? "synthesized" : "added"}]]
    }
  }

  # Checks
  set total [llength [$block getInsts]]
  set classified [tcl::mathop::+ {*}[dict values $counts]]
  if {$classified != $total} {
    fail "$level classifies $classified instances of $total"
  }
  if {[llength $others]} {
    fail "$level has [llength $others] instances in no category: [join [lrange $others 0 19] {, }]"
  }
  set placed 0
  foreach category $::placed_categories {
    if {[dict exists $counts $category]} {
      incr placed [dict get $counts $category]
    }
  }
  if {$placed != $rule_count} {
    fail "$level: the categories hold $placed placed cells, but $rule_count instances are of a CORE-class master with a signal pin"
  }

  # Synthesized cells that the flow removed
  set synthesized_cells 0
  set removed 0
  set removed_buffers 0
  dict for {name type} $synthesized {
    if {![string match *_ASAP7_75t_* $type]} continue
    incr synthesized_cells
    if {![dict exists $seen $name]} {
      incr removed
      if {[string match BUF* $type]} {
        incr removed_buffers
      }
    }
  }
  return [dict create kinds $kinds units $units placed $placed \
    synthesized_cells $synthesized_cells removed $removed removed_buffers $removed_buffers]
}

# Databases
source $::env(FLOW_DIR)/common.tcl

set results [dict create]
foreach level $levels {
  lassign [dict get $inputs $level] db_variable netlist_variable
  set db_path $::env($db_variable)
  set netlist_path $::env($netlist_variable)
  if {[catch {read_netlist $netlist_path $level} synthesized]} {
    fail "cannot read the synthesized netlist $netlist_path: $synthesized"
    finish
  }
  lassign [open_block $db_path] db block
  if {[$block getName] ne $level} {
    fail "$db_path holds [$block getName], not $level"
    finish
  }

  # Bad input on request
  # BREAK=rename gives one synthesized cell of the slice, in memory only, a
  # name that neither synthesis nor any stage gives.
  if {$break eq "rename" && $level eq "tsdf_slice"} {
    foreach inst [$block getInsts] {
      set name [plain [$inst getName]]
      if {[dict exists $synthesized $name] && ![string match TIE* [[$inst getMaster] getName]]} {
        $inst rename spare_cell0
        puts "BREAK=rename: $name of $level is now spare_cell0, in memory"
        break
      }
    }
  }

  dict set results $level [classify $level $block $synthesized]
  dict set results $level db $db_path
  dict set results $level netlist $netlist_path
  dict set results $level digest [lindex [exec sha256sum $db_path] 0]
  odb::dbDatabase_destroy $db
}
finish

# Hardened copies
set copies [dict get $results tsdf_top kinds]
set copies [expr {[dict exists $copies "macros/hardened slices"] ? [dict get $copies "macros/hardened slices"] : 0}]
if {$copies != 4} {
  fail "the top holds $copies copies of tsdf_slice, not four"
}

# Sign-off's figure
# Where a level's sign-off run in SIGNOFF_RUNS read this very database, its
# placed_cells must equal the count here. The helper prints the figure, or
# why there is none.
set compare {
import json, sys
try:
    report = json.load(open(sys.argv[1]))
except (OSError, ValueError):
    sys.exit(print("missing"))
figure = report.get("figures", {}).get("placed_cells")
print("other" if sys.argv[2] not in report.get("inputs", {}).values() else "unmeasured" if figure is None else figure)
}
set signoff_runs [expr {[info exists ::env(SIGNOFF_RUNS)] ? $::env(SIGNOFF_RUNS) : ""}]
foreach level $levels {
  set figure unset
  if {$signoff_runs ne ""} {
    set figure [exec python3 -c $compare $signoff_runs/$level/report.json [dict get $results $level digest]]
  }
  dict set results $level signoff $figure
  set placed [dict get $results $level placed]
  if {[string is integer -strict $figure] && $figure != $placed} {
    fail "$level: the sign-off run in $signoff_runs/$level counted $figure placed cells of this database, the categories $placed"
  }
}
finish

if {$break ne ""} {
  error "BREAK=$break was not caught"
}

# Report
proc thousands {number} {
  set text [string reverse $number]
  regsub -all {(\d{3})(?=\d)} $text {\1,} text
  return [string reverse $text]
}

proc paragraph {text} {
  set lines {}
  set line ""
  foreach word [split $text " "] {
    if {$line ne "" && [string length "$line $word"] > 76} {
      lappend lines $line
      set line $word
    } else {
      set line [expr {$line eq "" ? $word : "$line $word"}]
    }
  }
  lappend lines $line
  return "[join $lines \n]\n\n"
}

proc count {level pattern} {
  set value 0
  dict for {key number} [dict get $::results $level kinds] {
    if {[string match $pattern $key]} {
      incr value $number
    }
  }
  return $value
}

proc row {cells} {
  set line "   * - [lindex $cells 0]\n"
  foreach cell [lrange $cells 1 end] {
    append line "     - $cell\n"
  }
  return $line
}

proc table {title header} {
  return ".. list-table::[expr {$title eq "" ? "" : " $title"}]\n   :header-rows: 1\n\n[row $header]"
}

set categories {
  synthesized "Synthesized logic"
  scan        "Scan additions"
  clock       "Clock tree"
  repair      "Timing repair"
  hold        "Hold repair"
  links       "Link repeaters"
  ties        "Tie cells"
}
set kind_order {
  synthesized {{as synthesized} {flops replaced by scan flops} {resized or of another Vt}}
  scan        {{scan enable tree} {lockup latches} {scan_out buffers and gates}}
  clock       {{tree builder} {macro clock chains} {root and slice feeds} {delay and trim buffers}}
  repair      {{global placement} {port buffers} {slew, load and wire length} {setup}}
  hold        {{hold buffers}}
  links       {{hub and channel stations}}
  ties        {{from synthesis} added}
  physical    {{taps and end caps} fill decap}
}
set shown_names [dict create \
  {as synthesized} "as in the netlist" \
  {flops replaced by scan flops} "as in the netlist" \
  {resized or of another Vt} "as in the netlist" \
  {from synthesis} "as in the netlist, ``TIE*`` master" \
  added "any other, ``TIE*`` master" \
  {taps and end caps} "``TAPCELL*`` master" \
  fill "``FILLER*`` master" \
  decap "``DECAP*`` master"]
foreach {category kind pattern shown} $origins {
  dict set shown_names $kind $shown
}

set slice [dict get $results tsdf_slice]
set top [dict get $results tsdf_top]
set slice_placed [dict get $slice placed]
set top_placed [dict get $top placed]
set engine_placed [expr {$top_placed + $copies * $slice_placed}]

set text "Placed cells by origin\n======================\n\n"
append text [paragraph "This file is generated by ``flow/cell_breakdown.tcl`` through ``make\
  cell-breakdown``. It reads the final databases ``[dict get $slice db]`` (sha256\
  [string range [dict get $slice digest] 0 15]) and ``[dict get $top db]`` (sha256\
  [string range [dict get $top digest] 0 15]), and the synthesized netlists\
  ``[dict get $slice netlist]`` and ``[dict get $top netlist]``."]

append text [paragraph "The engine places [thousands $engine_placed] cells,\
  [thousands $top_placed] in the top and [thousands $slice_placed] in each of its $copies slices.\
  Synthesis gave the slice [thousands [dict get $slice synthesized_cells]] cells and the top\
  [thousands [dict get $top synthesized_cells]]. The flow removed [thousands [dict get $slice removed]]\
  of the slice's and [thousands [dict get $top removed]] of the top's\
  ([thousands [dict get $slice removed_buffers]] and [thousands [dict get $top removed_buffers]] of them\
  buffers), and added cells for scan, the clock tree, timing and hold repair\
  and, at the top, the slice links."]

set sentences {}
foreach level $levels {
  set run "``$signoff_runs/$level``"
  switch -- [dict get $results $level signoff] {
    unset { lappend sentences "The count of $level was not compared with a sign-off run." }
    missing { lappend sentences "No sign-off run of $level was found in $run, so its count was not compared with a run." }
    other { lappend sentences "The sign-off run in $run read another database of $level, so its count was not compared with a run." }
    unmeasured { lappend sentences "The sign-off run in $run has no placed_cells figure, so the count of $level was not compared with a run." }
    default { lappend sentences "The count of $level equals ``placed_cells`` of the sign-off run in $run, which read the same database." }
  }
}
append text [paragraph "We count what sign-off counts as ``placed_cells``: every instance of a\
  master of LEF class CORE that has a signal pin. Taps, end caps, fill and\
  decap have no signal pin and are listed apart, as are the SRAM macros and\
  the slices. [join $sentences { }]"]

append text [paragraph "A cell of the synthesized netlist keeps its name through the flow and\
  counts as synthesized logic, even where scan insertion, repair or a Vt\
  swap has changed its master. Every other cell is sorted by the name that\
  the stage which added it gives. Hold buffers of the tree, global route and\
  ECO stages carry the same tool name, so they are counted together. The\
  script fails on a cell that fits no category."]

append text "By category\n-----------\n\n"
append text [table "" [list Category Slice Top "Engine (top and $copies slices)"]]
foreach {category label} $categories {
  set slice_count [count tsdf_slice $category/*]
  set top_count [count tsdf_top $category/*]
  append text [row [list $label [thousands $slice_count] [thousands $top_count] \
    [thousands [expr {$top_count + $copies * $slice_count}]]]]
}
append text [row [list "**Placed cells**" [thousands $slice_placed] [thousands $top_placed] [thousands $engine_placed]]]
foreach {label pattern} {"Physical-only (taps, end caps, fill, decap)" physical/* "SRAM macros" "macros/SRAM macros"} {
  set slice_count [count tsdf_slice $pattern]
  set top_count [count tsdf_top $pattern]
  append text [row [list $label [thousands $slice_count] [thousands $top_count] \
    [thousands [expr {$top_count + $copies * $slice_count}]]]]
}
append text "\n"

append text "By kind\n-------\n\n"
append text [table "" {Kind "Instance names" Slice Top}]
foreach {category label} [concat $categories physical "Physical-only"] {
  foreach kind [dict get $kind_order $category] {
    set slice_count [count tsdf_slice $category/$kind]
    set top_count [count tsdf_top $category/$kind]
    if {$slice_count == 0 && $top_count == 0} continue
    append text [row [list "$label, $kind" [dict get $shown_names $kind] [thousands $slice_count] [thousands $top_count]]]
  }
}
append text "\n"

append text "By unit\n-------\n\n"
append text [paragraph "A cell that a stage adds inside a kept unit is named under that unit,\
  so each unit's share of the added cells is known. Cells outside every unit\
  belong to the level's own logic."]
foreach level $levels {
  set units [dict get $results $level units]
  append text [table $level {Unit "From synthesis" Added Placed}]
  foreach unit [lsort -unique [lmap key [dict keys $units] {lindex $key 0}]] {
    set kept [expr {[dict exists $units [list $unit synthesized]] ? [dict get $units [list $unit synthesized]] : 0}]
    set added [expr {[dict exists $units [list $unit added]] ? [dict get $units [list $unit added]] : 0}]
    set label [expr {$unit eq "" ? "own logic" : "``$unit``"}]
    append text [row [list $label [thousands $kept] [thousands $added] [thousands [expr {$kept + $added}]]]]
  }
  append text "\n"
}

set file [open $::env(OUT) w]
puts -nonewline $file [string trimright $text]\n
close $file
puts "cell breakdown: $engine_placed placed cells, top $top_placed, slice $slice_placed in each of $copies copies; $::env(OUT) written"

# Scan chains by placement, between global and detailed placement
set_thread_count $::env(THREADS)
read_db $::env(INPUT_DB)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_count 4

# Clock branch of a flop
# The clock net is followed back through buffers and inverters to a clock
# gate's output (gated) or to the clk port (free).
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return free
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] of [$inst getName] has no driver"
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      return gated
    }
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      error "clock of [$inst getName] passes [$master getName], which is no buffer, inverter or clock gate"
    }
    set net [[lindex $inputs 0] getNet]
  }
  error "clock of [$inst getName] is more than 64 cells deep"
}

# Scan flops
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "[$inst getName] is not placed"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lappend flops [list $inst $x $y [clock_branch $inst]]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "[$block getName] has $flop_count scan flops for $chain_count chains"
}

# Chain order
# The flops are cut by height into one band a chain, with equal counts. A
# band is walked as a serpentine over tiles of about 20 um: an even number
# of stripes, west to east and back, so that both ends of the chain lie on
# the west edge beside the scan ports. Inside a tile the free flops and the
# gated flops are walked apart, in columns 2 um wide, and a tile starts with
# the branch on which the last one ended.
set tile 20.0
set column 2.0

proc serpentine {members east start_y} {
  set lists [dict create]
  foreach flop $members {
    dict lappend lists [expr {int(floor([lindex $flop 1] / $::column))}] $flop
  }
  set keys [lsort -integer [dict keys $lists]]
  if {!$east} {
    set keys [lreverse $keys]
  }
  set ys [lmap flop $members {lindex $flop 2}]
  set up [expr {2 * $start_y < [::tcl::mathfunc::min {*}$ys] + [::tcl::mathfunc::max {*}$ys]}]
  set result {}
  foreach key $keys {
    set sorted [lsort -real -index 2 [dict get $lists $key]]
    lappend result {*}[expr {$up ? $sorted : [lreverse $sorted]}]
    set up [expr {!$up}]
  }
  return $result
}

set by_height [lsort -real -index 2 [lsort -real -index 1 $flops]]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set band [lrange $by_height $first $last]

  set xs [lmap flop $band {lindex $flop 1}]
  set ys [lmap flop $band {lindex $flop 2}]
  set x0 [::tcl::mathfunc::min {*}$xs]
  set y0 [::tcl::mathfunc::min {*}$ys]
  set width [expr {[::tcl::mathfunc::max {*}$xs] - $x0}]
  set height [expr {[::tcl::mathfunc::max {*}$ys] - $y0}]
  set stripes [expr {max(2, 2 * int(round($height / $tile / 2)))}]
  set columns [expr {max(1, int(round($width / $tile)))}]
  set stripe_height [expr {$height / $stripes + 1e-6}]
  set column_width [expr {$width / $columns + 1e-6}]

  set tiles [dict create]
  foreach flop $band {
    set stripe [expr {min($stripes - 1, int(([lindex $flop 2] - $y0) / $stripe_height))}]
    set tile_column [expr {min($columns - 1, int(([lindex $flop 1] - $x0) / $column_width))}]
    dict lappend tiles "$stripe $tile_column [lindex $flop 3]" $flop
  }

  set order {}
  set branch free
  set y $y0
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set east [expr {$stripe % 2 == 0}]
    for {set step 0} {$step < $columns} {incr step} {
      set tile_column [expr {$east ? $step : $columns - 1 - $step}]
      set other [expr {$branch eq "free" ? "gated" : "free"}]
      foreach part [list $branch $other] {
        if {![dict exists $tiles "$stripe $tile_column $part"]} continue
        set walk [serpentine [dict get $tiles "$stripe $tile_column $part"] $east $y]
        lappend order {*}$walk
        set branch $part
        set y [lindex $walk end 2]
      }
    }
  }
  lappend chains $order
}

# Lockup latches
# A gated branch starts at a clock gate and gets its own subtree, which the
# tree builder balances against the free branch only coarsely (tens to over
# a hundred ps), so every step between the free and a gated branch passes a
# negative-level latch on the launching flop's clock. It holds the bit for
# half a shift cycle. Gated branches all sit one clock gate below the root,
# and the skew between them is left to hold repair, which times the SI
# pins in either mode.
proc lockup_latch {name launch} {
  set flavor [lindex [split [[$launch getMaster] getName] _] end]
  set master [$::db findMaster DLLx1_ASAP7_75t_$flavor]
  if {$master eq "NULL"} {
    error "no DLLx1_ASAP7_75t_$flavor in the libraries"
  }
  set latch [odb::dbInst_create $::block $master $name]
  [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
  [$latch findITerm D] connect [[$launch findITerm QN] getNet]
  set output [odb::dbNet_create $::block ${name}_q]
  [$latch findITerm Q] connect $output
  $latch setLocation {*}[$launch getLocation]
  $latch setPlacementStatus PLACED
  return $latch
}

# Port net of a scan port, created if the port has none
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "[$::block getName] has no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# Chain end to scan_out
# The RTL ties scan_out low, which synthesis maps to a tie cell, with or
# without a buffer to the port. A buffer is kept as the port buffer and fed
# from the chain. A tie is cut off the port, which gets a new buffer, and is
# removed once it drives nothing.
proc drive_port {name source_net} {
  set bterm [$::block findBTerm $name]
  set net [port_net $name]
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] == 1} {
    set driver [[lindex $drivers 0] getInst]
    if {[string match BUF* [[$driver getMaster] getName]]} {
      set input [$driver findITerm A]
      set old [$input getNet]
      $input disconnect
      $input connect $source_net
      remove_dead_tie $old
      return
    }
  }
  foreach iterm $drivers {
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match TIE* $master]} {
      error "$name is driven by [[$iterm getInst] getName] ($master), not by the RTL's tie"
    }
  }
  $bterm disconnect
  remove_dead_tie $net
  set net_name [expr {[$::block findNet $name] eq "NULL" ? $name : "${name}_chain"}]
  set net [odb::dbNet_create $::block $net_name]
  $bterm connect $net

  set buffer [odb::dbInst_create $::block [$::db findMaster BUFx2_ASAP7_75t_L] ${name}_buffer]
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $net
  set box [$bterm getBBox]
  $buffer setLocation [[$::block getCoreArea] xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

proc remove_dead_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# Chain end gates
# With SCAN_OUT_GATE set, every chain leaves the block through an AND with
# scan_en: the own chains at their ends, and the chains of hardened blocks
# at the ports they reach. scan_out then holds low outside shift, as the
# RTL's tie does, and no functional path reaches it. The gates' scan_en
# inputs join the enable tree below.
set gate_outputs [expr {[info exists ::env(SCAN_OUT_GATE)] && $::env(SCAN_OUT_GATE)}]
proc scan_gate {chain input_net output_net} {
  set gate [odb::dbInst_create $::block [$::db findMaster AND2x2_ASAP7_75t_L] scan_out_gate$chain]
  [$gate findITerm A] connect $input_net
  [$gate findITerm B] connect [$::block findNet scan_en]
  [$gate findITerm Y] connect $output_net
  set box [[$::block findBTerm scan_out\[$chain\]] getBBox]
  $gate setLocation [[$::block getCoreArea] xMin] [$box yMin]
  $gate setPlacementStatus PLACED
}

proc gate_chain_end {chain source_net} {
  set net [odb::dbNet_create $::block scan_out_gated$chain]
  scan_gate $chain $source_net $net
  return $net
}

# The port keeps its own net, and the chain moves to a new one: a port on
# a net of another name is written to the netlist as an assign, whose
# wire flat timing then finds no parasitics for.
proc gate_port {chain} {
  set net [[$::block findBTerm scan_out\[$chain\]] getNet]
  set chain_net [odb::dbNet_create $::block scan_out_chain$chain]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $chain_net
  }
  scan_gate $chain $chain_net $net
}

# Stitch
set report {}
set latch_total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set source [port_net scan_in\[$chain\]]
  set previous ""
  set listing {}
  set latches 0
  set length 0.0
  foreach flop $order {
    lassign $flop inst x y branch
    if {$previous ne ""} {
      lassign $previous launch px py previous_branch
      set length [expr {$length + abs($x - $px) + abs($y - $py)}]
      if {$branch ne $previous_branch} {
        set latch [lockup_latch scan_chain${chain}_lockup$latches $launch]
        set source [[$latch findITerm Q] getNet]
        lappend listing "latch [$latch getName]"
        incr latches
      }
    }
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $source
    lappend listing "flop [$inst getName]"
    set source [[$inst findITerm QN] getNet]
    set previous $flop
  }
  if {$gate_outputs} {
    set source [gate_chain_end $chain $source]
  }
  drive_port scan_out\[$chain\] $source
  incr latch_total $latches
  lappend report [list $chain [llength $order] $latches $listing $length]
  puts [format "scan chain %d: %d flops, %d lockup latches, %.0f um from flop to flop" \
    $chain [llength $order] $latches $length]
}

if {$gate_outputs} {
  set port_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_out*}]]
  for {set chain $chain_count} {$chain < $port_count} {incr chain} {
    gate_port $chain
  }
  puts "scan out gates: [expr {$port_count - $chain_count}] ports of hardened blocks' chains"
}

# Check
# Every SI must now hang on the chain: a scan port, a lockup latch or
# another flop's QN, never its own.
set loops 0
foreach flop $flops {
  set inst [lindex $flop 0]
  if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
    incr loops
  }
}
if {$loops} {
  error "$loops scan flops still take SI from their own QN"
}

# Scan enable tree
# scan_en reaches every scan flop and clock gate, and since both modes hold
# it by case analysis, repair_design leaves the net alone: unbuffered, it put
# 8 pF on the port and 63 ns of slew on the SE pins. It gets a placed tree
# instead. The loads are cut into groups of at most 16 within 12 um by
# halving the longer side, with a buffer at each group's centre, and the
# buffers again in groups of 8 within four times the span, until a root
# buffer beside the port drives the last few. Hardened blocks take scan_en
# from the root, since they have a tree of their own.
proc enable_groups {items limit span} {
  set count [llength $items]
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[::tcl::mathfunc::max {*}$xs] - [::tcl::mathfunc::min {*}$xs]}]
  set height [expr {[::tcl::mathfunc::max {*}$ys] - [::tcl::mathfunc::min {*}$ys]}]
  if {$count <= 1 || ($count <= $limit && max($width, $height) <= $span)} {
    return [list $items]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
  # Cut where both halves fill whole groups, so that the groups stay full.
  set groups [expr {max(2, ($count + $limit - 1) / $limit)}]
  set cut [expr {($groups / 2) * $count / $groups}]
  return [concat [enable_groups [lrange $sorted 0 [expr {$cut - 1}]] $limit $span] \
    [enable_groups [lrange $sorted $cut end] $limit $span]]
}

proc enable_buffers {loads limit span master_name level} {
  set master [$::db findMaster $master_name]
  set inputs {}
  set index 0
  foreach group [enable_groups $loads $limit $span] {
    set buffer [odb::dbInst_create $::block $master scan_enable_buffer${level}_$index]
    set net [odb::dbNet_create $::block scan_enable${level}_$index]
    [$buffer findITerm Y] connect $net
    set sum_x 0.0
    set sum_y 0.0
    foreach load $group {
      lassign $load iterm x y
      $iterm disconnect
      $iterm connect $net
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $buffer setLocation [expr {int($x * $::dbu)}] [expr {int($y * $::dbu)}]
    $buffer setPlacementStatus PLACED
    lappend inputs [list [$buffer findITerm A] $x $y]
    incr index
  }
  return $inputs
}

# Any buffers that placement put on scan_en are taken out first, and their
# loads join the tree.
set enable [$block findNet scan_en]
set loads {}
set nets [list $enable]
set removed 0
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [llength [$output getBTerms]] == 0} {
        lappend nets $output
        odb::dbInst_destroy $inst
        incr removed
        continue
      }
    }
    set box [$iterm getBBox]
    lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  if {$net ne $enable} {
    odb::dbNet_destroy $net
  }
}
foreach iterm [$enable getITerms] {
  if {[$iterm isOutputSignal]} {
    error "scan_en is driven by [[$iterm getInst] getName] inside the block"
  }
}
set enable_loads [llength $loads]
set direct {}
set cells {}
foreach load $loads {
  if {[[[[lindex $load 0] getInst] getMaster] isBlock]} {
    lappend direct $load
  } else {
    lappend cells $load
  }
}
set level 0
set span 12.0
set loads [enable_buffers $cells 16 $span BUFx4_ASAP7_75t_L $level]
while {[llength $loads] > 8} {
  incr level
  set span [expr {$span * 4}]
  set loads [enable_buffers $loads 8 $span BUFx12f_ASAP7_75t_L $level]
}
set root [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] scan_enable_root]
[$root findITerm A] connect $enable
set root_net [odb::dbNet_create $block scan_enable_tree]
[$root findITerm Y] connect $root_net
foreach load [concat $loads $direct] {
  set iterm [lindex $load 0]
  $iterm disconnect
  $iterm connect $root_net
}
set port_box [[$block findBTerm scan_en] getBBox]
$root setLocation [[$block getCoreArea] xMin] [$port_box yMin]
$root setPlacementStatus PLACED
puts "scan enable tree: $enable_loads loads, [expr {$level + 2}] buffer levels, $removed placement buffers removed"

# Chain list
# One line per chain, then its cells from scan_in to scan_out. Each flop
# inverts (QN), so a bit leaves a chain of N flops after N shift cycles,
# inverted when N is odd.
set file [open $::env(CHAINS) w]
puts $file "# [$block getName]: chain, scan_in, scan_out, flops, lockup latches"
foreach entry $report {
  lassign $entry chain count latches listing
  puts $file "chain $chain scan_in\[$chain\] scan_out\[$chain\] $count $latches"
  foreach line $listing {
    puts $file "  $line"
  }
}
close $file

puts "scan stitch: $flop_count flops in $chain_count chains, $latch_total lockup latches"
write_db $::env(OUTPUT_DB)

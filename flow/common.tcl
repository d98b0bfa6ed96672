# Procedures shared by the own checks and the document generators
# open_block calls the script's own fail and finish when a database cannot
# be read.

proc open_block {path} {
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    fail "cannot read $path: $message"
    finish
  }
  return [list $db [[$db getChip] getBlock]]
}

# Text of a generated table into a document, between its marker lines;
# returns 0 when the document has no such markers
proc write_between_markers {doc begin end body} {
  set channel [open $doc]
  set text [read $channel]
  close $channel
  set first [string first $begin $text]
  set last [string first $end $text]
  if {$first < 0 || $last < $first} {
    return 0
  }
  set text "[string range $text 0 [expr {$first + [string length $begin]}]]\n$body\n\n[string range $text $last end]"
  set channel [open $doc w]
  puts -nonewline $channel $text
  close $channel
  return 1
}

# Placement blockages of the keep-out's size (TOP_KEEPOUT um square), as
# boxes in database units
proc keepout_boxes {block size_um} {
  set size [expr {round($size_um * [$block getDbUnitsPerMicron])}]
  set found {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {abs([$box getDX] - $size) <= 1 && abs([$box getDY] - $size) <= 1} {
      lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $found
}

# The monitor's corridor: the keep-out's width, from its south edge to the
# die's south edge
proc corridor_box {block keepout} {
  lassign $keepout x1 y1 x2 y2
  return [list $x1 [[$block getDieArea] yMin] $x2 $y1]
}

# One path iterator, path, path shape and decoder for the procs below,
# made once: SWIG's objects are not deleted from Tcl here, since deleting
# them corrupted OpenROAD's heap.
proc wire_walkers {} {
  if {![info exists ::wire_walkers]} {
    set ::wire_walkers [list [odb::new_dbWirePathItr] [odb::new_dbWirePath] [odb::new_dbWirePathShape] [odb::dbWireDecoder]]
  }
  return $::wire_walkers
}

# Patches of a wire, as {LAYER x1 y1 x2 y2} in database units
# The decoder gives a patch's layer and anchor but not its offsets, so they
# are read from the wire's own entries, where a patch is opcode 14 (RECT)
# followed by three operands (opcode 11).
proc wire_patches {wire} {
  set decoder [lindex [wire_walkers] 3]
  set anchors {}
  $decoder begin $wire
  while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$code == $odb::dbWireDecoder_RECT} {
      lappend anchors [list [[$decoder getLayer] getName] {*}[$decoder getPoint]]
    }
  }
  if {![llength $anchors]} {
    return {}
  }
  set offsets [wire_rect_offsets $wire]
  if {[llength $offsets] != [llength $anchors]} {
    error "net [[$wire getNet] getName] has [llength $anchors] patches to the decoder and [llength $offsets] in its entries"
  }
  set patches {}
  foreach anchor $anchors offset $offsets {
    lassign $anchor name x y
    lassign $offset dx1 dy1 dx2 dy2
    lappend patches [list $name [expr {$x + min($dx1, $dx2)}] [expr {$y + min($dy1, $dy2)}] \
      [expr {$x + max($dx1, $dx2)}] [expr {$y + max($dy1, $dy2)}]]
  }
  return $patches
}

# The offsets {dx1 dy1 dx2 dy2} of each patch of a wire, in order
proc wire_rect_offsets {wire} {
  set offsets {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) != 14} continue
    if {$index + 3 >= $length || [lsearch -exact -not [lmap next {1 2 3} {expr {[$wire getOpcode [expr {$index + $next}]] & 0x1f}}] 11] >= 0} {
      error "a patch of net [[$wire getNet] getName] is not followed by its three offsets"
    }
    lappend offsets [lmap next {0 1 2 3} {$wire getData [expr {$index + $next}]}]
  }
  return $offsets
}

# Every shape of a wire: {LAYER x1 y1 x2 y2} for segments and patches, and
# {via VIA x y} for vias at their origin, sorted
proc wire_shapes {wire} {
  lassign [wire_walkers] iterator path path_shape decoder
  set shapes [wire_patches $wire]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set origin [$via getBBox]
        lappend shapes [list via [$via getName] [expr {[$shape xMin] - [$origin xMin]}] [expr {[$shape yMin] - [$origin yMin]}]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return [lsort $shapes]
}

# The boxes that a wire shape covers on each metal and cut layer, as
# {LAYER x1 y1 x2 y2}
proc shape_boxes {tech shape} {
  if {[lindex $shape 0] ne "via"} {
    return [list $shape]
  }
  lassign $shape - name x y
  if {![dict exists $::via_boxes $name]} {
    set via [$tech findVia $name]
    if {$via eq "NULL"} {
      set via [[ord::get_db_block] findVia $name]
    }
    dict set ::via_boxes $name [lmap box [$via getBoxes] {
      list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
  }
  return [lmap part [dict get $::via_boxes $name] {
    lassign $part layer x1 y1 x2 y2
    list $layer [expr {$x1 + $x}] [expr {$y1 + $y}] [expr {$x2 + $x}] [expr {$y2 + $y}]
  }]
}
set via_boxes [dict create]

# A wire's encoding as a list of steps that wire_encode writes again:
# {path LAYER TYPE ?RULE?} (RULE names a non-default rule), {point X Y ?EXT?}, {tech_via NAME}, {via NAME},
# {rect DX1 DY1 DX2 DY2}, {iterm INSTANCE PIN} and {bterm PORT}. The
# detailed router writes no junctions, shorts, virtual wires or rules, and
# a wire with one of them is an error.
proc wire_steps {wire} {
  set names {}
  foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE} {
    dict set names [set ::odb::dbWireDecoder_$name] $name
  }
  set offsets [wire_rect_offsets $wire]
  set decoder [lindex [wire_walkers] 3]
  set steps {}
  $decoder begin $wire
  while {[set code [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    set name [expr {[dict exists $names $code] ? [dict get $names $code] : "opcode $code"}]
    switch $name {
      PATH { lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]] }
      POINT { lappend steps [list point {*}[$decoder getPoint]] }
      POINT_EXT { lappend steps [list point {*}[$decoder getPoint_ext]] }
      RULE {
        if {[lindex $steps end 0] ne "path" || [llength [lindex $steps end]] != 3} {
          error "net [[$wire getNet] getName]: its wire holds a rule that does not follow a path"
        }
        lset steps end [list {*}[lindex $steps end] [[[$decoder getRule] getNonDefaultRule] getName]]
      }
      TECH_VIA { lappend steps [list tech_via [[$decoder getTechVia] getName]] }
      VIA { lappend steps [list via [[$decoder getVia] getName]] }
      RECT {
        lappend steps [list rect {*}[lindex $offsets 0]]
        set offsets [lrange $offsets 1 end]
      }
      ITERM {
        set iterm [$decoder getITerm]
        lappend steps [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
      BTERM { lappend steps [list bterm [[$decoder getBTerm] getName]] }
      default { error "net [[$wire getNet] getName]: its wire holds $name, which wire_steps does not copy" }
    }
  }
  return $steps
}

# Writes a net's wire from wire_steps' list
proc wire_encode {block net steps} {
  set tech [ord::get_db_tech]
  if {[$net getWire] ne "NULL"} {
    error "net [$net getName] already has a wire"
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach step $steps {
    set values [lrange $step 1 end]
    switch [lindex $step 0] {
      path {
        lassign $values name type rule
        set path_layer [$tech findLayer $name]
        if {$rule eq ""} {
          $encoder newPath $path_layer $type
          continue
        }
        set ndr [$block findNonDefaultRule $rule]
        if {$ndr eq "NULL"} {
          set ndr [$tech findNonDefaultRule $rule]
        }
        if {$ndr eq "NULL" || [$ndr getLayerRule $path_layer] eq "NULL"} {
          error "net [$net getName]: no rule $rule for $name"
        }
        $encoder newPath $path_layer $type [$ndr getLayerRule $path_layer]
      }
      point { $encoder addPoint {*}$values }
      tech_via { $encoder addTechVia [$tech findVia [lindex $values 0]] }
      via {
        set via [$block findVia [lindex $values 0]]
        if {$via eq "NULL"} {
          error "net [$net getName]: the block has no via [lindex $values 0]"
        }
        $encoder addVia $via
      }
      rect { $encoder addRect {*}$values }
      iterm { $encoder addITerm [[$block findInst [lindex $values 0]] findITerm [lindex $values 1]] }
      bterm { $encoder addBTerm [$block findBTerm [lindex $values 0]] }
      default { error "net [$net getName]: unknown step $step" }
    }
  }
  $encoder end
}

# Signal nets with a wire, via or patch on LAYER that overlaps BOX
proc nets_over {block layer box} {
  set tech [ord::get_db_tech]
  lassign $box bx1 by1 bx2 by2
  set found {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach shape [wire_shapes $wire] {
      set hit 0
      foreach part [shape_boxes $tech $shape] {
        lassign $part name x1 y1 x2 y2
        if {$name eq $layer && $x2 > $bx1 && $x1 < $bx2 && $y2 > $by1 && $y1 < $by2} {
          set hit 1
          break
        }
      }
      if {$hit} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

# Centre-line length of a wire in database units: the distance between
# successive points of each path
proc wire_length {wire} {
  set length 0
  set last ""
  foreach step [wire_steps $wire] {
    switch [lindex $step 0] {
      path { set last "" }
      point {
        lassign $step - x y
        if {$last ne ""} {
          incr length [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
        }
        set last [list $x $y]
      }
    }
  }
  return $length
}

# Checksums of a block for comparing it before and after an ECO: a dict of
# "net NAME" to the CRC-32 and length of its wire's shapes, for every net
# with a wire but those in SKIP, and of "inst NAME" to its master, place
# and orientation
proc design_checksums {block skip} {
  set sums [dict create]
  foreach net [$block getNets] {
    if {$net in $skip || [$net getWire] eq "NULL"} continue
    set shapes [wire_shapes [$net getWire]]
    dict set sums "net [$net getName]" [list [zlib crc32 $shapes] [string length $shapes]]
  }
  foreach inst [$block getInsts] {
    dict set sums "inst [$inst getName]" [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $sums
}

# The boxes of a special wire's shape on each layer, as {LAYER x1 y1 x2 y2}:
# the shape itself, or each part of a via at its place
proc swire_boxes {box} {
  if {![$box isVia]} {
    return [list [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  lassign [$box getViaXY] dx dy
  return [lmap part [$via getBoxes] {
    list [[$part getTechLayer] getName] [expr {[$part xMin] + $dx}] [expr {[$part yMin] + $dy}] \
      [expr {[$part xMax] + $dx}] [expr {[$part yMax] + $dy}]
  }]
}

# The monitor corridor of a block with one keep-out of SIZE_UM um square
proc block_corridor {block size_um} {
  set keepout [keepout_boxes $block $size_um]
  if {[llength $keepout] != 1} {
    error "found [llength $keepout] keep-outs of $size_um um square, not one"
  }
  return [corridor_box $block [lindex $keepout 0]]
}

# The corridor steps' globals: block, tech, dbu, and the corridor's layer
# (CORRIDOR_LAYER) and box
proc corridor_context {} {
  uplevel #0 {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set layer [$tech findLayer $::env(CORRIDOR_LAYER)]
    set corridor [block_corridor $block $::env(TOP_KEEPOUT)]
    proc um {value} { return [format %.3f [expr {double($value) / $::dbu}]] }
  }
}

# Scan flops in place of the plain flops, before placement
set_thread_count $::env(THREADS)
read_db $::env(INPUT_DB)

set db [ord::get_db]
set block [ord::get_db_block]

set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  error "[$block getName] has no scan_en net"
}

# Swap
# DFFHQNx1 to x3 become SDFHx1 to x3 of the same flavor. The new cell takes
# the old name and nets, so that the netlist still matches synthesis
# register by register.
set swapped [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match DFF* $master]} continue
  if {![regexp {^DFFHQN(x[0-9])(_ASAP7_75t_[A-Z]+)$} $master -> drive flavor]} {
    error "[$inst getName] is a $master, which has no scan twin"
  }
  set twin_name SDFH$drive$flavor
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "no $twin_name in the libraries for [$inst getName]"
  }

  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set module [$inst getModule]
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $name]
  if {$module ne "NULL" && $module ne [$block getTopModule]} {
    $module addInst $scan
  }
  foreach pin {CLK D QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_en

  # Until the chains are stitched after global placement, each SI loops
  # back from its own QN. An undriven SI would count as an unconstrained
  # endpoint in the checks after placement, and one net for all of them
  # would pull the flops together.
  set loop [dict get $nets QN]
  if {$loop eq "NULL"} {
    set loop [odb::dbNet_create $block ${name}_scan_loop]
    [$scan findITerm QN] connect $loop
  }
  [$scan findITerm SI] connect $loop
  if {$status ne "NONE"} {
    $scan setOrient $orientation
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
  }
  dict incr swapped "$master -> $twin_name"
}

if {[dict size $swapped] == 0} {
  error "[$block getName] has no DFFHQN flops to swap"
}
dict for {pair count} $swapped {
  puts "scan swap: $count x $pair"
}

write_db $::env(OUTPUT_DB)

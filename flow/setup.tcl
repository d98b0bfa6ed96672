# Kit views, corner, design and wire models for every OpenROAD stage
# A stage sets input_db before sourcing this file, or starts from the netlist.
set_thread_count $::env(THREADS)

set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)

# Physical views and design
if {[info exists input_db]} {
  read_db $input_db
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeram7_128x64.lef
  if {$level eq "tsdf_top"} {
    read_lef $::env(SLICE_DIR)/tsdf_slice.lef
  }
}

# Timing views at one corner (CORNER), or at several (CORNERS) for repair
# Standard cells come first, so that the session works in their ps and fF.
# RVT is read for the clock gate and for the port drivers of the SDC.
source $platform/liberty_suppressions.tcl
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
  set corner [lindex $corners 0]
}
set lib_dir $platform/lib/NLDM
foreach view_corner $corners {
  set process [dict get {slow SS typical TT fast FF} $view_corner]
  set scope [expr {[llength $corners] > 1 ? [list -corner $view_corner] : {}}]
  foreach flavor {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty {*}$scope [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_${process}_nldm_*]] 0]
    }
  }
  foreach group {INVBUF SEQ} {
    read_liberty {*}$scope [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_RVT_${process}_nldm_*]] 0]
  }
  read_liberty {*}$scope $lib_dir/fakeram_256x128.lib
  read_liberty {*}$scope $lib_dir/fakeram7_128x64.lib
  if {$level eq "tsdf_top"} {
    read_liberty {*}$scope $::env(SLICE_DIR)/tsdf_slice_$view_corner.lib
  }
}

if {![info exists input_db]} {
  read_verilog $::env(NETLIST)
  link_design $level
}

# Cells kept out of repair
# The platform's list bars the smallest drives and the scan and clock gate
# cells, DFFHQx4 has no scan twin, and RVT serves only as named above.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1* *_ASAP7_75t_R}]

# Wire parasitics
source $platform/setRC.tcl

# Constraints
# OpenSTA only warns about a name that matches nothing. Such warnings are
# counted while the SDC is read, and the count is returned.
proc read_constraints {sdc} {
  set ::sdc_misses 0
  rename ::sta::sta_warn ::sta::sta_warn_plain
  proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
      incr ::sdc_misses
    }
    ::sta::sta_warn_plain $id $message
  }
  read_sdc $sdc
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_plain ::sta::sta_warn
  return $::sdc_misses
}

# Scan enable in the flow
# Sign-off's modes hold scan_en by case analysis. The flow frees it, so that
# repair buffers its tree and the shift paths see hold repair, and drops
# only its setup check at the functional clock.
proc release_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}

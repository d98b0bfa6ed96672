# read_handoff_level LEVEL CORNER NETLIST SPEF ?SLICE_LIB?: the kit's views
# at one corner, a final netlist and its SPEF (none if empty), read plainly
# in sta
proc read_handoff_level {level corner netlist spef {slice_lib ""}} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set process [dict get {slow SS typical TT fast FF} $corner]
  foreach flavor {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_${process}_nldm_*]] 0]
    }
  }
  foreach group {INVBUF SEQ} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_RVT_${process}_nldm_*]] 0]
  }
  read_liberty $lib_dir/fakeram_256x128.lib
  read_liberty $lib_dir/fakeram7_128x64.lib
  if {$slice_lib ne ""} {
    read_liberty $slice_lib
  }
  read_verilog $netlist
  link_design $level
  if {$spef ne ""} {
    read_spef $spef
  }

  # The macros, which the database knows as blocks: the SRAMs and, at the
  # top, the slice
  set macro_libraries [list fakeram_256x128 fakeram7_128x64]
  if {$slice_lib ne ""} {
    lappend macro_libraries tsdf_slice_$corner
  }
  set ::handoff_blocks {}
  foreach library $macro_libraries {
    set cells [get_lib_cells -quiet $library/*]
    if {![llength $cells]} {
      error "read_handoff_level: the library $library has no cell"
    }
    foreach cell $cells {
      lappend ::handoff_blocks [get_name $cell]
    }
  }
}

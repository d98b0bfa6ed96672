# Picture of a placed or routed level, drawn by KLayout from a DEF
set stage [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "place"}]
set input_db $::env(OUT_DIR)/$stage.odb
read_db $input_db
set def $::env(OUT_DIR)/picture_$stage.def
write_def $def

set platform $::env(FLOW_HOME)/platforms/asap7
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavor {L SL R} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
lappend lefs $platform/lef/fakeram_256x128.lef $platform/lef/fakeram7_128x64.lef
if {$::env(LEVEL) eq "tsdf_top"} {
  lappend lefs $::env(OUT_DIR)/../tsdf_slice/tsdf_slice.lef
}
set die [[ord::get_db_block] getDieArea]
set width 1600
set height [expr {int($width * [$die dy] / [$die dx]) + 40}]
exec klayout -zz -r $::env(FLOW_DIR)/picture.py -rd def_file=$def -rd lefs=[join $lefs] \
  -rd out=$::env(OUT_DIR)/$stage.png -rd width=$width -rd height=$height -rd routed=[expr {$stage ne "place"}]
file delete $def

# Synthesis of one level at the slow corner
yosys -import

set design $::env(DESIGN)
set out $::env(OUT_DIR)
set kit $::env(KIT_LIB_DIR)

# Cell libraries
# LVT is the base flavor and SLVT is offered to mapping, RVT is read only
# for the clock gate that the RTL instantiates.
set logic_libs {}
foreach vt {LVT SLVT} {
  foreach group {AO_%_SS_nldm_211120 INVBUF_%_SS_nldm_220122 OA_%_SS_nldm_211120 SIMPLE_%_SS_nldm_211120 SEQ_%_SS_nldm_220123} {
    lappend logic_libs $kit/asap7sc7p5t_[string map [list % $vt] $group].lib
  }
}
set flop_lib $kit/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_libs [list $kit/fakeram_256x128.lib $kit/fakeram7_128x64.lib]

foreach lib [concat $logic_libs $kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Platform dont-use list, plus flops without a scan twin
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*} {
  lappend dont_use -dont_use $pattern
}

# Elaboration
set blackboxes {}
foreach module [split $::env(BLACKBOXES)] {
  if {$module ne ""} { lappend blackboxes --blackboxed-module $module }
}
read_slang --keep-hierarchy --ignore-assertions --top $design {*}$blackboxes {*}$::env(RTL)
setattr -unset init
hierarchy -check -top $design

# The frontend hands a black box some names of its body as parameters.
# Drop them, so that the netlist instantiates the hardened block plainly.
foreach module [split $::env(BLACKBOXES)] {
  if {$module eq ""} continue
  set dump [tee -q -s result.string dump t:$module]
  foreach {line name} [regexp -all -inline -line {^\s+parameter \\(\S+)} $dump] {
    setparam -unset $name t:$module
  }
}

# Register arrays
# An array that the RTL writes is mapped to one register per word before the
# memory passes, which would otherwise widen its words or fold an address
# register into a read port. Both leave registers whose names no longer match
# the RTL's, and the rtl check pairs registers by name. Tables that are only
# read stay memories.
memory_collect {t:$memwr_v2} %m
memory_map r:WR_PORTS>0

# Coarse synthesis, keeping the larger units as modules
# Liberty cells carry no cost estimate, so every instanced cell counts as
# one gate when the unit sizes are compared.
set extra_map [list -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -top $design -run :fine
setattr -mod -set gate_cost_equivalent 1 =A:blackbox
keep_hierarchy -min_cost $::env(KEEP_MIN_COST)
synth -top $design -flatten -run coarse:fine {*}$extra_map
synth -top $design -run fine: -noabc {*}$extra_map

chformal -remove
delete {t:$print}
yosys rename -wire
opt -purge

# Latches and flops
techmap -map $::env(FLOW_HOME)/platforms/asap7/yoSys/cells_latch_L.v
dfflibmap -liberty $flop_lib {*}$dont_use
opt
setundef -zero

# Logic mapping
# No adder map: ABC maps the carry logic, which was faster than the
# platform's full-adder cells at this clock.
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file

set liberty_args {}
foreach lib $logic_libs { lappend liberty_args -liberty $lib }
# The units named in SPEED_UNITS are mapped with the speed script, and the
# rest with ABC's default script, which gave the top a fifth fewer cells.
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use \
  -constr $constraints -D $::env(CLOCK_PERIOD_PS) {*}$::env(SPEED_UNITS)
abc {*}$liberty_args {*}$dont_use -constr $constraints -D $::env(CLOCK_PERIOD_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v

# Cell count
# Counted on a flat copy, so that each instance of a kept unit counts.
flatten
opt_clean -purge
tee -q -o $out/synth_stat.txt stat -top $design {*}$liberty_args -liberty $flop_lib

set total [regexp -all -line {^\S} [tee -q -s result.string select -list t:*_ASAP7_75t_*]]
set slvt [regexp -all -line {^\S} [tee -q -s result.string select -list t:*_ASAP7_75t_SL]]
set flops [regexp -all -line {^\S} [tee -q -s result.string select -list t:DFF*]]
set macros [regexp -all -line {^\S} [tee -q -s result.string select -list t:fakeram*]]
set blocks [regexp -all -line {^\S} [tee -q -s result.string select -list t:tsdf_slice]]
set share [expr {$total ? 100.0 * $slvt / $total : 0}]

set file [open $out/cells.txt w]
puts $file [format "design %s" $design]
puts $file [format "cells %d" $total]
puts $file [format "flops %d" $flops]
puts $file [format "slvt_cells %d" $slvt]
puts $file [format "slvt_pct %.1f" $share]
puts $file [format "macros %d" $macros]
puts $file [format "hardened_blocks %d" $blocks]
close $file
log "cells $total, flops $flops, SLVT $slvt ([format %.1f $share]%), macros $macros, blocks $blocks"

if {$share > $::env(SLVT_MAX_PCT)} {
  error "SLVT cells are [format %.1f $share]% of $total, above the $::env(SLVT_MAX_PCT)% budget"
}

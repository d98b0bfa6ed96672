# tsdf_top_corridor: the released top with the monitor's routing corridor,
# a metal-only change made by flow/corridor_eco.tcl
include = ["signoff/tsdf_top_corridor.limits.toml", "signoff/tsdf_top_shared.toml"]

# The ECO changes no cell, so the synthesis netlist is the top's
[files]
synth = "build/tsdf_top/synth.v"
odb = "build/tsdf_top_corridor/final.odb"
gds = "build/tsdf_top_corridor/final.gds"

[frozen]
start = "build/tsdf_top/final.odb"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
reason = "the corridor is a metal-only change: cells, placement, clock tree, pins, outline and the supply mesh above M7 stay those of the released top"

# Only the signal nets that crossed the corridor on M7 are rerouted
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 7

# tsdf_slice: the hardened map slice, four copies in tsdf_top
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_128x64 = 1.0

# slice outline fixed at its freeze: 113.184 x 274.320 um at 52% starting
# utilization
[[goal]]
figure = "die_area_um2"
min = 30950
max = 31150

# tsdf_top_corridor: the released tsdf_top after the metal-only change that
# opens a routing corridor from the monitor keep-out to the die's south edge;
# the same limits as tsdf_top
kind = "block"
kit = "asap7"
# the top's estimate, corrected after trial synthesis from 16,000 to about
# 48,000 cells; the size check allows 1.5 times this setting
cells = 64000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

# north edge: paging port, the NoC stop is far
[[timing.port]]
name = "pg_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# west edge: point ingress and events, the depth engine is adjacent
[[timing.port]]
name = "pt_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ev_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# west edge: clock, reset and test pins
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# scan shift at 100 MHz: the tester side takes 30% of the period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[power]
macro_mw.fakeram_256x128 = 3.0

# sustained workload: voxel updates per 1000 cycles
[[goal]]
figure = "bench_updates_per_kcycle"
min = 3200

# first READ word, idle banks, worst slice
[[goal]]
figure = "bench_paging_read_cycles"
max = 12

# outline fixed at the slice's freeze: 622.512 x 282.960 um from the slice
# at 52% starting utilization, channels under 12 um and an aspect of 2.2:1
[[goal]]
figure = "die_area_um2"
min = 176000
max = 176400

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 2.15
max = 2.25

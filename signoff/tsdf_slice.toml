# tsdf_slice: the hardened map slice, tested in place by the top-level testbench
include = "signoff/tsdf_slice.limits.toml"
design = "designs/tsdf_slice.json"

[files]
synth = "build/tsdf_slice/synth.v"
odb = "build/tsdf_slice/final.odb"
gds = "build/tsdf_slice/final.gds"

# Port budgets, derived from the top floorplan in the specification: a link
# flop at the top plus the run to the farthest slice takes 400 ps of the
# cycle on either side, and the scan pins add the top's own port budget.
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[mode]]
name = "func"
sdc = ["constraints/tsdf_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsdf_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

# scan chains are stitched after placement, so the RTL has only their ports
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis"

[power]
workload = "test=workload"
from_ns = "frame1_done_ns"
to_ns = "last_done_ns"

# Yosys reads the gate as plain logic, and the gated registers then race the
# clock in simulation; kept as written, the gate keeps its latch timing
[[mutants.keep]]
module = "clock_gate"
reason = "the integrated clock gate's latch must keep its event order in simulation"

# lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_chain*_lockup*"]
reason = "scan lockup latches, each a negative-level latch on the launching flop's clock where a chain steps between the free clock and a gated branch"

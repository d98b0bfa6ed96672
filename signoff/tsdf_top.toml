# tsdf_top: the fusion engine with its four hardened slices
include = "signoff/tsdf_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/tsdf_top/synth.v"
odb = "build/tsdf_top/final.odb"
gds = "build/tsdf_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tsdf_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsdf_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

[[macro]]
name = "tsdf_slice"
lef = "build/tsdf_slice/tsdf_slice.lef"
gds = "build/tsdf_slice/final.gds"
lib = { slow = "build/tsdf_slice/tsdf_slice_slow.lib", typical = "build/tsdf_slice/tsdf_slice_typical.lib", fast = "build/tsdf_slice/tsdf_slice_fast.lib" }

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

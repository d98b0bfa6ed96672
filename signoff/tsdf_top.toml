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
# one VDD and one VSS bump every 50 um on M9, three feed points under each
# 16 um pad (written by flow/bumps_top.tcl from the top's grid)
# feed points: begin
sources.VDD = [
  ["M9", 20.660, 2.151],
  ["M9", 20.660, 10.151],
  ["M9", 20.660, 18.151],
  ["M9", 20.660, 52.151],
  ["M9", 20.660, 60.151],
  ["M9", 20.660, 68.151],
  ["M9", 20.660, 102.151],
  ["M9", 20.660, 110.151],
  ["M9", 20.660, 118.151],
  ["M9", 20.660, 152.151],
  ["M9", 20.660, 160.151],
  ["M9", 20.660, 168.151],
  ["M9", 20.660, 202.151],
  ["M9", 20.660, 210.151],
  ["M9", 20.660, 218.151],
  ["M9", 20.660, 252.151],
  ["M9", 20.660, 260.151],
  ["M9", 20.660, 268.151],
  ["M9", 70.660, 2.151],
  ["M9", 70.660, 10.151],
  ["M9", 70.660, 18.151],
  ["M9", 70.660, 52.151],
  ["M9", 70.660, 60.151],
  ["M9", 70.660, 68.151],
  ["M9", 70.660, 102.151],
  ["M9", 70.660, 110.151],
  ["M9", 70.660, 118.151],
  ["M9", 70.660, 152.151],
  ["M9", 70.660, 160.151],
  ["M9", 70.660, 168.151],
  ["M9", 70.660, 202.151],
  ["M9", 70.660, 210.151],
  ["M9", 70.660, 218.151],
  ["M9", 70.660, 252.151],
  ["M9", 70.660, 260.151],
  ["M9", 70.660, 268.151],
  ["M9", 120.660, 2.151],
  ["M9", 120.660, 10.151],
  ["M9", 120.660, 18.151],
  ["M9", 120.660, 52.151],
  ["M9", 120.660, 60.151],
  ["M9", 120.660, 68.151],
  ["M9", 120.660, 102.151],
  ["M9", 120.660, 110.151],
  ["M9", 120.660, 118.151],
  ["M9", 120.660, 152.151],
  ["M9", 120.660, 160.151],
  ["M9", 120.660, 168.151],
  ["M9", 120.660, 202.151],
  ["M9", 120.660, 210.151],
  ["M9", 120.660, 218.151],
  ["M9", 120.660, 252.151],
  ["M9", 120.660, 260.151],
  ["M9", 120.660, 268.151],
  ["M9", 170.660, 2.151],
  ["M9", 170.660, 10.151],
  ["M9", 170.660, 18.151],
  ["M9", 170.660, 52.151],
  ["M9", 170.660, 60.151],
  ["M9", 170.660, 68.151],
  ["M9", 170.660, 102.151],
  ["M9", 170.660, 110.151],
  ["M9", 170.660, 118.151],
  ["M9", 170.660, 152.151],
  ["M9", 170.660, 160.151],
  ["M9", 170.660, 168.151],
  ["M9", 170.660, 202.151],
  ["M9", 170.660, 210.151],
  ["M9", 170.660, 218.151],
  ["M9", 170.660, 252.151],
  ["M9", 170.660, 260.151],
  ["M9", 170.660, 268.151],
  ["M9", 220.660, 2.151],
  ["M9", 220.660, 10.151],
  ["M9", 220.660, 18.151],
  ["M9", 220.660, 52.151],
  ["M9", 220.660, 60.151],
  ["M9", 220.660, 68.151],
  ["M9", 220.660, 102.151],
  ["M9", 220.660, 110.151],
  ["M9", 220.660, 118.151],
  ["M9", 220.660, 152.151],
  ["M9", 220.660, 160.151],
  ["M9", 220.660, 168.151],
  ["M9", 220.660, 202.151],
  ["M9", 220.660, 210.151],
  ["M9", 220.660, 218.151],
  ["M9", 220.660, 252.151],
  ["M9", 220.660, 260.151],
  ["M9", 220.660, 268.151],
  ["M9", 270.660, 2.151],
  ["M9", 270.660, 10.151],
  ["M9", 270.660, 18.151],
  ["M9", 270.660, 52.151],
  ["M9", 270.660, 60.151],
  ["M9", 270.660, 68.151],
  ["M9", 270.660, 102.151],
  ["M9", 270.660, 110.151],
  ["M9", 270.660, 118.151],
  ["M9", 270.660, 152.151],
  ["M9", 270.660, 160.151],
  ["M9", 270.660, 168.151],
  ["M9", 270.660, 202.151],
  ["M9", 270.660, 210.151],
  ["M9", 270.660, 218.151],
  ["M9", 270.660, 252.151],
  ["M9", 270.660, 260.151],
  ["M9", 270.660, 268.151],
  ["M9", 320.660, 2.151],
  ["M9", 320.660, 10.151],
  ["M9", 320.660, 18.151],
  ["M9", 320.660, 52.151],
  ["M9", 320.660, 60.151],
  ["M9", 320.660, 68.151],
  ["M9", 320.660, 102.151],
  ["M9", 320.660, 110.151],
  ["M9", 320.660, 118.151],
  ["M9", 320.660, 152.151],
  ["M9", 320.660, 160.151],
  ["M9", 320.660, 168.151],
  ["M9", 320.660, 202.151],
  ["M9", 320.660, 210.151],
  ["M9", 320.660, 218.151],
  ["M9", 320.660, 252.151],
  ["M9", 320.660, 260.151],
  ["M9", 320.660, 268.151],
  ["M9", 370.660, 2.151],
  ["M9", 370.660, 10.151],
  ["M9", 370.660, 18.151],
  ["M9", 370.660, 52.151],
  ["M9", 370.660, 60.151],
  ["M9", 370.660, 68.151],
  ["M9", 370.660, 102.151],
  ["M9", 370.660, 110.151],
  ["M9", 370.660, 118.151],
  ["M9", 370.660, 152.151],
  ["M9", 370.660, 160.151],
  ["M9", 370.660, 168.151],
  ["M9", 370.660, 202.151],
  ["M9", 370.660, 210.151],
  ["M9", 370.660, 218.151],
  ["M9", 370.660, 252.151],
  ["M9", 370.660, 260.151],
  ["M9", 370.660, 268.151],
  ["M9", 420.660, 2.151],
  ["M9", 420.660, 10.151],
  ["M9", 420.660, 18.151],
  ["M9", 420.660, 52.151],
  ["M9", 420.660, 60.151],
  ["M9", 420.660, 68.151],
  ["M9", 420.660, 102.151],
  ["M9", 420.660, 110.151],
  ["M9", 420.660, 118.151],
  ["M9", 420.660, 152.151],
  ["M9", 420.660, 160.151],
  ["M9", 420.660, 168.151],
  ["M9", 420.660, 202.151],
  ["M9", 420.660, 210.151],
  ["M9", 420.660, 218.151],
  ["M9", 420.660, 252.151],
  ["M9", 420.660, 260.151],
  ["M9", 420.660, 268.151],
  ["M9", 470.660, 2.151],
  ["M9", 470.660, 10.151],
  ["M9", 470.660, 18.151],
  ["M9", 470.660, 52.151],
  ["M9", 470.660, 60.151],
  ["M9", 470.660, 68.151],
  ["M9", 470.660, 102.151],
  ["M9", 470.660, 110.151],
  ["M9", 470.660, 118.151],
  ["M9", 470.660, 152.151],
  ["M9", 470.660, 160.151],
  ["M9", 470.660, 168.151],
  ["M9", 470.660, 202.151],
  ["M9", 470.660, 210.151],
  ["M9", 470.660, 218.151],
  ["M9", 470.660, 252.151],
  ["M9", 470.660, 260.151],
  ["M9", 470.660, 268.151],
  ["M9", 520.660, 2.151],
  ["M9", 520.660, 10.151],
  ["M9", 520.660, 18.151],
  ["M9", 520.660, 52.151],
  ["M9", 520.660, 60.151],
  ["M9", 520.660, 68.151],
  ["M9", 520.660, 102.151],
  ["M9", 520.660, 110.151],
  ["M9", 520.660, 118.151],
  ["M9", 520.660, 152.151],
  ["M9", 520.660, 160.151],
  ["M9", 520.660, 168.151],
  ["M9", 520.660, 202.151],
  ["M9", 520.660, 210.151],
  ["M9", 520.660, 218.151],
  ["M9", 520.660, 252.151],
  ["M9", 520.660, 260.151],
  ["M9", 520.660, 268.151],
  ["M9", 570.660, 2.151],
  ["M9", 570.660, 10.151],
  ["M9", 570.660, 18.151],
  ["M9", 570.660, 52.151],
  ["M9", 570.660, 60.151],
  ["M9", 570.660, 68.151],
  ["M9", 570.660, 102.151],
  ["M9", 570.660, 110.151],
  ["M9", 570.660, 118.151],
  ["M9", 570.660, 152.151],
  ["M9", 570.660, 160.151],
  ["M9", 570.660, 168.151],
  ["M9", 570.660, 202.151],
  ["M9", 570.660, 210.151],
  ["M9", 570.660, 218.151],
  ["M9", 570.660, 252.151],
  ["M9", 570.660, 260.151],
  ["M9", 570.660, 268.151],
]
sources.VSS = [
  ["M9", 33.160, 27.151],
  ["M9", 33.160, 35.151],
  ["M9", 33.160, 43.151],
  ["M9", 33.160, 77.151],
  ["M9", 33.160, 85.151],
  ["M9", 33.160, 93.151],
  ["M9", 33.160, 127.151],
  ["M9", 33.160, 135.151],
  ["M9", 33.160, 143.151],
  ["M9", 33.160, 177.151],
  ["M9", 33.160, 185.151],
  ["M9", 33.160, 193.151],
  ["M9", 33.160, 227.151],
  ["M9", 33.160, 235.151],
  ["M9", 33.160, 243.151],
  ["M9", 83.160, 27.151],
  ["M9", 83.160, 35.151],
  ["M9", 83.160, 43.151],
  ["M9", 83.160, 77.151],
  ["M9", 83.160, 85.151],
  ["M9", 83.160, 93.151],
  ["M9", 83.160, 127.151],
  ["M9", 83.160, 135.151],
  ["M9", 83.160, 143.151],
  ["M9", 83.160, 177.151],
  ["M9", 83.160, 185.151],
  ["M9", 83.160, 193.151],
  ["M9", 83.160, 227.151],
  ["M9", 83.160, 235.151],
  ["M9", 83.160, 243.151],
  ["M9", 133.160, 27.151],
  ["M9", 133.160, 35.151],
  ["M9", 133.160, 43.151],
  ["M9", 133.160, 77.151],
  ["M9", 133.160, 85.151],
  ["M9", 133.160, 93.151],
  ["M9", 133.160, 127.151],
  ["M9", 133.160, 135.151],
  ["M9", 133.160, 143.151],
  ["M9", 133.160, 177.151],
  ["M9", 133.160, 185.151],
  ["M9", 133.160, 193.151],
  ["M9", 133.160, 227.151],
  ["M9", 133.160, 235.151],
  ["M9", 133.160, 243.151],
  ["M9", 183.160, 27.151],
  ["M9", 183.160, 35.151],
  ["M9", 183.160, 43.151],
  ["M9", 183.160, 77.151],
  ["M9", 183.160, 85.151],
  ["M9", 183.160, 93.151],
  ["M9", 183.160, 127.151],
  ["M9", 183.160, 135.151],
  ["M9", 183.160, 143.151],
  ["M9", 183.160, 177.151],
  ["M9", 183.160, 185.151],
  ["M9", 183.160, 193.151],
  ["M9", 183.160, 227.151],
  ["M9", 183.160, 235.151],
  ["M9", 183.160, 243.151],
  ["M9", 233.160, 27.151],
  ["M9", 233.160, 35.151],
  ["M9", 233.160, 43.151],
  ["M9", 233.160, 77.151],
  ["M9", 233.160, 85.151],
  ["M9", 233.160, 93.151],
  ["M9", 233.160, 127.151],
  ["M9", 233.160, 135.151],
  ["M9", 233.160, 143.151],
  ["M9", 233.160, 177.151],
  ["M9", 233.160, 185.151],
  ["M9", 233.160, 193.151],
  ["M9", 233.160, 227.151],
  ["M9", 233.160, 235.151],
  ["M9", 233.160, 243.151],
  ["M9", 283.160, 27.151],
  ["M9", 283.160, 35.151],
  ["M9", 283.160, 43.151],
  ["M9", 283.160, 77.151],
  ["M9", 283.160, 85.151],
  ["M9", 283.160, 93.151],
  ["M9", 283.160, 127.151],
  ["M9", 283.160, 135.151],
  ["M9", 283.160, 143.151],
  ["M9", 283.160, 177.151],
  ["M9", 283.160, 185.151],
  ["M9", 283.160, 193.151],
  ["M9", 283.160, 227.151],
  ["M9", 283.160, 235.151],
  ["M9", 283.160, 243.151],
  ["M9", 333.160, 27.151],
  ["M9", 333.160, 35.151],
  ["M9", 333.160, 43.151],
  ["M9", 333.160, 77.151],
  ["M9", 333.160, 85.151],
  ["M9", 333.160, 93.151],
  ["M9", 333.160, 127.151],
  ["M9", 333.160, 135.151],
  ["M9", 333.160, 143.151],
  ["M9", 333.160, 177.151],
  ["M9", 333.160, 185.151],
  ["M9", 333.160, 193.151],
  ["M9", 333.160, 227.151],
  ["M9", 333.160, 235.151],
  ["M9", 333.160, 243.151],
  ["M9", 383.160, 27.151],
  ["M9", 383.160, 35.151],
  ["M9", 383.160, 43.151],
  ["M9", 383.160, 77.151],
  ["M9", 383.160, 85.151],
  ["M9", 383.160, 93.151],
  ["M9", 383.160, 127.151],
  ["M9", 383.160, 135.151],
  ["M9", 383.160, 143.151],
  ["M9", 383.160, 177.151],
  ["M9", 383.160, 185.151],
  ["M9", 383.160, 193.151],
  ["M9", 383.160, 227.151],
  ["M9", 383.160, 235.151],
  ["M9", 383.160, 243.151],
  ["M9", 433.160, 27.151],
  ["M9", 433.160, 35.151],
  ["M9", 433.160, 43.151],
  ["M9", 433.160, 77.151],
  ["M9", 433.160, 85.151],
  ["M9", 433.160, 93.151],
  ["M9", 433.160, 127.151],
  ["M9", 433.160, 135.151],
  ["M9", 433.160, 143.151],
  ["M9", 433.160, 177.151],
  ["M9", 433.160, 185.151],
  ["M9", 433.160, 193.151],
  ["M9", 433.160, 227.151],
  ["M9", 433.160, 235.151],
  ["M9", 433.160, 243.151],
  ["M9", 483.160, 27.151],
  ["M9", 483.160, 35.151],
  ["M9", 483.160, 43.151],
  ["M9", 483.160, 77.151],
  ["M9", 483.160, 85.151],
  ["M9", 483.160, 93.151],
  ["M9", 483.160, 127.151],
  ["M9", 483.160, 135.151],
  ["M9", 483.160, 143.151],
  ["M9", 483.160, 177.151],
  ["M9", 483.160, 185.151],
  ["M9", 483.160, 193.151],
  ["M9", 483.160, 227.151],
  ["M9", 483.160, 235.151],
  ["M9", 483.160, 243.151],
  ["M9", 533.160, 27.151],
  ["M9", 533.160, 35.151],
  ["M9", 533.160, 43.151],
  ["M9", 533.160, 77.151],
  ["M9", 533.160, 85.151],
  ["M9", 533.160, 93.151],
  ["M9", 533.160, 127.151],
  ["M9", 533.160, 135.151],
  ["M9", 533.160, 143.151],
  ["M9", 533.160, 177.151],
  ["M9", 533.160, 185.151],
  ["M9", 533.160, 193.151],
  ["M9", 533.160, 227.151],
  ["M9", 533.160, 235.151],
  ["M9", 533.160, 243.151],
  ["M9", 583.160, 27.151],
  ["M9", 583.160, 35.151],
  ["M9", 583.160, 43.151],
  ["M9", 583.160, 77.151],
  ["M9", 583.160, 85.151],
  ["M9", 583.160, 93.151],
  ["M9", 583.160, 127.151],
  ["M9", 583.160, 135.151],
  ["M9", 583.160, 143.151],
  ["M9", 583.160, 177.151],
  ["M9", 583.160, 185.151],
  ["M9", 583.160, 193.151],
  ["M9", 583.160, 227.151],
  ["M9", 583.160, 235.151],
  ["M9", 583.160, 243.151],
]
# feed points: end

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

# interface bits that no packet or event uses
[[allow]]
what = "unread_input"
names = ["pt_data[76]", "pt_data[77]", "pt_data[78]", "pt_data[79]", "pt_data[80]", "pt_data[81]", "pt_data[82]", "pt_data[83]", "pt_data[84]", "pt_data[85]", "pt_data[86]", "pt_data[87]", "pt_data[88]", "pt_data[89]", "pt_data[90]", "pt_data[91]", "pt_data[92]", "pt_data[93]", "pt_data[94]", "pt_data[95]", "pt_data[96]", "pt_data[97]", "pt_data[98]", "pt_data[99]", "pt_data[100]", "pt_data[101]", "pt_data[102]", "pt_data[103]", "pt_data[104]", "pt_data[105]", "pt_data[106]", "pt_data[107]", "pt_data[108]", "pt_data[109]", "pt_data[110]", "pt_data[111]", "pt_data[112]", "pt_data[113]", "pt_data[114]", "pt_data[115]", "pt_data[116]", "pt_data[117]", "pt_data[118]", "pt_data[119]", "pt_data[120]", "pt_data[121]", "pt_data[122]", "pt_data[123]"]
reason = "no packet type defines pt_data bits 123 to 76, which the interface specification lets the ingress ignore"

[[allow]]
what = "constant_output"
names = ["ev_data[39]", "ev_data[40]", "ev_data[41]", "ev_data[42]", "ev_data[63]"]
reason = "ev_data bits 42 to 39 lie between an event's key and frame fields, and bit 63 of the event type is 0 for both types that the interface specification defines"

# What tsdf_top and tsdf_top_corridor share: design, modes, macros,
# power feed and exceptions
design = "design.json"
patience = 4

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

# The slice's view for both modes: its functional arcs, and its shift arcs
# under the condition scan_en (Makefile, slice views)
[[macro]]
name = "tsdf_slice"
lef = "build/tsdf_slice/tsdf_slice.lef"
gds = "build/tsdf_slice/final.gds"
lib = { slow = "build/tsdf_slice/tsdf_slice_modes_slow.lib", typical = "build/tsdf_slice/tsdf_slice_modes_typical.lib", fast = "build/tsdf_slice/tsdf_slice_modes_fast.lib" }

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
# one VDD and one VSS bump every 50 um, in rows on the slices' middle line
# and 50 um apart, each fed at three points on each of the three M9 straps
# of its net under the 16 um pad (written by flow/bumps_top.tcl from the
# top's grid)
# feed points: begin
sources.VDD = [
  ["M9", 5.160, 35.480],
  ["M9", 5.160, 41.480],
  ["M9", 5.160, 47.480],
  ["M9", 11.410, 35.480],
  ["M9", 11.410, 41.480],
  ["M9", 11.410, 47.480],
  ["M9", 17.660, 35.480],
  ["M9", 17.660, 41.480],
  ["M9", 17.660, 47.480],
  ["M9", 5.160, 85.480],
  ["M9", 5.160, 91.480],
  ["M9", 5.160, 97.480],
  ["M9", 11.410, 85.480],
  ["M9", 11.410, 91.480],
  ["M9", 11.410, 97.480],
  ["M9", 17.660, 85.480],
  ["M9", 17.660, 91.480],
  ["M9", 17.660, 97.480],
  ["M9", 5.160, 135.480],
  ["M9", 5.160, 141.480],
  ["M9", 5.160, 147.480],
  ["M9", 11.410, 135.480],
  ["M9", 11.410, 141.480],
  ["M9", 11.410, 147.480],
  ["M9", 17.660, 135.480],
  ["M9", 17.660, 141.480],
  ["M9", 17.660, 147.480],
  ["M9", 5.160, 185.480],
  ["M9", 5.160, 191.480],
  ["M9", 5.160, 197.480],
  ["M9", 11.410, 185.480],
  ["M9", 11.410, 191.480],
  ["M9", 11.410, 197.480],
  ["M9", 17.660, 185.480],
  ["M9", 17.660, 191.480],
  ["M9", 17.660, 197.480],
  ["M9", 5.160, 235.480],
  ["M9", 5.160, 241.480],
  ["M9", 5.160, 247.480],
  ["M9", 11.410, 235.480],
  ["M9", 11.410, 241.480],
  ["M9", 11.410, 247.480],
  ["M9", 17.660, 235.480],
  ["M9", 17.660, 241.480],
  ["M9", 17.660, 247.480],
  ["M9", 55.160, 35.480],
  ["M9", 55.160, 41.480],
  ["M9", 55.160, 47.480],
  ["M9", 61.410, 35.480],
  ["M9", 61.410, 41.480],
  ["M9", 61.410, 47.480],
  ["M9", 67.660, 35.480],
  ["M9", 67.660, 41.480],
  ["M9", 67.660, 47.480],
  ["M9", 55.160, 85.480],
  ["M9", 55.160, 91.480],
  ["M9", 55.160, 97.480],
  ["M9", 61.410, 85.480],
  ["M9", 61.410, 91.480],
  ["M9", 61.410, 97.480],
  ["M9", 67.660, 85.480],
  ["M9", 67.660, 91.480],
  ["M9", 67.660, 97.480],
  ["M9", 55.160, 135.480],
  ["M9", 55.160, 141.480],
  ["M9", 55.160, 147.480],
  ["M9", 61.410, 135.480],
  ["M9", 61.410, 141.480],
  ["M9", 61.410, 147.480],
  ["M9", 67.660, 135.480],
  ["M9", 67.660, 141.480],
  ["M9", 67.660, 147.480],
  ["M9", 55.160, 185.480],
  ["M9", 55.160, 191.480],
  ["M9", 55.160, 197.480],
  ["M9", 61.410, 185.480],
  ["M9", 61.410, 191.480],
  ["M9", 61.410, 197.480],
  ["M9", 67.660, 185.480],
  ["M9", 67.660, 191.480],
  ["M9", 67.660, 197.480],
  ["M9", 55.160, 235.480],
  ["M9", 55.160, 241.480],
  ["M9", 55.160, 247.480],
  ["M9", 61.410, 235.480],
  ["M9", 61.410, 241.480],
  ["M9", 61.410, 247.480],
  ["M9", 67.660, 235.480],
  ["M9", 67.660, 241.480],
  ["M9", 67.660, 247.480],
  ["M9", 105.160, 35.480],
  ["M9", 105.160, 41.480],
  ["M9", 105.160, 47.480],
  ["M9", 111.410, 35.480],
  ["M9", 111.410, 41.480],
  ["M9", 111.410, 47.480],
  ["M9", 117.660, 35.480],
  ["M9", 117.660, 41.480],
  ["M9", 117.660, 47.480],
  ["M9", 105.160, 85.480],
  ["M9", 105.160, 91.480],
  ["M9", 105.160, 97.480],
  ["M9", 111.410, 85.480],
  ["M9", 111.410, 91.480],
  ["M9", 111.410, 97.480],
  ["M9", 117.660, 85.480],
  ["M9", 117.660, 91.480],
  ["M9", 117.660, 97.480],
  ["M9", 105.160, 135.480],
  ["M9", 105.160, 141.480],
  ["M9", 105.160, 147.480],
  ["M9", 111.410, 135.480],
  ["M9", 111.410, 141.480],
  ["M9", 111.410, 147.480],
  ["M9", 117.660, 135.480],
  ["M9", 117.660, 141.480],
  ["M9", 117.660, 147.480],
  ["M9", 105.160, 185.480],
  ["M9", 105.160, 191.480],
  ["M9", 105.160, 197.480],
  ["M9", 111.410, 185.480],
  ["M9", 111.410, 191.480],
  ["M9", 111.410, 197.480],
  ["M9", 117.660, 185.480],
  ["M9", 117.660, 191.480],
  ["M9", 117.660, 197.480],
  ["M9", 105.160, 235.480],
  ["M9", 105.160, 241.480],
  ["M9", 105.160, 247.480],
  ["M9", 111.410, 235.480],
  ["M9", 111.410, 241.480],
  ["M9", 111.410, 247.480],
  ["M9", 117.660, 235.480],
  ["M9", 117.660, 241.480],
  ["M9", 117.660, 247.480],
  ["M9", 155.160, 35.480],
  ["M9", 155.160, 41.480],
  ["M9", 155.160, 47.480],
  ["M9", 161.410, 35.480],
  ["M9", 161.410, 41.480],
  ["M9", 161.410, 47.480],
  ["M9", 167.660, 35.480],
  ["M9", 167.660, 41.480],
  ["M9", 167.660, 47.480],
  ["M9", 155.160, 85.480],
  ["M9", 155.160, 91.480],
  ["M9", 155.160, 97.480],
  ["M9", 161.410, 85.480],
  ["M9", 161.410, 91.480],
  ["M9", 161.410, 97.480],
  ["M9", 167.660, 85.480],
  ["M9", 167.660, 91.480],
  ["M9", 167.660, 97.480],
  ["M9", 155.160, 135.480],
  ["M9", 155.160, 141.480],
  ["M9", 155.160, 147.480],
  ["M9", 161.410, 135.480],
  ["M9", 161.410, 141.480],
  ["M9", 161.410, 147.480],
  ["M9", 167.660, 135.480],
  ["M9", 167.660, 141.480],
  ["M9", 167.660, 147.480],
  ["M9", 155.160, 185.480],
  ["M9", 155.160, 191.480],
  ["M9", 155.160, 197.480],
  ["M9", 161.410, 185.480],
  ["M9", 161.410, 191.480],
  ["M9", 161.410, 197.480],
  ["M9", 167.660, 185.480],
  ["M9", 167.660, 191.480],
  ["M9", 167.660, 197.480],
  ["M9", 155.160, 235.480],
  ["M9", 155.160, 241.480],
  ["M9", 155.160, 247.480],
  ["M9", 161.410, 235.480],
  ["M9", 161.410, 241.480],
  ["M9", 161.410, 247.480],
  ["M9", 167.660, 235.480],
  ["M9", 167.660, 241.480],
  ["M9", 167.660, 247.480],
  ["M9", 205.160, 35.480],
  ["M9", 205.160, 41.480],
  ["M9", 205.160, 47.480],
  ["M9", 211.410, 35.480],
  ["M9", 211.410, 41.480],
  ["M9", 211.410, 47.480],
  ["M9", 217.660, 35.480],
  ["M9", 217.660, 41.480],
  ["M9", 217.660, 47.480],
  ["M9", 205.160, 85.480],
  ["M9", 205.160, 91.480],
  ["M9", 205.160, 97.480],
  ["M9", 211.410, 85.480],
  ["M9", 211.410, 91.480],
  ["M9", 211.410, 97.480],
  ["M9", 217.660, 85.480],
  ["M9", 217.660, 91.480],
  ["M9", 217.660, 97.480],
  ["M9", 205.160, 135.480],
  ["M9", 205.160, 141.480],
  ["M9", 205.160, 147.480],
  ["M9", 211.410, 135.480],
  ["M9", 211.410, 141.480],
  ["M9", 211.410, 147.480],
  ["M9", 217.660, 135.480],
  ["M9", 217.660, 141.480],
  ["M9", 217.660, 147.480],
  ["M9", 205.160, 185.480],
  ["M9", 205.160, 191.480],
  ["M9", 205.160, 197.480],
  ["M9", 211.410, 185.480],
  ["M9", 211.410, 191.480],
  ["M9", 211.410, 197.480],
  ["M9", 217.660, 185.480],
  ["M9", 217.660, 191.480],
  ["M9", 217.660, 197.480],
  ["M9", 205.160, 235.480],
  ["M9", 205.160, 241.480],
  ["M9", 205.160, 247.480],
  ["M9", 211.410, 235.480],
  ["M9", 211.410, 241.480],
  ["M9", 211.410, 247.480],
  ["M9", 217.660, 235.480],
  ["M9", 217.660, 241.480],
  ["M9", 217.660, 247.480],
  ["M9", 255.160, 35.480],
  ["M9", 255.160, 41.480],
  ["M9", 255.160, 47.480],
  ["M9", 261.410, 35.480],
  ["M9", 261.410, 41.480],
  ["M9", 261.410, 47.480],
  ["M9", 267.660, 35.480],
  ["M9", 267.660, 41.480],
  ["M9", 267.660, 47.480],
  ["M9", 255.160, 85.480],
  ["M9", 255.160, 91.480],
  ["M9", 255.160, 97.480],
  ["M9", 261.410, 85.480],
  ["M9", 261.410, 91.480],
  ["M9", 261.410, 97.480],
  ["M9", 267.660, 85.480],
  ["M9", 267.660, 91.480],
  ["M9", 267.660, 97.480],
  ["M9", 255.160, 135.480],
  ["M9", 255.160, 141.480],
  ["M9", 255.160, 147.480],
  ["M9", 261.410, 135.480],
  ["M9", 261.410, 141.480],
  ["M9", 261.410, 147.480],
  ["M9", 267.660, 135.480],
  ["M9", 267.660, 141.480],
  ["M9", 267.660, 147.480],
  ["M9", 255.160, 185.480],
  ["M9", 255.160, 191.480],
  ["M9", 255.160, 197.480],
  ["M9", 261.410, 185.480],
  ["M9", 261.410, 191.480],
  ["M9", 261.410, 197.480],
  ["M9", 267.660, 185.480],
  ["M9", 267.660, 191.480],
  ["M9", 267.660, 197.480],
  ["M9", 255.160, 235.480],
  ["M9", 255.160, 241.480],
  ["M9", 255.160, 247.480],
  ["M9", 261.410, 235.480],
  ["M9", 261.410, 241.480],
  ["M9", 261.410, 247.480],
  ["M9", 267.660, 235.480],
  ["M9", 267.660, 241.480],
  ["M9", 267.660, 247.480],
  ["M9", 305.160, 35.480],
  ["M9", 305.160, 41.480],
  ["M9", 305.160, 47.480],
  ["M9", 311.410, 35.480],
  ["M9", 311.410, 41.480],
  ["M9", 311.410, 47.480],
  ["M9", 317.660, 35.480],
  ["M9", 317.660, 41.480],
  ["M9", 317.660, 47.480],
  ["M9", 305.160, 85.480],
  ["M9", 305.160, 91.480],
  ["M9", 305.160, 97.480],
  ["M9", 311.410, 85.480],
  ["M9", 311.410, 91.480],
  ["M9", 311.410, 97.480],
  ["M9", 317.660, 85.480],
  ["M9", 317.660, 91.480],
  ["M9", 317.660, 97.480],
  ["M9", 305.160, 135.480],
  ["M9", 305.160, 141.480],
  ["M9", 305.160, 147.480],
  ["M9", 311.410, 135.480],
  ["M9", 311.410, 141.480],
  ["M9", 311.410, 147.480],
  ["M9", 317.660, 135.480],
  ["M9", 317.660, 141.480],
  ["M9", 317.660, 147.480],
  ["M9", 305.160, 185.480],
  ["M9", 305.160, 191.480],
  ["M9", 305.160, 197.480],
  ["M9", 311.410, 185.480],
  ["M9", 311.410, 191.480],
  ["M9", 311.410, 197.480],
  ["M9", 317.660, 185.480],
  ["M9", 317.660, 191.480],
  ["M9", 317.660, 197.480],
  ["M9", 305.160, 235.480],
  ["M9", 305.160, 241.480],
  ["M9", 305.160, 247.480],
  ["M9", 311.410, 235.480],
  ["M9", 311.410, 241.480],
  ["M9", 311.410, 247.480],
  ["M9", 317.660, 235.480],
  ["M9", 317.660, 241.480],
  ["M9", 317.660, 247.480],
  ["M9", 355.160, 35.480],
  ["M9", 355.160, 41.480],
  ["M9", 355.160, 47.480],
  ["M9", 361.410, 35.480],
  ["M9", 361.410, 41.480],
  ["M9", 361.410, 47.480],
  ["M9", 367.660, 35.480],
  ["M9", 367.660, 41.480],
  ["M9", 367.660, 47.480],
  ["M9", 355.160, 85.480],
  ["M9", 355.160, 91.480],
  ["M9", 355.160, 97.480],
  ["M9", 361.410, 85.480],
  ["M9", 361.410, 91.480],
  ["M9", 361.410, 97.480],
  ["M9", 367.660, 85.480],
  ["M9", 367.660, 91.480],
  ["M9", 367.660, 97.480],
  ["M9", 355.160, 135.480],
  ["M9", 355.160, 141.480],
  ["M9", 355.160, 147.480],
  ["M9", 361.410, 135.480],
  ["M9", 361.410, 141.480],
  ["M9", 361.410, 147.480],
  ["M9", 367.660, 135.480],
  ["M9", 367.660, 141.480],
  ["M9", 367.660, 147.480],
  ["M9", 355.160, 185.480],
  ["M9", 355.160, 191.480],
  ["M9", 355.160, 197.480],
  ["M9", 361.410, 185.480],
  ["M9", 361.410, 191.480],
  ["M9", 361.410, 197.480],
  ["M9", 367.660, 185.480],
  ["M9", 367.660, 191.480],
  ["M9", 367.660, 197.480],
  ["M9", 355.160, 235.480],
  ["M9", 355.160, 241.480],
  ["M9", 355.160, 247.480],
  ["M9", 361.410, 235.480],
  ["M9", 361.410, 241.480],
  ["M9", 361.410, 247.480],
  ["M9", 367.660, 235.480],
  ["M9", 367.660, 241.480],
  ["M9", 367.660, 247.480],
  ["M9", 405.160, 35.480],
  ["M9", 405.160, 41.480],
  ["M9", 405.160, 47.480],
  ["M9", 411.410, 35.480],
  ["M9", 411.410, 41.480],
  ["M9", 411.410, 47.480],
  ["M9", 417.660, 35.480],
  ["M9", 417.660, 41.480],
  ["M9", 417.660, 47.480],
  ["M9", 405.160, 85.480],
  ["M9", 405.160, 91.480],
  ["M9", 405.160, 97.480],
  ["M9", 411.410, 85.480],
  ["M9", 411.410, 91.480],
  ["M9", 411.410, 97.480],
  ["M9", 417.660, 85.480],
  ["M9", 417.660, 91.480],
  ["M9", 417.660, 97.480],
  ["M9", 405.160, 135.480],
  ["M9", 405.160, 141.480],
  ["M9", 405.160, 147.480],
  ["M9", 411.410, 135.480],
  ["M9", 411.410, 141.480],
  ["M9", 411.410, 147.480],
  ["M9", 417.660, 135.480],
  ["M9", 417.660, 141.480],
  ["M9", 417.660, 147.480],
  ["M9", 405.160, 185.480],
  ["M9", 405.160, 191.480],
  ["M9", 405.160, 197.480],
  ["M9", 411.410, 185.480],
  ["M9", 411.410, 191.480],
  ["M9", 411.410, 197.480],
  ["M9", 417.660, 185.480],
  ["M9", 417.660, 191.480],
  ["M9", 417.660, 197.480],
  ["M9", 405.160, 235.480],
  ["M9", 405.160, 241.480],
  ["M9", 405.160, 247.480],
  ["M9", 411.410, 235.480],
  ["M9", 411.410, 241.480],
  ["M9", 411.410, 247.480],
  ["M9", 417.660, 235.480],
  ["M9", 417.660, 241.480],
  ["M9", 417.660, 247.480],
  ["M9", 455.160, 35.480],
  ["M9", 455.160, 41.480],
  ["M9", 455.160, 47.480],
  ["M9", 461.410, 35.480],
  ["M9", 461.410, 41.480],
  ["M9", 461.410, 47.480],
  ["M9", 467.660, 35.480],
  ["M9", 467.660, 41.480],
  ["M9", 467.660, 47.480],
  ["M9", 455.160, 85.480],
  ["M9", 455.160, 91.480],
  ["M9", 455.160, 97.480],
  ["M9", 461.410, 85.480],
  ["M9", 461.410, 91.480],
  ["M9", 461.410, 97.480],
  ["M9", 467.660, 85.480],
  ["M9", 467.660, 91.480],
  ["M9", 467.660, 97.480],
  ["M9", 455.160, 135.480],
  ["M9", 455.160, 141.480],
  ["M9", 455.160, 147.480],
  ["M9", 461.410, 135.480],
  ["M9", 461.410, 141.480],
  ["M9", 461.410, 147.480],
  ["M9", 467.660, 135.480],
  ["M9", 467.660, 141.480],
  ["M9", 467.660, 147.480],
  ["M9", 455.160, 185.480],
  ["M9", 455.160, 191.480],
  ["M9", 455.160, 197.480],
  ["M9", 461.410, 185.480],
  ["M9", 461.410, 191.480],
  ["M9", 461.410, 197.480],
  ["M9", 467.660, 185.480],
  ["M9", 467.660, 191.480],
  ["M9", 467.660, 197.480],
  ["M9", 455.160, 235.480],
  ["M9", 455.160, 241.480],
  ["M9", 455.160, 247.480],
  ["M9", 461.410, 235.480],
  ["M9", 461.410, 241.480],
  ["M9", 461.410, 247.480],
  ["M9", 467.660, 235.480],
  ["M9", 467.660, 241.480],
  ["M9", 467.660, 247.480],
  ["M9", 505.160, 35.480],
  ["M9", 505.160, 41.480],
  ["M9", 505.160, 47.480],
  ["M9", 511.410, 35.480],
  ["M9", 511.410, 41.480],
  ["M9", 511.410, 47.480],
  ["M9", 517.660, 35.480],
  ["M9", 517.660, 41.480],
  ["M9", 517.660, 47.480],
  ["M9", 505.160, 85.480],
  ["M9", 505.160, 91.480],
  ["M9", 505.160, 97.480],
  ["M9", 511.410, 85.480],
  ["M9", 511.410, 91.480],
  ["M9", 511.410, 97.480],
  ["M9", 517.660, 85.480],
  ["M9", 517.660, 91.480],
  ["M9", 517.660, 97.480],
  ["M9", 505.160, 135.480],
  ["M9", 505.160, 141.480],
  ["M9", 505.160, 147.480],
  ["M9", 511.410, 135.480],
  ["M9", 511.410, 141.480],
  ["M9", 511.410, 147.480],
  ["M9", 517.660, 135.480],
  ["M9", 517.660, 141.480],
  ["M9", 517.660, 147.480],
  ["M9", 505.160, 185.480],
  ["M9", 505.160, 191.480],
  ["M9", 505.160, 197.480],
  ["M9", 511.410, 185.480],
  ["M9", 511.410, 191.480],
  ["M9", 511.410, 197.480],
  ["M9", 517.660, 185.480],
  ["M9", 517.660, 191.480],
  ["M9", 517.660, 197.480],
  ["M9", 505.160, 235.480],
  ["M9", 505.160, 241.480],
  ["M9", 505.160, 247.480],
  ["M9", 511.410, 235.480],
  ["M9", 511.410, 241.480],
  ["M9", 511.410, 247.480],
  ["M9", 517.660, 235.480],
  ["M9", 517.660, 241.480],
  ["M9", 517.660, 247.480],
  ["M9", 555.160, 35.480],
  ["M9", 555.160, 41.480],
  ["M9", 555.160, 47.480],
  ["M9", 561.410, 35.480],
  ["M9", 561.410, 41.480],
  ["M9", 561.410, 47.480],
  ["M9", 567.660, 35.480],
  ["M9", 567.660, 41.480],
  ["M9", 567.660, 47.480],
  ["M9", 555.160, 85.480],
  ["M9", 555.160, 91.480],
  ["M9", 555.160, 97.480],
  ["M9", 561.410, 85.480],
  ["M9", 561.410, 91.480],
  ["M9", 561.410, 97.480],
  ["M9", 567.660, 85.480],
  ["M9", 567.660, 91.480],
  ["M9", 567.660, 97.480],
  ["M9", 555.160, 135.480],
  ["M9", 555.160, 141.480],
  ["M9", 555.160, 147.480],
  ["M9", 561.410, 135.480],
  ["M9", 561.410, 141.480],
  ["M9", 561.410, 147.480],
  ["M9", 567.660, 135.480],
  ["M9", 567.660, 141.480],
  ["M9", 567.660, 147.480],
  ["M9", 555.160, 185.480],
  ["M9", 555.160, 191.480],
  ["M9", 555.160, 197.480],
  ["M9", 561.410, 185.480],
  ["M9", 561.410, 191.480],
  ["M9", 561.410, 197.480],
  ["M9", 567.660, 185.480],
  ["M9", 567.660, 191.480],
  ["M9", 567.660, 197.480],
  ["M9", 555.160, 235.480],
  ["M9", 555.160, 241.480],
  ["M9", 555.160, 247.480],
  ["M9", 561.410, 235.480],
  ["M9", 561.410, 241.480],
  ["M9", 561.410, 247.480],
  ["M9", 567.660, 235.480],
  ["M9", 567.660, 241.480],
  ["M9", 567.660, 247.480],
  ["M9", 605.160, 35.480],
  ["M9", 605.160, 41.480],
  ["M9", 605.160, 47.480],
  ["M9", 611.410, 35.480],
  ["M9", 611.410, 41.480],
  ["M9", 611.410, 47.480],
  ["M9", 617.660, 35.480],
  ["M9", 617.660, 41.480],
  ["M9", 617.660, 47.480],
  ["M9", 605.160, 85.480],
  ["M9", 605.160, 91.480],
  ["M9", 605.160, 97.480],
  ["M9", 611.410, 85.480],
  ["M9", 611.410, 91.480],
  ["M9", 611.410, 97.480],
  ["M9", 617.660, 85.480],
  ["M9", 617.660, 91.480],
  ["M9", 617.660, 97.480],
  ["M9", 605.160, 135.480],
  ["M9", 605.160, 141.480],
  ["M9", 605.160, 147.480],
  ["M9", 611.410, 135.480],
  ["M9", 611.410, 141.480],
  ["M9", 611.410, 147.480],
  ["M9", 617.660, 135.480],
  ["M9", 617.660, 141.480],
  ["M9", 617.660, 147.480],
  ["M9", 605.160, 185.480],
  ["M9", 605.160, 191.480],
  ["M9", 605.160, 197.480],
  ["M9", 611.410, 185.480],
  ["M9", 611.410, 191.480],
  ["M9", 611.410, 197.480],
  ["M9", 617.660, 185.480],
  ["M9", 617.660, 191.480],
  ["M9", 617.660, 197.480],
  ["M9", 605.160, 235.480],
  ["M9", 605.160, 241.480],
  ["M9", 605.160, 247.480],
  ["M9", 611.410, 235.480],
  ["M9", 611.410, 241.480],
  ["M9", 611.410, 247.480],
  ["M9", 617.660, 235.480],
  ["M9", 617.660, 241.480],
  ["M9", 617.660, 247.480],
]
sources.VSS = [
  ["M9", 33.285, 35.480],
  ["M9", 33.285, 41.480],
  ["M9", 33.285, 47.480],
  ["M9", 39.535, 35.480],
  ["M9", 39.535, 41.480],
  ["M9", 39.535, 47.480],
  ["M9", 45.785, 35.480],
  ["M9", 45.785, 41.480],
  ["M9", 45.785, 47.480],
  ["M9", 33.285, 85.480],
  ["M9", 33.285, 91.480],
  ["M9", 33.285, 97.480],
  ["M9", 39.535, 85.480],
  ["M9", 39.535, 91.480],
  ["M9", 39.535, 97.480],
  ["M9", 45.785, 85.480],
  ["M9", 45.785, 91.480],
  ["M9", 45.785, 97.480],
  ["M9", 33.285, 135.480],
  ["M9", 33.285, 141.480],
  ["M9", 33.285, 147.480],
  ["M9", 39.535, 135.480],
  ["M9", 39.535, 141.480],
  ["M9", 39.535, 147.480],
  ["M9", 45.785, 135.480],
  ["M9", 45.785, 141.480],
  ["M9", 45.785, 147.480],
  ["M9", 33.285, 185.480],
  ["M9", 33.285, 191.480],
  ["M9", 33.285, 197.480],
  ["M9", 39.535, 185.480],
  ["M9", 39.535, 191.480],
  ["M9", 39.535, 197.480],
  ["M9", 45.785, 185.480],
  ["M9", 45.785, 191.480],
  ["M9", 45.785, 197.480],
  ["M9", 33.285, 235.480],
  ["M9", 33.285, 241.480],
  ["M9", 33.285, 247.480],
  ["M9", 39.535, 235.480],
  ["M9", 39.535, 241.480],
  ["M9", 39.535, 247.480],
  ["M9", 45.785, 235.480],
  ["M9", 45.785, 241.480],
  ["M9", 45.785, 247.480],
  ["M9", 83.285, 35.480],
  ["M9", 83.285, 41.480],
  ["M9", 83.285, 47.480],
  ["M9", 89.535, 35.480],
  ["M9", 89.535, 41.480],
  ["M9", 89.535, 47.480],
  ["M9", 95.785, 35.480],
  ["M9", 95.785, 41.480],
  ["M9", 95.785, 47.480],
  ["M9", 83.285, 85.480],
  ["M9", 83.285, 91.480],
  ["M9", 83.285, 97.480],
  ["M9", 89.535, 85.480],
  ["M9", 89.535, 91.480],
  ["M9", 89.535, 97.480],
  ["M9", 95.785, 85.480],
  ["M9", 95.785, 91.480],
  ["M9", 95.785, 97.480],
  ["M9", 83.285, 135.480],
  ["M9", 83.285, 141.480],
  ["M9", 83.285, 147.480],
  ["M9", 89.535, 135.480],
  ["M9", 89.535, 141.480],
  ["M9", 89.535, 147.480],
  ["M9", 95.785, 135.480],
  ["M9", 95.785, 141.480],
  ["M9", 95.785, 147.480],
  ["M9", 83.285, 185.480],
  ["M9", 83.285, 191.480],
  ["M9", 83.285, 197.480],
  ["M9", 89.535, 185.480],
  ["M9", 89.535, 191.480],
  ["M9", 89.535, 197.480],
  ["M9", 95.785, 185.480],
  ["M9", 95.785, 191.480],
  ["M9", 95.785, 197.480],
  ["M9", 83.285, 235.480],
  ["M9", 83.285, 241.480],
  ["M9", 83.285, 247.480],
  ["M9", 89.535, 235.480],
  ["M9", 89.535, 241.480],
  ["M9", 89.535, 247.480],
  ["M9", 95.785, 235.480],
  ["M9", 95.785, 241.480],
  ["M9", 95.785, 247.480],
  ["M9", 133.285, 35.480],
  ["M9", 133.285, 41.480],
  ["M9", 133.285, 47.480],
  ["M9", 139.535, 35.480],
  ["M9", 139.535, 41.480],
  ["M9", 139.535, 47.480],
  ["M9", 145.785, 35.480],
  ["M9", 145.785, 41.480],
  ["M9", 145.785, 47.480],
  ["M9", 133.285, 85.480],
  ["M9", 133.285, 91.480],
  ["M9", 133.285, 97.480],
  ["M9", 139.535, 85.480],
  ["M9", 139.535, 91.480],
  ["M9", 139.535, 97.480],
  ["M9", 145.785, 85.480],
  ["M9", 145.785, 91.480],
  ["M9", 145.785, 97.480],
  ["M9", 133.285, 135.480],
  ["M9", 133.285, 141.480],
  ["M9", 133.285, 147.480],
  ["M9", 139.535, 135.480],
  ["M9", 139.535, 141.480],
  ["M9", 139.535, 147.480],
  ["M9", 145.785, 135.480],
  ["M9", 145.785, 141.480],
  ["M9", 145.785, 147.480],
  ["M9", 133.285, 185.480],
  ["M9", 133.285, 191.480],
  ["M9", 133.285, 197.480],
  ["M9", 139.535, 185.480],
  ["M9", 139.535, 191.480],
  ["M9", 139.535, 197.480],
  ["M9", 145.785, 185.480],
  ["M9", 145.785, 191.480],
  ["M9", 145.785, 197.480],
  ["M9", 133.285, 235.480],
  ["M9", 133.285, 241.480],
  ["M9", 133.285, 247.480],
  ["M9", 139.535, 235.480],
  ["M9", 139.535, 241.480],
  ["M9", 139.535, 247.480],
  ["M9", 145.785, 235.480],
  ["M9", 145.785, 241.480],
  ["M9", 145.785, 247.480],
  ["M9", 183.285, 35.480],
  ["M9", 183.285, 41.480],
  ["M9", 183.285, 47.480],
  ["M9", 189.535, 35.480],
  ["M9", 189.535, 41.480],
  ["M9", 189.535, 47.480],
  ["M9", 195.785, 35.480],
  ["M9", 195.785, 41.480],
  ["M9", 195.785, 47.480],
  ["M9", 183.285, 85.480],
  ["M9", 183.285, 91.480],
  ["M9", 183.285, 97.480],
  ["M9", 189.535, 85.480],
  ["M9", 189.535, 91.480],
  ["M9", 189.535, 97.480],
  ["M9", 195.785, 85.480],
  ["M9", 195.785, 91.480],
  ["M9", 195.785, 97.480],
  ["M9", 183.285, 135.480],
  ["M9", 183.285, 141.480],
  ["M9", 183.285, 147.480],
  ["M9", 189.535, 135.480],
  ["M9", 189.535, 141.480],
  ["M9", 189.535, 147.480],
  ["M9", 195.785, 135.480],
  ["M9", 195.785, 141.480],
  ["M9", 195.785, 147.480],
  ["M9", 183.285, 185.480],
  ["M9", 183.285, 191.480],
  ["M9", 183.285, 197.480],
  ["M9", 189.535, 185.480],
  ["M9", 189.535, 191.480],
  ["M9", 189.535, 197.480],
  ["M9", 195.785, 185.480],
  ["M9", 195.785, 191.480],
  ["M9", 195.785, 197.480],
  ["M9", 183.285, 235.480],
  ["M9", 183.285, 241.480],
  ["M9", 183.285, 247.480],
  ["M9", 189.535, 235.480],
  ["M9", 189.535, 241.480],
  ["M9", 189.535, 247.480],
  ["M9", 195.785, 235.480],
  ["M9", 195.785, 241.480],
  ["M9", 195.785, 247.480],
  ["M9", 233.285, 35.480],
  ["M9", 233.285, 41.480],
  ["M9", 233.285, 47.480],
  ["M9", 239.535, 35.480],
  ["M9", 239.535, 41.480],
  ["M9", 239.535, 47.480],
  ["M9", 245.785, 35.480],
  ["M9", 245.785, 41.480],
  ["M9", 245.785, 47.480],
  ["M9", 233.285, 85.480],
  ["M9", 233.285, 91.480],
  ["M9", 233.285, 97.480],
  ["M9", 239.535, 85.480],
  ["M9", 239.535, 91.480],
  ["M9", 239.535, 97.480],
  ["M9", 245.785, 85.480],
  ["M9", 245.785, 91.480],
  ["M9", 245.785, 97.480],
  ["M9", 233.285, 135.480],
  ["M9", 233.285, 141.480],
  ["M9", 233.285, 147.480],
  ["M9", 239.535, 135.480],
  ["M9", 239.535, 141.480],
  ["M9", 239.535, 147.480],
  ["M9", 245.785, 135.480],
  ["M9", 245.785, 141.480],
  ["M9", 245.785, 147.480],
  ["M9", 233.285, 185.480],
  ["M9", 233.285, 191.480],
  ["M9", 233.285, 197.480],
  ["M9", 239.535, 185.480],
  ["M9", 239.535, 191.480],
  ["M9", 239.535, 197.480],
  ["M9", 245.785, 185.480],
  ["M9", 245.785, 191.480],
  ["M9", 245.785, 197.480],
  ["M9", 233.285, 235.480],
  ["M9", 233.285, 241.480],
  ["M9", 233.285, 247.480],
  ["M9", 239.535, 235.480],
  ["M9", 239.535, 241.480],
  ["M9", 239.535, 247.480],
  ["M9", 245.785, 235.480],
  ["M9", 245.785, 241.480],
  ["M9", 245.785, 247.480],
  ["M9", 283.285, 35.480],
  ["M9", 283.285, 41.480],
  ["M9", 283.285, 47.480],
  ["M9", 289.535, 35.480],
  ["M9", 289.535, 41.480],
  ["M9", 289.535, 47.480],
  ["M9", 295.785, 35.480],
  ["M9", 295.785, 41.480],
  ["M9", 295.785, 47.480],
  ["M9", 283.285, 85.480],
  ["M9", 283.285, 91.480],
  ["M9", 283.285, 97.480],
  ["M9", 289.535, 85.480],
  ["M9", 289.535, 91.480],
  ["M9", 289.535, 97.480],
  ["M9", 295.785, 85.480],
  ["M9", 295.785, 91.480],
  ["M9", 295.785, 97.480],
  ["M9", 283.285, 135.480],
  ["M9", 283.285, 141.480],
  ["M9", 283.285, 147.480],
  ["M9", 289.535, 135.480],
  ["M9", 289.535, 141.480],
  ["M9", 289.535, 147.480],
  ["M9", 295.785, 135.480],
  ["M9", 295.785, 141.480],
  ["M9", 295.785, 147.480],
  ["M9", 283.285, 185.480],
  ["M9", 283.285, 191.480],
  ["M9", 283.285, 197.480],
  ["M9", 289.535, 185.480],
  ["M9", 289.535, 191.480],
  ["M9", 289.535, 197.480],
  ["M9", 295.785, 185.480],
  ["M9", 295.785, 191.480],
  ["M9", 295.785, 197.480],
  ["M9", 283.285, 235.480],
  ["M9", 283.285, 241.480],
  ["M9", 283.285, 247.480],
  ["M9", 289.535, 235.480],
  ["M9", 289.535, 241.480],
  ["M9", 289.535, 247.480],
  ["M9", 295.785, 235.480],
  ["M9", 295.785, 241.480],
  ["M9", 295.785, 247.480],
  ["M9", 333.285, 35.480],
  ["M9", 333.285, 41.480],
  ["M9", 333.285, 47.480],
  ["M9", 339.535, 35.480],
  ["M9", 339.535, 41.480],
  ["M9", 339.535, 47.480],
  ["M9", 345.785, 35.480],
  ["M9", 345.785, 41.480],
  ["M9", 345.785, 47.480],
  ["M9", 333.285, 85.480],
  ["M9", 333.285, 91.480],
  ["M9", 333.285, 97.480],
  ["M9", 339.535, 85.480],
  ["M9", 339.535, 91.480],
  ["M9", 339.535, 97.480],
  ["M9", 345.785, 85.480],
  ["M9", 345.785, 91.480],
  ["M9", 345.785, 97.480],
  ["M9", 333.285, 135.480],
  ["M9", 333.285, 141.480],
  ["M9", 333.285, 147.480],
  ["M9", 339.535, 135.480],
  ["M9", 339.535, 141.480],
  ["M9", 339.535, 147.480],
  ["M9", 345.785, 135.480],
  ["M9", 345.785, 141.480],
  ["M9", 345.785, 147.480],
  ["M9", 333.285, 185.480],
  ["M9", 333.285, 191.480],
  ["M9", 333.285, 197.480],
  ["M9", 339.535, 185.480],
  ["M9", 339.535, 191.480],
  ["M9", 339.535, 197.480],
  ["M9", 345.785, 185.480],
  ["M9", 345.785, 191.480],
  ["M9", 345.785, 197.480],
  ["M9", 333.285, 235.480],
  ["M9", 333.285, 241.480],
  ["M9", 333.285, 247.480],
  ["M9", 339.535, 235.480],
  ["M9", 339.535, 241.480],
  ["M9", 339.535, 247.480],
  ["M9", 345.785, 235.480],
  ["M9", 345.785, 241.480],
  ["M9", 345.785, 247.480],
  ["M9", 383.285, 35.480],
  ["M9", 383.285, 41.480],
  ["M9", 383.285, 47.480],
  ["M9", 389.535, 35.480],
  ["M9", 389.535, 41.480],
  ["M9", 389.535, 47.480],
  ["M9", 395.785, 35.480],
  ["M9", 395.785, 41.480],
  ["M9", 395.785, 47.480],
  ["M9", 383.285, 85.480],
  ["M9", 383.285, 91.480],
  ["M9", 383.285, 97.480],
  ["M9", 389.535, 85.480],
  ["M9", 389.535, 91.480],
  ["M9", 389.535, 97.480],
  ["M9", 395.785, 85.480],
  ["M9", 395.785, 91.480],
  ["M9", 395.785, 97.480],
  ["M9", 383.285, 135.480],
  ["M9", 383.285, 141.480],
  ["M9", 383.285, 147.480],
  ["M9", 389.535, 135.480],
  ["M9", 389.535, 141.480],
  ["M9", 389.535, 147.480],
  ["M9", 395.785, 135.480],
  ["M9", 395.785, 141.480],
  ["M9", 395.785, 147.480],
  ["M9", 383.285, 185.480],
  ["M9", 383.285, 191.480],
  ["M9", 383.285, 197.480],
  ["M9", 389.535, 185.480],
  ["M9", 389.535, 191.480],
  ["M9", 389.535, 197.480],
  ["M9", 395.785, 185.480],
  ["M9", 395.785, 191.480],
  ["M9", 395.785, 197.480],
  ["M9", 383.285, 235.480],
  ["M9", 383.285, 241.480],
  ["M9", 383.285, 247.480],
  ["M9", 389.535, 235.480],
  ["M9", 389.535, 241.480],
  ["M9", 389.535, 247.480],
  ["M9", 395.785, 235.480],
  ["M9", 395.785, 241.480],
  ["M9", 395.785, 247.480],
  ["M9", 433.285, 35.480],
  ["M9", 433.285, 41.480],
  ["M9", 433.285, 47.480],
  ["M9", 439.535, 35.480],
  ["M9", 439.535, 41.480],
  ["M9", 439.535, 47.480],
  ["M9", 445.785, 35.480],
  ["M9", 445.785, 41.480],
  ["M9", 445.785, 47.480],
  ["M9", 433.285, 85.480],
  ["M9", 433.285, 91.480],
  ["M9", 433.285, 97.480],
  ["M9", 439.535, 85.480],
  ["M9", 439.535, 91.480],
  ["M9", 439.535, 97.480],
  ["M9", 445.785, 85.480],
  ["M9", 445.785, 91.480],
  ["M9", 445.785, 97.480],
  ["M9", 433.285, 135.480],
  ["M9", 433.285, 141.480],
  ["M9", 433.285, 147.480],
  ["M9", 439.535, 135.480],
  ["M9", 439.535, 141.480],
  ["M9", 439.535, 147.480],
  ["M9", 445.785, 135.480],
  ["M9", 445.785, 141.480],
  ["M9", 445.785, 147.480],
  ["M9", 433.285, 185.480],
  ["M9", 433.285, 191.480],
  ["M9", 433.285, 197.480],
  ["M9", 439.535, 185.480],
  ["M9", 439.535, 191.480],
  ["M9", 439.535, 197.480],
  ["M9", 445.785, 185.480],
  ["M9", 445.785, 191.480],
  ["M9", 445.785, 197.480],
  ["M9", 433.285, 235.480],
  ["M9", 433.285, 241.480],
  ["M9", 433.285, 247.480],
  ["M9", 439.535, 235.480],
  ["M9", 439.535, 241.480],
  ["M9", 439.535, 247.480],
  ["M9", 445.785, 235.480],
  ["M9", 445.785, 241.480],
  ["M9", 445.785, 247.480],
  ["M9", 483.285, 35.480],
  ["M9", 483.285, 41.480],
  ["M9", 483.285, 47.480],
  ["M9", 489.535, 35.480],
  ["M9", 489.535, 41.480],
  ["M9", 489.535, 47.480],
  ["M9", 495.785, 35.480],
  ["M9", 495.785, 41.480],
  ["M9", 495.785, 47.480],
  ["M9", 483.285, 85.480],
  ["M9", 483.285, 91.480],
  ["M9", 483.285, 97.480],
  ["M9", 489.535, 85.480],
  ["M9", 489.535, 91.480],
  ["M9", 489.535, 97.480],
  ["M9", 495.785, 85.480],
  ["M9", 495.785, 91.480],
  ["M9", 495.785, 97.480],
  ["M9", 483.285, 135.480],
  ["M9", 483.285, 141.480],
  ["M9", 483.285, 147.480],
  ["M9", 489.535, 135.480],
  ["M9", 489.535, 141.480],
  ["M9", 489.535, 147.480],
  ["M9", 495.785, 135.480],
  ["M9", 495.785, 141.480],
  ["M9", 495.785, 147.480],
  ["M9", 483.285, 185.480],
  ["M9", 483.285, 191.480],
  ["M9", 483.285, 197.480],
  ["M9", 489.535, 185.480],
  ["M9", 489.535, 191.480],
  ["M9", 489.535, 197.480],
  ["M9", 495.785, 185.480],
  ["M9", 495.785, 191.480],
  ["M9", 495.785, 197.480],
  ["M9", 483.285, 235.480],
  ["M9", 483.285, 241.480],
  ["M9", 483.285, 247.480],
  ["M9", 489.535, 235.480],
  ["M9", 489.535, 241.480],
  ["M9", 489.535, 247.480],
  ["M9", 495.785, 235.480],
  ["M9", 495.785, 241.480],
  ["M9", 495.785, 247.480],
  ["M9", 533.285, 35.480],
  ["M9", 533.285, 41.480],
  ["M9", 533.285, 47.480],
  ["M9", 539.535, 35.480],
  ["M9", 539.535, 41.480],
  ["M9", 539.535, 47.480],
  ["M9", 545.785, 35.480],
  ["M9", 545.785, 41.480],
  ["M9", 545.785, 47.480],
  ["M9", 533.285, 85.480],
  ["M9", 533.285, 91.480],
  ["M9", 533.285, 97.480],
  ["M9", 539.535, 85.480],
  ["M9", 539.535, 91.480],
  ["M9", 539.535, 97.480],
  ["M9", 545.785, 85.480],
  ["M9", 545.785, 91.480],
  ["M9", 545.785, 97.480],
  ["M9", 533.285, 135.480],
  ["M9", 533.285, 141.480],
  ["M9", 533.285, 147.480],
  ["M9", 539.535, 135.480],
  ["M9", 539.535, 141.480],
  ["M9", 539.535, 147.480],
  ["M9", 545.785, 135.480],
  ["M9", 545.785, 141.480],
  ["M9", 545.785, 147.480],
  ["M9", 533.285, 185.480],
  ["M9", 533.285, 191.480],
  ["M9", 533.285, 197.480],
  ["M9", 539.535, 185.480],
  ["M9", 539.535, 191.480],
  ["M9", 539.535, 197.480],
  ["M9", 545.785, 185.480],
  ["M9", 545.785, 191.480],
  ["M9", 545.785, 197.480],
  ["M9", 533.285, 235.480],
  ["M9", 533.285, 241.480],
  ["M9", 533.285, 247.480],
  ["M9", 539.535, 235.480],
  ["M9", 539.535, 241.480],
  ["M9", 539.535, 247.480],
  ["M9", 545.785, 235.480],
  ["M9", 545.785, 241.480],
  ["M9", 545.785, 247.480],
  ["M9", 583.285, 35.480],
  ["M9", 583.285, 41.480],
  ["M9", 583.285, 47.480],
  ["M9", 589.535, 35.480],
  ["M9", 589.535, 41.480],
  ["M9", 589.535, 47.480],
  ["M9", 595.785, 35.480],
  ["M9", 595.785, 41.480],
  ["M9", 595.785, 47.480],
  ["M9", 583.285, 85.480],
  ["M9", 583.285, 91.480],
  ["M9", 583.285, 97.480],
  ["M9", 589.535, 85.480],
  ["M9", 589.535, 91.480],
  ["M9", 589.535, 97.480],
  ["M9", 595.785, 85.480],
  ["M9", 595.785, 91.480],
  ["M9", 595.785, 97.480],
  ["M9", 583.285, 135.480],
  ["M9", 583.285, 141.480],
  ["M9", 583.285, 147.480],
  ["M9", 589.535, 135.480],
  ["M9", 589.535, 141.480],
  ["M9", 589.535, 147.480],
  ["M9", 595.785, 135.480],
  ["M9", 595.785, 141.480],
  ["M9", 595.785, 147.480],
  ["M9", 583.285, 185.480],
  ["M9", 583.285, 191.480],
  ["M9", 583.285, 197.480],
  ["M9", 589.535, 185.480],
  ["M9", 589.535, 191.480],
  ["M9", 589.535, 197.480],
  ["M9", 595.785, 185.480],
  ["M9", 595.785, 191.480],
  ["M9", 595.785, 197.480],
  ["M9", 583.285, 235.480],
  ["M9", 583.285, 241.480],
  ["M9", 583.285, 247.480],
  ["M9", 589.535, 235.480],
  ["M9", 589.535, 241.480],
  ["M9", 589.535, 247.480],
  ["M9", 595.785, 235.480],
  ["M9", 595.785, 241.480],
  ["M9", 595.785, 247.480],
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

# scan_in has a functional-mode setup false path (constraints, scan ports)
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "with scan_en low no scan flop selects SI, so no register's next state depends on scan_in, which the rtl check proves at both levels with scan_en held at 0; the shift mode times these paths at 100 MHz"

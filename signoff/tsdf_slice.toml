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
# The top feeds the slice only through the via stacks where its M8 straps
# cross the slice's M5 straps, 17.28 um apart along each strap, so the drop
# along the straps counts here. The points are the M5 ends of those stacks
# on u_slice0, in slice coordinates, generated from the top's power grid by
# flow/slice_feeds.tcl (make slice-feeds).
# feed points: begin
sources.VDD = [
  ["M5", 2.124, 2.496], ["M5", 5.100, 2.496], ["M5", 8.076, 2.496], ["M5", 11.052, 2.496], ["M5", 14.028, 2.496], ["M5", 17.004, 2.496], ["M5", 19.980, 2.496], ["M5", 22.956, 2.496], ["M5", 25.932, 2.496], ["M5", 28.908, 2.496], ["M5", 31.884, 2.496], ["M5", 34.860, 2.496], ["M5", 37.836, 2.496], ["M5", 40.812, 2.496], ["M5", 43.788, 2.496], ["M5", 46.764, 2.496], ["M5", 49.740, 2.496], ["M5", 52.716, 2.496], ["M5", 55.692, 2.496], ["M5", 58.668, 2.496], ["M5", 61.644, 2.496], ["M5", 64.620, 2.496], ["M5", 67.596, 2.496], ["M5", 70.572, 2.496], ["M5", 73.548, 2.496], ["M5", 76.524, 2.496], ["M5", 79.500, 2.496], ["M5", 82.476, 2.496], ["M5", 85.452, 2.496], ["M5", 88.428, 2.496], ["M5", 91.404, 2.496], ["M5", 94.380, 2.496], ["M5", 97.356, 2.496], ["M5", 100.332, 2.496], ["M5", 103.308, 2.496], ["M5", 106.284, 2.496], ["M5", 109.260, 2.496], ["M5", 112.236, 2.496], 
  ["M5", 2.124, 19.520], ["M5", 5.100, 19.520], ["M5", 8.076, 19.520], ["M5", 11.052, 19.520], ["M5", 14.028, 19.520], ["M5", 17.004, 19.520], ["M5", 19.980, 19.520], ["M5", 22.956, 19.520], ["M5", 25.932, 19.520], ["M5", 28.908, 19.520], ["M5", 31.884, 19.520], ["M5", 34.860, 19.520], ["M5", 37.836, 19.520], ["M5", 40.812, 19.520], ["M5", 43.788, 19.520], ["M5", 46.764, 19.520], ["M5", 49.740, 19.520], ["M5", 52.716, 19.520], ["M5", 55.692, 19.520], ["M5", 58.668, 19.520], ["M5", 61.644, 19.520], ["M5", 64.620, 19.520], ["M5", 67.596, 19.520], ["M5", 70.572, 19.520], ["M5", 73.548, 19.520], ["M5", 76.524, 19.520], ["M5", 79.500, 19.520], ["M5", 82.476, 19.520], ["M5", 85.452, 19.520], ["M5", 88.428, 19.520], ["M5", 91.404, 19.520], ["M5", 94.380, 19.520], ["M5", 97.356, 19.520], ["M5", 100.332, 19.520], ["M5", 103.308, 19.520], ["M5", 106.284, 19.520], ["M5", 109.260, 19.520], ["M5", 112.236, 19.520], 
  ["M5", 2.124, 36.800], ["M5", 5.100, 36.800], ["M5", 8.076, 36.800], ["M5", 11.052, 36.800], ["M5", 14.028, 36.800], ["M5", 17.004, 36.800], ["M5", 19.980, 36.800], ["M5", 22.956, 36.800], ["M5", 25.932, 36.800], ["M5", 28.908, 36.800], ["M5", 31.884, 36.800], ["M5", 34.860, 36.800], ["M5", 37.836, 36.800], ["M5", 40.812, 36.800], ["M5", 43.788, 36.800], ["M5", 46.764, 36.800], ["M5", 49.740, 36.800], ["M5", 52.716, 36.800], ["M5", 55.692, 36.800], ["M5", 58.668, 36.800], ["M5", 61.644, 36.800], ["M5", 64.620, 36.800], ["M5", 67.596, 36.800], ["M5", 70.572, 36.800], ["M5", 73.548, 36.800], ["M5", 76.524, 36.800], ["M5", 79.500, 36.800], ["M5", 82.476, 36.800], ["M5", 85.452, 36.800], ["M5", 88.428, 36.800], ["M5", 91.404, 36.800], ["M5", 94.380, 36.800], ["M5", 97.356, 36.800], ["M5", 100.332, 36.800], ["M5", 103.308, 36.800], ["M5", 106.284, 36.800], ["M5", 109.260, 36.800], ["M5", 112.236, 36.800], 
  ["M5", 2.124, 54.080], ["M5", 5.100, 54.080], ["M5", 8.076, 54.080], ["M5", 11.052, 54.080], ["M5", 14.028, 54.080], ["M5", 17.004, 54.080], ["M5", 19.980, 54.080], ["M5", 22.956, 54.080], ["M5", 25.932, 54.080], ["M5", 28.908, 54.080], ["M5", 31.884, 54.080], ["M5", 34.860, 54.080], ["M5", 37.836, 54.080], ["M5", 40.812, 54.080], ["M5", 43.788, 54.080], ["M5", 46.764, 54.080], ["M5", 49.740, 54.080], ["M5", 52.716, 54.080], ["M5", 55.692, 54.080], ["M5", 58.668, 54.080], ["M5", 61.644, 54.080], ["M5", 64.620, 54.080], ["M5", 67.596, 54.080], ["M5", 70.572, 54.080], ["M5", 73.548, 54.080], ["M5", 76.524, 54.080], ["M5", 79.500, 54.080], ["M5", 82.476, 54.080], ["M5", 85.452, 54.080], ["M5", 88.428, 54.080], ["M5", 91.404, 54.080], ["M5", 94.380, 54.080], ["M5", 97.356, 54.080], ["M5", 100.332, 54.080], ["M5", 103.308, 54.080], ["M5", 106.284, 54.080], ["M5", 109.260, 54.080], ["M5", 112.236, 54.080], 
  ["M5", 2.124, 71.360], ["M5", 5.100, 71.360], ["M5", 8.076, 71.360], ["M5", 11.052, 71.360], ["M5", 14.028, 71.360], ["M5", 17.004, 71.360], ["M5", 19.980, 71.360], ["M5", 22.956, 71.360], ["M5", 25.932, 71.360], ["M5", 28.908, 71.360], ["M5", 31.884, 71.360], ["M5", 34.860, 71.360], ["M5", 37.836, 71.360], ["M5", 40.812, 71.360], ["M5", 43.788, 71.360], ["M5", 46.764, 71.360], ["M5", 49.740, 71.360], ["M5", 52.716, 71.360], ["M5", 55.692, 71.360], ["M5", 58.668, 71.360], ["M5", 61.644, 71.360], ["M5", 64.620, 71.360], ["M5", 67.596, 71.360], ["M5", 70.572, 71.360], ["M5", 73.548, 71.360], ["M5", 76.524, 71.360], ["M5", 79.500, 71.360], ["M5", 82.476, 71.360], ["M5", 85.452, 71.360], ["M5", 88.428, 71.360], ["M5", 91.404, 71.360], ["M5", 94.380, 71.360], ["M5", 97.356, 71.360], ["M5", 100.332, 71.360], ["M5", 103.308, 71.360], ["M5", 106.284, 71.360], ["M5", 109.260, 71.360], ["M5", 112.236, 71.360], 
  ["M5", 2.124, 88.640], ["M5", 5.100, 88.640], ["M5", 8.076, 88.640], ["M5", 11.052, 88.640], ["M5", 14.028, 88.640], ["M5", 17.004, 88.640], ["M5", 19.980, 88.640], ["M5", 22.956, 88.640], ["M5", 25.932, 88.640], ["M5", 28.908, 88.640], ["M5", 31.884, 88.640], ["M5", 34.860, 88.640], ["M5", 37.836, 88.640], ["M5", 40.812, 88.640], ["M5", 43.788, 88.640], ["M5", 46.764, 88.640], ["M5", 49.740, 88.640], ["M5", 52.716, 88.640], ["M5", 55.692, 88.640], ["M5", 58.668, 88.640], ["M5", 61.644, 88.640], ["M5", 64.620, 88.640], ["M5", 67.596, 88.640], ["M5", 70.572, 88.640], ["M5", 73.548, 88.640], ["M5", 76.524, 88.640], ["M5", 79.500, 88.640], ["M5", 82.476, 88.640], ["M5", 85.452, 88.640], ["M5", 88.428, 88.640], ["M5", 91.404, 88.640], ["M5", 94.380, 88.640], ["M5", 97.356, 88.640], ["M5", 100.332, 88.640], ["M5", 103.308, 88.640], ["M5", 106.284, 88.640], ["M5", 109.260, 88.640], ["M5", 112.236, 88.640], 
  ["M5", 2.124, 105.920], ["M5", 5.100, 105.920], ["M5", 8.076, 105.920], ["M5", 11.052, 105.920], ["M5", 14.028, 105.920], ["M5", 17.004, 105.920], ["M5", 19.980, 105.920], ["M5", 22.956, 105.920], ["M5", 25.932, 105.920], ["M5", 28.908, 105.920], ["M5", 31.884, 105.920], ["M5", 34.860, 105.920], ["M5", 37.836, 105.920], ["M5", 40.812, 105.920], ["M5", 43.788, 105.920], ["M5", 46.764, 105.920], ["M5", 49.740, 105.920], ["M5", 52.716, 105.920], ["M5", 55.692, 105.920], ["M5", 58.668, 105.920], ["M5", 61.644, 105.920], ["M5", 64.620, 105.920], ["M5", 67.596, 105.920], ["M5", 70.572, 105.920], ["M5", 73.548, 105.920], ["M5", 76.524, 105.920], ["M5", 79.500, 105.920], ["M5", 82.476, 105.920], ["M5", 85.452, 105.920], ["M5", 88.428, 105.920], ["M5", 91.404, 105.920], ["M5", 94.380, 105.920], ["M5", 97.356, 105.920], ["M5", 100.332, 105.920], ["M5", 103.308, 105.920], ["M5", 106.284, 105.920], ["M5", 109.260, 105.920], ["M5", 112.236, 105.920], 
  ["M5", 2.124, 123.200], ["M5", 5.100, 123.200], ["M5", 8.076, 123.200], ["M5", 11.052, 123.200], ["M5", 14.028, 123.200], ["M5", 17.004, 123.200], ["M5", 19.980, 123.200], ["M5", 22.956, 123.200], ["M5", 25.932, 123.200], ["M5", 28.908, 123.200], ["M5", 31.884, 123.200], ["M5", 34.860, 123.200], ["M5", 37.836, 123.200], ["M5", 40.812, 123.200], ["M5", 43.788, 123.200], ["M5", 46.764, 123.200], ["M5", 49.740, 123.200], ["M5", 52.716, 123.200], ["M5", 55.692, 123.200], ["M5", 58.668, 123.200], ["M5", 61.644, 123.200], ["M5", 64.620, 123.200], ["M5", 67.596, 123.200], ["M5", 70.572, 123.200], ["M5", 73.548, 123.200], ["M5", 76.524, 123.200], ["M5", 79.500, 123.200], ["M5", 82.476, 123.200], ["M5", 85.452, 123.200], ["M5", 88.428, 123.200], ["M5", 91.404, 123.200], ["M5", 94.380, 123.200], ["M5", 97.356, 123.200], ["M5", 100.332, 123.200], ["M5", 103.308, 123.200], ["M5", 106.284, 123.200], ["M5", 109.260, 123.200], ["M5", 112.236, 123.200], 
  ["M5", 2.124, 140.480], ["M5", 5.100, 140.480], ["M5", 8.076, 140.480], ["M5", 11.052, 140.480], ["M5", 14.028, 140.480], ["M5", 17.004, 140.480], ["M5", 19.980, 140.480], ["M5", 22.956, 140.480], ["M5", 25.932, 140.480], ["M5", 28.908, 140.480], ["M5", 31.884, 140.480], ["M5", 34.860, 140.480], ["M5", 37.836, 140.480], ["M5", 40.812, 140.480], ["M5", 43.788, 140.480], ["M5", 46.764, 140.480], ["M5", 49.740, 140.480], ["M5", 52.716, 140.480], ["M5", 55.692, 140.480], ["M5", 58.668, 140.480], ["M5", 61.644, 140.480], ["M5", 64.620, 140.480], ["M5", 67.596, 140.480], ["M5", 70.572, 140.480], ["M5", 73.548, 140.480], ["M5", 76.524, 140.480], ["M5", 79.500, 140.480], ["M5", 82.476, 140.480], ["M5", 85.452, 140.480], ["M5", 88.428, 140.480], ["M5", 91.404, 140.480], ["M5", 94.380, 140.480], ["M5", 97.356, 140.480], ["M5", 100.332, 140.480], ["M5", 103.308, 140.480], ["M5", 106.284, 140.480], ["M5", 109.260, 140.480], ["M5", 112.236, 140.480], 
  ["M5", 2.124, 157.760], ["M5", 5.100, 157.760], ["M5", 8.076, 157.760], ["M5", 11.052, 157.760], ["M5", 14.028, 157.760], ["M5", 17.004, 157.760], ["M5", 19.980, 157.760], ["M5", 22.956, 157.760], ["M5", 25.932, 157.760], ["M5", 28.908, 157.760], ["M5", 31.884, 157.760], ["M5", 34.860, 157.760], ["M5", 37.836, 157.760], ["M5", 40.812, 157.760], ["M5", 43.788, 157.760], ["M5", 46.764, 157.760], ["M5", 49.740, 157.760], ["M5", 52.716, 157.760], ["M5", 55.692, 157.760], ["M5", 58.668, 157.760], ["M5", 61.644, 157.760], ["M5", 64.620, 157.760], ["M5", 67.596, 157.760], ["M5", 70.572, 157.760], ["M5", 73.548, 157.760], ["M5", 76.524, 157.760], ["M5", 79.500, 157.760], ["M5", 82.476, 157.760], ["M5", 85.452, 157.760], ["M5", 88.428, 157.760], ["M5", 91.404, 157.760], ["M5", 94.380, 157.760], ["M5", 97.356, 157.760], ["M5", 100.332, 157.760], ["M5", 103.308, 157.760], ["M5", 106.284, 157.760], ["M5", 109.260, 157.760], ["M5", 112.236, 157.760], 
  ["M5", 2.124, 175.040], ["M5", 5.100, 175.040], ["M5", 8.076, 175.040], ["M5", 11.052, 175.040], ["M5", 14.028, 175.040], ["M5", 17.004, 175.040], ["M5", 19.980, 175.040], ["M5", 22.956, 175.040], ["M5", 25.932, 175.040], ["M5", 28.908, 175.040], ["M5", 31.884, 175.040], ["M5", 34.860, 175.040], ["M5", 37.836, 175.040], ["M5", 40.812, 175.040], ["M5", 43.788, 175.040], ["M5", 46.764, 175.040], ["M5", 49.740, 175.040], ["M5", 52.716, 175.040], ["M5", 55.692, 175.040], ["M5", 58.668, 175.040], ["M5", 61.644, 175.040], ["M5", 64.620, 175.040], ["M5", 67.596, 175.040], ["M5", 70.572, 175.040], ["M5", 73.548, 175.040], ["M5", 76.524, 175.040], ["M5", 79.500, 175.040], ["M5", 82.476, 175.040], ["M5", 85.452, 175.040], ["M5", 88.428, 175.040], ["M5", 91.404, 175.040], ["M5", 94.380, 175.040], ["M5", 97.356, 175.040], ["M5", 100.332, 175.040], ["M5", 103.308, 175.040], ["M5", 106.284, 175.040], ["M5", 109.260, 175.040], ["M5", 112.236, 175.040], 
  ["M5", 2.124, 192.320], ["M5", 5.100, 192.320], ["M5", 8.076, 192.320], ["M5", 11.052, 192.320], ["M5", 14.028, 192.320], ["M5", 17.004, 192.320], ["M5", 19.980, 192.320], ["M5", 22.956, 192.320], ["M5", 25.932, 192.320], ["M5", 28.908, 192.320], ["M5", 31.884, 192.320], ["M5", 34.860, 192.320], ["M5", 37.836, 192.320], ["M5", 40.812, 192.320], ["M5", 43.788, 192.320], ["M5", 46.764, 192.320], ["M5", 49.740, 192.320], ["M5", 52.716, 192.320], ["M5", 55.692, 192.320], ["M5", 58.668, 192.320], ["M5", 61.644, 192.320], ["M5", 64.620, 192.320], ["M5", 67.596, 192.320], ["M5", 70.572, 192.320], ["M5", 73.548, 192.320], ["M5", 76.524, 192.320], ["M5", 79.500, 192.320], ["M5", 82.476, 192.320], ["M5", 85.452, 192.320], ["M5", 88.428, 192.320], ["M5", 91.404, 192.320], ["M5", 94.380, 192.320], ["M5", 97.356, 192.320], ["M5", 100.332, 192.320], ["M5", 103.308, 192.320], ["M5", 106.284, 192.320], ["M5", 109.260, 192.320], ["M5", 112.236, 192.320], 
  ["M5", 2.124, 209.600], ["M5", 5.100, 209.600], ["M5", 8.076, 209.600], ["M5", 11.052, 209.600], ["M5", 14.028, 209.600], ["M5", 17.004, 209.600], ["M5", 19.980, 209.600], ["M5", 22.956, 209.600], ["M5", 25.932, 209.600], ["M5", 28.908, 209.600], ["M5", 31.884, 209.600], ["M5", 34.860, 209.600], ["M5", 37.836, 209.600], ["M5", 40.812, 209.600], ["M5", 43.788, 209.600], ["M5", 46.764, 209.600], ["M5", 49.740, 209.600], ["M5", 52.716, 209.600], ["M5", 55.692, 209.600], ["M5", 58.668, 209.600], ["M5", 61.644, 209.600], ["M5", 64.620, 209.600], ["M5", 67.596, 209.600], ["M5", 70.572, 209.600], ["M5", 73.548, 209.600], ["M5", 76.524, 209.600], ["M5", 79.500, 209.600], ["M5", 82.476, 209.600], ["M5", 85.452, 209.600], ["M5", 88.428, 209.600], ["M5", 91.404, 209.600], ["M5", 94.380, 209.600], ["M5", 97.356, 209.600], ["M5", 100.332, 209.600], ["M5", 103.308, 209.600], ["M5", 106.284, 209.600], ["M5", 109.260, 209.600], ["M5", 112.236, 209.600], 
  ["M5", 2.124, 226.880], ["M5", 5.100, 226.880], ["M5", 8.076, 226.880], ["M5", 11.052, 226.880], ["M5", 14.028, 226.880], ["M5", 17.004, 226.880], ["M5", 19.980, 226.880], ["M5", 22.956, 226.880], ["M5", 25.932, 226.880], ["M5", 28.908, 226.880], ["M5", 31.884, 226.880], ["M5", 34.860, 226.880], ["M5", 37.836, 226.880], ["M5", 40.812, 226.880], ["M5", 43.788, 226.880], ["M5", 46.764, 226.880], ["M5", 49.740, 226.880], ["M5", 52.716, 226.880], ["M5", 55.692, 226.880], ["M5", 58.668, 226.880], ["M5", 61.644, 226.880], ["M5", 64.620, 226.880], ["M5", 67.596, 226.880], ["M5", 70.572, 226.880], ["M5", 73.548, 226.880], ["M5", 76.524, 226.880], ["M5", 79.500, 226.880], ["M5", 82.476, 226.880], ["M5", 85.452, 226.880], ["M5", 88.428, 226.880], ["M5", 91.404, 226.880], ["M5", 94.380, 226.880], ["M5", 97.356, 226.880], ["M5", 100.332, 226.880], ["M5", 103.308, 226.880], ["M5", 106.284, 226.880], ["M5", 109.260, 226.880], ["M5", 112.236, 226.880], 
  ["M5", 2.124, 244.160], ["M5", 5.100, 244.160], ["M5", 8.076, 244.160], ["M5", 11.052, 244.160], ["M5", 14.028, 244.160], ["M5", 17.004, 244.160], ["M5", 19.980, 244.160], ["M5", 22.956, 244.160], ["M5", 25.932, 244.160], ["M5", 28.908, 244.160], ["M5", 31.884, 244.160], ["M5", 34.860, 244.160], ["M5", 37.836, 244.160], ["M5", 40.812, 244.160], ["M5", 43.788, 244.160], ["M5", 46.764, 244.160], ["M5", 49.740, 244.160], ["M5", 52.716, 244.160], ["M5", 55.692, 244.160], ["M5", 58.668, 244.160], ["M5", 61.644, 244.160], ["M5", 64.620, 244.160], ["M5", 67.596, 244.160], ["M5", 70.572, 244.160], ["M5", 73.548, 244.160], ["M5", 76.524, 244.160], ["M5", 79.500, 244.160], ["M5", 82.476, 244.160], ["M5", 85.452, 244.160], ["M5", 88.428, 244.160], ["M5", 91.404, 244.160], ["M5", 94.380, 244.160], ["M5", 97.356, 244.160], ["M5", 100.332, 244.160], ["M5", 103.308, 244.160], ["M5", 106.284, 244.160], ["M5", 109.260, 244.160], ["M5", 112.236, 244.160], 
  ["M5", 2.124, 261.440], ["M5", 5.100, 261.440], ["M5", 8.076, 261.440], ["M5", 11.052, 261.440], ["M5", 14.028, 261.440], ["M5", 17.004, 261.440], ["M5", 19.980, 261.440], ["M5", 22.956, 261.440], ["M5", 25.932, 261.440], ["M5", 28.908, 261.440], ["M5", 31.884, 261.440], ["M5", 34.860, 261.440], ["M5", 37.836, 261.440], ["M5", 40.812, 261.440], ["M5", 43.788, 261.440], ["M5", 46.764, 261.440], ["M5", 49.740, 261.440], ["M5", 52.716, 261.440], ["M5", 55.692, 261.440], ["M5", 58.668, 261.440], ["M5", 61.644, 261.440], ["M5", 64.620, 261.440], ["M5", 67.596, 261.440], ["M5", 70.572, 261.440], ["M5", 73.548, 261.440], ["M5", 76.524, 261.440], ["M5", 79.500, 261.440], ["M5", 82.476, 261.440], ["M5", 85.452, 261.440], ["M5", 88.428, 261.440], ["M5", 91.404, 261.440], ["M5", 94.380, 261.440], ["M5", 97.356, 261.440], ["M5", 100.332, 261.440], ["M5", 103.308, 261.440], ["M5", 106.284, 261.440], ["M5", 109.260, 261.440], ["M5", 112.236, 261.440], 
]
sources.VSS = [
  ["M5", 1.932, 17.120], ["M5", 4.908, 17.120], ["M5", 7.884, 17.120], ["M5", 10.860, 17.120], ["M5", 13.836, 17.120], ["M5", 16.812, 17.120], ["M5", 19.788, 17.120], ["M5", 22.764, 17.120], ["M5", 25.740, 17.120], ["M5", 28.716, 17.120], ["M5", 31.692, 17.120], ["M5", 34.668, 17.120], ["M5", 37.644, 17.120], ["M5", 40.620, 17.120], ["M5", 43.596, 17.120], ["M5", 46.572, 17.120], ["M5", 49.548, 17.120], ["M5", 52.524, 17.120], ["M5", 55.500, 17.120], ["M5", 58.476, 17.120], ["M5", 61.452, 17.120], ["M5", 64.428, 17.120], ["M5", 67.404, 17.120], ["M5", 70.380, 17.120], ["M5", 73.356, 17.120], ["M5", 76.332, 17.120], ["M5", 79.308, 17.120], ["M5", 82.284, 17.120], ["M5", 85.260, 17.120], ["M5", 88.236, 17.120], ["M5", 91.212, 17.120], ["M5", 94.188, 17.120], ["M5", 97.164, 17.120], ["M5", 100.140, 17.120], ["M5", 103.116, 17.120], ["M5", 106.092, 17.120], ["M5", 109.068, 17.120], ["M5", 112.044, 17.120], 
  ["M5", 1.932, 34.400], ["M5", 4.908, 34.400], ["M5", 7.884, 34.400], ["M5", 10.860, 34.400], ["M5", 13.836, 34.400], ["M5", 16.812, 34.400], ["M5", 19.788, 34.400], ["M5", 22.764, 34.400], ["M5", 25.740, 34.400], ["M5", 28.716, 34.400], ["M5", 31.692, 34.400], ["M5", 34.668, 34.400], ["M5", 37.644, 34.400], ["M5", 40.620, 34.400], ["M5", 43.596, 34.400], ["M5", 46.572, 34.400], ["M5", 49.548, 34.400], ["M5", 52.524, 34.400], ["M5", 55.500, 34.400], ["M5", 58.476, 34.400], ["M5", 61.452, 34.400], ["M5", 64.428, 34.400], ["M5", 67.404, 34.400], ["M5", 70.380, 34.400], ["M5", 73.356, 34.400], ["M5", 76.332, 34.400], ["M5", 79.308, 34.400], ["M5", 82.284, 34.400], ["M5", 85.260, 34.400], ["M5", 88.236, 34.400], ["M5", 91.212, 34.400], ["M5", 94.188, 34.400], ["M5", 97.164, 34.400], ["M5", 100.140, 34.400], ["M5", 103.116, 34.400], ["M5", 106.092, 34.400], ["M5", 109.068, 34.400], ["M5", 112.044, 34.400], 
  ["M5", 1.932, 51.680], ["M5", 4.908, 51.680], ["M5", 7.884, 51.680], ["M5", 10.860, 51.680], ["M5", 13.836, 51.680], ["M5", 16.812, 51.680], ["M5", 19.788, 51.680], ["M5", 22.764, 51.680], ["M5", 25.740, 51.680], ["M5", 28.716, 51.680], ["M5", 31.692, 51.680], ["M5", 34.668, 51.680], ["M5", 37.644, 51.680], ["M5", 40.620, 51.680], ["M5", 43.596, 51.680], ["M5", 46.572, 51.680], ["M5", 49.548, 51.680], ["M5", 52.524, 51.680], ["M5", 55.500, 51.680], ["M5", 58.476, 51.680], ["M5", 61.452, 51.680], ["M5", 64.428, 51.680], ["M5", 67.404, 51.680], ["M5", 70.380, 51.680], ["M5", 73.356, 51.680], ["M5", 76.332, 51.680], ["M5", 79.308, 51.680], ["M5", 82.284, 51.680], ["M5", 85.260, 51.680], ["M5", 88.236, 51.680], ["M5", 91.212, 51.680], ["M5", 94.188, 51.680], ["M5", 97.164, 51.680], ["M5", 100.140, 51.680], ["M5", 103.116, 51.680], ["M5", 106.092, 51.680], ["M5", 109.068, 51.680], ["M5", 112.044, 51.680], 
  ["M5", 1.932, 68.960], ["M5", 4.908, 68.960], ["M5", 7.884, 68.960], ["M5", 10.860, 68.960], ["M5", 13.836, 68.960], ["M5", 16.812, 68.960], ["M5", 19.788, 68.960], ["M5", 22.764, 68.960], ["M5", 25.740, 68.960], ["M5", 28.716, 68.960], ["M5", 31.692, 68.960], ["M5", 34.668, 68.960], ["M5", 37.644, 68.960], ["M5", 40.620, 68.960], ["M5", 43.596, 68.960], ["M5", 46.572, 68.960], ["M5", 49.548, 68.960], ["M5", 52.524, 68.960], ["M5", 55.500, 68.960], ["M5", 58.476, 68.960], ["M5", 61.452, 68.960], ["M5", 64.428, 68.960], ["M5", 67.404, 68.960], ["M5", 70.380, 68.960], ["M5", 73.356, 68.960], ["M5", 76.332, 68.960], ["M5", 79.308, 68.960], ["M5", 82.284, 68.960], ["M5", 85.260, 68.960], ["M5", 88.236, 68.960], ["M5", 91.212, 68.960], ["M5", 94.188, 68.960], ["M5", 97.164, 68.960], ["M5", 100.140, 68.960], ["M5", 103.116, 68.960], ["M5", 106.092, 68.960], ["M5", 109.068, 68.960], ["M5", 112.044, 68.960], 
  ["M5", 1.932, 86.240], ["M5", 4.908, 86.240], ["M5", 7.884, 86.240], ["M5", 10.860, 86.240], ["M5", 13.836, 86.240], ["M5", 16.812, 86.240], ["M5", 19.788, 86.240], ["M5", 22.764, 86.240], ["M5", 25.740, 86.240], ["M5", 28.716, 86.240], ["M5", 31.692, 86.240], ["M5", 34.668, 86.240], ["M5", 37.644, 86.240], ["M5", 40.620, 86.240], ["M5", 43.596, 86.240], ["M5", 46.572, 86.240], ["M5", 49.548, 86.240], ["M5", 52.524, 86.240], ["M5", 55.500, 86.240], ["M5", 58.476, 86.240], ["M5", 61.452, 86.240], ["M5", 64.428, 86.240], ["M5", 67.404, 86.240], ["M5", 70.380, 86.240], ["M5", 73.356, 86.240], ["M5", 76.332, 86.240], ["M5", 79.308, 86.240], ["M5", 82.284, 86.240], ["M5", 85.260, 86.240], ["M5", 88.236, 86.240], ["M5", 91.212, 86.240], ["M5", 94.188, 86.240], ["M5", 97.164, 86.240], ["M5", 100.140, 86.240], ["M5", 103.116, 86.240], ["M5", 106.092, 86.240], ["M5", 109.068, 86.240], ["M5", 112.044, 86.240], 
  ["M5", 1.932, 103.520], ["M5", 4.908, 103.520], ["M5", 7.884, 103.520], ["M5", 10.860, 103.520], ["M5", 13.836, 103.520], ["M5", 16.812, 103.520], ["M5", 19.788, 103.520], ["M5", 22.764, 103.520], ["M5", 25.740, 103.520], ["M5", 28.716, 103.520], ["M5", 31.692, 103.520], ["M5", 34.668, 103.520], ["M5", 37.644, 103.520], ["M5", 40.620, 103.520], ["M5", 43.596, 103.520], ["M5", 46.572, 103.520], ["M5", 49.548, 103.520], ["M5", 52.524, 103.520], ["M5", 55.500, 103.520], ["M5", 58.476, 103.520], ["M5", 61.452, 103.520], ["M5", 64.428, 103.520], ["M5", 67.404, 103.520], ["M5", 70.380, 103.520], ["M5", 73.356, 103.520], ["M5", 76.332, 103.520], ["M5", 79.308, 103.520], ["M5", 82.284, 103.520], ["M5", 85.260, 103.520], ["M5", 88.236, 103.520], ["M5", 91.212, 103.520], ["M5", 94.188, 103.520], ["M5", 97.164, 103.520], ["M5", 100.140, 103.520], ["M5", 103.116, 103.520], ["M5", 106.092, 103.520], ["M5", 109.068, 103.520], ["M5", 112.044, 103.520], 
  ["M5", 1.932, 120.800], ["M5", 4.908, 120.800], ["M5", 7.884, 120.800], ["M5", 10.860, 120.800], ["M5", 13.836, 120.800], ["M5", 16.812, 120.800], ["M5", 19.788, 120.800], ["M5", 22.764, 120.800], ["M5", 25.740, 120.800], ["M5", 28.716, 120.800], ["M5", 31.692, 120.800], ["M5", 34.668, 120.800], ["M5", 37.644, 120.800], ["M5", 40.620, 120.800], ["M5", 43.596, 120.800], ["M5", 46.572, 120.800], ["M5", 49.548, 120.800], ["M5", 52.524, 120.800], ["M5", 55.500, 120.800], ["M5", 58.476, 120.800], ["M5", 61.452, 120.800], ["M5", 64.428, 120.800], ["M5", 67.404, 120.800], ["M5", 70.380, 120.800], ["M5", 73.356, 120.800], ["M5", 76.332, 120.800], ["M5", 79.308, 120.800], ["M5", 82.284, 120.800], ["M5", 85.260, 120.800], ["M5", 88.236, 120.800], ["M5", 91.212, 120.800], ["M5", 94.188, 120.800], ["M5", 97.164, 120.800], ["M5", 100.140, 120.800], ["M5", 103.116, 120.800], ["M5", 106.092, 120.800], ["M5", 109.068, 120.800], ["M5", 112.044, 120.800], 
  ["M5", 1.932, 138.080], ["M5", 4.908, 138.080], ["M5", 7.884, 138.080], ["M5", 10.860, 138.080], ["M5", 13.836, 138.080], ["M5", 16.812, 138.080], ["M5", 19.788, 138.080], ["M5", 22.764, 138.080], ["M5", 25.740, 138.080], ["M5", 28.716, 138.080], ["M5", 31.692, 138.080], ["M5", 34.668, 138.080], ["M5", 37.644, 138.080], ["M5", 40.620, 138.080], ["M5", 43.596, 138.080], ["M5", 46.572, 138.080], ["M5", 49.548, 138.080], ["M5", 52.524, 138.080], ["M5", 55.500, 138.080], ["M5", 58.476, 138.080], ["M5", 61.452, 138.080], ["M5", 64.428, 138.080], ["M5", 67.404, 138.080], ["M5", 70.380, 138.080], ["M5", 73.356, 138.080], ["M5", 76.332, 138.080], ["M5", 79.308, 138.080], ["M5", 82.284, 138.080], ["M5", 85.260, 138.080], ["M5", 88.236, 138.080], ["M5", 91.212, 138.080], ["M5", 94.188, 138.080], ["M5", 97.164, 138.080], ["M5", 100.140, 138.080], ["M5", 103.116, 138.080], ["M5", 106.092, 138.080], ["M5", 109.068, 138.080], ["M5", 112.044, 138.080], 
  ["M5", 1.932, 155.360], ["M5", 4.908, 155.360], ["M5", 7.884, 155.360], ["M5", 10.860, 155.360], ["M5", 13.836, 155.360], ["M5", 16.812, 155.360], ["M5", 19.788, 155.360], ["M5", 22.764, 155.360], ["M5", 25.740, 155.360], ["M5", 28.716, 155.360], ["M5", 31.692, 155.360], ["M5", 34.668, 155.360], ["M5", 37.644, 155.360], ["M5", 40.620, 155.360], ["M5", 43.596, 155.360], ["M5", 46.572, 155.360], ["M5", 49.548, 155.360], ["M5", 52.524, 155.360], ["M5", 55.500, 155.360], ["M5", 58.476, 155.360], ["M5", 61.452, 155.360], ["M5", 64.428, 155.360], ["M5", 67.404, 155.360], ["M5", 70.380, 155.360], ["M5", 73.356, 155.360], ["M5", 76.332, 155.360], ["M5", 79.308, 155.360], ["M5", 82.284, 155.360], ["M5", 85.260, 155.360], ["M5", 88.236, 155.360], ["M5", 91.212, 155.360], ["M5", 94.188, 155.360], ["M5", 97.164, 155.360], ["M5", 100.140, 155.360], ["M5", 103.116, 155.360], ["M5", 106.092, 155.360], ["M5", 109.068, 155.360], ["M5", 112.044, 155.360], 
  ["M5", 1.932, 172.640], ["M5", 4.908, 172.640], ["M5", 7.884, 172.640], ["M5", 10.860, 172.640], ["M5", 13.836, 172.640], ["M5", 16.812, 172.640], ["M5", 19.788, 172.640], ["M5", 22.764, 172.640], ["M5", 25.740, 172.640], ["M5", 28.716, 172.640], ["M5", 31.692, 172.640], ["M5", 34.668, 172.640], ["M5", 37.644, 172.640], ["M5", 40.620, 172.640], ["M5", 43.596, 172.640], ["M5", 46.572, 172.640], ["M5", 49.548, 172.640], ["M5", 52.524, 172.640], ["M5", 55.500, 172.640], ["M5", 58.476, 172.640], ["M5", 61.452, 172.640], ["M5", 64.428, 172.640], ["M5", 67.404, 172.640], ["M5", 70.380, 172.640], ["M5", 73.356, 172.640], ["M5", 76.332, 172.640], ["M5", 79.308, 172.640], ["M5", 82.284, 172.640], ["M5", 85.260, 172.640], ["M5", 88.236, 172.640], ["M5", 91.212, 172.640], ["M5", 94.188, 172.640], ["M5", 97.164, 172.640], ["M5", 100.140, 172.640], ["M5", 103.116, 172.640], ["M5", 106.092, 172.640], ["M5", 109.068, 172.640], ["M5", 112.044, 172.640], 
  ["M5", 1.932, 189.920], ["M5", 4.908, 189.920], ["M5", 7.884, 189.920], ["M5", 10.860, 189.920], ["M5", 13.836, 189.920], ["M5", 16.812, 189.920], ["M5", 19.788, 189.920], ["M5", 22.764, 189.920], ["M5", 25.740, 189.920], ["M5", 28.716, 189.920], ["M5", 31.692, 189.920], ["M5", 34.668, 189.920], ["M5", 37.644, 189.920], ["M5", 40.620, 189.920], ["M5", 43.596, 189.920], ["M5", 46.572, 189.920], ["M5", 49.548, 189.920], ["M5", 52.524, 189.920], ["M5", 55.500, 189.920], ["M5", 58.476, 189.920], ["M5", 61.452, 189.920], ["M5", 64.428, 189.920], ["M5", 67.404, 189.920], ["M5", 70.380, 189.920], ["M5", 73.356, 189.920], ["M5", 76.332, 189.920], ["M5", 79.308, 189.920], ["M5", 82.284, 189.920], ["M5", 85.260, 189.920], ["M5", 88.236, 189.920], ["M5", 91.212, 189.920], ["M5", 94.188, 189.920], ["M5", 97.164, 189.920], ["M5", 100.140, 189.920], ["M5", 103.116, 189.920], ["M5", 106.092, 189.920], ["M5", 109.068, 189.920], ["M5", 112.044, 189.920], 
  ["M5", 1.932, 207.200], ["M5", 4.908, 207.200], ["M5", 7.884, 207.200], ["M5", 10.860, 207.200], ["M5", 13.836, 207.200], ["M5", 16.812, 207.200], ["M5", 19.788, 207.200], ["M5", 22.764, 207.200], ["M5", 25.740, 207.200], ["M5", 28.716, 207.200], ["M5", 31.692, 207.200], ["M5", 34.668, 207.200], ["M5", 37.644, 207.200], ["M5", 40.620, 207.200], ["M5", 43.596, 207.200], ["M5", 46.572, 207.200], ["M5", 49.548, 207.200], ["M5", 52.524, 207.200], ["M5", 55.500, 207.200], ["M5", 58.476, 207.200], ["M5", 61.452, 207.200], ["M5", 64.428, 207.200], ["M5", 67.404, 207.200], ["M5", 70.380, 207.200], ["M5", 73.356, 207.200], ["M5", 76.332, 207.200], ["M5", 79.308, 207.200], ["M5", 82.284, 207.200], ["M5", 85.260, 207.200], ["M5", 88.236, 207.200], ["M5", 91.212, 207.200], ["M5", 94.188, 207.200], ["M5", 97.164, 207.200], ["M5", 100.140, 207.200], ["M5", 103.116, 207.200], ["M5", 106.092, 207.200], ["M5", 109.068, 207.200], ["M5", 112.044, 207.200], 
  ["M5", 1.932, 224.480], ["M5", 4.908, 224.480], ["M5", 7.884, 224.480], ["M5", 10.860, 224.480], ["M5", 13.836, 224.480], ["M5", 16.812, 224.480], ["M5", 19.788, 224.480], ["M5", 22.764, 224.480], ["M5", 25.740, 224.480], ["M5", 28.716, 224.480], ["M5", 31.692, 224.480], ["M5", 34.668, 224.480], ["M5", 37.644, 224.480], ["M5", 40.620, 224.480], ["M5", 43.596, 224.480], ["M5", 46.572, 224.480], ["M5", 49.548, 224.480], ["M5", 52.524, 224.480], ["M5", 55.500, 224.480], ["M5", 58.476, 224.480], ["M5", 61.452, 224.480], ["M5", 64.428, 224.480], ["M5", 67.404, 224.480], ["M5", 70.380, 224.480], ["M5", 73.356, 224.480], ["M5", 76.332, 224.480], ["M5", 79.308, 224.480], ["M5", 82.284, 224.480], ["M5", 85.260, 224.480], ["M5", 88.236, 224.480], ["M5", 91.212, 224.480], ["M5", 94.188, 224.480], ["M5", 97.164, 224.480], ["M5", 100.140, 224.480], ["M5", 103.116, 224.480], ["M5", 106.092, 224.480], ["M5", 109.068, 224.480], ["M5", 112.044, 224.480], 
  ["M5", 1.932, 241.760], ["M5", 4.908, 241.760], ["M5", 7.884, 241.760], ["M5", 10.860, 241.760], ["M5", 13.836, 241.760], ["M5", 16.812, 241.760], ["M5", 19.788, 241.760], ["M5", 22.764, 241.760], ["M5", 25.740, 241.760], ["M5", 28.716, 241.760], ["M5", 31.692, 241.760], ["M5", 34.668, 241.760], ["M5", 37.644, 241.760], ["M5", 40.620, 241.760], ["M5", 43.596, 241.760], ["M5", 46.572, 241.760], ["M5", 49.548, 241.760], ["M5", 52.524, 241.760], ["M5", 55.500, 241.760], ["M5", 58.476, 241.760], ["M5", 61.452, 241.760], ["M5", 64.428, 241.760], ["M5", 67.404, 241.760], ["M5", 70.380, 241.760], ["M5", 73.356, 241.760], ["M5", 76.332, 241.760], ["M5", 79.308, 241.760], ["M5", 82.284, 241.760], ["M5", 85.260, 241.760], ["M5", 88.236, 241.760], ["M5", 91.212, 241.760], ["M5", 94.188, 241.760], ["M5", 97.164, 241.760], ["M5", 100.140, 241.760], ["M5", 103.116, 241.760], ["M5", 106.092, 241.760], ["M5", 109.068, 241.760], ["M5", 112.044, 241.760], 
  ["M5", 1.932, 259.040], ["M5", 4.908, 259.040], ["M5", 7.884, 259.040], ["M5", 10.860, 259.040], ["M5", 13.836, 259.040], ["M5", 16.812, 259.040], ["M5", 19.788, 259.040], ["M5", 22.764, 259.040], ["M5", 25.740, 259.040], ["M5", 28.716, 259.040], ["M5", 31.692, 259.040], ["M5", 34.668, 259.040], ["M5", 37.644, 259.040], ["M5", 40.620, 259.040], ["M5", 43.596, 259.040], ["M5", 46.572, 259.040], ["M5", 49.548, 259.040], ["M5", 52.524, 259.040], ["M5", 55.500, 259.040], ["M5", 58.476, 259.040], ["M5", 61.452, 259.040], ["M5", 64.428, 259.040], ["M5", 67.404, 259.040], ["M5", 70.380, 259.040], ["M5", 73.356, 259.040], ["M5", 76.332, 259.040], ["M5", 79.308, 259.040], ["M5", 82.284, 259.040], ["M5", 85.260, 259.040], ["M5", 88.236, 259.040], ["M5", 91.212, 259.040], ["M5", 94.188, 259.040], ["M5", 97.164, 259.040], ["M5", 100.140, 259.040], ["M5", 103.116, 259.040], ["M5", 106.092, 259.040], ["M5", 109.068, 259.040], ["M5", 112.044, 259.040], 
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

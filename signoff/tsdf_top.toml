# tsdf_top: the fusion engine with its four hardened slices
include = ["signoff/tsdf_top.limits.toml", "signoff/tsdf_top_shared.toml"]

[files]
synth = "build/tsdf_top/synth.v"
odb = "build/tsdf_top/final.odb"
gds = "build/tsdf_top/final.gds"

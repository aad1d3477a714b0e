include = "signoff/remap_engine.limits.toml"
design = "design.json"

[files]
synth = "build/remap_engine/synth/synth.v"
odb = "build/remap_engine/final/final.odb"
gds = "build/remap_engine/final/final.gds"

[[corner]]
name = "SS_restricted"
lib = ["build/lib/SS/*.lib"]
[[corner]]
name = "TT_restricted"
lib = ["build/lib/TT/*.lib"]
[[corner]]
name = "FF_restricted"
lib = ["build/lib/FF/*.lib"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]
[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]
[[macro]]
name = "remap_slice"
lef = "build/remap_slice/views/remap_slice.lef"
gds = "build/remap_slice/final/final.gds"
lib = { slow = "build/remap_slice/views/remap_slice_SS_restricted.lib", typical = "build/remap_slice/views/remap_slice_TT_restricted.lib", fast = "build/remap_slice/views/remap_slice_FF_restricted.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped and stitched after synthesis"

include = "signoff/remap_slice.limits.toml"
design = "designs/remap_slice.json"

[files]
synth = "build/remap_slice/synth/synth.v"
odb = "build/remap_slice/final/final.odb"
gds = "build/remap_slice/final/final.gds"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped and stitched after synthesis"

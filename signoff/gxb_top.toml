# Gather crossbar top level
include = "signoff/gxb_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/gxb_top/synth.v"
odb = "build/gxb_top/final.odb"
gds = "build/gxb_top/final.gds"

# Hardened bank slice, four copies
[[macro]]
name = "gxb_slice"
lef = "build/gxb_slice/views/gxb_slice.lef"
gds = "build/gxb_slice/final.gds"
lib = { slow = "build/gxb_slice/views/gxb_slice_SS.lib", typical = "build/gxb_slice/views/gxb_slice_TT.lib", fast = "build/gxb_slice/views/gxb_slice_FF.lib" }

# Memories, simulated by the project's own models
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/gxb_top.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "scan_shift"
sdc = ["constraints/gxb_top.sdc"]
vars = { SDC_MODE = "scan_shift" }

# Scan is added by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

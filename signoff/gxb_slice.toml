# Bank slice partition
include = "signoff/gxb_slice.limits.toml"
design = "designs/gxb_slice.json"
patience = 3

[files]
synth = "build/gxb_slice/synth.v"
odb = "build/gxb_slice/final.odb"
gds = "build/gxb_slice/final.gds"

# Segment buffer SRAM, simulated by the project's own model of the macro
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# The top's descriptor table, which the slice's bench runs beside it
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# Port budgets of the slice boundary
# The top launches requests and writes from registers, so the slice keeps the rest of the
# cycle for its ownership decode ahead of S0. Outputs leave S3 and credit registers.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# The front end adds the returned credits into its bank counters in the same cycle
[[timing.port]]
name = "crd_count*"
output_ns = [0.0, 0.70]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/gxb_slice.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "scan_shift"
sdc = ["constraints/gxb_slice.sdc"]
vars = { SDC_MODE = "scan_shift" }

# Constant outputs
[[allow]]
what = "constant_output"
names = ["crd_count[3]", "crd_count[7]", "crd_count[11]", "crd_count[15]"]
reason = "a bank returns at most seven credits in a cycle (six replay entries and one new load), so the top bit of each four-bit count is always 0; the interface keeps four bits"

# Scan is added by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Arbiter bench of the slice alone
[[extra_bench]]
top = "gxb_slice_tb"
files = ["tb/slice/gxb_slice_tb.sv"]
plusargs = ["+test=random +seed=1", "+test=directed +slice=2", "+test=queue +slice=0", "+test=ingress +seed=3", "+test=reset +seed=2"]

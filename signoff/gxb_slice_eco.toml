# Bank slice partition with the replay-age ECO
include = "signoff/gxb_slice.limits.toml"
design = "designs/gxb_slice_eco.json"
patience = 3

[files]
synth = "build/gxb_slice_eco/synth.v"
odb = "build/gxb_slice_eco/final.odb"
gds = "build/gxb_slice_eco/final.gds"

# Layout kept from the signed-off slice
# The slice stays on M1 to M5, so the layers above stay empty.
[frozen]
start = "build/gxb_slice/final.odb"
keep = ["outline", "pins", "pin_order", "ports", "placement", "clock_tree"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]

# Segment buffer SRAM, simulated by the project's own model of the macro
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# The top's descriptor table, which the slice's bench runs beside it
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# Port budgets of the slice boundary, as the frozen slice's
[[timing.port]]
name = "*"
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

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

# Scan is added by the flow, and the ECO's age registers stay out of the chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Arbiter bench of the slice alone, with the age rules of the ECO
[[extra_bench]]
top = "gxb_slice_tb"
files = ["tb/slice/gxb_slice_tb.sv"]
plusargs = ["+test=random +seed=1 +level=eco", "+test=directed +slice=2 +level=eco", "+test=queue +slice=0 +level=eco", "+test=ingress +seed=3 +level=eco", "+test=reset +seed=2 +level=eco"]

# Starvation cases of the ECO: each queued load reaches rsp_* within the wait bound
[[extra_bench]]
top = "gxb_slice_tb"
files = ["tb/slice/gxb_slice_tb.sv"]
plusargs = ["+test=starvation +case=tests/cases/starvation_coalesce.txt", "+test=starvation +case=tests/cases/starvation_depth.txt", "+test=starvation +case=tests/cases/starvation_engine.txt", "+test=starvation +case=tests/cases/starvation_ingress.txt", "+test=starvation +case=tests/cases/starvation_reset.txt", "+test=starvation +case=tests/cases/starvation_stream.txt", "+test=starvation +case=tests/cases/starvation_ties.txt", "+test=starvation +case=tests/cases/starvation_turn.txt"]

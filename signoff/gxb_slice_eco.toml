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
reason = "the ECO sweeps the gates of the old arbitration cones that drive nothing after the change, and adds the age, candidate and pick registers, each clocked from the nearest leaf of the frozen tree"
# Exceptions written by make eco-frozen-except from the ECO run's reports/eco_age_frozen.toml
except = []
# End of the exceptions written by make eco-frozen-except

# Segment buffer SRAM, simulated by the project's own model of the macro
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# The top's descriptor table, which the slice's bench runs beside it
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# Port budgets of the slice boundary, as the frozen slice's
# The budgets of constraints/gxb_slice.sdc, by port group. The default takes the least of
# each direction, and every group's entry tightens it to that group's budget.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "req_size*"
input_ns = [0.0, 0.375]

[[timing.port]]
name = "req_tag*"
input_ns = [0.0, 0.645]

[[timing.port]]
name = "req_valid*"
input_ns = [0.0, 0.395]

[[timing.port]]
name = "req_word*"
input_ns = [0.0, 0.405]

[[timing.port]]
name = "slice_id*"
input_ns = [0.0, 0.420]

[[timing.port]]
name = "wr_data*"
input_ns = [0.0, 0.560]

[[timing.port]]
name = "wr_odd*"
input_ns = [0.0, 0.485]

[[timing.port]]
name = "wr_row*"
input_ns = [0.0, 0.630]

[[timing.port]]
name = "wr_valid*"
input_ns = [0.0, 0.650]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.820]

[[timing.port]]
name = "scan_en*"
input_ns = [0.0, 0.420]

[[timing.port]]
name = "crd_count*"
output_ns = [0.0, 0.755]

[[timing.port]]
name = "rsp_data*"
output_ns = [0.0, 0.550]

[[timing.port]]
name = "rsp_tag*"
output_ns = [0.0, 0.560]

[[timing.port]]
name = "rsp_valid*"
output_ns = [0.0, 0.590]

[[timing.port]]
name = "stat_replay*"
output_ns = [0.0, 0.730]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.800]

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
plusargs = ["+test=starvation +case=tests/cases/starvation_coalesce.txt", "+test=starvation +case=tests/cases/starvation_credit.txt", "+test=starvation +case=tests/cases/starvation_depth.txt", "+test=starvation +case=tests/cases/starvation_engine.txt", "+test=starvation +case=tests/cases/starvation_held.txt", "+test=starvation +case=tests/cases/starvation_ingress.txt", "+test=starvation +case=tests/cases/starvation_pick_word.txt", "+test=starvation +case=tests/cases/starvation_reset.txt", "+test=starvation +case=tests/cases/starvation_stream.txt", "+test=starvation +case=tests/cases/starvation_tied.txt", "+test=starvation +case=tests/cases/starvation_ties.txt", "+test=starvation +case=tests/cases/starvation_turn.txt"]

# Gather crossbar top level
include = ["signoff/gxb_top.limits.toml", "signoff/gxb_top_power.toml"]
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

# Scan, clock and reset ports in func
# Scan ports take the ingress budget. Clocks and resets have no budget of their own, since
# the resets are bounded by set_max_delay, but are driven like every other port.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Every port in scan_shift keeps its func budget, and scan ports take 3 ns of the 10 ns
# shift cycle
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ing_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]

[[timing.port]]
name = "apb_*"
modes = ["scan_shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["scan_shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/gxb_top.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "scan_shift"
sdc = ["constraints/gxb_top.sdc"]
vars = { SDC_MODE = "scan_shift" }

# Clock-domain crossings
# Each single-bit level between clk and pclk enters a two-flop gxb_sync: the two APB control
# bits and the request and acknowledge of the register handshake.
[[crossing]]
scheme = "synchroniser"
from = ["ctrl_cnt_en_reg", "ctrl_ing_en_reg", "u_apb.u_ack_sync.d_reg", "u_apb.xreq_reg"]
reason = "quasi-static control bits and the handshake's request and acknowledge levels"

# The asynchronous resets assert the reset synchronizers at once and release on each clock
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "asynchronous active-low resets into gxb_reset_sync on clk and on pclk"

# The handshake's operation and data are held from the request until the acknowledge, so
# the far side samples them only after its synchronized request or acknowledge
[[crossing]]
scheme = "qualified"
from = ["u_apb.xop_q[*]_reg", "u_apb.xdata[*]_reg"]
gated_by = ["u_apb_core.u_req_sync.meta_q_reg"]
reason = "APB operation and data, held while the request is up, taken by the core after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.xrdata[*]_reg", "u_apb.xerr_reg"]
gated_by = ["u_apb.u_ack_sync.meta_q_reg"]
reason = "core read data and error, held while the acknowledge is up, taken by the APB side after its synchronized acknowledge"

# The top bit of each slice credit count is a constant 0, which the timing view gives no
# clock
[[crossing]]
scheme = "static"
from = ["u_slice*.crd_count"]
reason = "the top bit of each bank's four-bit credit count is tied to 0 inside the slice, since a bank returns at most seven credits a cycle; the other bits leave slice registers on clk"

# Scan is added by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Constant outputs and unread inputs of the interface
[[allow]]
what = "constant_output"
names = ["eng_pkt_length[14]", "eng_pkt_length[15]"]
reason = "a stored packet is at most 9,216 bytes long, so the two top bits of the 16-bit length are always 0; the interface keeps 16 bits"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the widest register that the APB side writes is the 9-bit descriptor index, so write data bits 31 to 9 are not read"

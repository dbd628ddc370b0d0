include = "signoff/icm_shard_1ghz.limits.toml"
design = "designs/icm_shard_r24.json"

[files]
synth = "build/r24/synth/icm_shard/icm_shard.v"
def = "build/r24/pnr/icm_shard/final.def"
gds = "build/r24/pnr/icm_shard/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["build/r24/src/rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/r24/src/rtl/macros/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/icm_shard_r24.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/icm_shard_r24.sdc"]

# Pin budgets at 1.0 ns: each group's is the spine's delay outside its pins, measured flat on the
# release 1.1 layout at 1.0 ns, with room for the new top layout. The plan derives them under Speed
# grade. Pins that no group names keep 65% of the period, and the ring 65% of its own.
[[timing.port]]
name = ["req_valid", "req_src*", "req_data*", "scan_en"]
modes = ["func"]
input_ns = [0.0, 0.350]        # 206 ps measured

[[timing.port]]
name = ["tick*"]
modes = ["func"]
input_ns = [0.0, 0.500]        # 377 ps measured

[[timing.port]]
name = ["rsp_ready", "exp_ready", "exp_ack"]
modes = ["func"]
input_ns = [0.0, 0.300]        # 144 ps measured

[[timing.port]]
name = ["req_ready"]
modes = ["func"]
output_ns = [0.0, 0.800]       # 762 ps measured, the top's queue and arbiter behind it

[[timing.port]]
name = ["rsp_valid"]
modes = ["func"]
output_ns = [0.0, 0.700]       # 584 ps measured, the response arbiter behind it

[[timing.port]]
name = ["rsp_dst*", "rsp_data*", "exp_valid", "exp_data*"]
modes = ["func"]
output_ns = [0.0, 0.450]       # 322 ps measured

[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["func"]
input_ns = [0.0, 2.6]          # 0.65 * 4.0 ns, against ring_clk
output_ns = [0.0, 2.6]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.650]        # 0.65 * 1.0 ns
output_ns = [0.0, 0.650]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "both reset pins are asserted asynchronously and released through icm_reset_sync in each domain"

# register crossing between the ring station and the core registers
[[crossing]]
scheme = "synchroniser"
from = ["*u_crossing.request*", "*u_crossing.acknowledge*", "*u_crossing.core_reset_request*", "*u_crossing.core_reset_echo*", "*u_crossing.ring_reset_request*", "*u_crossing.ring_reset_echo*", "*u_crossing.core_running*"]
reason = "request and acknowledge, the reset request and echo of each domain and the core reset level, each a level through icm_sync2 without reset; request and acknowledge return to zero after every access, and a reset only lowers them or raises its own reset request, at one edge, because each half takes its own reset through an icm_sync2 of its own clock; the core reset level falls with rst_n, so that the ring half sees a core reset while clk is stopped, and rises only after the ring half has echoed its reset request"

[[crossing]]
scheme = "qualified"
from = ["*u_crossing.hold_*", "*u_crossing.cfg_rdata*", "*u_crossing.cfg_error*", "*u_crossing.cfg_not_ready*"]
reason = "held stable from the request's rise until the acknowledge has returned to zero, and read only at the synchronized rise of the request or of the acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps the flops for scan flops and stitches the chains"

# unused interface bits
[[allow]]
what = "constant_output"
names = ["rsp_data[29]", "rsp_data[30]", "rsp_data[31]", "rsp_data[42]", "rsp_data[43]", "rsp_data[44]", "rsp_data[45]", "rsp_data[46]", "rsp_data[47]"]
reason = "response bits 31:29 and 47:44 are specified as zero, and the top fills the shard field 43:42 because it knows which partition answered"

[[allow]]
what = "unread_input"
names = ["req_data[26]", "req_data[27]", "req_data[28]", "req_data[29]", "req_data[30]", "req_data[31]", "req_data[47]", "req_data[56]", "req_data[57]", "req_data[58]", "req_data[59]", "req_data[60]", "req_data[61]", "req_data[62]", "req_data[63]"]
reason = "request bits 31:26, 47 and 63:56 are specified as ignored"

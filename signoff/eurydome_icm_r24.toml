include = ["signoff/eurydome_icm_1ghz.limits.toml", "signoff/eurydome_icm.feeds.toml"]
design = "designs/eurydome_icm_r24.json"
patience = 2

# layout folders of both levels of release 2.4, which a trial run may point elsewhere with -D
[vars]
top = "build/r24/pnr/eurydome_icm"
shard = "build/r24/pnr/icm_shard"

[files]
synth = "build/r24/synth/eurydome_icm/eurydome_icm.v"
def = "$top/final.def"
gds = "$top/final.gds"

# The IR analysis draws each partition at the power of its own sign-off run, at its M6 supply pins.
[[macro]]
name = "icm_shard"
lef = "$shard/icm_shard.lef"
gds = "$shard/final.gds"
lib = { slow = "$shard/icm_shard_SS.lib", typical = "$shard/icm_shard_TT.lib", fast = "$shard/icm_shard_FF.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["build/r24/src/rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/r24/src/rtl/macros/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/eurydome_icm_r24.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eurydome_icm_r24.sdc"]

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "both reset inputs are asserted asynchronously and released through icm_reset_sync in their own domain"

# register crossing between the ring station and the core registers
[[crossing]]
scheme = "synchroniser"
from = ["*u_crossing.request*", "*u_crossing.acknowledge*", "*u_crossing.core_reset_request*", "*u_crossing.core_reset_echo*", "*u_crossing.ring_reset_request*", "*u_crossing.ring_reset_echo*", "*u_crossing.core_running*"]
reason = "request and acknowledge, the reset request and echo of each domain and the core reset level, each a level through icm_sync2 without reset; request and acknowledge return to zero after every access, and a reset only lowers them or raises its own reset request, at one edge, because each half takes its own reset through an icm_sync2 of its own clock; the core reset level falls with rst_n, so that the ring half sees a core reset while clk is stopped, and rises only after the ring half has echoed its reset request"

[[crossing]]
scheme = "qualified"
from = ["*u_crossing.hold_*", "*u_crossing.cfg_rdata*", "*u_crossing.cfg_error*", "*u_crossing.cfg_not_ready*"]
reason = "held stable from the request's rise until the acknowledge has returned to zero, and read only at the synchronized rise of the request or of the acknowledge"

# partition outputs tied low
[[crossing]]
scheme = "static"
from = ["u_shard*.rsp_data[29]", "u_shard*.rsp_data[30]", "u_shard*.rsp_data[31]", "u_shard*.rsp_data[44]", "u_shard*.rsp_data[45]", "u_shard*.rsp_data[46]", "u_shard*.rsp_data[47]"]
reason = "response bits 31:29 and 47:44 are always 0 and are tied low inside icm_shard, so its timing views give these pins no arc and they look asynchronous"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps the flops for scan flops and stitches the chains"

include = ["signoff/eurydome_icm.limits.toml", "signoff/eurydome_icm.feeds.toml"]
design = "designs/eurydome_icm_ring.json"
patience = 2

# layout folders of both levels in release 1.1, which a trial run may point elsewhere with -D
[vars]
top = "build/ring/pnr/eurydome_icm"
shard = "build/ring/pnr/icm_shard"

# Release 1.1 starts from the top after the late change. Its outline, pins and partitions stay and no
# start cell moves. The top's own station gains registers on the ring clock, so its clock tree is not
# kept.
[frozen]
start = "build/eco/pnr/eurydome_icm/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = []
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6"]
reason = "the top's station gains its answer logic and five registers beside it, routed on the top's signal layers"

[files]
synth = "build/ring/synth/eurydome_icm/eurydome_icm.v"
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
model = ["build/ring/src/rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/ring/src/rtl/macros/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/eurydome_icm.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eurydome_icm.sdc"]

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "both reset inputs are asserted asynchronously and released through icm_reset_sync in their own domain"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.rst_n_out*", "u_ring_reset.rst_n_out*", "*u_crossing.u_core_reset_ring.rst_n_out*"]
reason = "each half of the register crossing is also reset by the other domain's reset, through its own synchronizer"

# register crossing between the top's ring station and its core registers
[[crossing]]
scheme = "synchroniser"
from = ["*u_crossing.request*", "*u_crossing.acknowledge*"]
gated_by = ["u_core_reset.rst_n_out*", "u_ring_reset.rst_n_out*", "*u_crossing.u_*_reset_*.rst_n_out*"]
reason = "request and acknowledge toggles, each through icm_sync2 and reset with its half of the crossing"

[[crossing]]
scheme = "qualified"
from = ["*u_crossing.hold_*", "*u_crossing.cfg_rdata*", "*u_crossing.cfg_error*", "*u_crossing.cfg_not_ready*"]
reason = "held stable from the request toggle until the acknowledge returns, and read only when the synchronized toggle differs"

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

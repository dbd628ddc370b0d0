include = ["signoff/eurydome_icm_1ghz.limits.toml", "signoff/eurydome_icm.feeds.toml"]
design = "designs/eurydome_icm_r22.json"
patience = 2

# layout folders of both levels of release 2.2, which a trial run may point elsewhere with -D
[vars]
top = "build/r22/pnr/eurydome_icm"
shard = "build/r22/pnr/icm_shard"

[files]
synth = "build/r22/synth/eurydome_icm/eurydome_icm.v"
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
model = ["build/r22/src/rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/r22/src/rtl/macros/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/eurydome_icm_r22.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eurydome_icm_r22.sdc"]

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "both reset inputs are asserted asynchronously and released through icm_reset_sync in their own domain"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.rst_n_out*", "u_ring_reset.rst_n_out*", "*u_crossing.u_core_reset_ring.rst_n_out*"]
reason = "each half of the register crossing is also reset by the other domain's reset, through a synchronizer of its own clock that asserts at once and releases at its clock's edge"

# register crossing between the top's ring station and its core registers
[[crossing]]
scheme = "synchroniser"
from = ["*u_crossing.request*", "*u_crossing.acknowledge*"]
gated_by = ["u_core_reset.rst_n_out*", "u_ring_reset.rst_n_out*", "*u_crossing.u_*_reset_*.rst_n_out*"]
reason = "request and acknowledge toggles, each through icm_sync2, cleared asynchronously from their half's one reset net, which also holds reg_valid and cfg_done low while it is asserted, and released at an edge of their own clock"

# release 1.1: the ring half waits for the core half's release from a ring reset
[[crossing]]
scheme = "synchroniser"
from = ["*u_crossing.u_ring_reset_core.rst_n_out*"]
reason = "the core half's release from the ring reset, taken into ring_clk through icm_sync2 before the ring half takes an access"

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

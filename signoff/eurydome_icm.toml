include = "signoff/eurydome_icm.limits.toml"
design = "designs/eurydome_icm.json"
patience = 2

[files]
synth = "build/synth/eurydome_icm/eurydome_icm.v"
def = "build/pnr/eurydome_icm/final.def"
gds = "build/pnr/eurydome_icm/final.gds"

[[macro]]
name = "icm_shard"
lef = "build/pnr/icm_shard/icm_shard.lef"
gds = "build/pnr/icm_shard/final.gds"
lib = { slow = "build/pnr/icm_shard/icm_shard_SS.lib", typical = "build/pnr/icm_shard/icm_shard_TT.lib", fast = "build/pnr/icm_shard/icm_shard_FF.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps the flops for scan flops and stitches the chains"

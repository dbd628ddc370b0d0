include = ["signoff/eurydome_icm.limits.toml", "signoff/eurydome_icm.feeds.toml"]
design = "designs/eurydome_icm_ring.json"
patience = 2

# layout folders of both levels in release 1.1, which a trial run may point elsewhere with -D
[vars]
top = "build/ring/pnr/eurydome_icm"
shard = "build/ring/pnr/icm_shard"

# Release 1.1 starts from the top after the late change. Its outline, pins and partitions stay and no
# start cell moves. The top's own station and crossing gain registers on the ring clock, so its clock
# tree is not kept.
[frozen]
start = "build/eco/pnr/eurydome_icm/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_16473_", "_13367_", "_13366_", "_13362_", "_13361_", "load_slew5164", "_13357_", "_13356_",
  "_13352_", "load_slew5163", "_13349_", "_13348_", "_13347_", "_13345_", "_13344_", "_16472_",
  "_13340_", "_13335_", "_13331_", "_13330_", "_13329_", "_13328_", "_13327_", "_13324_", "_13321_",
  "_13320_", "_13319_", "_13318_", "_13317_", "_13314_", "_13311_", "_13309_", "_13308_", "_13305_",
  "_13310_", "_13299_", "_13298_", "_13286_", "_13414_", "_13413_", "_13410_", "_13409_", "_13405_",
  "_13403_", "_13401_", "_13399_", "_13343_", "_13397_", "_13334_", "_13395_", "_13323_", "_13393_",
  "_13313_", "_13440_", "_13439_", "_13436_", "_13435_", "_13432_", "_13431_", "_13406_", "_13428_",
  "_13427_", "_13424_", "_13423_", "_13420_", "_13419_", "_13416_", "_13415_", "_13391_", "_13389_",
  "rebuffer1396", "_13388_", "_13387_", "_13333_", "_13304_", "_13297_", "_13296_", "_13291_",
  "_13290_", "_13289_", "_13385_", "_13283_", "_13282_", "_13288_", "_13307_", "_16459_", "_16471_",
  "_13281_", "_16466_", "_16463_", "_16462_", "_16478_", "_13581_", "_13579_", "_13577_", "_13575_",
  "_13573_", "_13571_", "_13569_", "_13567_", "_13565_", "_13593_", "_13591_", "_13589_", "_13587_",
  "_13585_", "_13583_", "_13563_", "_16291_", "_16290_", "_16289_", "_16288_", "_16287_", "_16285_",
  "_16284_", "_16283_", "_16282_", "_16281_", "_16470_", "_16465_", "load_slew5154", "rebuffer1254",
  "_13275_", "_13274_", "_13273_", "_13272_", "_13249_"]
# The supply mesh on M8 and M9 is left as it was. The router works on M2 to M7, and its vias land on
# the new cells' M1 pins.
layers = ["M8", "M9", "V7", "V8"]
reason = "the edit adds the top station's and crossing's seven new registers and their gates beside the station, removes the gates that it leaves without loads, and routes the touched nets and ring_clk leaf nets again on M2 to M7"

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

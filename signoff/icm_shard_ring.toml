include = "signoff/icm_shard.limits.toml"
design = "designs/icm_shard_ring.json"

[files]
synth = "build/ring/synth/icm_shard/icm_shard.v"
def = "build/ring/pnr/icm_shard/final.def"
gds = "build/ring/pnr/icm_shard/final.gds"

# Release 1.1 starts from the partition after the late change. Its outline, pins and macros stay and
# no start cell moves. The new registers of the station and the crossing are new sinks of the ring
# clock, so the clock tree is not kept.
[frozen]
start = "build/eco/pnr/icm_shard/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_35897_", "_22665_", "_22664_", "_22663_", "_22659_", "_22658_", "_22654_", "_22648_",
  "_22645_", "_22641_", "_35896_", "_22637_", "_22636_", "_22635_", "_22629_", "_22628_", "_22625_",
  "_22627_", "_22626_", "_22621_", "_22620_", "_22619_", "_22617_", "_22616_", "_22612_", "_22611_",
  "_22610_", "_22609_", "_22378_", "_22376_", "_22375_", "_22365_", "_22364_", "_22360_", "_22361_",
  "_22374_", "_22366_", "_22697_", "_22694_", "_22691_", "_22689_", "_22687_", "_22647_", "_22685_",
  "_22640_", "_22683_", "_22679_", "_22623_", "_22624_", "_22677_", "_22613_", "_22615_", "_22720_",
  "_22717_", "_22714_", "_22710_", "_22709_", "_22706_", "_22704_", "_22701_", "_22700_", "_22675_",
  "_22674_", "_22673_", "_22672_", "_22630_", "_22671_", "_22669_", "_22668_", "_22667_", "_22359_",
  "_22331_", "_22327_", "_22322_", "_35879_", "_35895_", "_35887_", "_35884_", "_35905_", "_23113_",
  "_23111_", "_23110_", "_23109_", "_23108_", "_23107_", "_23106_", "_23105_", "_23104_", "_35785_",
  "_35784_", "_35783_", "_35782_", "_35780_", "_35779_", "_35778_", "_35777_", "_35894_",
  "rebuffer633", "_23102_", "_22608_", "_22326_", "_35885_"]
# No layer is frozen: the router works on M2 to M6, and its vias land on the new cells' M1 pins.
reason = "the edit adds the station's and the crossing's seven new registers and their gates beside the station, removes the gates that it leaves without loads, and routes the touched nets and ring_clk leaf nets again on M2 to M6"

# at most 3% of the partition's cells added, removed or moved
[[goal]]
figure = "eco_changed_pct"
value = "100 * (cells_added + cells_removed + cells_moved) / placed_cells"
max = 3.0

[[macro]]
name = "fakeram_256x128"
model = ["build/ring/src/rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/ring/src/rtl/macros/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/icm_shard.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/icm_shard.sdc"]

# Pin budgets: the partition keeps 35% of each period between a pin and its first or last
# register, and the top's spine the other 65%, so each port delay is 0.65 of its clock's period.
[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["func"]
input_ns = [0.0, 2.6]          # 0.65 * 4.0 ns, against ring_clk
output_ns = [0.0, 2.6]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.722]        # 0.65 * 1.111 ns
output_ns = [0.0, 0.722]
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

[[crossing]]
scheme = "reset"
from = ["u_core_reset.rst_n_out*", "u_ring_reset.rst_n_out*", "*u_crossing.u_core_reset_ring.rst_n_out*"]
reason = "each half of the register crossing is also reset by the other domain's reset, through its own synchronizer"

# register crossing between the ring station and the core registers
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

include = "signoff/cobh_rtm.limits.toml"
design = "designs/cobh_rtm.json"

[vars]
lane_views = "build/rtm_lane"

[files]
synth = "build/cobh_rtm/synth.v"
def = "build/cobh_rtm/final.def"
gds = "build/cobh_rtm/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cobh_rtm/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cobh_rtm/shift.sdc"]

# The tester's timing is not specified, so the chains take half their clock's period outside.
[[timing.port]]
name = "scan_in"
modes = ["func", "shift"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "scan_out"
modes = ["func", "shift"]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["core_clk", "reg_clk", "rx_clk_*", "tx_clk_*"]
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Buffer SRAMs
# The kit's model has other ports than its LEF, and its Liberty is typical only.
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["build/eco5/src/models/fakeregfile_64x64.sv"]

# Hardened lane partition, eight copies
[[macro]]
name = "rtm_lane"
lef = "$lane_views/rtm_lane.lef"
gds = "$lane_views/final.gds"
lib = { slow = "$lane_views/rtm_lane_slow.lib", typical = "$lane_views/rtm_lane_typical.lib", fast = "$lane_views/rtm_lane_fast.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are swapped and stitched in the layout, and scan_out is tied low in the RTL"

# Lockup latches of the core_clk chain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the core_clk chain passes a negative-level lockup latch wherever it moves from one clock gate's branch to another, so that shift hold does not rest on the skew between branches"

# Resets
[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n_*", "tx_rst_n_*"]
to = ["u_lane*"]
reason = "raw resets into each partition's own reset_sync, whose structure the partition's sign-off checks"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous pins, each into the reset_sync of its own clock"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.sync_q*", "u_port.u_link_reset.sync_q*"]
modes = ["func"]
reason = "the register port link reset is asserted by either domain's reset and released through a reset_sync on each side"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode holds every reset_sync output released while the chains shift, and the resets stay high"

# Electrical idle
[[crossing]]
scheme = "synchroniser"
from = ["rx_idle_*"]
reason = "asynchronous PHY pins, into the sequencer's sync_bit on the ungated core_clk"

# Register port
[[crossing]]
scheme = "synchroniser"
from = ["u_port.request_toggle", "u_regs.done_toggle"]
reason = "request and done toggles of the four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_port.request_write", "u_port.request_address*", "u_port.request_data*", "u_regs.read_data*"]
reason = "held request and read words, taken only after their toggle has crossed"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["mgmt_addr[0]", "mgmt_addr[1]"]
reason = "registers are 32-bit words at multiples of 4, so the byte offset of the address is not decoded"

[[allow]]
what = "unread_input"
names = ["mgmt_wdata[27]", "mgmt_wdata[28]", "mgmt_wdata[29]", "mgmt_wdata[30]", "mgmt_wdata[31]"]
reason = "no register has a writable bit above bit 26"

# The pair bench runs a leader and a follower block of one x16 direction, with
# the follower's lanes ahead of or behind the leader's, and checks that every SKP
# ordered set leaves all sixteen lanes with one length, also after one block relocks.
[[extra_bench]]
top = "cobh_rtm_pair_tb"
files = [
  "build/eco5/src/tb/rtm_tb_pkg.sv",
  "build/eco5/src/tb/bench_clock.sv",
  "build/eco5/src/tb/phy_lane_model.sv",
  "build/eco5/src/tb/register_host.sv",
  "build/eco5/src/tb/peer_block_model.sv",
  "build/eco5/src/tb/cobh_rtm_pair_tb.sv",
]
plusargs = ["+test=pair_ahead", "+test=pair_behind", "+test=pair_back_to_back", "+test=pair_spacing",
  "+test=pair_flush", "+test=pair_relock", "+test=pair_lead_relock", "+test=pair_follow_relock"]

# Static IR drop
# Bumps stand on a 40 um checkerboard, VDD and VSS alternating, in columns at 20 + 40i um and
# rows at 18, 58, 98 and 130 um (the last kept 16 um clear of the die's north edge). Each
# bump's 16 um pad feeds the nearest M9 strap of its net (VDD straps centred at 9.16 + 10.8k
# um up to 376.36 um, VSS at 6.16 + 10.8k um up to 373.36 um), given here as three points
# 6 um apart along that strap. Each SRAM is counted at 3 mW by the specification's limits.
[power]
sources.VDD = [
  ["M9", 19.96, 12.0],
  ["M9", 19.96, 18.0],
  ["M9", 19.96, 24.0],
  ["M9", 95.56, 12.0],
  ["M9", 95.56, 18.0],
  ["M9", 95.56, 24.0],
  ["M9", 181.96, 12.0],
  ["M9", 181.96, 18.0],
  ["M9", 181.96, 24.0],
  ["M9", 257.56, 12.0],
  ["M9", 257.56, 18.0],
  ["M9", 257.56, 24.0],
  ["M9", 343.96, 12.0],
  ["M9", 343.96, 18.0],
  ["M9", 343.96, 24.0],
  ["M9", 63.16, 52.0],
  ["M9", 63.16, 58.0],
  ["M9", 63.16, 64.0],
  ["M9", 138.76, 52.0],
  ["M9", 138.76, 58.0],
  ["M9", 138.76, 64.0],
  ["M9", 225.16, 52.0],
  ["M9", 225.16, 58.0],
  ["M9", 225.16, 64.0],
  ["M9", 300.76, 52.0],
  ["M9", 300.76, 58.0],
  ["M9", 300.76, 64.0],
  ["M9", 376.36, 52.0],
  ["M9", 376.36, 58.0],
  ["M9", 376.36, 64.0],
  ["M9", 19.96, 92.0],
  ["M9", 19.96, 98.0],
  ["M9", 19.96, 104.0],
  ["M9", 95.56, 92.0],
  ["M9", 95.56, 98.0],
  ["M9", 95.56, 104.0],
  ["M9", 181.96, 92.0],
  ["M9", 181.96, 98.0],
  ["M9", 181.96, 104.0],
  ["M9", 257.56, 92.0],
  ["M9", 257.56, 98.0],
  ["M9", 257.56, 104.0],
  ["M9", 343.96, 92.0],
  ["M9", 343.96, 98.0],
  ["M9", 343.96, 104.0],
  ["M9", 63.16, 124.0],
  ["M9", 63.16, 130.0],
  ["M9", 63.16, 136.0],
  ["M9", 138.76, 124.0],
  ["M9", 138.76, 130.0],
  ["M9", 138.76, 136.0],
  ["M9", 225.16, 124.0],
  ["M9", 225.16, 130.0],
  ["M9", 225.16, 136.0],
  ["M9", 300.76, 124.0],
  ["M9", 300.76, 130.0],
  ["M9", 300.76, 136.0],
  ["M9", 376.36, 124.0],
  ["M9", 376.36, 130.0],
  ["M9", 376.36, 136.0]
]
sources.VSS = [
  ["M9", 60.16, 12.0],
  ["M9", 60.16, 18.0],
  ["M9", 60.16, 24.0],
  ["M9", 135.76, 12.0],
  ["M9", 135.76, 18.0],
  ["M9", 135.76, 24.0],
  ["M9", 222.16, 12.0],
  ["M9", 222.16, 18.0],
  ["M9", 222.16, 24.0],
  ["M9", 297.76, 12.0],
  ["M9", 297.76, 18.0],
  ["M9", 297.76, 24.0],
  ["M9", 373.36, 12.0],
  ["M9", 373.36, 18.0],
  ["M9", 373.36, 24.0],
  ["M9", 16.96, 52.0],
  ["M9", 16.96, 58.0],
  ["M9", 16.96, 64.0],
  ["M9", 103.36, 52.0],
  ["M9", 103.36, 58.0],
  ["M9", 103.36, 64.0],
  ["M9", 178.96, 52.0],
  ["M9", 178.96, 58.0],
  ["M9", 178.96, 64.0],
  ["M9", 265.36, 52.0],
  ["M9", 265.36, 58.0],
  ["M9", 265.36, 64.0],
  ["M9", 340.96, 52.0],
  ["M9", 340.96, 58.0],
  ["M9", 340.96, 64.0],
  ["M9", 60.16, 92.0],
  ["M9", 60.16, 98.0],
  ["M9", 60.16, 104.0],
  ["M9", 135.76, 92.0],
  ["M9", 135.76, 98.0],
  ["M9", 135.76, 104.0],
  ["M9", 222.16, 92.0],
  ["M9", 222.16, 98.0],
  ["M9", 222.16, 104.0],
  ["M9", 297.76, 92.0],
  ["M9", 297.76, 98.0],
  ["M9", 297.76, 104.0],
  ["M9", 373.36, 92.0],
  ["M9", 373.36, 98.0],
  ["M9", 373.36, 104.0],
  ["M9", 16.96, 124.0],
  ["M9", 16.96, 130.0],
  ["M9", 16.96, 136.0],
  ["M9", 103.36, 124.0],
  ["M9", 103.36, 130.0],
  ["M9", 103.36, 136.0],
  ["M9", 178.96, 124.0],
  ["M9", 178.96, 130.0],
  ["M9", 178.96, 136.0],
  ["M9", 265.36, 124.0],
  ["M9", 265.36, 130.0],
  ["M9", 265.36, 136.0],
  ["M9", 340.96, 124.0],
  ["M9", 340.96, 130.0],
  ["M9", 340.96, 136.0]
]

# Committed views, rebuilt by make handoff
[[rebuilt]]
committed = "views/cobh_rtm/cobh_rtm.lef"
built = "build/handoff/cobh_rtm.lef"

[[rebuilt]]
committed = "views/cobh_rtm/cobh_rtm_*.lib"
built = "build/handoff/cobh_rtm_*.lib"

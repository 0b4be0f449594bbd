include = "signoff/cobh_rtm.limits.toml"
design = "designs/cobh_rtm_eco.json"

[vars]
lane_views = "build/rtm_lane"

[files]
synth = "build/cobh_rtm_eco/synth.v"
def = "build/cobh_rtm_eco/final.def"
gds = "build/cobh_rtm_eco/final.gds"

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
model = ["build/eco/src/models/fakeregfile_64x64.sv"]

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
names = ["mgmt_wdata[26]", "mgmt_wdata[27]", "mgmt_wdata[28]", "mgmt_wdata[29]", "mgmt_wdata[30]", "mgmt_wdata[31]"]
reason = "no register has a writable bit above bit 25"

[[allow]]
what = "unread_input"
names = ["peer_in_0[4]", "peer_in_1[4]", "peer_in_2[4]"]
reason = "relock_done of the other blocks is shown to them for their own use; this block's sequencer waits for no peer's relock"

# The pair bench runs a leader and a follower block of one x16 direction, with
# the follower's lanes ahead of or behind the leader's, and checks that every SKP
# ordered set leaves all sixteen lanes with one length.
[[extra_bench]]
top = "cobh_rtm_pair_tb"
files = [
  "build/eco/src/tb/rtm_tb_pkg.sv",
  "build/eco/src/tb/bench_clock.sv",
  "build/eco/src/tb/phy_lane_model.sv",
  "build/eco/src/tb/register_host.sv",
  "build/eco/src/tb/peer_block_model.sv",
  "build/eco/src/tb/cobh_rtm_pair_tb.sv",
]
plusargs = ["+test=pair_ahead", "+test=pair_behind", "+test=pair_back_to_back", "+test=pair_spacing",
  "+test=pair_flush", "+test=pair_relock"]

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

# Released layout
# The replaced cells are those that eco/netlist_diff.py finds in the released netlist and
# the netlist edit removes. make eco-except writes their names here.
[frozen]
start = "build/cobh_rtm/final.def"
keep = ["pins", "pin_order", "outline", "placement"]
except = [
  "_07178_",
  "_07179_",
  "_07181_",
  "_07182_",
  "_07183_",
  "_07184_",
  "_07186_",
  "_07187_",
  "_07210_",
  "_07258_",
  "_07259_",
  "_07260_",
  "_07261_",
  "_07262_",
  "_07263_",
  "_07264_",
  "_07267_",
  "_07268_",
  "_07289_",
  "_07291_",
  "_07292_",
  "_07293_",
  "_07294_",
  "_07728_",
  "_07729_",
  "_07730_",
  "_07731_",
  "_07732_",
  "_08557_",
  "_08558_",
  "_08559_",
  "_08560_",
  "_08561_",
  "_08562_",
  "_08563_",
  "_08564_",
  "_08565_",
  "_08696_",
  "_08697_",
  "_08698_",
  "_08699_",
  "_08702_",
  "_08703_",
  "_08704_",
  "_08705_",
  "_08706_",
  "_08708_",
  "_08709_",
  "_08838_",
  "_08839_",
  "_08866_",
  "_08867_",
  "_08868_",
  "_08869_",
  "_08870_",
  "_08871_",
  "_08872_",
  "_08873_",
  "_08874_",
  "_08875_",
  "_08876_",
  "_08877_",
  "_08878_",
  "_08879_",
  "_08880_",
  "_08881_",
  "_08882_",
  "_08883_",
  "_08884_",
  "_08885_",
  "_08886_",
  "_08887_",
  "_08888_",
  "_08889_",
  "_08890_",
  "_08891_",
  "_08892_",
  "_08893_",
  "_08894_",
  "_08895_",
  "_08896_",
  "_08897_",
  "_08898_",
  "_08899_",
  "_08900_",
  "_08901_",
  "_08902_",
  "_08903_",
  "_08904_",
  "_08905_",
  "_08906_",
  "_08907_",
  "_08908_",
  "_08909_",
  "_08910_",
  "_08911_",
  "_08912_",
  "_08913_",
  "_08914_",
  "_08915_",
  "_08916_",
  "_08917_",
  "_08918_",
  "_08919_",
  "_08920_",
  "_08921_",
  "_08922_",
  "_08923_",
  "_08924_",
  "_08925_",
  "_08926_",
  "_08927_",
  "_08928_",
  "_08929_",
  "_08930_",
  "_08931_",
  "_08932_",
  "_08933_",
  "_08934_",
  "_08935_",
  "_08936_",
  "_08937_",
  "_08938_",
  "_08939_",
  "_08940_",
  "_08941_",
  "_08942_",
  "_08943_",
  "_08944_",
  "_08945_",
  "_08946_",
  "_08947_",
  "_08948_",
  "_08949_",
  "_08950_",
  "_08951_",
  "_08952_",
  "_08953_",
  "_08954_",
  "_09920_",
  "_09921_",
  "_10164_",
  "_10167_",
  "_10169_",
  "_10171_",
  "_10172_",
  "_10173_",
  "_10175_",
  "_10176_",
  "_10177_",
  "_10178_",
  "_10180_",
  "_10181_",
  "_10183_",
  "_10184_",
  "_10185_",
  "_10187_",
  "_10189_",
  "_10191_",
  "_10192_",
  "_10193_",
  "_10194_",
  "_10198_",
  "_10199_",
  "_10200_",
  "_10201_",
  "_10202_",
  "_10203_",
  "_10204_",
  "_10205_",
  "_10206_",
  "_10207_",
  "_10288_",
  "_10289_",
  "_10290_",
  "_10390_",
  "_10391_",
  "_10392_",
  "_10393_",
  "_10394_",
  "hold5714",
  "hold6759",
  "hold6777",
  "hold6788",
  "hold6798",
  "hold6845",
  "hold6849",
  "hold6858",
  "hold6864",
  "load_slew5933",
  "load_slew5978",
  "load_slew6147",
  "load_slew6156",
  "load_slew6346",
  "load_slew6349",
  "load_slew6362",
  "load_slew6363",
  "load_slew6368",
  "load_slew6372",
  "load_slew6376",
  "load_slew6377",
  "load_slew6380",
  "load_slew6414",
  "load_slew6415",
  "load_slew6431",
  "load_slew6568",
  "load_slew6590",
  "load_slew6591",
  "load_slew6617",
  "load_slew6618",
  "load_slew6620",
  "load_slew6621",
  "load_slew6622",
  "load_slew6633",
  "load_slew6634",
  "load_slew6635",
  "load_slew6702",
  "max_length5871",
  "max_length5872",
  "max_length5873",
  "max_length5874",
  "max_length5876",
  "max_length5910",
  "max_length5911",
  "max_length5914",
  "max_length5915",
  "max_length5918",
  "max_length5919",
  "max_length6364",
  "max_length6592",
  "max_length6644",
  "max_length6645",
  "rebuffer1306",
  "rebuffer1318",
  "rebuffer1901",
  "rebuffer1902",
  "rebuffer1988",
  "rebuffer2202",
  "rebuffer2203",
  "rebuffer2224",
  "rebuffer2328",
  "rebuffer2329",
  "rebuffer2330",
  "rebuffer2331",
  "rebuffer2332",
  "rebuffer2333",
  "rebuffer2336",
  "rebuffer2337",
  "rebuffer2339",
  "rebuffer2340",
  "rebuffer2341",
  "rebuffer2342",
  "rebuffer2343",
  "rebuffer2344",
  "rebuffer2345",
  "rebuffer2346",
  "rebuffer2347",
  "rebuffer2348",
  "rebuffer2349",
  "rebuffer2350",
  "rebuffer2351",
  "rebuffer2352",
  "rebuffer2353",
  "rebuffer2354",
  "rebuffer2356",
  "rebuffer2357",
  "rebuffer2358",
  "rebuffer2359",
  "rebuffer2360",
  "rebuffer2361",
  "rebuffer2415",
  "rebuffer2487",
  "rebuffer2499",
  "rebuffer2586",
  "rebuffer2587",
  "rebuffer2596",
  "rebuffer2597",
  "rebuffer2598",
  "rebuffer2599",
  "rebuffer2600",
  "rebuffer2602",
  "rebuffer2604",
  "rebuffer2605",
  "rebuffer2606",
  "rebuffer2607",
  "rebuffer2608",
  "rebuffer2610",
  "rebuffer2613",
  "rebuffer2614",
  "rebuffer2615",
  "rebuffer2616",
  "rebuffer2619",
  "rebuffer2620",
  "rebuffer2629",
  "rebuffer2641",
  "rebuffer2690",
  "rebuffer2720",
  "rebuffer3090",
  "rebuffer3091",
  "rebuffer3126",
  "rebuffer3205",
  "rebuffer3206",
  "rebuffer4855",
  "rebuffer4858",
  "rebuffer4860",
  "rebuffer4862",
  "rebuffer4929",
  "rebuffer5099",
  "rebuffer5229",
  "rebuffer5558",
  "remap5349",
  "remap5350",
  "remap5351",
  "remap5352",
  "remap5361",
  "remap5362",
  "remap5363",
  "remap5364",
  "remap5368",
  "remap5382",
  "remap5383",
  "remap5620",
  "remap5621",
  "remap6729",
  "remap6730",
  "u_buffer.row_parity$_SDFFE_PP0P_",
  "u_sequencer.waiting_count$_SDFFE_PP0P_",
]
reason = "cells of the logic cones that the ECO's RTL patches change, removed from the released layout and built anew beside it"

# Size of the change, derived in the run record ECO layout of the top
[[goal]]
figure = "cells_added"
max = 2650

[[goal]]
figure = "cells_removed"
max = 360

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 5250

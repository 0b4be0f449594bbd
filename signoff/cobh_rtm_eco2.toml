include = "signoff/cobh_rtm.limits.toml"
design = "designs/cobh_rtm_eco2.json"

[vars]
lane_views = "build/rtm_lane"

[files]
synth = "build/cobh_rtm_eco2/synth.v"
def = "build/cobh_rtm_eco2/final.def"
gds = "build/cobh_rtm_eco2/final.gds"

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
model = ["build/eco2/src/models/fakeregfile_64x64.sv"]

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
  "build/eco2/src/tb/rtm_tb_pkg.sv",
  "build/eco2/src/tb/bench_clock.sv",
  "build/eco2/src/tb/phy_lane_model.sv",
  "build/eco2/src/tb/register_host.sv",
  "build/eco2/src/tb/peer_block_model.sv",
  "build/eco2/src/tb/cobh_rtm_pair_tb.sv",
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

# Layout of release 1.1
# The replaced cells are those that eco/netlist_diff.py finds in the netlist of release 1.1
# and the netlist edit removes. make eco2-except writes their names here.
[frozen]
start = "build/cobh_rtm_eco/final.def"
keep = ["pins", "pin_order", "outline", "placement"]
except = [
  "_07209_",
  "_07227_",
  "_07228_",
  "_07269_",
  "_07270_",
  "_07271_",
  "_07272_",
  "_07273_",
  "_07274_",
  "_07275_",
  "_07276_",
  "_07277_",
  "_07279_",
  "_07281_",
  "_07282_",
  "_07283_",
  "_07284_",
  "_07285_",
  "_07286_",
  "_07287_",
  "_07288_",
  "_07392_",
  "_07393_",
  "_08120_",
  "_08122_",
  "_08123_",
  "_08124_",
  "_08125_",
  "_08127_",
  "_08128_",
  "_08129_",
  "_08130_",
  "_08131_",
  "_08132_",
  "_08133_",
  "_08134_",
  "_08135_",
  "_08136_",
  "_08137_",
  "_08138_",
  "_08139_",
  "_08141_",
  "_08142_",
  "_08143_",
  "_08146_",
  "_08147_",
  "_08148_",
  "_08149_",
  "_08150_",
  "_08157_",
  "_08160_",
  "_08161_",
  "_08162_",
  "_08164_",
  "_08166_",
  "_08168_",
  "_08169_",
  "_08170_",
  "_08171_",
  "_08172_",
  "_08173_",
  "_08174_",
  "_08175_",
  "_08176_",
  "_08177_",
  "_08178_",
  "_08179_",
  "_08181_",
  "_08184_",
  "_08185_",
  "_08186_",
  "_08187_",
  "_08197_",
  "_08199_",
  "_08207_",
  "_08208_",
  "_08209_",
  "_08210_",
  "_08211_",
  "_08212_",
  "_08213_",
  "_08214_",
  "_08215_",
  "_08216_",
  "_08217_",
  "_08218_",
  "_08219_",
  "_08220_",
  "_08221_",
  "_08222_",
  "_08223_",
  "_08224_",
  "_08840_",
  "_08841_",
  "_08842_",
  "_09084_",
  "_09097_",
  "_09112_",
  "_09117_",
  "_09118_",
  "_09121_",
  "_09122_",
  "_09123_",
  "_09132_",
  "_09136_",
  "_09137_",
  "_09138_",
  "_09139_",
  "_09150_",
  "_09155_",
  "_09158_",
  "_09159_",
  "_09160_",
  "_09161_",
  "_09162_",
  "_09164_",
  "_09165_",
  "_09166_",
  "_09167_",
  "_09168_",
  "_09169_",
  "_09170_",
  "_09171_",
  "_09172_",
  "_09173_",
  "_09174_",
  "_09175_",
  "_09176_",
  "_09177_",
  "_09179_",
  "_09180_",
  "_09181_",
  "_09182_",
  "_09183_",
  "_09184_",
  "_09185_",
  "_09187_",
  "_09188_",
  "_09189_",
  "_09190_",
  "_09191_",
  "_09192_",
  "_09194_",
  "_09195_",
  "_09196_",
  "_09197_",
  "_09198_",
  "_09199_",
  "_09200_",
  "_09201_",
  "_09202_",
  "_09203_",
  "_09204_",
  "_09205_",
  "_09206_",
  "_09207_",
  "_09208_",
  "_09209_",
  "_09210_",
  "_09211_",
  "_09212_",
  "_09213_",
  "_09214_",
  "_09215_",
  "_09216_",
  "_09217_",
  "_09218_",
  "_09219_",
  "_09220_",
  "_09221_",
  "_09222_",
  "_09223_",
  "_09224_",
  "_09225_",
  "_09226_",
  "_09227_",
  "_09280_",
  "_09281_",
  "_09282_",
  "_09283_",
  "_09284_",
  "_09285_",
  "_09286_",
  "_09287_",
  "_09288_",
  "_09289_",
  "_09290_",
  "_09291_",
  "_09292_",
  "_09293_",
  "_09294_",
  "_09295_",
  "_09296_",
  "_09297_",
  "_09298_",
  "_09299_",
  "_09364_",
  "_09365_",
  "_09367_",
  "_09368_",
  "_09370_",
  "_09371_",
  "_09372_",
  "_09373_",
  "_09377_",
  "_09379_",
  "_09381_",
  "_09382_",
  "_09383_",
  "_09384_",
  "_09386_",
  "_09387_",
  "_09388_",
  "_09391_",
  "_09393_",
  "_09395_",
  "_09397_",
  "_09398_",
  "_09399_",
  "_09400_",
  "_09401_",
  "_09402_",
  "_09405_",
  "_09406_",
  "_09409_",
  "_09411_",
  "_09415_",
  "_09416_",
  "_09417_",
  "_09418_",
  "_09419_",
  "_09423_",
  "_09424_",
  "_09425_",
  "_09426_",
  "_09427_",
  "_09429_",
  "_09430_",
  "_09431_",
  "_09432_",
  "_09433_",
  "_09434_",
  "_09435_",
  "_09436_",
  "_09442_",
  "_09445_",
  "_09446_",
  "_09447_",
  "_09448_",
  "_09451_",
  "_09452_",
  "_09455_",
  "_09457_",
  "_09458_",
  "_09459_",
  "_09460_",
  "_09462_",
  "_09463_",
  "_09464_",
  "_09465_",
  "_09466_",
  "_09467_",
  "_09468_",
  "_09469_",
  "_09471_",
  "_09472_",
  "_09473_",
  "_09475_",
  "_09477_",
  "_09478_",
  "_09479_",
  "_09480_",
  "_09481_",
  "_09482_",
  "_09483_",
  "_09484_",
  "_09485_",
  "_09490_",
  "_09493_",
  "_09495_",
  "_09497_",
  "_09499_",
  "_09500_",
  "_09502_",
  "_09504_",
  "_09505_",
  "_09506_",
  "_09507_",
  "_09508_",
  "_09509_",
  "_09510_",
  "_09511_",
  "_09512_",
  "_09513_",
  "_09515_",
  "_09516_",
  "_09517_",
  "_09518_",
  "_09519_",
  "_09520_",
  "_09522_",
  "_09523_",
  "_09525_",
  "_09526_",
  "_09527_",
  "_09528_",
  "_09529_",
  "_09530_",
  "_09532_",
  "_09533_",
  "_09534_",
  "_09536_",
  "_09537_",
  "_09538_",
  "_09539_",
  "_09541_",
  "_09542_",
  "_09543_",
  "_09544_",
  "_09545_",
  "_09546_",
  "_09547_",
  "_09548_",
  "_09549_",
  "_09550_",
  "_09551_",
  "_09552_",
  "_09553_",
  "_09554_",
  "_09555_",
  "_09556_",
  "_09557_",
  "_09558_",
  "_09559_",
  "_09560_",
  "_09562_",
  "_09563_",
  "_09564_",
  "_09566_",
  "_09567_",
  "_09568_",
  "_09569_",
  "_09570_",
  "_09571_",
  "_09573_",
  "_09574_",
  "_09575_",
  "_09576_",
  "_09577_",
  "_09578_",
  "_09579_",
  "_09580_",
  "_09581_",
  "_09582_",
  "_09583_",
  "_09585_",
  "_09586_",
  "_09588_",
  "_09590_",
  "_09591_",
  "_09592_",
  "_09594_",
  "_09596_",
  "_09597_",
  "_09598_",
  "_09599_",
  "_09600_",
  "_09601_",
  "_09602_",
  "_09603_",
  "_09604_",
  "_09606_",
  "_09607_",
  "_09609_",
  "_09610_",
  "_09612_",
  "_09613_",
  "_09614_",
  "_09615_",
  "_09616_",
  "_09617_",
  "_09618_",
  "_09619_",
  "_09620_",
  "_09621_",
  "_09623_",
  "_09625_",
  "_09627_",
  "_09628_",
  "_09629_",
  "_09630_",
  "_09632_",
  "_09633_",
  "_09634_",
  "_09635_",
  "_09637_",
  "_09639_",
  "_09640_",
  "_09641_",
  "_09642_",
  "_09643_",
  "_09645_",
  "_09646_",
  "_09647_",
  "_09648_",
  "_09649_",
  "_09650_",
  "_09651_",
  "_09652_",
  "_09653_",
  "_09654_",
  "_09658_",
  "_09659_",
  "_09660_",
  "_09661_",
  "_09662_",
  "_09663_",
  "_09664_",
  "_09667_",
  "_09668_",
  "_09670_",
  "_09672_",
  "_09674_",
  "_09676_",
  "_09677_",
  "_09682_",
  "_09683_",
  "_09684_",
  "_09685_",
  "_09687_",
  "_09688_",
  "_09691_",
  "_09693_",
  "_09694_",
  "_09695_",
  "_09696_",
  "_09697_",
  "_09698_",
  "_09701_",
  "_09702_",
  "_09703_",
  "_09865_",
  "_09866_",
  "_09867_",
  "_09868_",
  "_09869_",
  "_09870_",
  "_09871_",
  "_09872_",
  "_09873_",
  "_09874_",
  "_09875_",
  "_09876_",
  "_09877_",
  "_09878_",
  "_09879_",
  "_09880_",
  "_09881_",
  "_09882_",
  "_09883_",
  "_09884_",
  "_09885_",
  "_09886_",
  "_09887_",
  "_09888_",
  "_09889_",
  "_09890_",
  "_09891_",
  "_09892_",
  "_09893_",
  "_09894_",
  "_09895_",
  "_09896_",
  "_09897_",
  "_09898_",
  "_09899_",
  "_09900_",
  "_09901_",
  "_09902_",
  "_09903_",
  "_09904_",
  "_09905_",
  "_09990_",
  "_09991_",
  "_09992_",
  "_09993_",
  "_09994_",
  "_09995_",
  "_09996_",
  "_09997_",
  "_09998_",
  "_10000_",
  "_10001_",
  "_10002_",
  "_10003_",
  "_10005_",
  "_10006_",
  "_10007_",
  "_10008_",
  "_10009_",
  "_10011_",
  "_10013_",
  "_10020_",
  "_10021_",
  "_10022_",
  "_10023_",
  "_10108_",
  "_10109_",
  "_10111_",
  "_10112_",
  "_10113_",
  "_10114_",
  "_10115_",
  "_10116_",
  "_10117_",
  "_10118_",
  "_10119_",
  "_10120_",
  "_10121_",
  "_10124_",
  "_10125_",
  "_10126_",
  "_10127_",
  "_10128_",
  "_10129_",
  "_10130_",
  "_10131_",
  "_10132_",
  "_10134_",
  "_10135_",
  "_10136_",
  "_10137_",
  "_10138_",
  "_10139_",
  "_10140_",
  "_10141_",
  "_10142_",
  "_10143_",
  "_10144_",
  "_10145_",
  "_10146_",
  "_10147_",
  "_10148_",
  "_10149_",
  "_10150_",
  "_10151_",
  "_10152_",
  "_10153_",
  "_10154_",
  "_10155_",
  "_10156_",
  "_10157_",
  "_10158_",
  "_10159_",
  "_10160_",
  "_10161_",
  "_10162_",
  "_10165_",
  "_10215_",
  "_10216_",
  "_10217_",
  "_10218_",
  "_10220_",
  "_10221_",
  "_10222_",
  "_10223_",
  "_10224_",
  "_10225_",
  "_10226_",
  "_10227_",
  "_10228_",
  "_10230_",
  "_10231_",
  "_10232_",
  "_10233_",
  "_10234_",
  "_10235_",
  "_10236_",
  "_10237_",
  "_10238_",
  "_10239_",
  "_10240_",
  "_10241_",
  "_10242_",
  "_10243_",
  "_10244_",
  "_10245_",
  "_10246_",
  "_10247_",
  "_10248_",
  "_10249_",
  "_10250_",
  "_10251_",
  "_10252_",
  "_10253_",
  "_10254_",
  "_10255_",
  "_10256_",
  "_10257_",
  "_10258_",
  "_10259_",
  "_10260_",
  "_10261_",
  "_10263_",
  "_10264_",
  "_10265_",
  "_10266_",
  "_10267_",
  "_10268_",
  "_10269_",
  "_10270_",
  "_10271_",
  "_10272_",
  "_10273_",
  "_10274_",
  "_10275_",
  "_10276_",
  "_10277_",
  "_10278_",
  "_10279_",
  "_10280_",
  "_10281_",
  "_10282_",
  "_10283_",
  "_10284_",
  "_10285_",
  "_10286_",
  "_10287_",
  "_10296_",
  "_10302_",
  "_10305_",
  "_10308_",
  "_10311_",
  "_10314_",
  "_10317_",
  "_10320_",
  "_10323_",
  "_10327_",
  "_10328_",
  "_10340_",
  "_10386_",
  "_10387_",
  "_10388_",
  "_10389_",
  "_10398_",
  "_10399_",
  "_10401_",
  "_10402_",
  "_10403_",
  "_10404_",
  "_10405_",
  "_10406_",
  "_10407_",
  "_10408_",
  "_10409_",
  "_10410_",
  "_10411_",
  "_10412_",
  "_10413_",
  "_10414_",
  "_10415_",
  "_10416_",
  "_10417_",
  "_10418_",
  "_10419_",
  "_10420_",
  "_10422_",
  "_10423_",
  "_10424_",
  "_10426_",
  "_10427_",
  "_10428_",
  "_10429_",
  "_10430_",
  "_10431_",
  "_10432_",
  "_10434_",
  "_10435_",
  "_10436_",
  "_10437_",
  "_10438_",
  "_10439_",
  "eco_07251",
  "eco_07654",
  "eco_07655",
  "eco_07656",
  "eco_07657",
  "eco_07658",
  "eco_07659",
  "eco_07660",
  "eco_08014",
  "eco_08015",
  "eco_08016",
  "eco_08021",
  "eco_08022",
  "eco_08024",
  "eco_08025",
  "eco_08026",
  "eco_08027",
  "eco_08028",
  "eco_08030",
  "eco_08031",
  "eco_08032",
  "eco_08033",
  "eco_08034",
  "eco_08035",
  "eco_08036",
  "eco_08037",
  "eco_08038",
  "eco_08039",
  "eco_08040",
  "eco_08042",
  "eco_08043",
  "eco_08044",
  "eco_08048",
  "eco_08049",
  "eco_08050",
  "eco_08051",
  "eco_08052",
  "eco_08053",
  "eco_08059",
  "eco_08060",
  "eco_08061",
  "eco_08063",
  "eco_08066",
  "eco_08070",
  "eco_08071",
  "eco_08074",
  "eco_08075",
  "eco_08077",
  "eco_08080",
  "eco_08115",
  "eco_08263",
  "eco_08264",
  "eco_08273",
  "eco_08274",
  "eco_08279",
  "eco_08281",
  "eco_08285",
  "eco_08287",
  "eco_08289",
  "eco_08290",
  "eco_08291",
  "eco_08294",
  "eco_08295",
  "eco_08296",
  "eco_08297",
  "eco_08298",
  "eco_08299",
  "eco_08300",
  "eco_08301",
  "eco_08302",
  "eco_08303",
  "eco_08304",
  "eco_08305",
  "eco_08306",
  "eco_08307",
  "eco_08308",
  "eco_08309",
  "eco_08312",
  "eco_08313",
  "eco_08314",
  "eco_08315",
  "eco_08316",
  "eco_08319",
  "eco_08320",
  "eco_08321",
  "eco_08322",
  "eco_08323",
  "eco_08324",
  "eco_08325",
  "eco_08326",
  "eco_08327",
  "eco_08328",
  "eco_08329",
  "eco_08330",
  "eco_08331",
  "eco_08332",
  "eco_08333",
  "eco_08334",
  "eco_08335",
  "eco_08336",
  "eco_08337",
  "eco_08338",
  "eco_08339",
  "eco_08340",
  "eco_08341",
  "eco_08342",
  "eco_08343",
  "eco_08344",
  "eco_08345",
  "eco_08346",
  "eco_08347",
  "eco_08348",
  "eco_08349",
  "eco_08350",
  "eco_08351",
  "eco_08352",
  "eco_08353",
  "eco_08354",
  "eco_08355",
  "eco_08356",
  "eco_08357",
  "eco_08358",
  "eco_08359",
  "eco_08360",
  "eco_08361",
  "eco_08362",
  "eco_08363",
  "eco_08364",
  "eco_08365",
  "eco_08366",
  "eco_08367",
  "eco_08368",
  "eco_08369",
  "eco_08370",
  "eco_08371",
  "eco_08372",
  "eco_08373",
  "eco_08374",
  "eco_08375",
  "eco_08376",
  "eco_08377",
  "eco_08378",
  "eco_08379",
  "eco_08380",
  "eco_08381",
  "eco_08382",
  "eco_08383",
  "eco_08384",
  "eco_08385",
  "eco_08386",
  "eco_08387",
  "eco_08388",
  "eco_08389",
  "eco_08390",
  "eco_08391",
  "eco_08392",
  "eco_08393",
  "eco_08394",
  "eco_08395",
  "eco_08396",
  "eco_08397",
  "eco_08398",
  "eco_08399",
  "eco_08400",
  "eco_08401",
  "eco_08402",
  "eco_08403",
  "eco_08404",
  "eco_08405",
  "eco_08406",
  "eco_08407",
  "eco_08408",
  "eco_08409",
  "eco_08410",
  "eco_08411",
  "eco_08412",
  "eco_08413",
  "eco_08414",
  "eco_08415",
  "eco_08416",
  "eco_08417",
  "eco_08418",
  "eco_08419",
  "eco_08420",
  "eco_08421",
  "eco_08422",
  "eco_08423",
  "eco_08424",
  "eco_08425",
  "eco_08426",
  "eco_08427",
  "eco_08428",
  "eco_08429",
  "eco_08430",
  "eco_08431",
  "eco_08432",
  "eco_08433",
  "eco_08434",
  "eco_08435",
  "eco_08436",
  "eco_08437",
  "eco_08438",
  "eco_08439",
  "eco_08440",
  "eco_08441",
  "eco_08442",
  "eco_08443",
  "eco_08444",
  "eco_08445",
  "eco_08446",
  "eco_08447",
  "eco_08448",
  "eco_08449",
  "eco_08450",
  "eco_08451",
  "eco_08452",
  "eco_08453",
  "eco_08454",
  "eco_08455",
  "eco_08456",
  "eco_08457",
  "eco_08458",
  "eco_08459",
  "eco_08460",
  "eco_08461",
  "eco_08462",
  "eco_08463",
  "eco_08464",
  "eco_08465",
  "eco_08466",
  "eco_08467",
  "eco_08468",
  "eco_08469",
  "eco_08470",
  "eco_08471",
  "eco_08472",
  "eco_08473",
  "eco_08474",
  "eco_08475",
  "eco_08476",
  "eco_08477",
  "eco_08478",
  "eco_08479",
  "eco_08480",
  "eco_08481",
  "eco_08482",
  "eco_08483",
  "eco_08484",
  "eco_08485",
  "eco_08486",
  "eco_08487",
  "eco_08488",
  "eco_08489",
  "eco_08490",
  "eco_08491",
  "eco_08492",
  "eco_08493",
  "eco_08494",
  "eco_08495",
  "eco_08496",
  "eco_08497",
  "eco_08498",
  "eco_08499",
  "eco_08500",
  "eco_08501",
  "eco_08502",
  "eco_08503",
  "eco_08504",
  "eco_08505",
  "eco_08506",
  "eco_08507",
  "eco_08508",
  "eco_08509",
  "eco_08510",
  "eco_08511",
  "eco_08512",
  "eco_08513",
  "eco_08514",
  "eco_08515",
  "eco_08516",
  "eco_08517",
  "eco_08518",
  "eco_08519",
  "eco_08520",
  "eco_08521",
  "eco_08522",
  "eco_08523",
  "eco_08524",
  "eco_08525",
  "eco_08526",
  "eco_08716",
  "eco_08744",
  "eco_08776",
  "eco_08777",
  "eco_09063",
  "eco_09068",
  "eco_09069",
  "eco_09070",
  "eco_09071",
  "eco_09072",
  "eco_09073",
  "eco_09074",
  "eco_09075",
  "eco_09076",
  "eco_09077",
  "eco_09078",
  "eco_09079",
  "eco_09080",
  "eco_09274",
  "eco_09275",
  "eco_09276",
  "eco_09277",
  "eco_09278",
  "eco_09279",
  "eco_09280",
  "eco_09281",
  "eco_09282",
  "eco_09283",
  "eco_09284",
  "eco_10305",
  "eco_10513",
  "eco_10514",
  "eco_10515",
  "eco_10516",
  "eco_10517",
  "eco_10518",
  "eco_10519",
  "eco_10520",
  "eco_10521",
  "eco_10522",
  "eco_10523",
  "eco_10524",
  "eco_10525",
  "eco_10526",
  "eco_10527",
  "eco_10528",
  "eco_10529",
  "eco_10530",
  "eco_10531",
  "eco_10532",
  "eco_10533",
  "eco_10534",
  "eco_10535",
  "eco_10536",
  "eco_10537",
  "eco_10538",
  "eco_10539",
  "eco_10540",
  "eco_10541",
  "eco_10542",
  "eco_10543",
  "eco_10544",
  "eco_10545",
  "eco_10567",
  "eco_10568",
  "eco_10569",
  "eco_10576",
  "eco_10760",
  "eco_10765",
  "eco_11132",
  "eco_11133",
  "eco_11134",
  "eco_11135",
  "eco_11136",
  "eco_11137",
  "eco_11138",
  "eco_11139",
  "eco_11140",
  "eco_11141",
  "eco_11142",
  "eco_11143",
  "eco_11144",
  "eco_11145",
  "eco_11146",
  "eco_11147",
  "eco_11148",
  "eco_11149",
  "eco_11150",
  "eco_11151",
  "eco_11152",
  "eco_11153",
  "eco_11154",
  "eco_11155",
  "eco_11156",
  "eco_11157",
  "eco_11158",
  "eco_11159",
  "eco_11160",
  "eco_11161",
  "eco_11162",
  "eco_11163",
  "eco_11164",
  "eco_11165",
  "eco_11166",
  "eco_11167",
  "eco_11168",
  "eco_11169",
  "eco_11170",
  "eco_11171",
  "eco_11172",
  "eco_11173",
  "eco_11174",
  "eco_11175",
  "eco_11176",
  "eco_11177",
  "eco_11178",
  "eco_11179",
  "eco_11180",
  "eco_11181",
  "eco_11182",
  "eco_11183",
  "eco_11184",
  "eco_11185",
  "eco_11186",
  "eco_11187",
  "eco_11188",
  "eco_11189",
  "eco_11190",
  "eco_11191",
  "eco_11192",
  "eco_11193",
  "eco_11399",
  "eco_11400",
  "eco_11401",
  "eco_11402",
  "eco_11403",
  "eco_11404",
  "eco_11405",
  "eco_11406",
  "eco_11407",
  "eco_11408",
  "eco_11409",
  "eco_11410",
  "eco_11411",
  "eco_11412",
  "eco_11413",
  "eco_11414",
  "eco_11415",
  "eco_11416",
  "eco_11417",
  "eco_11418",
  "eco_11419",
  "eco_11420",
  "eco_11421",
  "eco_11422",
  "eco_11423",
  "eco_11424",
  "eco_11425",
  "eco_11426",
  "eco_11427",
  "eco_11428",
  "eco_11429",
  "eco_11430",
  "eco_11431",
  "eco_11432",
  "eco_11433",
  "eco_11434",
  "eco_11435",
  "eco_11436",
  "eco_11437",
  "eco_11438",
  "eco_11439",
  "eco_11440",
  "eco_11441",
  "eco_11442",
  "eco_11443",
  "eco_11444",
  "eco_11445",
  "eco_11446",
  "eco_11447",
  "eco_11448",
  "eco_11449",
  "eco_11654",
  "eco_11655",
  "eco_11656",
  "eco_11657",
  "eco_11658",
  "eco_11659",
  "eco_11660",
  "eco_11661",
  "eco_11662",
  "eco_11663",
  "eco_11664",
  "eco_11665",
  "eco_11666",
  "eco_11667",
  "eco_11668",
  "eco_11669",
  "eco_11670",
  "eco_11671",
  "eco_11672",
  "eco_11673",
  "eco_11674",
  "eco_11675",
  "eco_11676",
  "eco_11677",
  "eco_11678",
  "eco_11679",
  "eco_11680",
  "eco_11681",
  "eco_11682",
  "eco_11683",
  "eco_11684",
  "eco_11685",
  "eco_11686",
  "eco_11687",
  "eco_11688",
  "eco_11689",
  "eco_11690",
  "eco_11691",
  "eco_11692",
  "eco_11693",
  "eco_11694",
  "eco_11695",
  "eco_11696",
  "eco_11697",
  "eco_11698",
  "eco_11699",
  "eco_11700",
  "eco_11701",
  "eco_11702",
  "eco_11703",
  "eco_11704",
  "eco_11705",
  "eco_11706",
  "eco_11707",
  "eco_11708",
  "eco_11709",
  "eco_11710",
  "eco_11711",
  "eco_11712",
  "eco_11713",
  "eco_11714",
  "eco_11715",
  "eco_11716",
  "eco_11717",
  "eco_11718",
  "eco_11719",
  "eco_11720",
  "eco_11765",
  "eco_11766",
  "eco_11767",
  "eco_11768",
  "eco_11769",
  "eco_11770",
  "eco_11771",
  "eco_11772",
  "eco_11773",
  "eco_11774",
  "eco_11775",
  "eco_11776",
  "eco_11777",
  "eco_11778",
  "eco_11779",
  "eco_11780",
  "eco_11781",
  "eco_11782",
  "eco_11783",
  "eco_11784",
  "eco_11849",
  "eco_11850",
  "eco_11851",
  "eco_11852",
  "eco_11853",
  "eco_11856",
  "eco_11897",
  "eco_11898",
  "eco_11899",
  "eco_11900",
  "eco_11901",
  "eco_11902",
  "eco_11903",
  "eco_11904",
  "eco_11905",
  "eco_12005",
  "eco_12006",
  "eco_12014",
  "eco_12015",
  "eco_12016",
  "eco_12017",
  "eco_12018",
  "eco_12019",
  "eco_12020",
  "eco_12021",
  "eco_12022",
  "eco_12023",
  "eco_12029",
  "eco_12030",
  "eco_12031",
  "eco_12032",
  "eco_12033",
  "eco_12034",
  "hold5724",
  "hold5750",
  "hold5758",
  "hold5761",
  "hold5762",
  "hold5765",
  "hold5768",
  "hold6758",
  "hold6760",
  "hold6761",
  "hold6780",
  "hold6782",
  "hold6783",
  "hold6784",
  "hold6785",
  "hold6796",
  "hold6800",
  "hold6857",
  "hold6860",
  "hold6865",
  "hold6867",
  "hold6870",
  "hold6871",
  "hold6875",
  "hold6878",
  "hold8623",
  "load_slew4453",
  "load_slew4455",
  "load_slew4457",
  "load_slew4459",
  "load_slew4461",
  "load_slew4485",
  "load_slew4486",
  "load_slew4487",
  "load_slew5992",
  "load_slew6001",
  "load_slew6007",
  "load_slew6008",
  "load_slew6032",
  "load_slew6033",
  "load_slew6034",
  "load_slew6035",
  "load_slew6039",
  "load_slew6044",
  "load_slew6045",
  "load_slew6046",
  "load_slew6047",
  "load_slew6057",
  "load_slew6066",
  "load_slew6067",
  "load_slew6068",
  "load_slew6071",
  "load_slew6098",
  "load_slew6106",
  "load_slew6109",
  "load_slew6111",
  "load_slew6112",
  "load_slew6113",
  "load_slew6120",
  "load_slew6123",
  "load_slew6124",
  "load_slew6126",
  "load_slew6127",
  "load_slew6128",
  "load_slew6129",
  "load_slew6130",
  "load_slew6131",
  "load_slew6132",
  "load_slew6133",
  "load_slew6135",
  "load_slew6138",
  "load_slew6139",
  "load_slew6140",
  "load_slew6141",
  "load_slew6145",
  "load_slew6146",
  "load_slew6172",
  "load_slew6176",
  "load_slew6181",
  "load_slew6183",
  "load_slew6232",
  "load_slew6233",
  "load_slew6234",
  "load_slew6235",
  "load_slew6236",
  "load_slew6240",
  "load_slew6241",
  "load_slew6248",
  "load_slew6251",
  "load_slew6257",
  "load_slew6258",
  "load_slew6260",
  "load_slew6261",
  "load_slew6267",
  "load_slew6268",
  "load_slew6270",
  "load_slew6272",
  "load_slew6273",
  "load_slew6274",
  "load_slew6277",
  "load_slew6305",
  "load_slew6307",
  "load_slew6308",
  "load_slew6312",
  "load_slew6325",
  "load_slew6328",
  "load_slew6329",
  "load_slew6351",
  "load_slew6360",
  "load_slew6365",
  "load_slew6366",
  "load_slew6367",
  "load_slew6370",
  "load_slew6371",
  "load_slew6382",
  "load_slew6384",
  "load_slew6391",
  "load_slew6396",
  "load_slew6398",
  "load_slew6399",
  "load_slew6400",
  "load_slew6401",
  "load_slew6403",
  "load_slew6405",
  "load_slew6407",
  "load_slew6424",
  "load_slew6427",
  "load_slew6428",
  "load_slew6463",
  "load_slew6464",
  "load_slew6509",
  "load_slew6512",
  "load_slew6516",
  "load_slew6523",
  "load_slew6570",
  "load_slew6571",
  "load_slew6573",
  "load_slew6605",
  "load_slew6606",
  "load_slew6629",
  "load_slew6630",
  "load_slew6647",
  "load_slew7778",
  "load_slew7803",
  "load_slew7804",
  "load_slew7806",
  "load_slew7811",
  "load_slew7812",
  "load_slew7813",
  "load_slew7814",
  "load_slew7815",
  "load_slew7816",
  "load_slew7818",
  "load_slew7819",
  "load_slew7820",
  "load_slew7821",
  "load_slew7822",
  "load_slew7823",
  "load_slew7840",
  "load_slew7841",
  "load_slew7842",
  "load_slew7843",
  "load_slew7844",
  "load_slew7845",
  "load_slew7846",
  "load_slew7847",
  "load_slew7848",
  "load_slew7849",
  "load_slew7850",
  "load_slew7851",
  "load_slew7852",
  "load_slew7853",
  "load_slew7854",
  "load_slew7855",
  "load_slew7856",
  "load_slew7857",
  "load_slew7858",
  "load_slew7859",
  "load_slew7860",
  "load_slew7861",
  "load_slew7862",
  "load_slew7863",
  "load_slew7864",
  "load_slew7865",
  "load_slew7866",
  "load_slew7867",
  "load_slew7868",
  "load_slew7869",
  "load_slew7870",
  "load_slew7871",
  "load_slew7872",
  "load_slew7873",
  "load_slew7874",
  "load_slew7875",
  "load_slew7876",
  "load_slew7877",
  "load_slew7878",
  "load_slew7879",
  "load_slew7880",
  "load_slew7881",
  "load_slew7882",
  "load_slew7883",
  "load_slew7884",
  "load_slew7885",
  "load_slew7886",
  "load_slew7887",
  "load_slew7888",
  "load_slew7889",
  "load_slew7890",
  "load_slew7891",
  "load_slew7986",
  "load_slew7987",
  "load_slew7988",
  "load_slew7989",
  "load_slew7990",
  "load_slew7991",
  "load_slew7992",
  "load_slew7993",
  "load_slew7994",
  "load_slew7995",
  "load_slew7996",
  "load_slew7997",
  "load_slew7998",
  "load_slew7999",
  "load_slew8000",
  "load_slew8092",
  "load_slew8093",
  "load_slew8094",
  "load_slew8095",
  "load_slew8096",
  "load_slew8097",
  "load_slew8098",
  "load_slew8099",
  "load_slew8100",
  "load_slew8101",
  "load_slew8102",
  "load_slew8149",
  "load_slew8150",
  "load_slew8151",
  "load_slew8152",
  "max_length6040",
  "max_length6041",
  "max_length6110",
  "max_length6122",
  "max_length6137",
  "max_length6231",
  "max_length6242",
  "max_length6243",
  "max_length6246",
  "max_length6266",
  "max_length6395",
  "max_length6397",
  "max_length6402",
  "max_length6404",
  "max_length6430",
  "max_length6449",
  "max_length6453",
  "max_length6649",
  "max_length6651",
  "max_length7003",
  "max_length7006",
  "max_length7009",
  "max_length7012",
  "max_length7015",
  "max_length7018",
  "max_length7020",
  "max_length7022",
  "max_length7026",
  "max_length7028",
  "max_length7031",
  "max_length7033",
  "max_length7037",
  "max_length7041",
  "max_length7045",
  "max_length7048",
  "max_length7051",
  "max_length7054",
  "max_length7057",
  "max_length7060",
  "max_length7063",
  "max_length7064",
  "max_length7067",
  "max_length7068",
  "max_length7070",
  "max_length7073",
  "max_length7076",
  "max_length7078",
  "max_length7081",
  "max_length7083",
  "max_length7086",
  "max_length7088",
  "max_length7091",
  "max_length7093",
  "max_length7096",
  "max_length7099",
  "max_length7102",
  "max_length7103",
  "max_length7105",
  "max_length7108",
  "max_length7110",
  "max_length7113",
  "max_length7114",
  "max_length7118",
  "max_length7121",
  "max_length7123",
  "max_length7126",
  "max_length7129",
  "max_length7131",
  "max_length7134",
  "max_length7136",
  "max_length7138",
  "max_length7141",
  "max_length7143",
  "max_length7145",
  "max_length7148",
  "max_length7150",
  "max_length7152",
  "max_length7156",
  "max_length7158",
  "max_length7161",
  "max_length7164",
  "max_length7166",
  "max_length7167",
  "max_length7168",
  "max_length7170",
  "max_length7173",
  "max_length7176",
  "max_length7179",
  "max_length7182",
  "max_length7184",
  "max_length7188",
  "max_length7190",
  "max_length7194",
  "max_length7195",
  "max_length7198",
  "max_length7199",
  "max_length7202",
  "max_length7205",
  "max_length7208",
  "max_length7209",
  "max_length7211",
  "max_length7214",
  "max_length7217",
  "max_length7219",
  "max_length7221",
  "max_length7222",
  "max_length7224",
  "max_length7225",
  "max_length7228",
  "max_length7230",
  "max_length7234",
  "max_length7238",
  "max_length7241",
  "max_length7243",
  "max_length7249",
  "max_length7250",
  "max_length7253",
  "max_length7255",
  "max_length7257",
  "max_length7258",
  "max_length7260",
  "max_length7261",
  "max_length7265",
  "max_length7267",
  "max_length7269",
  "max_length7270",
  "max_length7273",
  "max_length7274",
  "max_length7278",
  "max_length7280",
  "max_length7283",
  "max_length7285",
  "max_length7286",
  "max_length7288",
  "max_length7289",
  "max_length7291",
  "max_length7294",
  "max_length7295",
  "max_length7296",
  "max_length7298",
  "max_length7299",
  "max_length7302",
  "max_length7303",
  "max_length7305",
  "max_length7307",
  "max_length7309",
  "max_length7311",
  "max_length7312",
  "max_length7316",
  "max_length7318",
  "max_length7319",
  "max_length7322",
  "max_length7324",
  "max_length7328",
  "max_length7330",
  "max_length7332",
  "max_length7334",
  "max_length7335",
  "max_length7336",
  "max_length7337",
  "max_length7339",
  "max_length7340",
  "max_length7343",
  "max_length7344",
  "max_length7346",
  "max_length7350",
  "max_length7351",
  "max_length7355",
  "max_length7357",
  "max_length7359",
  "max_length7362",
  "max_length7364",
  "max_length7366",
  "max_length7369",
  "max_length7370",
  "max_length7372",
  "max_length7374",
  "max_length7377",
  "max_length7379",
  "max_length7381",
  "max_length7384",
  "max_length7387",
  "max_length7389",
  "max_length7392",
  "max_length7394",
  "max_length7396",
  "max_length7397",
  "max_length7398",
  "max_length7401",
  "max_length7403",
  "max_length7406",
  "max_length7408",
  "max_length7409",
  "max_length7412",
  "max_length7414",
  "max_length7417",
  "max_length7420",
  "max_length7423",
  "max_length7424",
  "max_length7427",
  "max_length7428",
  "max_length7431",
  "max_length7433",
  "max_length7435",
  "max_length7437",
  "max_length7440",
  "max_length7441",
  "max_length7444",
  "max_length7447",
  "max_length7448",
  "max_length7452",
  "max_length7454",
  "max_length7455",
  "max_length7458",
  "max_length7460",
  "max_length7465",
  "max_length7468",
  "max_length7470",
  "max_length7472",
  "max_length7473",
  "max_length7475",
  "max_length7478",
  "max_length7479",
  "max_length7480",
  "max_length7481",
  "max_length7484",
  "max_length7485",
  "max_length7487",
  "max_length7489",
  "max_length7491",
  "max_length7494",
  "max_length7496",
  "max_length7500",
  "max_length7501",
  "max_length7503",
  "max_length7504",
  "max_length7505",
  "max_length7507",
  "max_length7509",
  "max_length7511",
  "max_length7514",
  "max_length7517",
  "max_length7519",
  "max_length7522",
  "max_length7523",
  "max_length7526",
  "max_length7527",
  "max_length7528",
  "max_length7532",
  "max_length7534",
  "max_length7535",
  "max_length7537",
  "max_length7541",
  "max_length7542",
  "max_length7544",
  "max_length7546",
  "max_length7548",
  "max_length7550",
  "max_length7552",
  "max_length7554",
  "max_length7556",
  "max_length7559",
  "max_length7561",
  "max_length7564",
  "max_length7566",
  "max_length7568",
  "max_length7570",
  "max_length7571",
  "max_length7574",
  "max_length7576",
  "max_length7578",
  "max_length7580",
  "max_length7582",
  "max_length7585",
  "max_length7587",
  "max_length7589",
  "max_length7591",
  "max_length7592",
  "max_length7594",
  "max_length7595",
  "max_length7597",
  "max_length7600",
  "max_length7601",
  "max_length7603",
  "max_length7604",
  "max_length7605",
  "max_length7608",
  "max_length7610",
  "max_length7612",
  "max_length7615",
  "max_length7618",
  "max_length7620",
  "max_length7622",
  "max_length7625",
  "max_length7627",
  "max_length7628",
  "max_length7630",
  "max_length7632",
  "max_length7633",
  "max_length7637",
  "max_length7640",
  "max_length7643",
  "max_length7645",
  "max_length7646",
  "max_length7647",
  "max_length7648",
  "max_length7649",
  "max_length7652",
  "max_length7653",
  "max_length7656",
  "max_length7658",
  "max_length7661",
  "max_length7662",
  "max_length7665",
  "max_length7668",
  "max_length7669",
  "max_length7672",
  "max_length7674",
  "max_length7675",
  "max_length7676",
  "max_length7677",
  "max_length7678",
  "max_length7680",
  "max_length7682",
  "max_length7684",
  "max_length7685",
  "max_length7687",
  "max_length7689",
  "max_length7692",
  "max_length7695",
  "max_length7697",
  "max_length7699",
  "max_length7701",
  "max_length7703",
  "max_length7706",
  "max_length7708",
  "max_length7711",
  "max_length7714",
  "max_length7717",
  "max_length7723",
  "max_length7724",
  "max_length7725",
  "max_length7726",
  "max_length7728",
  "max_length7730",
  "max_length7731",
  "max_length7817",
  "rebuffer1090",
  "rebuffer1186",
  "rebuffer1187",
  "rebuffer1203",
  "rebuffer1207",
  "rebuffer1211",
  "rebuffer1213",
  "rebuffer1214",
  "rebuffer1215",
  "rebuffer1218",
  "rebuffer1227",
  "rebuffer1228",
  "rebuffer1230",
  "rebuffer1231",
  "rebuffer1232",
  "rebuffer1233",
  "rebuffer1234",
  "rebuffer1237",
  "rebuffer1239",
  "rebuffer1240",
  "rebuffer1241",
  "rebuffer1363",
  "rebuffer1365",
  "rebuffer1843",
  "rebuffer1903",
  "rebuffer1904",
  "rebuffer1906",
  "rebuffer1907",
  "rebuffer1910",
  "rebuffer1911",
  "rebuffer1932",
  "rebuffer1935",
  "rebuffer1937",
  "rebuffer1938",
  "rebuffer1941",
  "rebuffer1943",
  "rebuffer1946",
  "rebuffer1948",
  "rebuffer1951",
  "rebuffer1968",
  "rebuffer1976",
  "rebuffer1987",
  "rebuffer1989",
  "rebuffer1990",
  "rebuffer1991",
  "rebuffer1992",
  "rebuffer1993",
  "rebuffer1994",
  "rebuffer2044",
  "rebuffer2046",
  "rebuffer2049",
  "rebuffer2052",
  "rebuffer2192",
  "rebuffer2193",
  "rebuffer2197",
  "rebuffer2198",
  "rebuffer2200",
  "rebuffer2201",
  "rebuffer2204",
  "rebuffer2205",
  "rebuffer2206",
  "rebuffer2207",
  "rebuffer2208",
  "rebuffer2209",
  "rebuffer2212",
  "rebuffer2226",
  "rebuffer2228",
  "rebuffer2231",
  "rebuffer2233",
  "rebuffer2234",
  "rebuffer2255",
  "rebuffer2258",
  "rebuffer2262",
  "rebuffer2264",
  "rebuffer2317",
  "rebuffer2319",
  "rebuffer2325",
  "rebuffer2326",
  "rebuffer2363",
  "rebuffer2364",
  "rebuffer2379",
  "rebuffer2380",
  "rebuffer2381",
  "rebuffer2382",
  "rebuffer2383",
  "rebuffer2384",
  "rebuffer2385",
  "rebuffer2416",
  "rebuffer2417",
  "rebuffer2419",
  "rebuffer2420",
  "rebuffer2480",
  "rebuffer2481",
  "rebuffer2503",
  "rebuffer2510",
  "rebuffer2518",
  "rebuffer2519",
  "rebuffer2520",
  "rebuffer2524",
  "rebuffer2525",
  "rebuffer2526",
  "rebuffer2527",
  "rebuffer2532",
  "rebuffer2533",
  "rebuffer2535",
  "rebuffer2537",
  "rebuffer2540",
  "rebuffer2541",
  "rebuffer2542",
  "rebuffer2543",
  "rebuffer2555",
  "rebuffer2558",
  "rebuffer2559",
  "rebuffer2561",
  "rebuffer2562",
  "rebuffer2563",
  "rebuffer2566",
  "rebuffer2569",
  "rebuffer2571",
  "rebuffer2572",
  "rebuffer2573",
  "rebuffer2577",
  "rebuffer2578",
  "rebuffer2582",
  "rebuffer2585",
  "rebuffer2663",
  "rebuffer2664",
  "rebuffer2668",
  "rebuffer2671",
  "rebuffer2676",
  "rebuffer2683",
  "rebuffer2714",
  "rebuffer2715",
  "rebuffer2718",
  "rebuffer2719",
  "rebuffer2721",
  "rebuffer2722",
  "rebuffer2733",
  "rebuffer2734",
  "rebuffer2743",
  "rebuffer2744",
  "rebuffer2745",
  "rebuffer2746",
  "rebuffer2747",
  "rebuffer2755",
  "rebuffer2759",
  "rebuffer2762",
  "rebuffer2767",
  "rebuffer2769",
  "rebuffer2770",
  "rebuffer2771",
  "rebuffer2773",
  "rebuffer2774",
  "rebuffer2775",
  "rebuffer2776",
  "rebuffer2777",
  "rebuffer2780",
  "rebuffer2782",
  "rebuffer2783",
  "rebuffer2784",
  "rebuffer2795",
  "rebuffer2798",
  "rebuffer2799",
  "rebuffer2809",
  "rebuffer2811",
  "rebuffer2813",
  "rebuffer2923",
  "rebuffer2925",
  "rebuffer2926",
  "rebuffer2928",
  "rebuffer2930",
  "rebuffer2931",
  "rebuffer2937",
  "rebuffer2939",
  "rebuffer2941",
  "rebuffer2955",
  "rebuffer2956",
  "rebuffer2958",
  "rebuffer2967",
  "rebuffer2968",
  "rebuffer2970",
  "rebuffer2971",
  "rebuffer2972",
  "rebuffer2973",
  "rebuffer2975",
  "rebuffer2976",
  "rebuffer2977",
  "rebuffer2979",
  "rebuffer2980",
  "rebuffer2982",
  "rebuffer2986",
  "rebuffer2987",
  "rebuffer2989",
  "rebuffer2991",
  "rebuffer2993",
  "rebuffer3120",
  "rebuffer3129",
  "rebuffer3135",
  "rebuffer3153",
  "rebuffer3173",
  "rebuffer3176",
  "rebuffer3179",
  "rebuffer3184",
  "rebuffer3185",
  "rebuffer3187",
  "rebuffer3188",
  "rebuffer3202",
  "rebuffer3211",
  "rebuffer3218",
  "rebuffer3220",
  "rebuffer3238",
  "rebuffer3253",
  "rebuffer3255",
  "rebuffer484",
  "rebuffer4901",
  "rebuffer4907",
  "rebuffer4909",
  "rebuffer4925",
  "rebuffer4926",
  "rebuffer4927",
  "rebuffer4928",
  "rebuffer4938",
  "rebuffer4942",
  "rebuffer4943",
  "rebuffer4944",
  "rebuffer4946",
  "rebuffer4947",
  "rebuffer4948",
  "rebuffer4965",
  "rebuffer4971",
  "rebuffer4975",
  "rebuffer4978",
  "rebuffer4979",
  "rebuffer4982",
  "rebuffer4986",
  "rebuffer4987",
  "rebuffer4988",
  "rebuffer4989",
  "rebuffer4990",
  "rebuffer4991",
  "rebuffer4999",
  "rebuffer5001",
  "rebuffer5003",
  "rebuffer5020",
  "rebuffer5021",
  "rebuffer5089",
  "rebuffer5090",
  "rebuffer5091",
  "rebuffer5092",
  "rebuffer5093",
  "rebuffer5107",
  "rebuffer5109",
  "rebuffer5110",
  "rebuffer5124",
  "rebuffer5199",
  "rebuffer5215",
  "rebuffer5216",
  "rebuffer522",
  "rebuffer523",
  "rebuffer5238",
  "rebuffer5254",
  "rebuffer5256",
  "rebuffer8154",
  "rebuffer8157",
  "rebuffer8158",
  "rebuffer8159",
  "rebuffer8160",
  "rebuffer8161",
  "rebuffer8163",
  "rebuffer8164",
  "rebuffer8165",
  "rebuffer8171",
  "rebuffer8172",
  "rebuffer8173",
  "rebuffer8174",
  "rebuffer8175",
  "rebuffer8185",
  "rebuffer8186",
  "rebuffer8188",
  "rebuffer8189",
  "rebuffer8191",
  "rebuffer8192",
  "rebuffer8193",
  "rebuffer8201",
  "rebuffer8203",
  "rebuffer8204",
  "rebuffer8206",
  "rebuffer8207",
  "rebuffer8210",
  "rebuffer8211",
  "rebuffer8220",
  "rebuffer8223",
  "rebuffer8224",
  "rebuffer8227",
  "rebuffer8233",
  "rebuffer8238",
  "rebuffer8240",
  "rebuffer8243",
  "rebuffer8246",
  "rebuffer8251",
  "rebuffer8258",
  "rebuffer8259",
  "rebuffer8261",
  "rebuffer8264",
  "rebuffer8274",
  "rebuffer8275",
  "rebuffer8276",
  "rebuffer8277",
  "rebuffer8294",
  "rebuffer8298",
  "rebuffer8303",
  "rebuffer8310",
  "rebuffer8315",
  "rebuffer8316",
  "rebuffer8317",
  "rebuffer8322",
  "rebuffer8330",
  "rebuffer8342",
  "rebuffer8373",
  "rebuffer8388",
  "rebuffer8389",
  "rebuffer8406",
  "rebuffer8431",
  "rebuffer8440",
  "rebuffer8442",
  "rebuffer8446",
  "rebuffer8450",
  "rebuffer8468",
  "rebuffer8471",
  "rebuffer8472",
  "rebuffer8473",
  "rebuffer8477",
  "rebuffer8480",
  "rebuffer8481",
  "rebuffer8482",
  "rebuffer8496",
  "rebuffer8522",
  "remap5348",
  "remap5355",
  "remap5356",
  "remap5370",
  "remap5376",
  "remap5377",
  "remap5378",
  "remap5379",
  "remap5384",
  "remap5385",
  "remap5409",
  "remap5410",
  "remap5412",
  "remap5413",
  "remap5414",
  "remap5416",
  "remap5417",
  "remap5425",
  "remap5430",
  "remap5432",
  "remap5433",
  "remap5434",
  "remap5435",
  "remap5436",
  "remap5437",
  "remap5438",
  "remap5445",
  "remap5446",
  "remap5447",
  "remap5449",
  "remap5450",
  "remap5453",
  "remap5454",
  "remap5455",
  "remap5456",
  "remap5458",
  "remap5465",
  "remap5466",
  "remap5468",
  "remap5469",
  "remap5472",
  "remap5473",
  "remap5474",
  "remap5475",
  "remap5478",
  "remap5479",
  "remap5480",
  "remap5481",
  "remap5482",
  "remap5484",
  "remap5485",
  "remap5490",
  "remap5491",
  "remap5492",
  "remap5493",
  "remap5494",
  "remap5495",
  "remap5496",
  "remap5497",
  "remap5498",
  "remap5499",
  "remap5500",
  "remap5501",
  "remap5502",
  "remap5503",
  "remap5504",
  "remap5506",
  "remap5507",
  "remap5508",
  "remap5509",
  "remap5510",
  "remap5511",
  "remap5512",
  "remap5513",
  "remap5514",
  "remap5515",
  "remap5516",
  "remap5517",
  "remap5518",
  "remap5519",
  "remap5520",
  "remap5521",
  "remap5522",
  "remap5523",
  "remap5524",
  "remap5527",
  "remap5528",
  "remap5529",
  "remap5530",
  "remap5531",
  "remap5532",
  "remap5533",
  "remap5534",
  "remap5535",
  "remap5536",
  "remap5537",
  "remap5540",
  "remap5541",
  "remap5542",
  "remap5622",
  "remap5623",
  "remap5624",
  "remap5625",
  "remap5637",
  "remap5638",
  "remap5639",
  "remap5640",
  "remap5641",
  "remap5642",
  "remap5643",
  "remap5646",
  "remap5647",
  "remap5648",
  "remap5649",
  "remap5652",
  "remap5653",
  "remap5654",
  "remap5656",
  "remap5657",
  "remap5658",
  "remap5659",
  "remap5660",
  "remap5661",
  "remap5662",
  "remap5663",
  "remap5665",
  "remap5666",
  "remap5667",
  "remap5668",
  "remap5669",
  "remap5670",
  "remap5674",
  "remap5675",
  "remap5680",
  "remap5681",
  "remap5682",
  "remap6715",
  "remap6716",
  "remap6717",
  "remap6718",
  "remap6719",
  "remap6720",
  "remap6721",
  "remap6722",
  "remap6723",
  "remap6724",
  "remap6725",
  "remap6728",
  "remap6732",
  "remap6733",
  "remap6734",
  "remap6735",
  "remap6736",
  "remap6739",
  "remap6740",
  "remap6741",
  "u_buffer.gone_set_start$_SDFF_PP0_",
  "u_buffer.gone_take_start$_SDFF_PP0_",
  "u_buffer.gone_two_starts$_SDFF_PP0_",
  "u_buffer.row_parity$_SDFF_PP0_",
]
reason = "cells of the logic cones that the RTL patches of release 1.2 change, removed from the layout of release 1.1 and built anew beside it"

# Size of the change, derived in the run record ECO layout of release 1.2
[[goal]]
figure = "cells_added"
max = 3400

[[goal]]
figure = "cells_removed"
max = 2600

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 8050

# Committed views, rebuilt by make handoff
# The committed views are those of release 1.2, which make handoff writes from this ECO's
# layout. They are compared here, not in the configurations of the earlier releases, which
# judge their own layouts.
[[rebuilt]]
committed = "views/cobh_rtm/cobh_rtm.lef"
built = "build/handoff/cobh_rtm.lef"

[[rebuilt]]
committed = "views/cobh_rtm/cobh_rtm_*.lib"
built = "build/handoff/cobh_rtm_*.lib"

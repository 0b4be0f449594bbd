include = "signoff/rtm_lane.limits.toml"
design = "designs/rtm_lane.json"

[files]
synth = "build/rtm_lane/synth.v"
def = "build/rtm_lane/final.def"
gds = "build/rtm_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rtm_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtm_lane/shift.sdc"]

# PHY receive, against the rx_clk pin
[[timing.port]]
name = "rx_data"
modes = ["func"]
input_ns = [0.04, 0.35]
against = "pin"

# PHY transmit, against the tx_clk pin
[[timing.port]]
name = ["tx_data", "tx_idle"]
modes = ["func"]
output_ns = [-0.02, 0.40]
against = "pin"

# Core side, split 55 % outside and 45 % inside the partition
[[timing.port]]
name = ["rx_pop", "tx_word", "tx_valid", "skp_cmd", "rate", "lane_number", "lane_flush"]
modes = ["func"]
input_pct = [0.0, 55.0]

[[timing.port]]
name = ["rx_word", "rx_level", "tx_credit", "status"]
modes = ["func"]
output_pct = [0.0, 55.0]

# Scan, half the chain's period outside
[[timing.port]]
name = "scan_in"
modes = ["func", "shift"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "scan_out"
modes = ["func", "shift"]
output_pct = [0.0, 50.0]

# Drivers and loads, as at the top
[[timing.port]]
name = ["core_clk", "rx_clk", "tx_clk"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Lane bench, driving the partition's own ports
[[extra_bench]]
top = "rtm_lane_tb"
files = ["build/eco5/src/tb/rtm_lane_tb.sv"]
plusargs = ["+test=rx_reset", "+test=tx_start", "+test=idle_line", "+test=header_hunt",
            "+test=eieos_flush", "+test=eieos_after_relock", "+test=zero_block", "+test=eios_broken_idle",
            "+test=eios_broken_idle_stream", "+test=skp_run_marker", "+test=status_epoch"]

# Buffer SRAM of the top's bench
# The partition is tested where it stands, so the bench builds the top around it.
[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco5/src/models/fakeregfile_64x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are swapped and stitched in the layout, and scan_out is tied low in the RTL"

# Unread input
[[allow]]
what = "unread_input"
names = ["lane_number[3]"]
reason = "the scrambler seed follows the lane number modulo 8, so bit 3 of the four-bit lane number is not used in a partition"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n", "tx_rst_n"]
modes = ["func"]
reason = "asynchronous pins, each into the reset_sync of its own clock"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n", "tx_rst_n"]
modes = ["shift"]
reason = "test_mode holds every reset_sync output released while the chains shift, and the resets stay high"

# Crossing FIFOs
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.wr_gray", "u_rx_fifo.rd_gray", "u_tx_fifo.wr_gray", "u_tx_fifo.rd_gray"]
reason = "Gray pointers of the receive and transmit FIFOs, one bit changing on each step"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.wr_phase", "u_rx_fifo.rd_phase", "u_tx_fifo.wr_phase", "u_tx_fifo.rd_phase"]
reason = "reset handshake phases of each FIFO side, stepping one bit at a time"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.storage", "u_tx_fifo.storage"]
reason = "FIFO words, read only behind a write pointer that has crossed through its synchronizer"

# Lane status into core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_events.u_*.toggle", "u_tx_path.u_underrun.toggle"]
reason = "event toggles, each held for at least six cycles of its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_events.armed", "u_rx_events.locked_level", "u_tx_path.u_gearbox.tx_idle"]
reason = "lock, armed and idle levels"

[[crossing]]
scheme = "reset"
from = ["u_tx_reset.sync_q"]
reason = "the synchronized transmit reset raises tx_idle, so core_clk sees the lane idle while its transmit side is in reset"

[[crossing]]
scheme = "reset"
from = ["u_rx_reset.sync_q"]
reason = "the synchronized receive reset clears the lock and armed levels, so core_clk sees the lane unlocked while its receive side is in reset, also with rx_clk stopped"

[[crossing]]
scheme = "qualified"
from = ["u_rx_events.rate_held"]
reason = "requested rate, held from before its toggle crosses until it is taken"

# Rate and lane number into rx_clk and tx_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_core_side.rate_q", "u_core_side.lane_number_q"]
reason = "bit-wise synchronized settings that change only while the lane is idle or flushed"

# Committed views, rebuilt by make handoff
[[rebuilt]]
committed = "views/rtm_lane/rtm_lane.lef"
built = "build/handoff/rtm_lane.lef"

[[rebuilt]]
committed = "views/rtm_lane/rtm_lane_*.lib"
built = "build/handoff/rtm_lane_*.lib"

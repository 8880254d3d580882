include = "signoff/tracker_top.limits.toml"
name = "tracker_top-3.1"
design = "build/release/3.1/design.json"

# release 3.1: the compact die of the 128 MHz grade, the top implemented again from the copy of its sources on the partition of release 3.0
[files]
synth = "build/3.1/tracker_top/1_synth.v"
def = "build/3.1/tracker_top/final.def"
gds = "build/3.1/tracker_top/final.gds"

# the compact outline, the grade's clock and the release's setup floor at the slow corner; the
# latency and busy-time goals of the locked limits hold as they stand
[[goal]]
figure = "die_area_um2"
max = 7600000

[[goal]]
figure = "period_ns"
max = 7.8125

[[goal]]
figure = "setup_slack_ns"
min = 0.10

[[mode]]
name = "func"
sdc = ["constraints/2.0/tracker_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/2.0/tracker_top/shift.sdc"]

# resets, scan and the clock ports; the locked interface entries bind first
[[timing.port]]
name = "*"
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 10

# scan is stitched after placement, through ports that the RTL declares and ties low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by location after the first placement, behind the partitions' chains, with a lockup latch ahead of the reg_clk flops"

# the lockup latch hands the core_clk flops' data to the reg_clk flops of the last chain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch, open while core_clk is low, between the two clock domains of the last scan chain"

# register port handshake between reg_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_register_block.request", "u_register_block.acknowledge"]
reason = "the four-phase request and acknowledge of the register port, each through a two-stage sync_bit"

[[crossing]]
scheme = "qualified"
from = ["u_register_block.held_write", "u_register_block.held_addr", "u_register_block.held_wdata", "u_register_block.read_hold"]
reason = "held words, captured only by a clock gate that the synchronised request or acknowledge enables; read_hold has no reset and changes only when the core carries out an access, which after a core reset needs the request lowered and raised again, so that no acknowledge is on its way to reg_clk then"

# resets: asynchronous assertion, release through reset_sync in each domain and partition
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_pair*.core_rst_n"]
modes = ["func"]
reason = "each partition releases the raw reset through its own reset_sync, which the partition's own run checks"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the reset synchroniser of its own domain; core_rst_n also through one on reg_clk, whose output the register port takes through a sync_bit"

# The supply enters only through the ten TopMetal2 taps, five a rail, three on
# the north edge and two on the south. Each tap is fed at points about 5 um
# apart across its pin (20 um north, 28 um south), 2 um inside the die edge, as
# a pad's contact would spread it.
[power]
# each partition draws what its own 3.0 run measured on the partition bench's workload run
macro_mw.antenna_pair = 33.97
sources.VDD = [
  ["TopMetal2", 533.5, 2220.64], ["TopMetal2", 538.5, 2220.64], ["TopMetal2", 543.5, 2220.64], ["TopMetal2", 548.5, 2220.64],
  ["TopMetal2", 1737.5, 2220.64], ["TopMetal2", 1742.5, 2220.64], ["TopMetal2", 1747.5, 2220.64], ["TopMetal2", 1752.5, 2220.64],
  ["TopMetal2", 2758.5, 2220.64], ["TopMetal2", 2763.5, 2220.64], ["TopMetal2", 2768.5, 2220.64], ["TopMetal2", 2773.5, 2220.64],
  ["TopMetal2", 821.33, 2.0], ["TopMetal2", 826.0, 2.0], ["TopMetal2", 830.67, 2.0], ["TopMetal2", 835.33, 2.0], ["TopMetal2", 840.0, 2.0], ["TopMetal2", 844.67, 2.0],
  ["TopMetal2", 2485.33, 2.0], ["TopMetal2", 2490.0, 2.0], ["TopMetal2", 2494.67, 2.0], ["TopMetal2", 2499.33, 2.0], ["TopMetal2", 2504.0, 2.0], ["TopMetal2", 2508.67, 2.0]
]
sources.VSS = [
  ["TopMetal2", 563.5, 2220.64], ["TopMetal2", 568.5, 2220.64], ["TopMetal2", 573.5, 2220.64], ["TopMetal2", 578.5, 2220.64],
  ["TopMetal2", 1767.5, 2220.64], ["TopMetal2", 1772.5, 2220.64], ["TopMetal2", 1777.5, 2220.64], ["TopMetal2", 1782.5, 2220.64],
  ["TopMetal2", 2788.5, 2220.64], ["TopMetal2", 2793.5, 2220.64], ["TopMetal2", 2798.5, 2220.64], ["TopMetal2", 2803.5, 2220.64],
  ["TopMetal2", 859.33, 2.0], ["TopMetal2", 864.0, 2.0], ["TopMetal2", 868.67, 2.0], ["TopMetal2", 873.33, 2.0], ["TopMetal2", 878.0, 2.0], ["TopMetal2", 882.67, 2.0],
  ["TopMetal2", 2523.33, 2.0], ["TopMetal2", 2528.0, 2.0], ["TopMetal2", 2532.67, 2.0], ["TopMetal2", 2537.33, 2.0], ["TopMetal2", 2542.0, 2.0], ["TopMetal2", 2546.67, 2.0]
]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "antenna_pair"
report = "build/signoff/antenna_pair-3.0/report.json"
lef = "build/3.0/antenna_pair/abstract/antenna_pair.lef"
gds = "build/3.0/antenna_pair/final.gds"
lib = { slow = "build/3.0/antenna_pair/abstract/antenna_pair_slow.lib", typical = "build/3.0/antenna_pair/abstract/antenna_pair_typ.lib", fast = "build/3.0/antenna_pair/abstract/antenna_pair_fast.lib" }

# branches that no functional run can reach
[[coverage.exclude]]
module = "symbol_sequencer"
text = ["if (steps_ready) begin"]
reason = "a step run takes 16 x 21 = 336 cycles from a decision or from word 0 of a seed set, and the sequencer enters SEND_STEPS at least 512 pass cycles after the decision or 1,020 cycles after word 0, when steps_ready is always high"

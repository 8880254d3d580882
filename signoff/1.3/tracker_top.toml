include = "signoff/tracker_top.limits.toml"
name = "tracker_top-1.3"
design = "build/release/1.3/design.json"

# release 1.3: the 115.2 MHz grade, the top implemented again from the copy of its sources on the partition of release 2.0
[files]
synth = "build/1.3/tracker_top/1_synth.v"
def = "build/1.3/tracker_top/final.def"
gds = "build/1.3/tracker_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tracker_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tracker_top/shift.sdc"]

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
# each partition draws what its own 1.3 run (the 2.0 layout at 8.68 ns) measured on the partition bench's workload run
macro_mw.antenna_pair = 30.17
sources.VDD = [
  ["TopMetal2", 611.5, 2379.4], ["TopMetal2", 616.5, 2379.4], ["TopMetal2", 621.5, 2379.4], ["TopMetal2", 626.5, 2379.4],
  ["TopMetal2", 1871.5, 2379.4], ["TopMetal2", 1876.5, 2379.4], ["TopMetal2", 1881.5, 2379.4], ["TopMetal2", 1886.5, 2379.4],
  ["TopMetal2", 2980.5, 2379.4], ["TopMetal2", 2985.5, 2379.4], ["TopMetal2", 2990.5, 2379.4], ["TopMetal2", 2995.5, 2379.4],
  ["TopMetal2", 906.33, 2.0], ["TopMetal2", 911.0, 2.0], ["TopMetal2", 915.67, 2.0], ["TopMetal2", 920.33, 2.0],
  ["TopMetal2", 925.0, 2.0], ["TopMetal2", 929.67, 2.0],
  ["TopMetal2", 2670.33, 2.0], ["TopMetal2", 2675.0, 2.0], ["TopMetal2", 2679.67, 2.0], ["TopMetal2", 2684.33, 2.0],
  ["TopMetal2", 2689.0, 2.0], ["TopMetal2", 2693.67, 2.0]
]
sources.VSS = [
  ["TopMetal2", 641.5, 2379.4], ["TopMetal2", 646.5, 2379.4], ["TopMetal2", 651.5, 2379.4], ["TopMetal2", 656.5, 2379.4],
  ["TopMetal2", 1901.5, 2379.4], ["TopMetal2", 1906.5, 2379.4], ["TopMetal2", 1911.5, 2379.4], ["TopMetal2", 1916.5, 2379.4],
  ["TopMetal2", 3010.5, 2379.4], ["TopMetal2", 3015.5, 2379.4], ["TopMetal2", 3020.5, 2379.4], ["TopMetal2", 3025.5, 2379.4],
  ["TopMetal2", 944.33, 2.0], ["TopMetal2", 949.0, 2.0], ["TopMetal2", 953.67, 2.0], ["TopMetal2", 958.33, 2.0],
  ["TopMetal2", 963.0, 2.0], ["TopMetal2", 967.67, 2.0],
  ["TopMetal2", 2708.33, 2.0], ["TopMetal2", 2713.0, 2.0], ["TopMetal2", 2717.67, 2.0], ["TopMetal2", 2722.33, 2.0],
  ["TopMetal2", 2727.0, 2.0], ["TopMetal2", 2731.67, 2.0]
]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "antenna_pair"
report = "build/signoff/antenna_pair-1.3/report.json"
lef = "build/2.0/antenna_pair/abstract/antenna_pair.lef"
gds = "build/2.0/antenna_pair/final.gds"
lib = { slow = "build/2.0/antenna_pair/abstract/antenna_pair_slow.lib", typical = "build/2.0/antenna_pair/abstract/antenna_pair_typ.lib", fast = "build/2.0/antenna_pair/abstract/antenna_pair_fast.lib" }

# branches that no functional run can reach
[[coverage.exclude]]
module = "symbol_sequencer"
text = ["if (steps_ready) begin"]
reason = "a step run takes 16 x 21 = 336 cycles from a decision or from word 0 of a seed set, and the sequencer enters SEND_STEPS at least 512 pass cycles after the decision or 1,020 cycles after word 0, when steps_ready is always high"

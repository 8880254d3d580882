include = "signoff/tracker_top.limits.toml"
name = "tracker_top-1.1"
design = "build/release/1.1/design.json"

# release 1.1: the ECO of the routed 1.0 layout, against the synthesis of the 1.1 RTL
[files]
synth = "build/tracker_top/eco/1_synth.v"
def = "build/tracker_top/eco/final.def"
gds = "build/tracker_top/eco/final.gds"

# No cell of the routed 1.0 layout moves or goes but those that the ECO names;
# the ports, their pins and the outline stay.
[frozen]
start = "build/tracker_top/routed.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "two groups of the ECO's own cells: the gates of the 1.0 cones of read_hold[15:0] and step[15] that the patch leaves without loads and sweeps (its removed.txt), and the port driver that the finish stage makes stronger and legalizes again, as it did at 1.0 (its moved.txt)"
# begin ECO cells: written by scripts/frozen_except.py from the ECO stage's reports; do not edit
except = [
  "_06696_",
  "_06719_",
  "_06726_",
  "_06727_",
  "_06736_",
  "_06741_",
  "_06742_",
  "_08371_",
  "_08372_",
  "_08373_",
  "_08377_",
  "_08378_",
  "_08379_",
  "_08381_",
  "_08382_",
  "_08383_",
  "_08384_",
  "_08385_",
  "_08386_",
  "_08387_",
  "_08388_",
  "_08389_",
  "_08390_",
  "_08862_",
  "_08864_",
  "_08865_",
  "_08872_",
  "_08877_",
  "_08878_",
  "_08884_",
  "_08888_",
  "_08892_",
  "_08893_",
  "_08894_",
  "_08895_",
  "_08898_",
  "_08899_",
  "_08900_",
  "_08901_",
  "_08902_",
  "_08904_",
  "_08905_",
  "_08915_",
  "_08916_",
  "_08933_",
  "_08934_",
  "_08950_",
  "_08953_",
  "_08954_",
  "_08955_",
  "_08956_",
  "_08957_",
  "_08958_",
  "_08962_",
  "_08963_",
  "_08964_",
  "_08965_",
  "_08966_",
  "_08967_",
  "_08974_",
  "_08986_",
  "_08992_",
  "_08997_",
  "_09002_",
  "_09007_",
  "_09013_",
  "_09014_",
  "_09015_",
  "_09016_",
  "_09017_",
  "_09018_",
  "_09019_",
  "_09020_",
  "_09023_",
  "_09025_",
  "_09026_",
  "_09027_",
  "_09030_",
  "_09031_",
  "_09032_",
  "_09033_",
  "_09034_",
  "_09035_",
  "_09036_",
  "_09037_",
  "_09038_",
  "_09040_",
  "_09042_",
  "_09043_",
  "_09044_",
  "_09047_",
  "_09048_",
  "_09051_",
  "_09052_",
  "_09053_",
  "_09054_",
  "_09057_",
  "_09059_",
  "_09060_",
  "_09061_",
  "_09064_",
  "_09065_",
  "_09066_",
  "_09067_",
  "_09068_",
  "_09069_",
  "_09070_",
  "_09071_",
  "_09072_",
  "_09073_",
  "_09079_",
  "_09080_",
  "_09081_",
  "_09083_",
  "_09084_",
  "_09085_",
  "_09086_",
  "_09092_",
  "_09093_",
  "_09096_",
  "_09097_",
  "_09098_",
  "_09100_",
  "_09101_",
  "_09104_",
  "_09105_",
  "_09106_",
  "_09109_",
  "_09119_",
  "_09122_",
  "_09125_",
  "_09128_",
  "_09132_",
  "_09133_",
  "_09134_",
  "_09136_",
  "_09137_",
  "_09138_",
  "_09139_",
  "_09140_",
  "_09146_",
  "_09147_",
  "_09148_",
  "_09150_",
  "_09151_",
  "_09152_",
  "_09153_",
  "_09154_",
  "_09155_",
  "_09156_",
  "_09157_",
  "_09158_",
  "_09159_",
  "_09163_",
  "_09164_",
  "_09165_",
  "_09166_",
  "_09168_",
  "_09169_",
  "_09170_",
  "_09171_",
  "_09172_",
  "_09173_",
  "_09174_",
  "_09175_",
  "_09181_",
  "_09182_",
  "_09185_",
  "_09186_",
  "_09187_",
  "_09188_",
  "_09194_",
  "_09195_",
  "_09198_",
  "_09199_",
  "_09200_",
  "_09201_",
  "_09202_",
  "_09203_",
  "_09204_",
  "_09207_",
  "_09213_",
  "_09214_",
  "_09217_",
  "_09218_",
  "_09219_",
  "_09220_",
  "_09222_",
  "_09223_",
  "_09224_",
  "_09225_",
  "_09226_",
  "_09232_",
  "_09233_",
  "_09236_",
  "_09237_",
  "_09238_",
  "_09239_",
  "_09240_",
  "_09241_",
  "_09242_",
  "_09243_",
  "_09249_",
  "_09250_",
  "_09253_",
  "_09254_",
  "_09255_",
  "fanout10324",
  "fanout10335",
  "fanout10338",
  "fanout10339",
  "fanout8789",
  "hold10799",
  "hold10973",
  "hold10995",
  "hold11006",
  "hold11007",
  "hold11026",
  "hold11042",
  "hold11046",
  "hold11055",
  "hold11071",
  "output8411",
  "rebuffer5202",
  "rebuffer7012",
  "rebuffer7013",
  "rebuffer7014",
  "rebuffer7073",
  "rebuffer7979",
  "rebuffer9222",
  "rebuffer9224",
  "rebuffer9225",
  "rebuffer9226",
  "rebuffer9229",
  "rebuffer9230",
  "rebuffer9231",
  "rebuffer9232",
]
# end ECO cells

# what the ECO changed: the patch and its spares, the swept 1.0 cones, the
# stronger port driver, and the nets that the router moved with them
[[goal]]
figure = "cells_added"
max = 1261

[[goal]]
figure = "cells_removed"
max = 236

[[goal]]
figure = "cells_moved"
max = 1

[[goal]]
figure = "cells_resized"
max = 1

[[goal]]
figure = "nets_rerouted"
max = 1590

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
reason = "held words, captured only by a clock gate that the synchronised request or acknowledge enables"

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
reason = "asserted asynchronously and released through the reset synchroniser of its own domain"

# The supply enters only through the ten TopMetal2 taps, five a rail, three on
# the north edge and two on the south. Each tap is fed at points about 5 um
# apart across its pin (20 um north, 28 um south), 2 um inside the die edge, as
# a pad's contact would spread it.
[power]
# each partition draws what its own run measured on the partition bench's workload run
macro_mw.antenna_pair = 29.96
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
report = "build/signoff/antenna_pair-1.1/report.json"
lef = "build/antenna_pair/eco/abstract/antenna_pair.lef"
gds = "build/antenna_pair/eco/final.gds"
lib = { slow = "build/antenna_pair/eco/abstract/antenna_pair_slow.lib", typical = "build/antenna_pair/eco/abstract/antenna_pair_typ.lib", fast = "build/antenna_pair/eco/abstract/antenna_pair_fast.lib" }

# branches that no functional run can reach
[[coverage.exclude]]
module = "symbol_sequencer"
text = ["if (steps_ready) begin"]
reason = "a step run takes 16 x 21 = 336 cycles from a decision or from word 0 of a seed set, and the sequencer enters SEND_STEPS at least 512 pass cycles after the decision or 1,020 cycles after word 0, when steps_ready is always high"

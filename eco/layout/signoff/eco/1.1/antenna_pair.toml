include = "signoff/antenna_pair.limits.toml"
name = "antenna_pair-1.1"
design = "designs/antenna_pair.json"

# release 1.1: the ECO of the routed 1.0 layout, which adds spare islands only
[files]
synth = "build/antenna_pair/1_synth.v"
def = "build/antenna_pair/eco/final.def"
gds = "build/antenna_pair/eco/final.gds"

# No cell of the routed 1.0 layout moves or goes; the spares are added cells,
# which change nothing that is kept, so no cell needs an exception.
[frozen]
start = "build/antenna_pair/routed.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# what the ECO changed: its 744 spare cells, and the nets that their routes moved
[[goal]]
figure = "cells_added"
max = 744

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 277

[[mode]]
name = "func"
sdc = ["constraints/antenna_pair/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/antenna_pair/shift.sdc"]

# the top's share of the registered boundary is 4.3 ns on every port
[[timing.port]]
name = "*"
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 10

# scan is stitched after placement, through ports that the RTL declares and ties low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by location after the first placement"

# the raw reset reaches only the partition's own synchroniser in functional mode
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asserted asynchronously by the top and released through reset_sync"

# The top feeds each rail where its TopMetal2 straps, 120 um apart, cross the
# partition's TopMetal1 supply straps
[power]
sources.VDD = [
  ["TopMetal1", 40.0, 60.0], ["TopMetal1", 40.0, 180.0], ["TopMetal1", 40.0, 300.0], ["TopMetal1", 40.0, 420.0], ["TopMetal1", 40.0, 540.0], ["TopMetal1", 40.0, 660.0], ["TopMetal1", 40.0, 780.0], ["TopMetal1", 40.0, 900.0],
  ["TopMetal1", 90.4, 60.0], ["TopMetal1", 90.4, 180.0], ["TopMetal1", 90.4, 300.0], ["TopMetal1", 90.4, 420.0], ["TopMetal1", 90.4, 540.0], ["TopMetal1", 90.4, 660.0], ["TopMetal1", 90.4, 780.0], ["TopMetal1", 90.4, 900.0],
  ["TopMetal1", 140.8, 60.0], ["TopMetal1", 140.8, 180.0], ["TopMetal1", 140.8, 300.0], ["TopMetal1", 140.8, 420.0], ["TopMetal1", 140.8, 540.0], ["TopMetal1", 140.8, 660.0], ["TopMetal1", 140.8, 780.0], ["TopMetal1", 140.8, 900.0],
  ["TopMetal1", 191.2, 60.0], ["TopMetal1", 191.2, 180.0], ["TopMetal1", 191.2, 300.0], ["TopMetal1", 191.2, 420.0], ["TopMetal1", 191.2, 540.0], ["TopMetal1", 191.2, 660.0], ["TopMetal1", 191.2, 780.0], ["TopMetal1", 191.2, 900.0],
  ["TopMetal1", 241.6, 60.0], ["TopMetal1", 241.6, 180.0], ["TopMetal1", 241.6, 300.0], ["TopMetal1", 241.6, 420.0], ["TopMetal1", 241.6, 540.0], ["TopMetal1", 241.6, 660.0], ["TopMetal1", 241.6, 780.0], ["TopMetal1", 241.6, 900.0],
  ["TopMetal1", 292.0, 60.0], ["TopMetal1", 292.0, 180.0], ["TopMetal1", 292.0, 300.0], ["TopMetal1", 292.0, 420.0], ["TopMetal1", 292.0, 540.0], ["TopMetal1", 292.0, 660.0], ["TopMetal1", 292.0, 780.0], ["TopMetal1", 292.0, 900.0],
  ["TopMetal1", 342.4, 60.0], ["TopMetal1", 342.4, 180.0], ["TopMetal1", 342.4, 300.0], ["TopMetal1", 342.4, 420.0], ["TopMetal1", 342.4, 540.0], ["TopMetal1", 342.4, 660.0], ["TopMetal1", 342.4, 780.0], ["TopMetal1", 342.4, 900.0],
  ["TopMetal1", 392.8, 60.0], ["TopMetal1", 392.8, 180.0], ["TopMetal1", 392.8, 300.0], ["TopMetal1", 392.8, 420.0], ["TopMetal1", 392.8, 540.0], ["TopMetal1", 392.8, 660.0], ["TopMetal1", 392.8, 780.0], ["TopMetal1", 392.8, 900.0],
  ["TopMetal1", 443.2, 60.0], ["TopMetal1", 443.2, 180.0], ["TopMetal1", 443.2, 300.0], ["TopMetal1", 443.2, 420.0], ["TopMetal1", 443.2, 540.0], ["TopMetal1", 443.2, 660.0], ["TopMetal1", 443.2, 780.0], ["TopMetal1", 443.2, 900.0],
  ["TopMetal1", 493.6, 60.0], ["TopMetal1", 493.6, 180.0], ["TopMetal1", 493.6, 300.0], ["TopMetal1", 493.6, 420.0], ["TopMetal1", 493.6, 540.0], ["TopMetal1", 493.6, 660.0], ["TopMetal1", 493.6, 780.0], ["TopMetal1", 493.6, 900.0],
  ["TopMetal1", 544.0, 60.0], ["TopMetal1", 544.0, 180.0], ["TopMetal1", 544.0, 300.0], ["TopMetal1", 544.0, 420.0], ["TopMetal1", 544.0, 540.0], ["TopMetal1", 544.0, 660.0], ["TopMetal1", 544.0, 780.0], ["TopMetal1", 544.0, 900.0],
  ["TopMetal1", 594.4, 60.0], ["TopMetal1", 594.4, 180.0], ["TopMetal1", 594.4, 300.0], ["TopMetal1", 594.4, 420.0], ["TopMetal1", 594.4, 540.0], ["TopMetal1", 594.4, 660.0], ["TopMetal1", 594.4, 780.0], ["TopMetal1", 594.4, 900.0],
  ["TopMetal1", 644.8, 60.0], ["TopMetal1", 644.8, 180.0], ["TopMetal1", 644.8, 300.0], ["TopMetal1", 644.8, 420.0], ["TopMetal1", 644.8, 540.0], ["TopMetal1", 644.8, 660.0], ["TopMetal1", 644.8, 780.0], ["TopMetal1", 644.8, 900.0],
  ["TopMetal1", 695.2, 60.0], ["TopMetal1", 695.2, 180.0], ["TopMetal1", 695.2, 300.0], ["TopMetal1", 695.2, 420.0], ["TopMetal1", 695.2, 540.0], ["TopMetal1", 695.2, 660.0], ["TopMetal1", 695.2, 780.0], ["TopMetal1", 695.2, 900.0],
  ["TopMetal1", 745.6, 60.0], ["TopMetal1", 745.6, 180.0], ["TopMetal1", 745.6, 300.0], ["TopMetal1", 745.6, 420.0], ["TopMetal1", 745.6, 540.0], ["TopMetal1", 745.6, 660.0], ["TopMetal1", 745.6, 780.0], ["TopMetal1", 745.6, 900.0],
  ["TopMetal1", 796.0, 60.0], ["TopMetal1", 796.0, 180.0], ["TopMetal1", 796.0, 300.0], ["TopMetal1", 796.0, 420.0], ["TopMetal1", 796.0, 540.0], ["TopMetal1", 796.0, 660.0], ["TopMetal1", 796.0, 780.0], ["TopMetal1", 796.0, 900.0],
  ["TopMetal1", 846.4, 60.0], ["TopMetal1", 846.4, 180.0], ["TopMetal1", 846.4, 300.0], ["TopMetal1", 846.4, 420.0], ["TopMetal1", 846.4, 540.0], ["TopMetal1", 846.4, 660.0], ["TopMetal1", 846.4, 780.0], ["TopMetal1", 846.4, 900.0],
  ["TopMetal1", 896.8, 60.0], ["TopMetal1", 896.8, 180.0], ["TopMetal1", 896.8, 300.0], ["TopMetal1", 896.8, 420.0], ["TopMetal1", 896.8, 540.0], ["TopMetal1", 896.8, 660.0], ["TopMetal1", 896.8, 780.0], ["TopMetal1", 896.8, 900.0],
  ["TopMetal1", 947.2, 60.0], ["TopMetal1", 947.2, 180.0], ["TopMetal1", 947.2, 300.0], ["TopMetal1", 947.2, 420.0], ["TopMetal1", 947.2, 540.0], ["TopMetal1", 947.2, 660.0], ["TopMetal1", 947.2, 780.0], ["TopMetal1", 947.2, 900.0],
  ["TopMetal1", 997.6, 60.0], ["TopMetal1", 997.6, 180.0], ["TopMetal1", 997.6, 300.0], ["TopMetal1", 997.6, 420.0], ["TopMetal1", 997.6, 540.0], ["TopMetal1", 997.6, 660.0], ["TopMetal1", 997.6, 780.0], ["TopMetal1", 997.6, 900.0],
  ["TopMetal1", 1048.0, 60.0], ["TopMetal1", 1048.0, 180.0], ["TopMetal1", 1048.0, 300.0], ["TopMetal1", 1048.0, 420.0], ["TopMetal1", 1048.0, 540.0], ["TopMetal1", 1048.0, 660.0], ["TopMetal1", 1048.0, 780.0], ["TopMetal1", 1048.0, 900.0],
  ["TopMetal1", 1098.4, 60.0], ["TopMetal1", 1098.4, 180.0], ["TopMetal1", 1098.4, 300.0], ["TopMetal1", 1098.4, 420.0], ["TopMetal1", 1098.4, 540.0], ["TopMetal1", 1098.4, 660.0], ["TopMetal1", 1098.4, 780.0], ["TopMetal1", 1098.4, 900.0],
  ["TopMetal1", 1148.8, 60.0], ["TopMetal1", 1148.8, 180.0], ["TopMetal1", 1148.8, 300.0], ["TopMetal1", 1148.8, 420.0], ["TopMetal1", 1148.8, 540.0], ["TopMetal1", 1148.8, 660.0], ["TopMetal1", 1148.8, 780.0], ["TopMetal1", 1148.8, 900.0],
  ["TopMetal1", 1199.2, 60.0], ["TopMetal1", 1199.2, 180.0], ["TopMetal1", 1199.2, 300.0], ["TopMetal1", 1199.2, 420.0], ["TopMetal1", 1199.2, 540.0], ["TopMetal1", 1199.2, 660.0], ["TopMetal1", 1199.2, 780.0], ["TopMetal1", 1199.2, 900.0],
  ["TopMetal1", 1249.6, 60.0], ["TopMetal1", 1249.6, 180.0], ["TopMetal1", 1249.6, 300.0], ["TopMetal1", 1249.6, 420.0], ["TopMetal1", 1249.6, 540.0], ["TopMetal1", 1249.6, 660.0], ["TopMetal1", 1249.6, 780.0], ["TopMetal1", 1249.6, 900.0],
  ["TopMetal1", 1300.0, 60.0], ["TopMetal1", 1300.0, 180.0], ["TopMetal1", 1300.0, 300.0], ["TopMetal1", 1300.0, 420.0], ["TopMetal1", 1300.0, 540.0], ["TopMetal1", 1300.0, 660.0], ["TopMetal1", 1300.0, 780.0], ["TopMetal1", 1300.0, 900.0],
  ["TopMetal1", 1350.4, 60.0], ["TopMetal1", 1350.4, 180.0], ["TopMetal1", 1350.4, 300.0], ["TopMetal1", 1350.4, 420.0], ["TopMetal1", 1350.4, 540.0], ["TopMetal1", 1350.4, 660.0], ["TopMetal1", 1350.4, 780.0], ["TopMetal1", 1350.4, 900.0],
  ["TopMetal1", 1400.8, 60.0], ["TopMetal1", 1400.8, 180.0], ["TopMetal1", 1400.8, 300.0], ["TopMetal1", 1400.8, 420.0], ["TopMetal1", 1400.8, 540.0], ["TopMetal1", 1400.8, 660.0], ["TopMetal1", 1400.8, 780.0], ["TopMetal1", 1400.8, 900.0],
  ["TopMetal1", 1451.2, 60.0], ["TopMetal1", 1451.2, 180.0], ["TopMetal1", 1451.2, 300.0], ["TopMetal1", 1451.2, 420.0], ["TopMetal1", 1451.2, 540.0], ["TopMetal1", 1451.2, 660.0], ["TopMetal1", 1451.2, 780.0], ["TopMetal1", 1451.2, 900.0],
  ["TopMetal1", 1501.6, 60.0], ["TopMetal1", 1501.6, 180.0], ["TopMetal1", 1501.6, 300.0], ["TopMetal1", 1501.6, 420.0], ["TopMetal1", 1501.6, 540.0], ["TopMetal1", 1501.6, 660.0], ["TopMetal1", 1501.6, 780.0], ["TopMetal1", 1501.6, 900.0],
  ["TopMetal1", 1552.0, 60.0], ["TopMetal1", 1552.0, 180.0], ["TopMetal1", 1552.0, 300.0], ["TopMetal1", 1552.0, 420.0], ["TopMetal1", 1552.0, 540.0], ["TopMetal1", 1552.0, 660.0], ["TopMetal1", 1552.0, 780.0], ["TopMetal1", 1552.0, 900.0],
  ["TopMetal1", 1602.4, 60.0], ["TopMetal1", 1602.4, 180.0], ["TopMetal1", 1602.4, 300.0], ["TopMetal1", 1602.4, 420.0], ["TopMetal1", 1602.4, 540.0], ["TopMetal1", 1602.4, 660.0], ["TopMetal1", 1602.4, 780.0], ["TopMetal1", 1602.4, 900.0],
  ["TopMetal1", 1652.8, 60.0], ["TopMetal1", 1652.8, 180.0], ["TopMetal1", 1652.8, 300.0], ["TopMetal1", 1652.8, 420.0], ["TopMetal1", 1652.8, 540.0], ["TopMetal1", 1652.8, 660.0], ["TopMetal1", 1652.8, 780.0], ["TopMetal1", 1652.8, 900.0],
  ["TopMetal1", 1703.2, 60.0], ["TopMetal1", 1703.2, 180.0], ["TopMetal1", 1703.2, 300.0], ["TopMetal1", 1703.2, 420.0], ["TopMetal1", 1703.2, 540.0], ["TopMetal1", 1703.2, 660.0], ["TopMetal1", 1703.2, 780.0], ["TopMetal1", 1703.2, 900.0],
]
sources.VSS = [
  ["TopMetal1", 14.8, 60.0], ["TopMetal1", 14.8, 180.0], ["TopMetal1", 14.8, 300.0], ["TopMetal1", 14.8, 420.0], ["TopMetal1", 14.8, 540.0], ["TopMetal1", 14.8, 660.0], ["TopMetal1", 14.8, 780.0], ["TopMetal1", 14.8, 900.0],
  ["TopMetal1", 65.2, 60.0], ["TopMetal1", 65.2, 180.0], ["TopMetal1", 65.2, 300.0], ["TopMetal1", 65.2, 420.0], ["TopMetal1", 65.2, 540.0], ["TopMetal1", 65.2, 660.0], ["TopMetal1", 65.2, 780.0], ["TopMetal1", 65.2, 900.0],
  ["TopMetal1", 115.6, 60.0], ["TopMetal1", 115.6, 180.0], ["TopMetal1", 115.6, 300.0], ["TopMetal1", 115.6, 420.0], ["TopMetal1", 115.6, 540.0], ["TopMetal1", 115.6, 660.0], ["TopMetal1", 115.6, 780.0], ["TopMetal1", 115.6, 900.0],
  ["TopMetal1", 166.0, 60.0], ["TopMetal1", 166.0, 180.0], ["TopMetal1", 166.0, 300.0], ["TopMetal1", 166.0, 420.0], ["TopMetal1", 166.0, 540.0], ["TopMetal1", 166.0, 660.0], ["TopMetal1", 166.0, 780.0], ["TopMetal1", 166.0, 900.0],
  ["TopMetal1", 216.4, 60.0], ["TopMetal1", 216.4, 180.0], ["TopMetal1", 216.4, 300.0], ["TopMetal1", 216.4, 420.0], ["TopMetal1", 216.4, 540.0], ["TopMetal1", 216.4, 660.0], ["TopMetal1", 216.4, 780.0], ["TopMetal1", 216.4, 900.0],
  ["TopMetal1", 266.8, 60.0], ["TopMetal1", 266.8, 180.0], ["TopMetal1", 266.8, 300.0], ["TopMetal1", 266.8, 420.0], ["TopMetal1", 266.8, 540.0], ["TopMetal1", 266.8, 660.0], ["TopMetal1", 266.8, 780.0], ["TopMetal1", 266.8, 900.0],
  ["TopMetal1", 317.2, 60.0], ["TopMetal1", 317.2, 180.0], ["TopMetal1", 317.2, 300.0], ["TopMetal1", 317.2, 420.0], ["TopMetal1", 317.2, 540.0], ["TopMetal1", 317.2, 660.0], ["TopMetal1", 317.2, 780.0], ["TopMetal1", 317.2, 900.0],
  ["TopMetal1", 367.6, 60.0], ["TopMetal1", 367.6, 180.0], ["TopMetal1", 367.6, 300.0], ["TopMetal1", 367.6, 420.0], ["TopMetal1", 367.6, 540.0], ["TopMetal1", 367.6, 660.0], ["TopMetal1", 367.6, 780.0], ["TopMetal1", 367.6, 900.0],
  ["TopMetal1", 418.0, 60.0], ["TopMetal1", 418.0, 180.0], ["TopMetal1", 418.0, 300.0], ["TopMetal1", 418.0, 420.0], ["TopMetal1", 418.0, 540.0], ["TopMetal1", 418.0, 660.0], ["TopMetal1", 418.0, 780.0], ["TopMetal1", 418.0, 900.0],
  ["TopMetal1", 468.4, 60.0], ["TopMetal1", 468.4, 180.0], ["TopMetal1", 468.4, 300.0], ["TopMetal1", 468.4, 420.0], ["TopMetal1", 468.4, 540.0], ["TopMetal1", 468.4, 660.0], ["TopMetal1", 468.4, 780.0], ["TopMetal1", 468.4, 900.0],
  ["TopMetal1", 518.8, 60.0], ["TopMetal1", 518.8, 180.0], ["TopMetal1", 518.8, 300.0], ["TopMetal1", 518.8, 420.0], ["TopMetal1", 518.8, 540.0], ["TopMetal1", 518.8, 660.0], ["TopMetal1", 518.8, 780.0], ["TopMetal1", 518.8, 900.0],
  ["TopMetal1", 569.2, 60.0], ["TopMetal1", 569.2, 180.0], ["TopMetal1", 569.2, 300.0], ["TopMetal1", 569.2, 420.0], ["TopMetal1", 569.2, 540.0], ["TopMetal1", 569.2, 660.0], ["TopMetal1", 569.2, 780.0], ["TopMetal1", 569.2, 900.0],
  ["TopMetal1", 619.6, 60.0], ["TopMetal1", 619.6, 180.0], ["TopMetal1", 619.6, 300.0], ["TopMetal1", 619.6, 420.0], ["TopMetal1", 619.6, 540.0], ["TopMetal1", 619.6, 660.0], ["TopMetal1", 619.6, 780.0], ["TopMetal1", 619.6, 900.0],
  ["TopMetal1", 670.0, 60.0], ["TopMetal1", 670.0, 180.0], ["TopMetal1", 670.0, 300.0], ["TopMetal1", 670.0, 420.0], ["TopMetal1", 670.0, 540.0], ["TopMetal1", 670.0, 660.0], ["TopMetal1", 670.0, 780.0], ["TopMetal1", 670.0, 900.0],
  ["TopMetal1", 720.4, 60.0], ["TopMetal1", 720.4, 180.0], ["TopMetal1", 720.4, 300.0], ["TopMetal1", 720.4, 420.0], ["TopMetal1", 720.4, 540.0], ["TopMetal1", 720.4, 660.0], ["TopMetal1", 720.4, 780.0], ["TopMetal1", 720.4, 900.0],
  ["TopMetal1", 770.8, 60.0], ["TopMetal1", 770.8, 180.0], ["TopMetal1", 770.8, 300.0], ["TopMetal1", 770.8, 420.0], ["TopMetal1", 770.8, 540.0], ["TopMetal1", 770.8, 660.0], ["TopMetal1", 770.8, 780.0], ["TopMetal1", 770.8, 900.0],
  ["TopMetal1", 821.2, 60.0], ["TopMetal1", 821.2, 180.0], ["TopMetal1", 821.2, 300.0], ["TopMetal1", 821.2, 420.0], ["TopMetal1", 821.2, 540.0], ["TopMetal1", 821.2, 660.0], ["TopMetal1", 821.2, 780.0], ["TopMetal1", 821.2, 900.0],
  ["TopMetal1", 871.6, 60.0], ["TopMetal1", 871.6, 180.0], ["TopMetal1", 871.6, 300.0], ["TopMetal1", 871.6, 420.0], ["TopMetal1", 871.6, 540.0], ["TopMetal1", 871.6, 660.0], ["TopMetal1", 871.6, 780.0], ["TopMetal1", 871.6, 900.0],
  ["TopMetal1", 922.0, 60.0], ["TopMetal1", 922.0, 180.0], ["TopMetal1", 922.0, 300.0], ["TopMetal1", 922.0, 420.0], ["TopMetal1", 922.0, 540.0], ["TopMetal1", 922.0, 660.0], ["TopMetal1", 922.0, 780.0], ["TopMetal1", 922.0, 900.0],
  ["TopMetal1", 972.4, 60.0], ["TopMetal1", 972.4, 180.0], ["TopMetal1", 972.4, 300.0], ["TopMetal1", 972.4, 420.0], ["TopMetal1", 972.4, 540.0], ["TopMetal1", 972.4, 660.0], ["TopMetal1", 972.4, 780.0], ["TopMetal1", 972.4, 900.0],
  ["TopMetal1", 1022.8, 60.0], ["TopMetal1", 1022.8, 180.0], ["TopMetal1", 1022.8, 300.0], ["TopMetal1", 1022.8, 420.0], ["TopMetal1", 1022.8, 540.0], ["TopMetal1", 1022.8, 660.0], ["TopMetal1", 1022.8, 780.0], ["TopMetal1", 1022.8, 900.0],
  ["TopMetal1", 1073.2, 60.0], ["TopMetal1", 1073.2, 180.0], ["TopMetal1", 1073.2, 300.0], ["TopMetal1", 1073.2, 420.0], ["TopMetal1", 1073.2, 540.0], ["TopMetal1", 1073.2, 660.0], ["TopMetal1", 1073.2, 780.0], ["TopMetal1", 1073.2, 900.0],
  ["TopMetal1", 1123.6, 60.0], ["TopMetal1", 1123.6, 180.0], ["TopMetal1", 1123.6, 300.0], ["TopMetal1", 1123.6, 420.0], ["TopMetal1", 1123.6, 540.0], ["TopMetal1", 1123.6, 660.0], ["TopMetal1", 1123.6, 780.0], ["TopMetal1", 1123.6, 900.0],
  ["TopMetal1", 1174.0, 60.0], ["TopMetal1", 1174.0, 180.0], ["TopMetal1", 1174.0, 300.0], ["TopMetal1", 1174.0, 420.0], ["TopMetal1", 1174.0, 540.0], ["TopMetal1", 1174.0, 660.0], ["TopMetal1", 1174.0, 780.0], ["TopMetal1", 1174.0, 900.0],
  ["TopMetal1", 1224.4, 60.0], ["TopMetal1", 1224.4, 180.0], ["TopMetal1", 1224.4, 300.0], ["TopMetal1", 1224.4, 420.0], ["TopMetal1", 1224.4, 540.0], ["TopMetal1", 1224.4, 660.0], ["TopMetal1", 1224.4, 780.0], ["TopMetal1", 1224.4, 900.0],
  ["TopMetal1", 1274.8, 60.0], ["TopMetal1", 1274.8, 180.0], ["TopMetal1", 1274.8, 300.0], ["TopMetal1", 1274.8, 420.0], ["TopMetal1", 1274.8, 540.0], ["TopMetal1", 1274.8, 660.0], ["TopMetal1", 1274.8, 780.0], ["TopMetal1", 1274.8, 900.0],
  ["TopMetal1", 1325.2, 60.0], ["TopMetal1", 1325.2, 180.0], ["TopMetal1", 1325.2, 300.0], ["TopMetal1", 1325.2, 420.0], ["TopMetal1", 1325.2, 540.0], ["TopMetal1", 1325.2, 660.0], ["TopMetal1", 1325.2, 780.0], ["TopMetal1", 1325.2, 900.0],
  ["TopMetal1", 1375.6, 60.0], ["TopMetal1", 1375.6, 180.0], ["TopMetal1", 1375.6, 300.0], ["TopMetal1", 1375.6, 420.0], ["TopMetal1", 1375.6, 540.0], ["TopMetal1", 1375.6, 660.0], ["TopMetal1", 1375.6, 780.0], ["TopMetal1", 1375.6, 900.0],
  ["TopMetal1", 1426.0, 60.0], ["TopMetal1", 1426.0, 180.0], ["TopMetal1", 1426.0, 300.0], ["TopMetal1", 1426.0, 420.0], ["TopMetal1", 1426.0, 540.0], ["TopMetal1", 1426.0, 660.0], ["TopMetal1", 1426.0, 780.0], ["TopMetal1", 1426.0, 900.0],
  ["TopMetal1", 1476.4, 60.0], ["TopMetal1", 1476.4, 180.0], ["TopMetal1", 1476.4, 300.0], ["TopMetal1", 1476.4, 420.0], ["TopMetal1", 1476.4, 540.0], ["TopMetal1", 1476.4, 660.0], ["TopMetal1", 1476.4, 780.0], ["TopMetal1", 1476.4, 900.0],
  ["TopMetal1", 1526.8, 60.0], ["TopMetal1", 1526.8, 180.0], ["TopMetal1", 1526.8, 300.0], ["TopMetal1", 1526.8, 420.0], ["TopMetal1", 1526.8, 540.0], ["TopMetal1", 1526.8, 660.0], ["TopMetal1", 1526.8, 780.0], ["TopMetal1", 1526.8, 900.0],
  ["TopMetal1", 1577.2, 60.0], ["TopMetal1", 1577.2, 180.0], ["TopMetal1", 1577.2, 300.0], ["TopMetal1", 1577.2, 420.0], ["TopMetal1", 1577.2, 540.0], ["TopMetal1", 1577.2, 660.0], ["TopMetal1", 1577.2, 780.0], ["TopMetal1", 1577.2, 900.0],
  ["TopMetal1", 1627.6, 60.0], ["TopMetal1", 1627.6, 180.0], ["TopMetal1", 1627.6, 300.0], ["TopMetal1", 1627.6, 420.0], ["TopMetal1", 1627.6, 540.0], ["TopMetal1", 1627.6, 660.0], ["TopMetal1", 1627.6, 780.0], ["TopMetal1", 1627.6, 900.0],
  ["TopMetal1", 1678.0, 60.0], ["TopMetal1", 1678.0, 180.0], ["TopMetal1", 1678.0, 300.0], ["TopMetal1", 1678.0, 420.0], ["TopMetal1", 1678.0, 540.0], ["TopMetal1", 1678.0, 660.0], ["TopMetal1", 1678.0, 780.0], ["TopMetal1", 1678.0, 900.0],
]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

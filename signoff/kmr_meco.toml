# Clip-snap revision as a metal-only ECO: the cell revision's function, bound
# to the base's spare pool on the base's routed database
include = ["signoff/kmr.limits.toml", "$build/frozen.toml"]
design = "$eco/kmr_eco.json"
patience = 4
related_clocks = [["clk", "ctl_clk"]]

[vars]
build = "build/meco"
eco = "build/eco"
base = "build/flow"

[files]
synth = "$eco/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# Only metal and via layers change. The pool's flops sit on clock leaves in
# the base, so the tree keeps its sinks, and the snap's new flops are spares.
[frozen]
start = "$base/final.odb"
keep = ["outline", "pins", "pin_order", "clock_tree", "base_layers"]
layers = ["met5"]
reason = "a metal-only revision: every cell, fill and tap stays where the base placed it, the snap's logic and flops are spare cells of the base connected by metal, and the logic that the snap replaces stays in place with its inputs tied"

[[goal]]
figure = "meco_cells_changed"
value = "cells_added + cells_moved + cells_resized + cells_removed"
max = 0

[[goal]]
figure = "meco_nets_rerouted"
value = "nets_rerouted"

# modes
[[mode]]
name = "func"
sdc = ["constraints/kmr.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kmr.sdc"]

# The run-time LEF gives each SRAM input a gate area, so that antenna repair
# protects the nets into the macro.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["u_lb_*.u_ram_*.u_macro/addr0*", "u_lb_*.u_ram_*.u_macro/wmask0*", "u_lb_*.u_ram_*.u_macro/addr1*"]
reason = "the SRAM's typical-only Liberty limits these inputs to a 0.04 ns transition, which no kit driver meets at ss, so they are held to the SDC's 0.5 ns limit"

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched by location after placement"

# reset inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "ctl_rst_n"]
modes = ["func"]
reason = "each reset input enters its domain only through a two-flop synchronizer"

# In test mode the synchronizers are bypassed and the resets are held
# inactive by the tester while the chains shift.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers; the tester holds both resets inactive during shift"

# The chip's ring feeds the grid at both ends of every met5 strap, on the west
# and east edges. Points lie 1 um inside the die on each strap's centre line.
# The lists are generated from the power grid by flow/power_sources.tcl.
[power]
sources.VDD = [
  ["met5", 1.00, 1691.84],
  ["met5", 1.00, 1664.64],
  ["met5", 1.00, 1637.44],
  ["met5", 1.00, 1610.24],
  ["met5", 1.00, 1583.04],
  ["met5", 1.00, 1555.84],
  ["met5", 1.00, 1528.64],
  ["met5", 1.00, 1501.44],
  ["met5", 1.00, 1474.24],
  ["met5", 1.00, 1447.04],
  ["met5", 1.00, 1419.84],
  ["met5", 1.00, 1392.64],
  ["met5", 1.00, 1365.44],
  ["met5", 1.00, 1338.24],
  ["met5", 1.00, 1311.04],
  ["met5", 1.00, 1283.84],
  ["met5", 1.00, 1256.64],
  ["met5", 1.00, 1229.44],
  ["met5", 1.00, 1202.24],
  ["met5", 1.00, 1175.04],
  ["met5", 1.00, 1147.84],
  ["met5", 1.00, 1120.64],
  ["met5", 1.00, 1093.44],
  ["met5", 1.00, 1066.24],
  ["met5", 1.00, 1039.04],
  ["met5", 1.00, 1011.84],
  ["met5", 1.00, 984.64],
  ["met5", 1.00, 957.44],
  ["met5", 1.00, 930.24],
  ["met5", 1.00, 903.04],
  ["met5", 1.00, 875.84],
  ["met5", 1.00, 848.64],
  ["met5", 1.00, 821.44],
  ["met5", 1.00, 794.24],
  ["met5", 1.00, 767.04],
  ["met5", 1.00, 739.84],
  ["met5", 1.00, 712.64],
  ["met5", 1.00, 685.44],
  ["met5", 1.00, 658.24],
  ["met5", 1.00, 631.04],
  ["met5", 1.00, 603.84],
  ["met5", 1.00, 576.64],
  ["met5", 1.00, 549.44],
  ["met5", 1.00, 522.24],
  ["met5", 1.00, 495.04],
  ["met5", 1.00, 467.84],
  ["met5", 1.00, 440.64],
  ["met5", 1.00, 413.44],
  ["met5", 1.00, 386.24],
  ["met5", 1.00, 359.04],
  ["met5", 1.00, 331.84],
  ["met5", 1.00, 304.64],
  ["met5", 1.00, 277.44],
  ["met5", 1.00, 250.24],
  ["met5", 1.00, 223.04],
  ["met5", 1.00, 195.84],
  ["met5", 1.00, 168.64],
  ["met5", 1.00, 141.44],
  ["met5", 1.00, 114.24],
  ["met5", 1.00, 87.04],
  ["met5", 1.00, 59.84],
  ["met5", 1.00, 32.64],
  ["met5", 4239.28, 1691.84],
  ["met5", 4239.28, 1664.64],
  ["met5", 4239.28, 1637.44],
  ["met5", 4239.28, 1610.24],
  ["met5", 4239.28, 1583.04],
  ["met5", 4239.28, 1555.84],
  ["met5", 4239.28, 1528.64],
  ["met5", 4239.28, 1501.44],
  ["met5", 4239.28, 1474.24],
  ["met5", 4239.28, 1447.04],
  ["met5", 4239.28, 1419.84],
  ["met5", 4239.28, 1392.64],
  ["met5", 4239.28, 1365.44],
  ["met5", 4239.28, 1338.24],
  ["met5", 4239.28, 1311.04],
  ["met5", 4239.28, 1283.84],
  ["met5", 4239.28, 1256.64],
  ["met5", 4239.28, 1229.44],
  ["met5", 4239.28, 1202.24],
  ["met5", 4239.28, 1175.04],
  ["met5", 4239.28, 1147.84],
  ["met5", 4239.28, 1120.64],
  ["met5", 4239.28, 1093.44],
  ["met5", 4239.28, 1066.24],
  ["met5", 4239.28, 1039.04],
  ["met5", 4239.28, 1011.84],
  ["met5", 4239.28, 984.64],
  ["met5", 4239.28, 957.44],
  ["met5", 4239.28, 930.24],
  ["met5", 4239.28, 903.04],
  ["met5", 4239.28, 875.84],
  ["met5", 4239.28, 848.64],
  ["met5", 4239.28, 821.44],
  ["met5", 4239.28, 794.24],
  ["met5", 4239.28, 767.04],
  ["met5", 4239.28, 739.84],
  ["met5", 4239.28, 712.64],
  ["met5", 4239.28, 685.44],
  ["met5", 4239.28, 658.24],
  ["met5", 4239.28, 631.04],
  ["met5", 4239.28, 603.84],
  ["met5", 4239.28, 576.64],
  ["met5", 4239.28, 549.44],
  ["met5", 4239.28, 522.24],
  ["met5", 4239.28, 495.04],
  ["met5", 4239.28, 467.84],
  ["met5", 4239.28, 440.64],
  ["met5", 4239.28, 413.44],
  ["met5", 4239.28, 386.24],
  ["met5", 4239.28, 359.04],
  ["met5", 4239.28, 331.84],
  ["met5", 4239.28, 304.64],
  ["met5", 4239.28, 277.44],
  ["met5", 4239.28, 250.24],
  ["met5", 4239.28, 223.04],
  ["met5", 4239.28, 195.84],
  ["met5", 4239.28, 168.64],
  ["met5", 4239.28, 141.44],
  ["met5", 4239.28, 114.24],
  ["met5", 4239.28, 87.04],
  ["met5", 4239.28, 59.84],
  ["met5", 4239.28, 32.64],
]
sources.VSS = [
  ["met5", 1.00, 1678.24],
  ["met5", 1.00, 1651.04],
  ["met5", 1.00, 1623.84],
  ["met5", 1.00, 1596.64],
  ["met5", 1.00, 1569.44],
  ["met5", 1.00, 1542.24],
  ["met5", 1.00, 1515.04],
  ["met5", 1.00, 1487.84],
  ["met5", 1.00, 1460.64],
  ["met5", 1.00, 1433.44],
  ["met5", 1.00, 1406.24],
  ["met5", 1.00, 1379.04],
  ["met5", 1.00, 1351.84],
  ["met5", 1.00, 1324.64],
  ["met5", 1.00, 1297.44],
  ["met5", 1.00, 1270.24],
  ["met5", 1.00, 1243.04],
  ["met5", 1.00, 1215.84],
  ["met5", 1.00, 1188.64],
  ["met5", 1.00, 1161.44],
  ["met5", 1.00, 1134.24],
  ["met5", 1.00, 1107.04],
  ["met5", 1.00, 1079.84],
  ["met5", 1.00, 1052.64],
  ["met5", 1.00, 1025.44],
  ["met5", 1.00, 998.24],
  ["met5", 1.00, 971.04],
  ["met5", 1.00, 943.84],
  ["met5", 1.00, 916.64],
  ["met5", 1.00, 889.44],
  ["met5", 1.00, 862.24],
  ["met5", 1.00, 835.04],
  ["met5", 1.00, 807.84],
  ["met5", 1.00, 780.64],
  ["met5", 1.00, 753.44],
  ["met5", 1.00, 726.24],
  ["met5", 1.00, 699.04],
  ["met5", 1.00, 671.84],
  ["met5", 1.00, 644.64],
  ["met5", 1.00, 617.44],
  ["met5", 1.00, 590.24],
  ["met5", 1.00, 563.04],
  ["met5", 1.00, 535.84],
  ["met5", 1.00, 508.64],
  ["met5", 1.00, 481.44],
  ["met5", 1.00, 454.24],
  ["met5", 1.00, 427.04],
  ["met5", 1.00, 399.84],
  ["met5", 1.00, 372.64],
  ["met5", 1.00, 345.44],
  ["met5", 1.00, 318.24],
  ["met5", 1.00, 291.04],
  ["met5", 1.00, 263.84],
  ["met5", 1.00, 236.64],
  ["met5", 1.00, 209.44],
  ["met5", 1.00, 182.24],
  ["met5", 1.00, 155.04],
  ["met5", 1.00, 127.84],
  ["met5", 1.00, 100.64],
  ["met5", 1.00, 73.44],
  ["met5", 1.00, 46.24],
  ["met5", 1.00, 19.04],
  ["met5", 4239.28, 1678.24],
  ["met5", 4239.28, 1651.04],
  ["met5", 4239.28, 1623.84],
  ["met5", 4239.28, 1596.64],
  ["met5", 4239.28, 1569.44],
  ["met5", 4239.28, 1542.24],
  ["met5", 4239.28, 1515.04],
  ["met5", 4239.28, 1487.84],
  ["met5", 4239.28, 1460.64],
  ["met5", 4239.28, 1433.44],
  ["met5", 4239.28, 1406.24],
  ["met5", 4239.28, 1379.04],
  ["met5", 4239.28, 1351.84],
  ["met5", 4239.28, 1324.64],
  ["met5", 4239.28, 1297.44],
  ["met5", 4239.28, 1270.24],
  ["met5", 4239.28, 1243.04],
  ["met5", 4239.28, 1215.84],
  ["met5", 4239.28, 1188.64],
  ["met5", 4239.28, 1161.44],
  ["met5", 4239.28, 1134.24],
  ["met5", 4239.28, 1107.04],
  ["met5", 4239.28, 1079.84],
  ["met5", 4239.28, 1052.64],
  ["met5", 4239.28, 1025.44],
  ["met5", 4239.28, 998.24],
  ["met5", 4239.28, 971.04],
  ["met5", 4239.28, 943.84],
  ["met5", 4239.28, 916.64],
  ["met5", 4239.28, 889.44],
  ["met5", 4239.28, 862.24],
  ["met5", 4239.28, 835.04],
  ["met5", 4239.28, 807.84],
  ["met5", 4239.28, 780.64],
  ["met5", 4239.28, 753.44],
  ["met5", 4239.28, 726.24],
  ["met5", 4239.28, 699.04],
  ["met5", 4239.28, 671.84],
  ["met5", 4239.28, 644.64],
  ["met5", 4239.28, 617.44],
  ["met5", 4239.28, 590.24],
  ["met5", 4239.28, 563.04],
  ["met5", 4239.28, 535.84],
  ["met5", 4239.28, 508.64],
  ["met5", 4239.28, 481.44],
  ["met5", 4239.28, 454.24],
  ["met5", 4239.28, 427.04],
  ["met5", 4239.28, 399.84],
  ["met5", 4239.28, 372.64],
  ["met5", 4239.28, 345.44],
  ["met5", 4239.28, 318.24],
  ["met5", 4239.28, 291.04],
  ["met5", 4239.28, 263.84],
  ["met5", 4239.28, 236.64],
  ["met5", 4239.28, 209.44],
  ["met5", 4239.28, 182.24],
  ["met5", 4239.28, 155.04],
  ["met5", 4239.28, 127.84],
  ["met5", 4239.28, 100.64],
  ["met5", 4239.28, 73.44],
  ["met5", 4239.28, 46.24],
  ["met5", 4239.28, 19.04],
]

# AXI4-Lite bits that the register map never uses
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "registers are word-aligned, so address bits 1:0 are ignored, and no register has a field above bit 27"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]", "s_axil_rdata[28]", "s_axil_rdata[29]", "s_axil_rdata[31]"]
reason = "the block answers only OKAY or SLVERR, whose low bit is zero, and these read-data bits are zero in every register, the identity included"

# Tegu-IPP sign-off, revision eco1

include = "signoff/ipp.limits.toml"
design = "design_eco1.json"
patience = 3

# Equivalence compares the layout with the patched RTL's own netlist.
[files]
synth = "build/ipp_eco1/1_synth.v"
odb = "build/ipp_eco1/6_eco1_timing.odb"
gds = "build/ipp_eco1/6_eco1_timing.gds"

[frozen]
start = "build/ipp/6_final.odb"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline", "ports"]
layers = ["met5"]

# The specification allows one functional ECO of at most 300 cells added or moved.
[[goal]]
figure = "eco1_cells"
value = "cells_added + cells_moved"
max = 300

[[mode]]
name = "func"
sdc = ["constraints/ipp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ipp_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ipp_capture.sdc"]

# The flow builds the SRAM abstract with gate areas on its inputs, so that
# antenna repair protects the nets into it. The bench's own model stands in for
# the kit's, because the eco1 cases alter stored words through it.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/ipp/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[timing.macro_pin]]
name = ["*/addr0*", "*/wmask0*", "*/addr1*"]
reason = "The SRAM's typical-only Liberty asks 0.04 ns at its address and mask pins, which no kit cell meets. The flow repairs its drivers to 0.10 ns from a run-time copy of the Liberty."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow replaces the flops with scan flops and stitches the chains after synthesis."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous and is released through the two-flop synchronizer in ipp_reset_sync."

[power]
# The chip's grid joins the met5 straps only at the west and east edges, so the
# drop is fed there alone. 'make power-sources' writes these points from the
# floorplan's straps.
sources.VDD = [
    ["met5", 0.8, 456.96],
    ["met5", 0.8, 484.16],
    ["met5", 0.8, 511.36],
    ["met5", 0.8, 538.56],
    ["met5", 0.8, 565.76],
    ["met5", 0.8, 592.96],
    ["met5", 0.8, 620.16],
    ["met5", 0.8, 647.36],
    ["met5", 0.8, 674.56],
    ["met5", 0.8, 701.76],
    ["met5", 0.8, 728.96],
    ["met5", 0.8, 756.16],
    ["met5", 0.8, 783.36],
    ["met5", 0.8, 810.56],
    ["met5", 0.8, 837.76],
    ["met5", 0.8, 864.96],
    ["met5", 0.8, 892.16],
    ["met5", 0.8, 919.36],
    ["met5", 0.8, 946.56],
    ["met5", 0.8, 973.76],
    ["met5", 0.8, 1000.96],
    ["met5", 0.8, 1028.16],
    ["met5", 0.8, 1055.36],
    ["met5", 0.8, 1082.56],
    ["met5", 0.8, 1109.76],
    ["met5", 0.8, 1136.96],
    ["met5", 0.8, 1164.16],
    ["met5", 0.8, 1191.36],
    ["met5", 0.8, 1218.56],
    ["met5", 0.8, 1245.76],
    ["met5", 0.8, 1272.96],
    ["met5", 0.8, 1300.16],
    ["met5", 0.8, 1327.36],
    ["met5", 0.8, 1354.56],
    ["met5", 0.8, 1381.76],
    ["met5", 0.8, 1408.96],
    ["met5", 0.8, 1436.16],
    ["met5", 0.8, 1463.36],
    ["met5", 2.4, 35.55],
    ["met5", 2.4, 62.75],
    ["met5", 2.4, 89.95],
    ["met5", 2.4, 117.15],
    ["met5", 2.4, 144.35],
    ["met5", 2.4, 171.55],
    ["met5", 2.4, 198.75],
    ["met5", 2.4, 225.95],
    ["met5", 2.4, 253.15],
    ["met5", 2.4, 280.35],
    ["met5", 2.4, 307.55],
    ["met5", 2.4, 334.75],
    ["met5", 2.4, 361.95],
    ["met5", 2.4, 389.15],
    ["met5", 2.4, 416.35],
    ["met5", 2.4, 1503.97],
    ["met5", 2.4, 1531.17],
    ["met5", 2.4, 1558.37],
    ["met5", 2.4, 1585.57],
    ["met5", 2.4, 1612.77],
    ["met5", 2.4, 1639.97],
    ["met5", 2.4, 1667.17],
    ["met5", 2.4, 1694.37],
    ["met5", 2.4, 1721.57],
    ["met5", 2.4, 1748.77],
    ["met5", 2.4, 1775.97],
    ["met5", 2.4, 1803.17],
    ["met5", 2.4, 1830.37],
    ["met5", 2.4, 1857.57],
    ["met5", 2.4, 1884.77],
    ["met5", 3047.4, 35.55],
    ["met5", 3047.4, 62.75],
    ["met5", 3047.4, 89.95],
    ["met5", 3047.4, 117.15],
    ["met5", 3047.4, 144.35],
    ["met5", 3047.4, 171.55],
    ["met5", 3047.4, 198.75],
    ["met5", 3047.4, 225.95],
    ["met5", 3047.4, 253.15],
    ["met5", 3047.4, 280.35],
    ["met5", 3047.4, 307.55],
    ["met5", 3047.4, 334.75],
    ["met5", 3047.4, 361.95],
    ["met5", 3047.4, 389.15],
    ["met5", 3047.4, 416.35],
    ["met5", 3047.4, 1503.97],
    ["met5", 3047.4, 1531.17],
    ["met5", 3047.4, 1558.37],
    ["met5", 3047.4, 1585.57],
    ["met5", 3047.4, 1612.77],
    ["met5", 3047.4, 1639.97],
    ["met5", 3047.4, 1667.17],
    ["met5", 3047.4, 1694.37],
    ["met5", 3047.4, 1721.57],
    ["met5", 3047.4, 1748.77],
    ["met5", 3047.4, 1775.97],
    ["met5", 3047.4, 1803.17],
    ["met5", 3047.4, 1830.37],
    ["met5", 3047.4, 1857.57],
    ["met5", 3047.4, 1884.77],
    ["met5", 3049.0, 456.96],
    ["met5", 3049.0, 484.16],
    ["met5", 3049.0, 511.36],
    ["met5", 3049.0, 538.56],
    ["met5", 3049.0, 565.76],
    ["met5", 3049.0, 592.96],
    ["met5", 3049.0, 620.16],
    ["met5", 3049.0, 647.36],
    ["met5", 3049.0, 674.56],
    ["met5", 3049.0, 701.76],
    ["met5", 3049.0, 728.96],
    ["met5", 3049.0, 756.16],
    ["met5", 3049.0, 783.36],
    ["met5", 3049.0, 810.56],
    ["met5", 3049.0, 837.76],
    ["met5", 3049.0, 864.96],
    ["met5", 3049.0, 892.16],
    ["met5", 3049.0, 919.36],
    ["met5", 3049.0, 946.56],
    ["met5", 3049.0, 973.76],
    ["met5", 3049.0, 1000.96],
    ["met5", 3049.0, 1028.16],
    ["met5", 3049.0, 1055.36],
    ["met5", 3049.0, 1082.56],
    ["met5", 3049.0, 1109.76],
    ["met5", 3049.0, 1136.96],
    ["met5", 3049.0, 1164.16],
    ["met5", 3049.0, 1191.36],
    ["met5", 3049.0, 1218.56],
    ["met5", 3049.0, 1245.76],
    ["met5", 3049.0, 1272.96],
    ["met5", 3049.0, 1300.16],
    ["met5", 3049.0, 1327.36],
    ["met5", 3049.0, 1354.56],
    ["met5", 3049.0, 1381.76],
    ["met5", 3049.0, 1408.96],
    ["met5", 3049.0, 1436.16],
    ["met5", 3049.0, 1463.36],
]
sources.VSS = [
    ["met5", 0.8, 443.36],
    ["met5", 0.8, 470.56],
    ["met5", 0.8, 497.76],
    ["met5", 0.8, 524.96],
    ["met5", 0.8, 552.16],
    ["met5", 0.8, 579.36],
    ["met5", 0.8, 606.56],
    ["met5", 0.8, 633.76],
    ["met5", 0.8, 660.96],
    ["met5", 0.8, 688.16],
    ["met5", 0.8, 715.36],
    ["met5", 0.8, 742.56],
    ["met5", 0.8, 769.76],
    ["met5", 0.8, 796.96],
    ["met5", 0.8, 824.16],
    ["met5", 0.8, 851.36],
    ["met5", 0.8, 878.56],
    ["met5", 0.8, 905.76],
    ["met5", 0.8, 932.96],
    ["met5", 0.8, 960.16],
    ["met5", 0.8, 987.36],
    ["met5", 0.8, 1014.56],
    ["met5", 0.8, 1041.76],
    ["met5", 0.8, 1068.96],
    ["met5", 0.8, 1096.16],
    ["met5", 0.8, 1123.36],
    ["met5", 0.8, 1150.56],
    ["met5", 0.8, 1177.76],
    ["met5", 0.8, 1204.96],
    ["met5", 0.8, 1232.16],
    ["met5", 0.8, 1259.36],
    ["met5", 0.8, 1286.56],
    ["met5", 0.8, 1313.76],
    ["met5", 0.8, 1340.96],
    ["met5", 0.8, 1368.16],
    ["met5", 0.8, 1395.36],
    ["met5", 0.8, 1422.56],
    ["met5", 0.8, 1449.76],
    ["met5", 2.4, 21.95],
    ["met5", 2.4, 49.15],
    ["met5", 2.4, 76.35],
    ["met5", 2.4, 103.55],
    ["met5", 2.4, 130.75],
    ["met5", 2.4, 157.95],
    ["met5", 2.4, 185.15],
    ["met5", 2.4, 212.35],
    ["met5", 2.4, 239.55],
    ["met5", 2.4, 266.75],
    ["met5", 2.4, 293.95],
    ["met5", 2.4, 321.15],
    ["met5", 2.4, 348.35],
    ["met5", 2.4, 375.55],
    ["met5", 2.4, 402.75],
    ["met5", 2.4, 1490.37],
    ["met5", 2.4, 1517.57],
    ["met5", 2.4, 1544.77],
    ["met5", 2.4, 1571.97],
    ["met5", 2.4, 1599.17],
    ["met5", 2.4, 1626.37],
    ["met5", 2.4, 1653.57],
    ["met5", 2.4, 1680.77],
    ["met5", 2.4, 1707.97],
    ["met5", 2.4, 1735.17],
    ["met5", 2.4, 1762.37],
    ["met5", 2.4, 1789.57],
    ["met5", 2.4, 1816.77],
    ["met5", 2.4, 1843.97],
    ["met5", 2.4, 1871.17],
    ["met5", 3047.4, 21.95],
    ["met5", 3047.4, 49.15],
    ["met5", 3047.4, 76.35],
    ["met5", 3047.4, 103.55],
    ["met5", 3047.4, 130.75],
    ["met5", 3047.4, 157.95],
    ["met5", 3047.4, 185.15],
    ["met5", 3047.4, 212.35],
    ["met5", 3047.4, 239.55],
    ["met5", 3047.4, 266.75],
    ["met5", 3047.4, 293.95],
    ["met5", 3047.4, 321.15],
    ["met5", 3047.4, 348.35],
    ["met5", 3047.4, 375.55],
    ["met5", 3047.4, 402.75],
    ["met5", 3047.4, 1490.37],
    ["met5", 3047.4, 1517.57],
    ["met5", 3047.4, 1544.77],
    ["met5", 3047.4, 1571.97],
    ["met5", 3047.4, 1599.17],
    ["met5", 3047.4, 1626.37],
    ["met5", 3047.4, 1653.57],
    ["met5", 3047.4, 1680.77],
    ["met5", 3047.4, 1707.97],
    ["met5", 3047.4, 1735.17],
    ["met5", 3047.4, 1762.37],
    ["met5", 3047.4, 1789.57],
    ["met5", 3047.4, 1816.77],
    ["met5", 3047.4, 1843.97],
    ["met5", 3047.4, 1871.17],
    ["met5", 3049.0, 443.36],
    ["met5", 3049.0, 470.56],
    ["met5", 3049.0, 497.76],
    ["met5", 3049.0, 524.96],
    ["met5", 3049.0, 552.16],
    ["met5", 3049.0, 579.36],
    ["met5", 3049.0, 606.56],
    ["met5", 3049.0, 633.76],
    ["met5", 3049.0, 660.96],
    ["met5", 3049.0, 688.16],
    ["met5", 3049.0, 715.36],
    ["met5", 3049.0, 742.56],
    ["met5", 3049.0, 769.76],
    ["met5", 3049.0, 796.96],
    ["met5", 3049.0, 824.16],
    ["met5", 3049.0, 851.36],
    ["met5", 3049.0, 878.56],
    ["met5", 3049.0, 905.76],
    ["met5", 3049.0, 932.96],
    ["met5", 3049.0, 960.16],
    ["met5", 3049.0, 987.36],
    ["met5", 3049.0, 1014.56],
    ["met5", 3049.0, 1041.76],
    ["met5", 3049.0, 1068.96],
    ["met5", 3049.0, 1096.16],
    ["met5", 3049.0, 1123.36],
    ["met5", 3049.0, 1150.56],
    ["met5", 3049.0, 1177.76],
    ["met5", 3049.0, 1204.96],
    ["met5", 3049.0, 1232.16],
    ["met5", 3049.0, 1259.36],
    ["met5", 3049.0, 1286.56],
    ["met5", 3049.0, 1313.76],
    ["met5", 3049.0, 1340.96],
    ["met5", 3049.0, 1368.16],
    ["met5", 3049.0, 1395.36],
    ["met5", 3049.0, 1422.56],
    ["met5", 3049.0, 1449.76],
]

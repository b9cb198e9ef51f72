# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
reason = "rst_n is asynchronous and enters the clk domain through a two-flop synchronizer without a reset of its own"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_rst_n"]
reason = "cfg_rst_n is asynchronous and enters the cfg_clk domain through a two-flop synchronizer without a reset of its own"

[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_fifo.wr_gray*", "u_cmd_fifo.rd_gray*", "u_resp_fifo.wr_gray*", "u_resp_fifo.rd_gray*"]
gated_by = ["u_cfg_link.state[0]*", "u_flush_req_sync.stage2*"]
reason = "FIFO pointers are Gray coded, so a capture sees at most one bit change; each side clears its synchronizers only while the flush handshake has the other side stopped"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_link.state[1]*", "u_cfg_engine.flush_ack*", "u_cfg_engine.clk_reset_pending*"]
reason = "the flush request (link state bit 1), its acknowledgement and the clk reset flag are levels held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_fifo.storage*", "u_resp_fifo.storage*"]
reason = "a FIFO word is written before the write pointer moves, and read only once the synchronized write pointer shows it"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; until then the RTL ties scan_out low"

# SPARE CELLS
# The spare_* cells have every input tied low by their group's tie cell and every output
# open until a revision joins them. The structure check finds nothing in them (an open output
# is no net), and an [[allow]] entry that matches no finding fails that check, so none is
# listed here.

# SRAMS
[[timing.macro_pin]]
name = ["u_table*/addr0*", "u_table*/addr1*", "u_table*/wmask0*", "u_history*/addr0*", "u_history*/addr1*", "u_history*/wmask0*"]
reason = "the SRAM views limit address and mask slew to 0.04 ns, which no cell drives; the SDC holds these pins to its 0.75 ns design limit"

# Run-time copies of the views with antenna gate areas on the input pins, which the kit's LEFs lack.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/tsc/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/tsc/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# POWER
# The chip's grid joins the met5 straps at the west and east die edges, so the drop is fed
# at both ends of every strap (x = 1.0 and 2735.94 um, the strap centres from the floorplan's
# supply pins; VDD straps every 27.6 um from y = 38.48, VSS from y = 24.68).
[power]
mode = "func"
sources.VDD = [
  ["met5", 1.0, 38.48], ["met5", 2735.94, 38.48],
  ["met5", 1.0, 66.08], ["met5", 2735.94, 66.08],
  ["met5", 1.0, 93.68], ["met5", 2735.94, 93.68],
  ["met5", 1.0, 121.28], ["met5", 2735.94, 121.28],
  ["met5", 1.0, 148.88], ["met5", 2735.94, 148.88],
  ["met5", 1.0, 176.48], ["met5", 2735.94, 176.48],
  ["met5", 1.0, 204.08], ["met5", 2735.94, 204.08],
  ["met5", 1.0, 231.68], ["met5", 2735.94, 231.68],
  ["met5", 1.0, 259.28], ["met5", 2735.94, 259.28],
  ["met5", 1.0, 286.88], ["met5", 2735.94, 286.88],
  ["met5", 1.0, 314.48], ["met5", 2735.94, 314.48],
  ["met5", 1.0, 342.08], ["met5", 2735.94, 342.08],
  ["met5", 1.0, 369.68], ["met5", 2735.94, 369.68],
  ["met5", 1.0, 397.28], ["met5", 2735.94, 397.28],
  ["met5", 1.0, 424.88], ["met5", 2735.94, 424.88],
  ["met5", 1.0, 452.48], ["met5", 2735.94, 452.48],
  ["met5", 1.0, 480.08], ["met5", 2735.94, 480.08],
  ["met5", 1.0, 507.68], ["met5", 2735.94, 507.68],
  ["met5", 1.0, 535.28], ["met5", 2735.94, 535.28],
  ["met5", 1.0, 562.88], ["met5", 2735.94, 562.88],
  ["met5", 1.0, 590.48], ["met5", 2735.94, 590.48],
  ["met5", 1.0, 618.08], ["met5", 2735.94, 618.08],
  ["met5", 1.0, 645.68], ["met5", 2735.94, 645.68],
  ["met5", 1.0, 673.28], ["met5", 2735.94, 673.28],
  ["met5", 1.0, 700.88], ["met5", 2735.94, 700.88],
  ["met5", 1.0, 728.48], ["met5", 2735.94, 728.48],
  ["met5", 1.0, 756.08], ["met5", 2735.94, 756.08],
  ["met5", 1.0, 783.68], ["met5", 2735.94, 783.68],
  ["met5", 1.0, 811.28], ["met5", 2735.94, 811.28],
  ["met5", 1.0, 838.88], ["met5", 2735.94, 838.88],
  ["met5", 1.0, 866.48], ["met5", 2735.94, 866.48],
  ["met5", 1.0, 894.08], ["met5", 2735.94, 894.08],
  ["met5", 1.0, 921.68], ["met5", 2735.94, 921.68],
  ["met5", 1.0, 949.28], ["met5", 2735.94, 949.28],
  ["met5", 1.0, 976.88], ["met5", 2735.94, 976.88],
  ["met5", 1.0, 1004.48], ["met5", 2735.94, 1004.48],
  ["met5", 1.0, 1032.08], ["met5", 2735.94, 1032.08],
  ["met5", 1.0, 1059.68], ["met5", 2735.94, 1059.68],
  ["met5", 1.0, 1087.28], ["met5", 2735.94, 1087.28],
  ["met5", 1.0, 1114.88], ["met5", 2735.94, 1114.88],
  ["met5", 1.0, 1142.48], ["met5", 2735.94, 1142.48],
  ["met5", 1.0, 1170.08], ["met5", 2735.94, 1170.08],
  ["met5", 1.0, 1197.68], ["met5", 2735.94, 1197.68],
  ["met5", 1.0, 1225.28], ["met5", 2735.94, 1225.28],
  ["met5", 1.0, 1252.88], ["met5", 2735.94, 1252.88],
  ["met5", 1.0, 1280.48], ["met5", 2735.94, 1280.48],
  ["met5", 1.0, 1308.08], ["met5", 2735.94, 1308.08],
  ["met5", 1.0, 1335.68], ["met5", 2735.94, 1335.68],
  ["met5", 1.0, 1363.28], ["met5", 2735.94, 1363.28],
  ["met5", 1.0, 1390.88], ["met5", 2735.94, 1390.88],
  ["met5", 1.0, 1418.48], ["met5", 2735.94, 1418.48],
  ["met5", 1.0, 1446.08], ["met5", 2735.94, 1446.08],
  ["met5", 1.0, 1473.68], ["met5", 2735.94, 1473.68],
  ["met5", 1.0, 1501.28], ["met5", 2735.94, 1501.28],
  ["met5", 1.0, 1528.88], ["met5", 2735.94, 1528.88],
  ["met5", 1.0, 1556.48], ["met5", 2735.94, 1556.48],
  ["met5", 1.0, 1584.08], ["met5", 2735.94, 1584.08],
  ["met5", 1.0, 1611.68], ["met5", 2735.94, 1611.68],
  ["met5", 1.0, 1639.28], ["met5", 2735.94, 1639.28],
  ["met5", 1.0, 1666.88], ["met5", 2735.94, 1666.88],
  ["met5", 1.0, 1694.48], ["met5", 2735.94, 1694.48],
]
sources.VSS = [
  ["met5", 1.0, 24.68], ["met5", 2735.94, 24.68],
  ["met5", 1.0, 52.28], ["met5", 2735.94, 52.28],
  ["met5", 1.0, 79.88], ["met5", 2735.94, 79.88],
  ["met5", 1.0, 107.48], ["met5", 2735.94, 107.48],
  ["met5", 1.0, 135.08], ["met5", 2735.94, 135.08],
  ["met5", 1.0, 162.68], ["met5", 2735.94, 162.68],
  ["met5", 1.0, 190.28], ["met5", 2735.94, 190.28],
  ["met5", 1.0, 217.88], ["met5", 2735.94, 217.88],
  ["met5", 1.0, 245.48], ["met5", 2735.94, 245.48],
  ["met5", 1.0, 273.08], ["met5", 2735.94, 273.08],
  ["met5", 1.0, 300.68], ["met5", 2735.94, 300.68],
  ["met5", 1.0, 328.28], ["met5", 2735.94, 328.28],
  ["met5", 1.0, 355.88], ["met5", 2735.94, 355.88],
  ["met5", 1.0, 383.48], ["met5", 2735.94, 383.48],
  ["met5", 1.0, 411.08], ["met5", 2735.94, 411.08],
  ["met5", 1.0, 438.68], ["met5", 2735.94, 438.68],
  ["met5", 1.0, 466.28], ["met5", 2735.94, 466.28],
  ["met5", 1.0, 493.88], ["met5", 2735.94, 493.88],
  ["met5", 1.0, 521.48], ["met5", 2735.94, 521.48],
  ["met5", 1.0, 549.08], ["met5", 2735.94, 549.08],
  ["met5", 1.0, 576.68], ["met5", 2735.94, 576.68],
  ["met5", 1.0, 604.28], ["met5", 2735.94, 604.28],
  ["met5", 1.0, 631.88], ["met5", 2735.94, 631.88],
  ["met5", 1.0, 659.48], ["met5", 2735.94, 659.48],
  ["met5", 1.0, 687.08], ["met5", 2735.94, 687.08],
  ["met5", 1.0, 714.68], ["met5", 2735.94, 714.68],
  ["met5", 1.0, 742.28], ["met5", 2735.94, 742.28],
  ["met5", 1.0, 769.88], ["met5", 2735.94, 769.88],
  ["met5", 1.0, 797.48], ["met5", 2735.94, 797.48],
  ["met5", 1.0, 825.08], ["met5", 2735.94, 825.08],
  ["met5", 1.0, 852.68], ["met5", 2735.94, 852.68],
  ["met5", 1.0, 880.28], ["met5", 2735.94, 880.28],
  ["met5", 1.0, 907.88], ["met5", 2735.94, 907.88],
  ["met5", 1.0, 935.48], ["met5", 2735.94, 935.48],
  ["met5", 1.0, 963.08], ["met5", 2735.94, 963.08],
  ["met5", 1.0, 990.68], ["met5", 2735.94, 990.68],
  ["met5", 1.0, 1018.28], ["met5", 2735.94, 1018.28],
  ["met5", 1.0, 1045.88], ["met5", 2735.94, 1045.88],
  ["met5", 1.0, 1073.48], ["met5", 2735.94, 1073.48],
  ["met5", 1.0, 1101.08], ["met5", 2735.94, 1101.08],
  ["met5", 1.0, 1128.68], ["met5", 2735.94, 1128.68],
  ["met5", 1.0, 1156.28], ["met5", 2735.94, 1156.28],
  ["met5", 1.0, 1183.88], ["met5", 2735.94, 1183.88],
  ["met5", 1.0, 1211.48], ["met5", 2735.94, 1211.48],
  ["met5", 1.0, 1239.08], ["met5", 2735.94, 1239.08],
  ["met5", 1.0, 1266.68], ["met5", 2735.94, 1266.68],
  ["met5", 1.0, 1294.28], ["met5", 2735.94, 1294.28],
  ["met5", 1.0, 1321.88], ["met5", 2735.94, 1321.88],
  ["met5", 1.0, 1349.48], ["met5", 2735.94, 1349.48],
  ["met5", 1.0, 1377.08], ["met5", 2735.94, 1377.08],
  ["met5", 1.0, 1404.68], ["met5", 2735.94, 1404.68],
  ["met5", 1.0, 1432.28], ["met5", 2735.94, 1432.28],
  ["met5", 1.0, 1459.88], ["met5", 2735.94, 1459.88],
  ["met5", 1.0, 1487.48], ["met5", 2735.94, 1487.48],
  ["met5", 1.0, 1515.08], ["met5", 2735.94, 1515.08],
  ["met5", 1.0, 1542.68], ["met5", 2735.94, 1542.68],
  ["met5", 1.0, 1570.28], ["met5", 2735.94, 1570.28],
  ["met5", 1.0, 1597.88], ["met5", 2735.94, 1597.88],
  ["met5", 1.0, 1625.48], ["met5", 2735.94, 1625.48],
  ["met5", 1.0, 1653.08], ["met5", 2735.94, 1653.08],
  ["met5", 1.0, 1680.68], ["met5", 2735.94, 1680.68],
]

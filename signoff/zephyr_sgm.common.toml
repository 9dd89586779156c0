# The timing audit walks every one of the 1,056 ports and took over an hour
# at SS in the second whole run, so every time-out is six times the default.
patience = 6

# axi_clk is clk divided by two outside the block, with its rising edges on
# rising edges of clk, so the two are timed together.
related_clocks = [["axi_clk", "clk"]]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# Port budgets that the specification sets for the resets and the scan ports
# in functional use: 40% of the port's own clock period.
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.364]

[[timing.port]]
name = ["axi_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.727]

[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.364]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.364]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch that hands the scan chain from the clk flops to the axi_clk flops"

# AXI4-Lite address bits 1 and 0 select bytes inside a word, and no register
# has a field above bit 10, so those data bits and their strobes are unread.
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "word-aligned addresses and no register field above bit 10"

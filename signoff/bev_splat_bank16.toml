include = ["signoff/bev_splat_bank16.limits.toml", "signoff/bev_splat_bank16.power.toml"]
design = "bank16/design.json"
related_clocks = [["clk", "axi_clk"]]

# RELEASE 1.6
# Sixteen banks of 64-word register files behind release 1.5's ports, registers and results.
# -D layout=8_detail_place points a run at the placed layout. Its power check stops there at the
# extraction, with the workload's activity written for the project's drop estimate.
[vars]
layout = "final"

[files]
synth = "build/bank16/synth/bev_splat.v"
def = "build/bank16/layout/$layout.def"
gds = "build/bank16/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bev_splat_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bev_splat_shift.sdc"]

# The specification budgets scan ports only in shift. In func they are timed
# like the contribution ports beside them, since scan_out follows a flop there.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv", "models/fakeregfile.sv"]
lib = { slow = "build/views/fakeregfile_64x64.lib", typical = "build/views/fakeregfile_64x64.lib", fast = "build/views/fakeregfile_64x64.lib" }

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the clk tree to the axi_clk tree"

[[allow]]
what = "unread_input"
names = ["axi_awprot*", "axi_arprot*", "axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]",
  "axi_wdata[4]", "axi_wdata[5]", "axi_wdata[6]", "axi_wdata[7]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]",
  "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]",
  "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]",
  "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "AXI4-Lite fields that the register map does not use: protection, the byte offset within a word, and write data and strobes of bits that no register holds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "reset pins change at any time and enter only two-flop synchronizers"

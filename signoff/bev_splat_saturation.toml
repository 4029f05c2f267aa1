include = ["signoff/bev_splat.limits.toml", "signoff/bev_splat.power.toml", "signoff/bev_splat_saturation.removed.toml"]
design = "eco/design.json"
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/eco/synth/bev_splat.v"
def = "build/eco/layout/final.def"
gds = "build/eco/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bev_splat_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bev_splat_shift.sdc"]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# THE START LAYOUT
# Release 1.0's routed database. The ECO adds cells into free sites and moves no start cell.
# The cells it removes are listed in the included file, generated with the patch.
[frozen]
start = "build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the removed cells are release 1.0 logic that drives nothing once the changed registers of the register block read the new logic"

# SIZE OF THE CHANGE
# Set from the patched synthesis before the ECO ran. It has 166 new registers and 981 more
# cells than release 1.0's synthesis, so the ECO may add twice that for the buffers and
# sizes that the long wires of the bank band need. Removed cells are the logic that drives
# nothing once the read and response registers of the register block are rewired, at most
# the 400 cells of their old fan-in. No start cell may move. Rerouted nets are those that
# touch a new or removed cell, about two for each added cell.
[[goal]]
figure = "cells_added"
max = 2300

[[goal]]
figure = "cells_removed"
max = 400

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 4600

# HAND-OFF VIEWS OF RELEASE 1.1
[[rebuilt]]
committed = "views/1.1/*.lef"
built = "build/eco/views/*.lef"

[[rebuilt]]
committed = "views/1.1/*.lib"
built = "build/eco/views/*.lib"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv", "models/fakeregfile.sv"]
lib = { slow = "build/views/fakeregfile_128x64.lib", typical = "build/views/fakeregfile_128x64.lib", fast = "build/views/fakeregfile_128x64.lib" }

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
reason = "scan flops are swapped in and stitched by the layout flow, and the ECO's new registers join those chains"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "reset pins change at any time and enter only two-flop synchronizers"

# PLANTED FAULT
# The count taken from the drain's saturation flag, which is raised by a shifted -129 that
# rounds up to -128.
[[fault]]
patch = "tests/faults/saturation_count_from_flag.patch"
build = "make eco-src"
fails = "bench:run/test=saturation"

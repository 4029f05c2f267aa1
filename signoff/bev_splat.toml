include = ["signoff/bev_splat.limits.toml", "signoff/bev_splat.power.toml"]
design = "design.json"
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/synth/bev_splat.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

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

# HAND-OFF VIEWS
# make handoff-views writes the built views before the run, and make
# handoff-update copies them into views/.
[[rebuilt]]
committed = "views/*.lef"
built = "build/layout/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/layout/views/*.lib"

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
reason = "scan flops are swapped in and stitched by the layout flow"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "reset pins change at any time and enter only two-flop synchronizers"

# PLANTED FAULTS
[[fault]]
patch = "tests/faults/bank_forward_removed.patch"
fails = "bench:run/test=forward"

[[fault]]
patch = "tests/faults/drain_sum_after_shift.patch"
fails = "bench:run/test=checksum"

[[fault]]
patch = "tests/faults/product_ties_away.patch"
fails = "bench:run/test=random"

# The crossings check reads only the netlist of the DEF, so the DEF written
# after the power grid stands in for the final one and no placement is run.
[[fault]]
patch = "tests/faults/reset_sync_one_flop.patch"
build = "make layout-floorplan && cp build/layout/5_power.def build/layout/final.def"
fails = "crossings:synchroniser/rst_n"

[[fault]]
patch = "tests/faults/pin_order_swapped.patch"
build = "make build/layout/8_detail_place.odb"
command = "make floorplan-check"
says = "FAIL pins out of order"
release = true

[[fault]]
patch = "tests/faults/scan_link_skipped.patch"
build = "make build/layout/8_detail_place.odb"
command = "make scan-shift SCAN_NETLIST=build/layout/8_detail_place.v"
says = "structure FAILED (no path from net scan_lockup_net"
release = true

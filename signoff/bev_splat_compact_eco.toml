include = ["signoff/bev_splat_compact_eco.limits.toml", "signoff/bev_splat_compact.power.toml"]
design = "compact_eco/design.json"
related_clocks = [["clk", "axi_clk"]]

# The equivalence trial reads the patched database before routing: -D stage=eco_patched.
[vars]
stage = "final"

# RELEASE 1.4
# Bus errors and REVISION in spare cells on release 1.3's routed database, with its outline,
# pins and supply bumps.
[files]
synth = "build/compact_eco/synth/bev_splat.v"
def = "build/compact_eco/layout/$stage.def"
gds = "build/compact_eco/layout/final.gds"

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

# A METAL-ONLY CHANGE
# Every cell of release 1.3 stays where and what it is, fill included, and the supply mesh on
# M8 and M9 with its vias does not change.
[frozen]
start = "build/compact/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["M8", "V8", "M9", "V7"]
reason = "release 1.4 is a metal-only change of release 1.3, built from its spare cells"

# SIZE OF THE CHANGE
# Set from the netlist patch before the first route: no cell added, removed, moved or resized,
# and at most 1.5 times the 95 nets that the patch touches rerouted, since the router also
# moves neighbouring wires.
[[goal]]
figure = "cells_added"
max = 0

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
max = 142

# HAND-OFF VIEWS OF RELEASE 1.4
# make compact-eco-handoff-views writes the built views before the run, and make
# compact-eco-handoff-update copies them into views/1.4.
[[rebuilt]]
committed = "views/1.4/*.lef"
built = "build/compact_eco/views/*.lef"

[[rebuilt]]
committed = "views/1.4/*.lib"
built = "build/compact_eco/views/*.lib"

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
# Those of release 1.3 whose build this configuration runs: the RTL faults through the patched
# copy of the sources, and the crossings fault through the start of release 1.3's layout. The
# faults of pin placement, scan stitching and spare creation lie in release 1.3's own stages,
# which this build takes as they are. Then three of the ECO's own.
[[fault]]
patch = "tests/faults/bank_forward_removed.patch"
build = "make compact-eco-src"
fails = "bench:run/test=forward"

[[fault]]
patch = "tests/faults/drain_sum_after_shift.patch"
build = "make compact-eco-src"
fails = "bench:run/test=checksum"

[[fault]]
patch = "tests/faults/product_ties_away.patch"
build = "make compact-eco-src"
fails = "bench:run/test=random"

[[fault]]
patch = "tests/faults/saturation_count_from_flag.patch"
build = "make compact-eco-src"
fails = "bench:run/test=saturation"

# The crossings check reads only the netlist of the DEF, so the DEF written
# after the power grid stands in for the final one and no placement is run.
[[fault]]
patch = "tests/faults/reset_sync_one_flop.patch"
build = "make compact-layout-floorplan && cp build/compact/layout/5_power.def build/compact_eco/layout/final.def"
fails = "crossings:synchroniser/rst_n"

[[fault]]
patch = "tests/faults/eco_gate_net_swapped.patch"
command = "make compact-eco-netlist-check"
says = "differs from the patched synthesis"
needs = ["build/compact/layout/final.v"]
release = true

[[fault]]
patch = "tests/faults/used_spare_unlisted.patch"
command = "make compact-eco-netlist-check && make compact-eco-floorplan-check CECO_USED=build/compact_eco/netlist_check/used_spares.txt"
says = "is not on the used-spares list"
needs = ["build/compact/layout/final.v", "build/compact/layout/5_power.def"]
release = true

[[fault]]
patch = "tests/faults/eco_chain_report_stale.patch"
build = "rm -f build/compact_eco/layout/reports/scan_chains.txt && make -o build/compact_eco/netlist/scan_chains.txt build/compact_eco/layout/reports/scan_chains.txt"
command = "make compact-eco-scan-shift"
says = "no path from net"
needs = ["build/compact_eco/layout/final.v"]
release = true

include = ["signoff/bev_splat_lowpower.limits.toml", "signoff/bev_splat_compact.power.toml"]
design = "lowpower/design.json"
related_clocks = [["clk", "axi_clk"]]

# RELEASE 1.5
# The function of release 1.4 with clock gates in place of load enables, laid out anew on
# release 1.3's outline, with its pins, grid and supply bumps.
[files]
synth = "build/lowpower/synth/bev_splat.v"
def = "build/lowpower/layout/final.def"
gds = "build/lowpower/layout/final.gds"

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

# A DROP-IN REPLACEMENT
# The ports, the pin shapes and places, the south pin order and the outline are release 1.3's.
[frozen]
start = "build/compact/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.5 replaces releases 1.3 and 1.4 in the same place and wiring"

# HAND-OFF VIEWS OF RELEASE 1.5
# make lowpower-handoff-views writes the built views before the run, and make
# lowpower-handoff-update copies them into views/1.5.
[[rebuilt]]
committed = "views/1.5/*.lef"
built = "build/lowpower/views/*.lef"

[[rebuilt]]
committed = "views/1.5/*.lib"
built = "build/lowpower/views/*.lib"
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

# LOCKSTEP WITH RELEASE 1.4
# The locked bench with release 1.4's RTL bound beside the design and compared at every output
# in every clk cycle, so that a mutant is also caught where it changes an output that the bench
# does not judge, such as dr_data while dr_valid is low. make lockstep-ref must write the
# renamed copy in build/lockstep/ref before the run.
[[extra_bench]]
top = "bev_splat_tb"
files = ["build/lowpower/src/tb/*.sv", "tests/lockstep/bev_splat_lockstep_bind.sv", "build/lockstep/ref/*.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=random", "+test=forward", "+test=passes", "+test=drain", "+test=checksum", "+test=axi",
  "+test=reset_core", "+test=reset_axi", "+test=reset_both", "+test=saturation", "+test=workload", "+test=bus_error"]


# PLANTED FAULTS
# Those of release 1.3, through release 1.5's copy of the sources and its own layout, and one of
# the power change. The forward and drain-sum faults change lines that the power patch also
# changes, so they are planted in the power patch itself.
[[fault]]
patch = "tests/faults/bank_forward_removed_lowpower.patch"
build = "make lowpower-src"
fails = "bench:run/test=forward"

[[fault]]
patch = "tests/faults/drain_sum_after_shift_lowpower.patch"
build = "make lowpower-src"
fails = "bench:run/test=checksum"

[[fault]]
patch = "tests/faults/product_ties_away.patch"
build = "make lowpower-src"
fails = "bench:run/test=random"

[[fault]]
patch = "tests/faults/saturation_count_from_flag.patch"
build = "make lowpower-src"
fails = "bench:run/test=saturation"

[[fault]]
patch = "tests/faults/stage_gate_wrong_valid.patch"
build = "make lowpower-src"
fails = "bench:run/test=random"

# The crossings check reads only the netlist of the DEF, so the DEF written
# after the power grid stands in for the final one and no placement is run.
[[fault]]
patch = "tests/faults/reset_sync_one_flop.patch"
build = "make lowpower-layout-floorplan && cp build/lowpower/layout/5_power.def build/lowpower/layout/final.def"
fails = "crossings:synchroniser/rst_n"

[[fault]]
patch = "tests/faults/pin_order_swapped.patch"
build = "make lowpower-placed-db"
command = "make lowpower-floorplan-check"
says = "FAIL pins out of order"
release = true

[[fault]]
patch = "tests/faults/scan_link_skipped.patch"
build = "make lowpower-placed-db"
command = "make lowpower-scan-shift-placed"
says = "structure FAILED (no path from net scan_lockup_net"
release = true

[[fault]]
patch = "tests/faults/spare_group_missing.patch"
build = "make lowpower-placed-db"
command = "make lowpower-floorplan-check"
says = "FAIL 82 spare groups, expected 83"
release = true

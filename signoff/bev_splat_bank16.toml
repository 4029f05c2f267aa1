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

# HAND-OFF VIEWS OF RELEASE 1.6
# They name the hard macro bev_splat_bank16. make bank16-handoff-views writes the built views
# before the run, and make bank16-handoff-update copies them into views/1.6.
[[rebuilt]]
committed = "views/1.6/*.lef"
built = "build/bank16/views/*.lef"

[[rebuilt]]
committed = "views/1.6/*.lib"
built = "build/bank16/views/*.lib"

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

# PLANTED FAULTS OF THE SIXTEEN BANKS
# Each changes a line that the bank patch adds, so it is planted in bank16/rtl.patch itself.
# A queue that leaves the pop out of its room (bank16_queue_room_without_pop.patch) only slows
# the workload, which the locked bench accepts, so the extra bench catches it instead.
[[fault]]
patch = "tests/faults/bank16_bank_from_three_bits.patch"
build = "make bank16-src"
fails = "bench:run/test=random"

[[fault]]
patch = "tests/faults/bank16_capture_wrong_group.patch"
build = "make bank16-src"
fails = "bench:run/test=drain"

[[fault]]
patch = "tests/faults/bank16_clear_walk_lower_group.patch"
build = "make bank16-src"
fails = "bench:run/test=reset_core"

[[fault]]
patch = "tests/faults/bank16_drain_word_unisolated.patch"
build = "make bank16-src"
fails = "bench:run/test=drain"

[[fault]]
patch = "tests/faults/bank16_slot_sum_even_bank.patch"
build = "make bank16-src"
fails = "bench:run/test=checksum"

# PLANTED FAULTS OF RELEASE 1.5
# The drain sums now lie in the drain slots, so their fault is planted in the bank patch. The
# others change lines that the bank patch leaves as they are.
[[fault]]
patch = "tests/faults/drain_sum_after_shift_bank16.patch"
build = "make bank16-src"
fails = "bench:run/test=checksum"

[[fault]]
patch = "tests/faults/bank_forward_removed_lowpower.patch"
build = "make bank16-src"
fails = "bench:run/test=forward"

[[fault]]
patch = "tests/faults/product_ties_away.patch"
build = "make bank16-src"
fails = "bench:run/test=random"

[[fault]]
patch = "tests/faults/saturation_count_from_flag.patch"
build = "make bank16-src"
fails = "bench:run/test=saturation"

[[fault]]
patch = "tests/faults/stage_gate_wrong_valid.patch"
build = "make bank16-src"
fails = "bench:run/test=random"

# The crossings check reads only the netlist of the DEF, so the DEF written
# after the power grid stands in for the final one and no placement is run.
[[fault]]
patch = "tests/faults/reset_sync_one_flop.patch"
build = "make bank16-floorplan && cp build/bank16/layout/5_power.def build/bank16/layout/final.def"
fails = "crossings:synchroniser/rst_n"

[[fault]]
patch = "tests/faults/pin_order_swapped.patch"
build = "make bank16-placed-db"
command = "make bank16-floorplan-check"
says = "FAIL pins out of order"
release = true

[[fault]]
patch = "tests/faults/scan_link_skipped.patch"
build = "make bank16-placed-db"
command = "make bank16-scan-shift-placed"
says = "structure FAILED (no path from net scan_lockup_net"
release = true

[[fault]]
patch = "tests/faults/spare_group_missing.patch"
build = "make bank16-placed-db"
command = "make bank16-floorplan-check"
says = "FAIL 131 spare groups, expected 132"
release = true

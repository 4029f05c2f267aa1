# CLOCKS
# The tester drives both clock ports with one 100 MHz scan clock.
set scan_period 10000

create_clock -name clk -period $scan_period [get_ports clk]
create_clock -name axi_clk -period $scan_period [get_ports axi_clk]

set_clock_uncertainty -setup 28 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

# The two ports are still driven apart, so shifts across the lockup latches
# keep the 10 ps phase allowance of functional mode.
set_clock_uncertainty -setup 38 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 38 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 18 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 18 -from [get_clocks axi_clk] -to [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register files have a typical view only, so they get twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]
set scan_budget 4000

# Core clock ports
# The tester changes scan_en on the scan clock, after the last shift and again after the
# capture, so it is timed here like the other ports rather than held at 1. Its paths into
# every scan flop's SE pin and every clock gate's test enable then get setup and hold.
set core_in [get_ports -filter "direction == input" {up_* dr_* rst_n scan_in* scan_en}]
set core_out [get_ports -filter "direction == output" {up_* dr_* scan_out*}]
set_input_delay {*}$core -max $scan_budget $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max $scan_budget $core_out
set_output_delay {*}$core -min 0 $core_out

# AXI clock ports
set register_in [get_ports {axi_awvalid axi_awaddr* axi_awprot* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_arprot* axi_rready axi_rst_n}]
set register_out [get_ports -filter "direction == output" {axi_* irq}]
set_input_delay {*}$axi -max $scan_budget $register_in
set_input_delay {*}$axi -min 0 $register_in
set_output_delay {*}$axi -max $scan_budget $register_out
set_output_delay {*}$axi -min 0 $register_out

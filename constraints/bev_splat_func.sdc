# CLOCKS
# The core period in ps is 941.18 (1.0625 GHz) for releases 1.0 and 1.1. The 1.2 GHz grade
# gives its own in CORE_PERIOD_PS, from the flow's environment or sign-off's mode variables.
if {[info exists ::env(CORE_PERIOD_PS)] && $::env(CORE_PERIOD_PS) ne ""} {
  set core_period $::env(CORE_PERIOD_PS)
} else {
  set core_period 941.18
}
set axi_period [expr {2 * $core_period}]

create_clock -name clk -period $core_period [get_ports clk]

# axi_clk is clk divided by two outside the block, so both clocks start at
# time 0 and every axi_clk rising edge is a clk rising edge.
create_clock -name axi_clk -period $axi_period -waveform [list 0 $core_period] [get_ports axi_clk]

set_clock_uncertainty -setup 28 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

# The divider outside the block may place axi_clk up to 10 ps off clk at the
# pins, which no tree inside can remove, so transfers between the two clocks
# carry that phase error on top of the ordinary uncertainty.
set_clock_uncertainty -setup 38 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 38 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 18 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 18 -from [get_clocks axi_clk] -to [get_clocks clk]

# TEST MODE
# Functional mode keeps the scan flops on their D inputs and the clock gates
# under their own enables.
set_case_analysis 0 [get_ports scan_en]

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

# Contributions
set contribution_in [get_ports -filter "direction == input" up_*]
set contribution_out [get_ports -filter "direction == output" up_*]
set_input_delay {*}$core -max 400 $contribution_in
set_input_delay {*}$core -min 0 $contribution_in
set_output_delay {*}$core -max 400 $contribution_out
set_output_delay {*}$core -min 0 $contribution_out

# Drain
set drain_in [get_ports -filter "direction == input" dr_*]
set drain_out [get_ports -filter "direction == output" dr_*]
set_input_delay {*}$core -max 450 $drain_in
set_input_delay {*}$core -min 0 $drain_in
set_output_delay {*}$core -max 450 $drain_out
set_output_delay {*}$core -min 0 $drain_out

# AXI4-Lite and interrupt
set register_in [get_ports {axi_awvalid axi_awaddr* axi_awprot* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_arprot* axi_rready}]
set register_out [get_ports -filter "direction == output" {axi_* irq}]
set_input_delay {*}$axi -max 850 $register_in
set_input_delay {*}$axi -min 0 $register_in
set_output_delay {*}$axi -max 850 $register_out
set_output_delay {*}$axi -min 0 $register_out

# Resets
# The reset pins may change at any time and enter only two-flop synchronizers,
# so their paths get an upper bound in place of a clocked budget. The zero
# input delays only give the bound a launching clock.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock axi_clk 0 [get_ports axi_rst_n]
set_max_delay -ignore_clock_latency 400 -from [get_ports {rst_n axi_rst_n}]

# A synchronizer's first stage has no hold relation with an asynchronous pin.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]

# Scan chain ends
set_input_delay {*}$core -max 400 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 400 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

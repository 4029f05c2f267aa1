set rtl_files [lassign $argv out_dir sdc_file top]
if {$top eq ""} { set top bev_splat }
set kit $::env(FLOW_HOME)/platforms/asap7
set lib_dir $kit/lib/NLDM

# LIBRARIES
# LVT comes first, so that flops, tie cells and port buffers are LVT. The
# SRAM view comes last because the first file sets the time unit.
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
set macro fakeregfile_128x64
if {[info exists ::env(SYNTH_MACRO)] && $::env(SYNTH_MACRO) ne ""} { set macro $::env(SYNTH_MACRO) }
read_liberty $lib_dir/$macro.lib

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit/lef/$macro.lef
flow_source $kit/setRC.tcl

# CELL CHOICE
# The kit's own list bars the fractional sizes and the scan and gate cells.
# DFFHQx4 has no scan twin and DFFASRHQN is never swapped, so both are barred
# to leave only flops that the scan swap can replace. Flops and latches stay
# LVT. FAx1 is barred because its ripple chains of inverted carries missed
# the placed clock by 94 ps on a 16-bit accumulator that the estimate passed.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
  DFFHQx4* DFFLQx4* DFFASRHQN* FAx1*
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
  DHL*_ASAP7_75t_R DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_R DLL*_ASAP7_75t_SL
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L

# REGISTERS
# Registers keep the names and values of the RTL, including constant and
# equal ones, so that the RTL check of sign-off can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count 4

# DESIGN
read_rtl -top $top $rtl_files
link_design $top

# The clock gate wrappers instantiate the cell by hand. A gate whose enable is
# constant would be dropped without this.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} { set_dont_touch $clock_gates }

read_sdc -read_dir /opt/signoff $sdc_file

# Synthesis aims 100 ps inside the clock, because its estimate leaves out the
# derates and the wire and repair delays that the placed design adds.
set_clock_uncertainty -setup 128 [get_clocks {clk axi_clk}]

# SYNTHESIS
file mkdir $out_dir/reports
synthesize -effort high -stages $out_dir/stages

report_results > $out_dir/reports/results.txt
report_estimate -path_count 4 > $out_dir/reports/estimate.txt
report_checks -path_count 20 -digits 1 > $out_dir/reports/paths.txt
report_cell_usage -flat > $out_dir/reports/cells.txt
report_memories > $out_dir/reports/memories.txt
write_register_record $out_dir/reports/registers.tsv

write_netlist $out_dir/$top.v

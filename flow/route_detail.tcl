set stage_input 10_groute
source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
read_constraints

# DETAILED ROUTE
# A fixed thread count and seed keep the routes the same from run to run.
set_thread_count $::env(ROUTE_THREADS)
set blockages [block_pin_tracks]
puts "M5 tracks blocked over SRAM pins: [llength $blockages]"
detailed_route -output_drc $layout/reports/11_route_drc.rpt -or_seed 1 -verbose 1
set_thread_count $::env(LAYOUT_THREADS)

set handle [open $layout/reports/11_route_drc.rpt]
set markers [regexp -all {violation type:} [read $handle]]
close $handle
foreach blockage $blockages { odb::dbObstruction_destroy $blockage }

# Sign-off's routing check judges what is left, so the layout is written anyway.
puts "router markers left: $markers"

# ANTENNAS
set antenna_rules 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} { set antenna_rules 1 }
}
if {$antenna_rules} {
  if {[check_antennas -report_file $layout/reports/11_antenna.rpt] > 0} {
    repair_antennas
    set_thread_count $::env(ROUTE_THREADS)
    detailed_route -output_drc $layout/reports/11_route_drc.rpt -or_seed 1 -verbose 1
    set_thread_count $::env(LAYOUT_THREADS)
  }
  set antennas [check_antennas -report_file $layout/reports/11_antenna.rpt]
  if {$antennas > 0} { error "$antennas antenna violations remain after routing" }
} else {
  puts "no antenna rules in the technology, antenna check skipped"
}

# FILL
# Decap cells carry M1 inside, which routed M1 may pass, so only plain fillers go in after routing.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement
global_connect

# FINAL DATABASE
# Both are written before extraction, which drops the router's patches.
write_db $layout/final.odb
write_def $layout/final.def
write_verilog $layout/final.v
write_verilog -include_pwr_gnd -remove_cells {FILLER* TAPCELL*} $layout/final_pg.v

# TIMING ON EXTRACTED WIRES
extract_routed $layout/final.spef
write_timing_reports 11
report_design_area

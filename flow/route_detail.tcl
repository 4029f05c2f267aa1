set stage_input 10_groute
source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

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

# AXI TREE TRIM ON EXTRACTED WIRES
# The clock tree stage balances the two trees on estimated wires, and the routed clk tree
# comes out about 15 ps earlier at SS than that estimate, while the short axi_clk tree
# hardly moves. The extracted insertions are compared here, and balance buffers are taken
# out of the later port's chain where that brings both corners nearer the middle. A buffer
# is assumed to take its own delay with it, as read on the extracted wires.
proc insertion_offsets {} {
  list [expr {[mean_clock_arrival axi_clk ss] - [mean_clock_arrival clk ss]}] \
    [expr {[mean_clock_arrival axi_clk ff] - [mean_clock_arrival clk ff]}]
}

proc buffer_delay {name scene} {
  set delays {}
  foreach pin [list $name/A $name/Y] {
    with_output_to_variable text [list report_arrival -scene $scene -digits 4 [get_pins $pin]]
    if {![regexp {\^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
      error "no rising clock arrival at $pin ($scene)"
    }
    lappend delays [expr {($early + $late) / 2.0}]
  }
  expr {[lindex $delays 1] - [lindex $delays 0]}
}

proc worst_offset {offsets} {
  expr {max(abs([lindex $offsets 0]), abs([lindex $offsets 1]))}
}

extract_routed $layout/11_trim.spef
set offsets [insertion_offsets]
puts [format "trim: axi_clk against clk %+.1f ps at SS, %+.1f ps at FF" {*}$offsets]
set best [list $offsets {}]
foreach port {axi_clk clk} sign {1 -1} {
  set chain [lsort -dictionary [lmap inst [$block getInsts] {
    if {![string match ${port}_balance_* [$inst getName]]} continue
    $inst getName
  }]]
  set predicted $offsets
  set removed {}
  foreach name [lreverse $chain] {
    set predicted [list [expr {[lindex $predicted 0] - $sign * [buffer_delay $name ss]}] \
      [expr {[lindex $predicted 1] - $sign * [buffer_delay $name ff]}]]
    lappend removed $name
    if {[worst_offset $predicted] < [worst_offset [lindex $best 0]]} {
      set best [list $predicted $removed]
    }
  }
}

set removed [lindex $best 1]
if {[llength $removed]} {
  global_route -start_incremental
}
foreach name $removed {
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  foreach bterm [$output getBTerms] {
    $bterm disconnect
    $bterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  if {[$input getWire] ne "NULL"} { odb::dbWire_destroy [$input getWire] }
}
puts [format "trim: %d balance buffers removed (%s), expected %+.1f ps at SS, %+.1f ps at FF" \
  [llength $removed] [join $removed " "] {*}[lindex $best 0]]
if {[llength $removed]} {
  global_route -end_incremental
  set_thread_count $::env(ROUTE_THREADS)
  set blockages [block_pin_tracks]
  detailed_route -output_drc $layout/reports/11_route_drc.rpt -or_seed 1 -verbose 1
  set_thread_count $::env(LAYOUT_THREADS)
  foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
  set handle [open $layout/reports/11_route_drc.rpt]
  set markers [regexp -all {violation type:} [read $handle]]
  close $handle
  puts "router markers left after the trim: $markers"
}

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

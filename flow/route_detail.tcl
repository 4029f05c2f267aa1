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
# comes out 15 to 20 ps earlier at SS than that estimate, while the short axi_clk tree
# hardly moves. The extracted insertions are compared here, and the balance chain of the
# earlier port is trimmed: buffers are taken out of it and the rest are resized, where that
# brings both corners nearer zero. Whole buffers alone move it in steps of about 24 ps at
# SS and 14 ps at FF, too coarse for the 10 ps allowed at both corners. Each size is timed
# on the extracted wires, and a buffer taken out is assumed to take its own delay with it.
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
set trim_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set best [list $offsets "" "" {}]
foreach port {axi_clk clk} sign {1 -1} {
  set chain [lsort -dictionary [lmap inst [$block getInsts] {
    if {![string match ${port}_balance_* [$inst getName]]} continue
    $inst getName
  }]]
  if {![llength $chain]} continue
  set masters [lmap name $chain { get_property [get_cells $name] ref_name }]
  foreach size $trim_sizes {
    foreach name $chain { replace_cell [get_cells $name] $size }
    set predicted [insertion_offsets]
    set removed {}
    for {set count 0} {$count <= [llength $chain]} {incr count} {
      if {$count > 0} {
        set name [lindex $chain end-[expr {$count - 1}]]
        set predicted [list [expr {[lindex $predicted 0] - $sign * [buffer_delay $name ss]}] \
          [expr {[lindex $predicted 1] - $sign * [buffer_delay $name ff]}]]
        lappend removed $name
      }
      if {[worst_offset $predicted] < [worst_offset [lindex $best 0]] - 0.5} {
        set best [list $predicted $port $size $removed]
      }
    }
  }
  foreach name $chain master $masters { replace_cell [get_cells $name] $master }
}
lassign $best expected trim_port trim_size removed

if {$trim_port ne ""} {
  global_route -start_incremental
  set touched {}
  foreach name [lsort -dictionary [lmap inst [$block getInsts] {
    if {![string match ${trim_port}_balance_* [$inst getName]]} continue
    $inst getName
  }]] {
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$name ni $removed} {
      replace_cell [get_cells $name] $trim_size
      lappend touched [$input getName] [$output getName]
      continue
    }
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
    lappend touched [$input getName]
  }

  # Only the resized buffers may move while the row is legalized.
  set locked {}
  foreach inst [$block getInsts] {
    if {[string match ${trim_port}_balance_* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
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
puts [format "trim: %s chain resized to %s, %d buffers removed (%s), expected %+.1f ps at SS, %+.1f ps at FF" \
  [expr {$trim_port eq "" ? "no" : $trim_port}] [expr {$trim_size eq "" ? "none" : $trim_size}] \
  [llength $removed] [join $removed " "] {*}$expected]

if {[info exists ::env(RECOVERY_MARGINS)]} {
  source [file dirname [info script]]/sizing_recovery.tcl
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

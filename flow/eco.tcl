set stage_input final
source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# PARASITICS
# Sign-off's own SPEF is read where it is given, one file a corner, else the routed wires
# are extracted here.
if {[info exists ::env(ECO_SPEF_SS)] && $::env(ECO_SPEF_SS) ne "" && [info exists ::env(ECO_SPEF_FF)] && $::env(ECO_SPEF_FF) ne ""} {
  foreach {scene file} [list ss $::env(ECO_SPEF_SS) ff $::env(ECO_SPEF_FF) ss_shift $::env(ECO_SPEF_SS) ff_shift $::env(ECO_SPEF_FF)] {
    read_spef -corner $scene $file
  }
} else {
  extract_routed $layout/eco_before.spef
}

puts "ECO before"
write_timing_reports eco_before

# REPAIR
set before [net_signatures]
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
remove_fillers
global_route -start_incremental
repair_design
# Only ends that miss are repaired, since every repair pads narrow hold slack as well.
if {[worst_slack max] < 0} {
  repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
}
if {[worst_slack min] < 0} {
  repair_timing -hold -hold_margin 0 -skip_pin_swap
}

# Cells that kept their master are locked while the new and resized ones are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

set changed 0
dict for {name pins} [net_signatures] {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr changed
  }
}
puts "ECO nets rerouted: $changed"
global_route -end_incremental -congestion_report_file $layout/reports/eco_congestion.rpt

# DETAILED ROUTE
# A rerun after a repair can stop on pins of untouched nets that lost their access points.
# Those nets lose their wires too and the route runs once more.
set_thread_count $::env(ROUTE_THREADS)
set blockages [block_pin_tracks]
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $layout/reports/eco_route_drc.rpt -or_seed 1 -verbose 1} message]
set text [utl::teeStringEnd]
if {$failed} {
  set stuck {}
  foreach line [split "$text\n$message" \n] {
    if {![string match *DRT-1231* $line]} continue
    foreach word [regexp -all -inline {\S+/\S+} $line] {
      set split [string last / $word]
      set inst [$block findInst [string range $word 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} continue
      set iterm [$inst findITerm [string range $word [expr {$split + 1}] end]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend stuck [$iterm getNet] }
    }
  }
  if {![llength $stuck]} { error "ECO detailed route failed: $message" }
  foreach net [lsort -unique $stuck] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "ECO nets rerouted after DRT-1231: [llength [lsort -unique $stuck]]"
  global_route -start_incremental
  global_route -end_incremental
  detailed_route -output_drc $layout/reports/eco_route_drc.rpt -or_seed 1 -verbose 1
}
foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
set_thread_count $::env(LAYOUT_THREADS)

set handle [open $layout/reports/eco_route_drc.rpt]
set markers [regexp -all {violation type:} [read $handle]]
close $handle
if {$markers > 0} {
  error "$markers router violations remain after the ECO, see $layout/reports/eco_route_drc.rpt"
}

# FILL
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement
global_connect

write_db $layout/eco.odb
write_def $layout/eco.def
write_verilog $layout/eco.v

extract_routed $layout/eco.spef
puts "ECO after"
write_timing_reports eco_after

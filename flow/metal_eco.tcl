set stage_input $::env(ECO_START)
source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
source $::env(ECO_PATCH)

proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
  }
  return $state
}

# A metal-only change leaves every cell where and what it was.
set cells_before [cell_state]

# LAYER CAPACITY
# The same reserve as in the release's global route.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15
global_route -start_incremental

# NETLIST PATCH
# Spare gates are dont_touch, which stops a connection change, so it is lifted for the edit
# alone.
foreach name $eco_new_nets {
  if {[$block findNet $name] ne "NULL"} { error "ECO: net $name exists already" }
  odb::dbNet_create $block $name
}
foreach item $eco_connections {
  lassign $item inst_name pin net_name
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} { error "ECO: no instance $inst_name or net $net_name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "ECO: $inst_name has no pin $pin" }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  $inst setDoNotTouch $kept
}
puts "ECO connections [llength $eco_connections], new nets [llength $eco_new_nets]"

# The patched database before routing, for the first equivalence trial.
write_def $layout/eco_patched.def

# INCREMENTAL ROUTE
foreach name $eco_touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "ECO: no touched net $name" }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
# The router's final congestion table gives the overflow after the patch.
utl::teeStringBegin
global_route -end_incremental -allow_congestion -verbose
set text [utl::teeStringEnd]
set table [string range $text [string last "Final congestion report" $text] end]
if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $table -> horizontal vertical total]} {
  error "no final congestion table in the incremental global route's output"
}
set handle [open $layout/reports/eco_overflow.txt w]
puts $handle "horizontal $horizontal\nvertical $vertical\ntotal $total"
close $handle
puts "ECO global route overflow: $total"
write_guides $layout/eco_groute.guide
write_def $layout/eco_groute.def

# A detailed route after an edit can stop on pins of untouched nets that lost their access
# points. Those nets lose their wires too and the route runs once more.
set_thread_count $::env(ROUTE_THREADS)
set blockages [block_pin_tracks]
set report $layout/reports/eco_route_drc.rpt
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $report -or_seed 1 -verbose 1} message]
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
  detailed_route -output_drc $report -or_seed 1 -verbose 1
}
foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
set_thread_count $::env(LAYOUT_THREADS)
set handle [open $report]
set markers [regexp -all {violation type:} [read $handle]]
close $handle
puts "ECO router markers: $markers"
if {$markers > 0} {
  error "$markers router violations remain after the ECO, see $report"
}

# UNCHANGED CELLS
set moved 0
set cells_after [cell_state]
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $state} { incr moved }
}
incr moved [expr {[dict size $cells_after] - [dict size $cells_before]}]
if {$moved} { error "ECO: $moved cells were added, removed, moved or resized" }
global_connect

write_db $layout/final.odb
write_def $layout/final.def
write_verilog $layout/final.v
write_verilog -include_pwr_gnd -remove_cells {FILLER* TAPCELL*} $layout/final_pg.v

extract_routed $layout/final.spef
puts "ECO final"
write_timing_reports eco_final
report_design_area

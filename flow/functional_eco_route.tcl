set stage_input eco_groute
source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
source $::env(ECO_PATCH)

proc worst_slack {side} {
  with_output_to_variable text [list report_worst_slack -$side -digits 3]
  if {![regexp {(-?[0-9.]+)\s*$} $text -> slack]} { error "no worst slack in: $text" }
  return $slack
}

proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# A detailed route after an edit can stop on pins of untouched nets that lost their access
# points. Those nets lose their wires too and the route runs once more.
proc route_changes {report} {
  set block [ord::get_db_block]
  set_thread_count $::env(ROUTE_THREADS)
  set blockages [block_pin_tracks]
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
  return $markers
}

# DETAILED ROUTE OF THE PATCH
set markers [route_changes $layout/reports/eco_route_drc.rpt]
puts "ECO router markers after the patch: $markers"

extract_routed $layout/eco_routed.spef
puts "ECO routed"
write_timing_reports eco_routed

# REPAIR
# Only the new cells and the buffers added here may change: every start cell is kept as it
# is, and ends that miss get buffers.
if {[worst_slack max] < 0 || [worst_slack min] < 0} {
  set start_cells {}
  foreach inst [$block getInsts] { dict set start_cells [$inst getName] 1 }
  set patch_cells [lmap item $eco_cells { lindex $item 0 }]
  set patch_cells [concat $patch_cells [lmap item $eco_flops { lindex $item 0 }]]
  set_dont_touch [get_cells -filter "is_hierarchical == false" *]
  unset_dont_touch [get_cells $patch_cells]
  set before [net_signatures]
  global_route -start_incremental
  # The cells are locked before the repair too, since hold repair otherwise shifts
  # neighbours to make room for its buffers.
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {[worst_slack max] < 0} {
    repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_cell_moves
  }
  if {[worst_slack min] < 0} {
    repair_timing -hold -hold_margin 0 -skip_pin_swap -skip_cell_moves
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
  puts "ECO repair nets rerouted: $changed"
  global_route -end_incremental
  set markers [route_changes $layout/reports/eco_route_drc.rpt]
  unset_dont_touch [get_cells -filter "is_hierarchical == false" *]
}
if {$markers > 0} {
  error "$markers router violations remain after the ECO, see $layout/reports/eco_route_drc.rpt"
}

# FILL
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement
global_connect

write_db $layout/final.odb
write_def $layout/final.def
write_verilog $layout/final.v
write_verilog -include_pwr_gnd -remove_cells {FILLER* TAPCELL*} $layout/final_pg.v

extract_routed $layout/final.spef
puts "ECO final"
write_timing_reports eco_final
report_design_area

set platform $::env(PLATFORM_DIR)
set layout $::env(LAYOUT_DIR)
set_thread_count $::env(LAYOUT_THREADS)

# LIBERTY AT SS AND FF
define_corners ss ff
set corner_libraries {}
foreach corner {ss ff} {
  set tag [string toupper $corner]
  foreach vt {LVT RVT SLVT} {
    foreach family {AO OA SIMPLE INVBUF SEQ} {
      # The platform names the oldest release of each library; a newer one sits beside it.
      dict lappend corner_libraries $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_*.lib*]] 0]
    }
  }
  dict lappend corner_libraries $corner $::env(MACRO_LIB)
  foreach file [dict get $corner_libraries $corner] { read_liberty -corner $corner $file }
}

# CONSTRAINTS
# Scan shift is timed beside the functional mode, so that repairs also see its hold checks
# (reset pins, for one, have no hold check in func).
proc read_constraints {} {
  global corner_libraries
  read_sdc -mode func $::env(FLOW_SDC)
  read_sdc -mode shift $::env(SHIFT_SDC)
  if {"ss_shift" ni [lmap scene [get_scenes] { get_name $scene }]} {
    define_scene ss_shift -mode shift -liberty [dict get $corner_libraries ss]
    define_scene ff_shift -mode shift -liberty [dict get $corner_libraries ff]
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach mode {shift func} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  set_mode func
}

# The routed wires are extracted once, since the kit has one set of rules, and the SPEF is
# read for every scene.
proc extract_routed {spef} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach scene [lmap scene [get_scenes] { get_name $scene }] {
    read_spef -corner $scene $spef
  }
}

proc write_timing_reports {prefix} {
  global layout
  foreach scene {ss ff} {
    report_checks -path_delay max -scenes $scene -group_path_count 10 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $layout/reports/${prefix}_setup_$scene.txt
  }
  foreach scene {ss ff ss_shift ff_shift} {
    report_checks -path_delay min -scenes $scene -group_path_count 10 -digits 1 > $layout/reports/${prefix}_hold_$scene.txt
    report_check_types -scenes $scene -violators -digits 1 > $layout/reports/${prefix}_violators_$scene.txt
  }
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
}

proc worst_slack {side} {
  with_output_to_variable text [list report_worst_slack -$side -digits 3]
  if {![regexp {(-?[0-9.]+)\s*$} $text -> slack]} { error "no worst slack in: $text" }
  return $slack
}

# Each net is summed up by its pins, their cells and places, so that a net whose wiring no
# longer fits can be found after the repair.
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

# STAGE INPUT
read_db $layout/$stage_input.odb
if {[info exists ::env(PNR_SETTINGS_TCL)] && $::env(PNR_SETTINGS_TCL) ne ""} {
  source $::env(PNR_SETTINGS_TCL)
}

# WIRES AND CELLS
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
# The platform leaves M8 and M9 without resistance, which stops power analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DLL*}
# The platform bars the HB delay cells with its other weak cells. Freed for hold repair, they
# took a fifth fewer cells than buffers at the scan links, so they are allowed in LVT and RVT.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
file mkdir $layout/reports

# SRAM PIN COLUMNS
# Where an M5 track runs through or just beside an SRAM's pin column, the router drops vias
# onto those pins, and their M4 landing ends too close to the SRAM's own supply rails. That track is blocked along
# the pins while the router runs, so the pins are reached on M4, and the blockage is removed
# again before the database is written.
proc block_pin_tracks {} {
  set block [ord::get_db_block]
  set m5 [[ord::get_db_tech] findLayer M5]
  lassign [[$block findTrackGrid $m5] getGridPatternX 0] origin count step
  set blockages {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set left ""
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      set box [$iterm getBBox]
      if {$left eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
      } else {
        set left [expr {min($left, [$box xMin])}]
        set bottom [expr {min($bottom, [$box yMin])}]
        set right [expr {max($right, [$box xMax])}]
        set top [expr {max($top, [$box yMax])}]
      }
    }
    if {$left eq ""} continue
    # A track just inside the macro edge is as harmful as one through the column.
    set margin [expr {int(0.1 * [$block getDbUnitsPerMicron])}]
    set left [expr {$left - $margin}]
    set right [expr {$right + $margin}]
    set first [expr {int(ceil(double($left - $origin) / $step))}]
    for {set index $first} {$origin + $index * $step <= $right} {incr index} {
      set x [expr {$origin + $index * $step}]
      lappend blockages [odb::dbObstruction_create $block $m5 [expr {$x - $step / 2}] $bottom [expr {$x + $step / 2}] $top]
    }
  }
  return $blockages
}

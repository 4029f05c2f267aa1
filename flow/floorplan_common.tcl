# DESIGN AND SITE
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_names {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(MACRO_LEF)
read_verilog $::env(SYNTH_NETLIST)
link_design bev_splat

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site != "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# AREA AFTER THE SCAN SWAP
set cell_area 0.0
set macro_area 0.0
set macro_count 0
set macro_width 0.0
set macro_height 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    incr flops
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
    set macro_width [expr {max($macro_width, [$master getWidth] / double($dbu))}]
    set macro_height [expr {max($macro_height, [$master getHeight] / double($dbu))}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE SETTINGS
# The core keeps a 1.08 um margin, four rows, at the south and north, and the side margins
# take up what the 2:1 die leaves over. The compact outline of release 1.3 plans a higher
# utilization and keeps its own outline file.
set utilization 0.46
if {[info exists ::env(FLOORPLAN_UTILIZATION)]} {
  set utilization $::env(FLOORPLAN_UTILIZATION)
}
set margin 1.08
set margin_step 0.108
set tap_distance 25.0
set macro_halo 1.0
set tap [$db findMaster TAPCELL_ASAP7_75t_L]
set tap_area [expr {[$tap getWidth] * [$tap getHeight] / double($dbu * $dbu)}]

# CORE AND DIE
proc size_outline {rows sites} {
  global row_height site_width margin margin_step core_height core_width die_height die_width side_margin
  set core_height [expr {$rows * $row_height}]
  set core_width [expr {$sites * $site_width}]
  set die_height [expr {$core_height + 2 * $margin}]
  set side_margin [expr {$margin_step * floor((2 * $die_height - $core_width) / 2.0 / $margin_step)}]
  set die_width [expr {$core_width + 2 * $side_margin}]
}

# OUTLINE SEARCH
# The fewest rows that hold core_area in a 2:1 die. A row_check command, where given, bars the
# row counts for which it returns false.
proc fit_outline {core_area {row_check ""}} {
  global row_height site_width margin rows sites core_width die_height
  set rows [expr {int(sqrt($core_area / 2.0) / $row_height) - 16}]
  while {1} {
    incr rows
    if {$row_check ne "" && ![{*}$row_check $rows]} {
      continue
    }
    set sites [expr {int(ceil($core_area / ($rows * $row_height) / $site_width))}]
    size_outline $rows $sites
    if {$core_width + 2 * $margin <= 2 * $die_height} {
      return
    }
  }
}

# FROZEN OUTLINE
# From RTL freeze on, the rows and sites come from a committed outline file, so a netlist
# change can no longer move the die.
proc apply_frozen_outline {outline_file} {
  global rows sites frozen_rows frozen_sites
  if {![file exists $outline_file]} {
    return
  }
  source $outline_file
  set rows $frozen_rows
  set sites $frozen_sites
  size_outline $rows $sites
  puts "FLOORPLAN outline frozen at $rows rows and $sites sites"
}

# REPORT
proc report_floorplan {{note ""}} {
  global cell_area flops macro_area tap_estimate tap_area core_width core_height rows sites die_width die_height
  puts [format "FLOORPLAN cells %.1f um2 (%d flops as scan flops), macros %.1f um2, taps about %d (%.1f um2)" \
    $cell_area $flops $macro_area $tap_estimate [expr {$tap_estimate * $tap_area}]]
  puts [format "FLOORPLAN core %.3f x %.3f um (%d rows, %d sites), die %.3f x %.3f um, ratio %.3f" \
    $core_width $core_height $rows $sites $die_width $die_height [expr {$die_width / $die_height}]]
  if {$note ne ""} {
    puts $note
  }
  puts [format "FLOORPLAN starting utilization %.2f %%" \
    [expr {100.0 * ($cell_area + $macro_area + $tap_estimate * $tap_area) / ($core_width * $core_height)}]]
}

# FLOORPLAN AND ROUTING TRACKS
# M2 has seven tracks in each 270 nm row, to match the cells' pin grid.
proc write_floorplan {} {
  global layout die_width die_height side_margin margin core_width core_height
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $side_margin $margin [expr {$side_margin + $core_width}] [expr {$margin + $core_height}]]

  make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
  foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
  }
  foreach {layer offset pitch} {
    M3 0.009 0.036
    M4 0.012 0.048
    M5 0.012 0.048
    M6 0.016 0.064
    M7 0.016 0.064
    M8 0.116 0.080
    M9 0.116 0.080
  } {
    make_tracks $layer -x_offset $offset -x_pitch $pitch -y_offset $offset -y_pitch $pitch
  }

  write_db $layout/1_floorplan.odb
}

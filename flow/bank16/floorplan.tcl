source [file dirname [info script]]/../setup.tcl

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

# MACRO BAND
# The macros stand two to a column, so the band is two macros tall. The upper macro's origin
# keeps to the 48 nm M4 pitch of the lower one's, at least 72 nm (M4's spacing to a wide
# shape) above the lower macro's top.
set track 0.048
set stack_gap 0.072
set macro_halo 1.0
set columns [expr {$macro_count / 2}]
set band_height [expr {$macro_height + $track * ceil(($macro_height + $stack_gap) / $track)}]

# OUTLINE
# The core keeps the 1.08 um margin at the south and north and is sized for the specification's
# 46% starting utilization. No row count is barred: the macro step puts each macro on the M4
# grid below the core's top instead.
set utilization 0.46
if {[info exists ::env(FLOORPLAN_UTILIZATION)]} {
  set utilization $::env(FLOORPLAN_UTILIZATION)
}
set margin 1.08
set margin_step 0.108
set tap_distance 25.0
set tap [$db findMaster TAPCELL_ASAP7_75t_L]
set tap_area [expr {[$tap getWidth] * [$tap getHeight] / double($dbu * $dbu)}]

set tap_estimate 0
for {set pass 0} {$pass < 4} {incr pass} {
  set core_area [expr {($cell_area + $macro_area + $tap_estimate * $tap_area) / $utilization}]
  set rows [expr {int(sqrt($core_area / 2.0) / $row_height) - 16}]
  while {1} {
    incr rows
    set core_height [expr {$rows * $row_height}]
    set sites [expr {int(ceil($core_area / $core_height / $site_width))}]
    set core_width [expr {$sites * $site_width}]
    set die_height [expr {$core_height + 2 * $margin}]
    if {$core_width + 2 * $margin <= 2 * $die_height} {
      break
    }
  }
  set side_margin [expr {$margin_step * floor((2 * $die_height - $core_width) / 2.0 / $margin_step)}]

  # Taps and endcaps as the power stage places them. A full row has an endcap at each end
  # and a tap every 50 um on average. Each row of the band is cut by the macro columns and
  # their halos into pieces with an endcap at each end, and the wider pieces take taps too.
  set band_rows [expr {int(ceil(($band_height + $macro_halo) / $row_height))}]
  set band_free [expr {$core_width - $columns * ($macro_width + 2 * $macro_halo)}]
  set tap_estimate [expr {round(($rows - $band_rows) * (2 + $core_width / (2.0 * $tap_distance))
    + $band_rows * (2 * ($columns + 1) + $band_free / (2.0 * $tap_distance)))}]
}

# FROZEN OUTLINE
# Once the derivative's outline is frozen, its rows and sites come from its own file.
if {[info exists ::env(OUTLINE_FILE)] && [file exists $::env(OUTLINE_FILE)]} {
  source $::env(OUTLINE_FILE)
  set rows $frozen_rows
  set sites $frozen_sites
  set core_height [expr {$rows * $row_height}]
  set core_width [expr {$sites * $site_width}]
  set die_height [expr {$core_height + 2 * $margin}]
  set side_margin [expr {$margin_step * floor((2 * $die_height - $core_width) / 2.0 / $margin_step)}]
  puts "FLOORPLAN outline frozen at $rows rows and $sites sites"
}
set die_width [expr {$core_width + 2 * $side_margin}]

puts [format "FLOORPLAN cells %.1f um2 (%d flops as scan flops), macros %.1f um2, taps about %d (%.1f um2)" \
  $cell_area $flops $macro_area $tap_estimate [expr {$tap_estimate * $tap_area}]]
puts [format "FLOORPLAN core %.3f x %.3f um (%d rows, %d sites), die %.3f x %.3f um, ratio %.3f" \
  $core_width $core_height $rows $sites $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "FLOORPLAN macro band %.3f um of %d columns, %.3f um of core below it" \
  $band_height $columns [expr {$core_height - $band_height}]]
puts [format "FLOORPLAN starting utilization %.2f %%" \
  [expr {100.0 * ($cell_area + $macro_area + $tap_estimate * $tap_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $side_margin $margin [expr {$side_margin + $core_width}] [expr {$margin + $core_height}]]

# ROUTING TRACKS
# As release 1.0's, so that the pins and macros keep to the same grids.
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

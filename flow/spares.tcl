# SPARE CELLS
# Groups of spare gates and one spare scan flop for a metal-only fix, on a grid of at most
# SPARE_PITCH um over the standard-cell area: the area below the SRAM row and every strip
# between and beside the SRAMs. Each group has a tie-high and a tie-low cell of its own that
# tie every input, and its outputs stay open. The gates are dont_touch. The flop is not,
# because a dont_touch flop stops the clock tree builder, and its clock pin is tied low, so
# it is on no clock tree, and the scan stitch leaves it out by its name.
set spare_pitch $::env(SPARE_PITCH)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set spare_masters {
  inv   INVx1_ASAP7_75t_L
  buf   BUFx2_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_L
  nor2  NOR2x1_ASAP7_75t_L
  aoi21 AOI21x1_ASAP7_75t_L
  xor2  XOR2x1_ASAP7_75t_L
  flop  SDFHx1_ASAP7_75t_L
  tiehi TIEHIx1_ASAP7_75t_L
  tielo TIELOx1_ASAP7_75t_L
}
set spare_ties {
  inv   {A lo}
  buf   {A lo}
  nand2 {A hi B hi}
  nor2  {A lo B lo}
  aoi21 {A1 lo A2 lo B lo}
  xor2  {A lo B lo}
  flop  {D lo SI lo SE lo CLK lo}
}

# GRID REGIONS
# The SRAM row is flush with the core's top. Below it lies one region; in the row, each
# gap between keep-outs of 1 um round the macros is a strip of its own.
set halo [expr {round(1.0 * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set macro_boxes [lsort -integer -index 0 $macro_boxes]
set row_bottom [tcl::mathfunc::min {*}[lmap box $macro_boxes {lindex $box 1}]]
set regions [list [list [$core xMin] [$core yMin] [$core xMax] $row_bottom]]
set left [$core xMin]
foreach box $macro_boxes {
  set right [expr {[lindex $box 0] - $halo}]
  if {$right > $left} {
    lappend regions [list $left $row_bottom $right [$core yMax]]
  }
  set left [expr {[lindex $box 2] + $halo}]
}
if {[$core xMax] > $left} {
  lappend regions [list $left $row_bottom [$core xMax] [$core yMax]]
}

set points {}
foreach region $regions {
  lassign $region x0 y0 x1 y1
  set columns [expr {int(ceil(($x1 - $x0) / double($dbu) / $spare_pitch))}]
  set rows [expr {int(ceil(($y1 - $y0) / double($dbu) / $spare_pitch))}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}] \
        [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]]
    }
  }
}

# FREE RUNS OF SITES
# A group stands in one row, with two sites between cells, since the detailed placement pads
# every cell by a site on each side. It takes the row nearest to its grid point, and the
# nearest position there whose sites, with that padding, are free of taps, endcaps and
# groups already placed.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set group_width 0
foreach {kind master_name} $spare_masters {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 60 "Spare cell master $master_name is missing."
  }
  set width($kind) [$master getWidth]
  set group_width [expr {$group_width + $width($kind) + 2 * $site_width}]
}
set group_width [expr {$group_width - 2 * $site_width}]

set taken {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc run_is_free {x0 y0 x1 y1} {
  foreach box $::taken {
    if {$x0 < [lindex $box 2] && [lindex $box 0] < $x1 && $y0 < [lindex $box 3] && [lindex $box 1] < $y1} {
      return 0
    }
  }
  return 1
}

proc place_run {x y} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
    if {$distance > 3 * $::row_height || [$box xMax] - [$box xMin] < $::group_width} continue
    set origin [$box xMin]
    set start [expr {$origin + $::site_width * round(($x - $::group_width / 2.0 - $origin) / $::site_width)}]
    for {set step 0} {$step < 200} {incr step} {
      set shift [expr {($step % 2 ? -1 : 1) * (($step + 1) / 2) * $::site_width}]
      set x0 [expr {$start + $shift}]
      set x1 [expr {$x0 + $::group_width}]
      if {$x0 < [$box xMin] || $x1 > [$box xMax]} continue
      if {![run_is_free [expr {$x0 - 2 * $::site_width}] [$box yMin] [expr {$x1 + 2 * $::site_width}] [$box yMax]]} continue
      set cost [expr {$distance + abs($shift)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $row $x0]
      }
      break
    }
  }
  return $best
}

# GROUPS
set group 0
foreach point $points {
  lassign $point x y
  set found [place_run $x $y]
  if {$found eq ""} {
    utl::error FLW 61 [format "No free run of sites for a spare group near %.2f %.2f um." \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  lassign $found cost row x0
  set y0 [[$row getBBox] yMin]
  set orientation [$row getOrient]
  set prefix spare_$group
  set tie(hi) [odb::dbNet_create $block ${prefix}_hi]
  set tie(lo) [odb::dbNet_create $block ${prefix}_lo]
  set x_cell $x0
  foreach {kind master_name} $spare_masters {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$kind]
    $inst setOrient $orientation
    $inst setLocation $x_cell $y0
    $inst setPlacementStatus FIRM
    set x_cell [expr {$x_cell + $width($kind) + 2 * $site_width}]
    switch $kind {
      tiehi { [$inst findITerm H] connect $tie(hi) }
      tielo { [$inst findITerm L] connect $tie(lo) }
      default {
        foreach {pin level} [dict get $spare_ties $kind] {
          [$inst findITerm $pin] connect $tie($level)
        }
      }
    }
    if {$kind ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
  lappend taken [list $x0 $y0 [expr {$x0 + $group_width}] [expr {$y0 + $row_height}]]
  incr group
}
global_connect
puts "SPARE $group groups of [expr {[llength $spare_masters] / 2}] cells on a grid of at most $spare_pitch um"

set stage_input 3_pins
source [file dirname [info script]]/../setup.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# BANKS BY NAME
# The bank number is the one number in the instance names that runs from 0 to
# 15 across the sixteen macros.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 16} {
  utl::error FLW 30 "Expected 16 macros, found [llength $macros]."
}
set numbers {}
foreach inst $macros {
  lappend numbers [regexp -all -inline {\d+} [$inst getName]]
}
set all_banks {}
for {set bank 0} {$bank < 16} {incr bank} {
  lappend all_banks $bank
}
set bank_field -1
for {set field 0} {$field < [llength [lindex $numbers 0]]} {incr field} {
  set values [lsort -integer -unique [lmap list $numbers {lindex $list $field}]]
  if {$values == $all_banks} {
    set bank_field $field
    break
  }
}
if {$bank_field < 0} {
  utl::error FLW 31 "No bank number 0 to 15 in the macro names: [lmap inst $macros {$inst getName}]"
}
set banks {}
foreach inst $macros list $numbers {
  lappend banks [list [lindex $list $bank_field] $inst]
}
set banks [lsort -integer -index 0 $banks]

# PIN GRID
# The macro's pins lie on M4 along one edge. Its origin goes where the first signal pin's
# centre falls on an M4 track, and every other pin then follows at twice the pitch.
set master [[lindex $banks 0 1] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set pin_offset ""
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set centre [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      if {$pin_offset eq "" || $centre < $pin_offset} { set pin_offset $centre }
    }
  }
}
lassign [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] m4_origin m4_count m4_step
set m4_origin [expr {$m4_origin / double($dbu)}]
set m4_step [expr {$m4_step / double($dbu)}]
lassign [[$block findTrackGrid [$tech findLayer M5]] getGridPatternX 0] m5_origin m5_count m5_step
set m5_origin [expr {$m5_origin / double($dbu)}]
set m5_step [expr {$m5_step / double($dbu)}]

# GROUPS ALONG THE NORTH EDGE
# Group j holds drain slots 2j and 2j+1: banks 2j and 2j+8 in its west column (MY), banks
# 2j+1 and 2j+9 in its east column (R0), both pin edges facing the group's channel. Banks 0
# to 7 form the lower row and banks 8 to 15 the upper one, so the two banks of a slot stand
# one above the other. The half sums of the drain add the slot registers of groups 0 and 1,
# and of groups 2 and 3, so neighbouring channels stand 52 um apart and an adder between
# them is within 26 um of each operand, as in release 1.5's pairs. The groups are centred on
# the core with that pitch throughout.
set channel 18.0
set group_pitch 52.0
set core [$block getCoreArea]
set core_centre [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set core_top [expr {[$core yMax] / double($dbu)}]

# The upper row's origin is the highest on the pin grid whose macro stays inside the core. The
# lower row stands below it on the same grid, with the 72 nm that M4 needs between wide shapes
# left between the two macros' M4 obstructions, which fill them to their edges: 28.080 um apart
# for the 28 um macro. The next pitch down, 28.032 um, left 32 nm and eight spacing markers.
set stack_gap 0.072
set pin_base [expr {$m4_origin - $pin_offset}]
set upper [expr {$pin_base + $m4_step * floor(($core_top - $height - $pin_base) / $m4_step + 1e-9)}]
set lower [expr {$upper - $m4_step * ceil(($height + $stack_gap) / $m4_step - 1e-9)}]

foreach {bank inst} [join $banks] {
  set slot [expr {$bank % 8}]
  set group [expr {$slot / 2}]
  set centre [expr {$core_centre + ($group - 1.5) * $group_pitch}]
  if {$slot % 2 == 0} {
    set x [expr {$centre - $channel / 2.0 - $width}]
    set orientation MY
  } else {
    set x [expr {$centre + $channel / 2.0}]
    set orientation R0
  }
  # The pin column's outer edge goes on an M5 track. The router then lands its
  # via on the edge and puts the M4 patch outside the macro; a via inside the
  # column puts the patch against the macro's own M4 supply rail.
  set edge [expr {$slot % 2 == 0 ? $x + $width : $x}]
  set edge [expr {$m5_origin + $m5_step * round(($edge - $m5_origin) / $m5_step)}]
  set x [expr {$slot % 2 == 0 ? $edge - $width : $edge}]
  set y [expr {$bank < 8 ? $lower : $upper}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "MACRO bank %d group %d %s at %.3f %.3f %s" $bank $group [$inst getName] $x $y $orientation]
}
puts [format "MACRO band from %.3f to %.3f um, %.3f um below the core's top" \
  $lower [expr {$upper + $height}] [expr {$core_top - $upper - $height}]]

write_db $layout/4_macros.odb

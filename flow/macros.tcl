set stage_input 3_pins
source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BANKS BY NAME
# The bank number is the one number in the instance names that runs from 0 to
# 7 across the eight macros.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 8} {
  utl::error FLW 30 "Expected 8 macros, found [llength $macros]."
}
set numbers {}
foreach inst $macros {
  lappend numbers [regexp -all -inline {\d+} [$inst getName]]
}
set bank_field -1
for {set field 0} {$field < [llength [lindex $numbers 0]]} {incr field} {
  set values [lsort -integer -unique [lmap list $numbers {lindex $list $field}]]
  if {$values == {0 1 2 3 4 5 6 7}} {
    set bank_field $field
    break
  }
}
if {$bank_field < 0} {
  utl::error FLW 31 "No bank number 0 to 7 in the macro names: [lmap inst $macros {$inst getName}]"
}
set banks {}
foreach inst $macros list $numbers {
  lappend banks [list [lindex $list $bank_field] $inst]
}
set banks [lsort -integer -index 0 $banks]

# ROW ALONG THE NORTH EDGE
# Banks 2p (MY) and 2p+1 (R0) form pair p, with their pin edges facing a
# shared channel. The pairs are centred in four equal slots of the core.
set channel 18.0
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set slot [expr {$core_width / 4.0}]
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridPatternX 0] m5_origin m5_count m5_step
set m5_origin [expr {$m5_origin / double($dbu)}]
set m5_step [expr {$m5_step / double($dbu)}]

foreach {bank inst} [join $banks] {
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set centre [expr {$core_left + (($bank / 2) + 0.5) * $slot}]
  if {$bank % 2 == 0} {
    set x [expr {$centre - $channel / 2.0 - $width}]
    set orientation MY
  } else {
    set x [expr {$centre + $channel / 2.0}]
    set orientation R0
  }
  # The pin column's outer edge goes on an M5 track. The router then lands its
  # via on the edge and puts the M4 patch outside the macro; a via inside the
  # column puts the patch against the macro's own M4 supply rail.
  set edge [expr {$bank % 2 == 0 ? $x + $width : $x}]
  set edge [expr {$m5_origin + $m5_step * round(($edge - $m5_origin) / $m5_step)}]
  set x [expr {$bank % 2 == 0 ? $edge - $width : $edge}]
  set y [expr {$core_top - $height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "MACRO bank %d %s at %.3f %.3f %s" $bank [$inst getName] $x $y $orientation]
}

write_db $layout/4_macros.odb

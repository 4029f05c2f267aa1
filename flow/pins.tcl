set stage_input 2_scan_swap
source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# PIN ORDER
set order_file [open $::env(PIN_ORDER)]
set ports {}
foreach line [split [read $order_file] \n] {
  set line [string trim [regsub {#.*} $line {}]]
  if {$line != ""} {
    lappend ports $line
  }
}
close $order_file

# TERMINALS BY PORT
set bits {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
    dict lappend bits $base [list $index $name]
  } else {
    dict lappend bits $name [list 0 $name]
  }
}
set pins {}
foreach port $ports {
  if {![dict exists $bits $port]} {
    utl::error FLW 20 "Port $port of the pin order is not in the design."
  }
  foreach bit [lsort -integer -index 0 [dict get $bits $port]] {
    lappend pins [lindex $bit 1]
  }
  dict unset bits $port
}
if {[dict size $bits] > 0} {
  utl::error FLW 21 "Ports missing from the pin order: [dict keys $bits]"
}

# SOUTH EDGE
# Pins are spread evenly along the core's width and alternate between M5 and
# M7, so neighbours on one layer are two steps apart.
set core [$block getCoreArea]
set first [expr {[$core xMin] / double($dbu) + 2.0}]
set last [expr {[$core xMax] / double($dbu) - 2.0}]
set step [expr {($last - $first) / ([llength $pins] - 1)}]
set pin_length 0.6
set layers {M5 M7}

set index 0
foreach pin $pins {
  set layer_name [lindex $layers [expr {$index % 2}]]
  set layer [$tech findLayer $layer_name]
  set pattern [[$block findTrackGrid $layer] getGridPatternX 0]
  set origin [expr {[lindex $pattern 0] / double($dbu)}]
  set pitch [expr {[lindex $pattern 2] / double($dbu)}]
  set x [expr {$first + $index * $step}]
  set x [expr {$origin + $pitch * round(($x - $origin) / $pitch)}]
  set width [expr {[$layer getWidth] / double($dbu)}]
  place_pin -pin_name $pin -layer $layer_name \
    -location [list $x [expr {$pin_length / 2}]] -pin_size [list $width $pin_length]
  incr index
}
puts "PINS placed [llength $pins] pins on the south edge, [format %.3f $step] um apart"

write_db $layout/3_pins.odb

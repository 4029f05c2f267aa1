read_db $::env(UNITS_DB)
source [file dirname [info script]]/units.tcl

set handle [open $::env(UNITS_FILE) w]
dict for {inst unit} [unit_map] {
  puts $handle "$inst $unit"
}
close $handle

set stage_input 5_power
source [file dirname [info script]]/setup.tcl

set constraints $::env(FLOW_SDC)
set open_scan_inputs 1
source [file dirname [info script]]/constraints.tcl

global_placement -timing_driven -density 0.6

write_db $layout/6_global_place.odb

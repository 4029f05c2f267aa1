set stage_input 5_power
source [file dirname [info script]]/setup.tcl

set constraints $::env(FLOW_SDC)
set open_scan_inputs 1
source [file dirname [info script]]/constraints.tcl

# A site of padding on each side of every cell spreads the crossbar at the
# centre, where global routing overflowed by one to three tracks without it.
set_placement_padding -global -left 1 -right 1
global_placement -timing_driven -routability_driven -density 0.6

write_db $layout/6_global_place.odb

set stage_input 5_power
source [file dirname [info script]]/setup.tcl

set constraints $::env(FLOW_SDC)
set open_scan_inputs 1
source [file dirname [info script]]/constraints.tcl

# CROSSBAR PADDING
# The global-route hotspot lies over the scatter and its queues at the centre, where the
# lane buses meet the bank arbiters. A site of padding on each side of their cells alone
# gives that logic room, and the rest of the block packs as the placer chooses.
source [file dirname [info script]]/units.tcl
set scatter_cells [unit_instances scatter]
puts "padding [llength $scatter_cells] scatter and queue cells by one site"
set_placement_padding -instances [get_cells $scatter_cells] -left 1 -right 1
global_placement -timing_driven -routability_driven -density 0.6

write_db $layout/6_global_place.odb

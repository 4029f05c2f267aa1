set stage_input 5_power
source [file dirname [info script]]/setup.tcl

set constraints $::env(FLOW_SDC)
set open_scan_inputs 1
source [file dirname [info script]]/constraints.tcl

# CROSSBAR RELIEF
# The global-route hotspot lies over the crossbar, between the beat slot at the south and
# the bank queues at the north, where every lane bus fans out to the eight arbiters. The
# scatter and queue cells get a site of padding on each side, and a partial blockage holds
# the placement density over the hotspot to half, so that the lane buses find free tracks
# there. The box is where the hotspot lay without it, in fractions of the core. It only
# steers global placement, and is removed before the cells are legalized, since the taps
# under it would fail the placement check.
source [file dirname [info script]]/units.tcl
set scatter_cells [unit_instances scatter]
puts "padding [llength $scatter_cells] scatter and queue cells by one site"
set_placement_padding -instances [get_cells $scatter_cells] -left 1 -right 1

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set crossbar_box {0.32 0.30 0.60 0.50}
if {[info exists ::env(CROSSBAR_BOX)]} { set crossbar_box [split $::env(CROSSBAR_BOX) ,] }
lassign $crossbar_box left bottom right top
set crossbar [odb::dbBlockage_create $block \
  [expr {[$core xMin] + round($left * $core_width)}] [expr {[$core yMin] + round($bottom * $core_height)}] \
  [expr {[$core xMin] + round($right * $core_width)}] [expr {[$core yMin] + round($top * $core_height)}]]
$crossbar setMaxDensity 50

global_placement -timing_driven -routability_driven -density 0.6
odb::dbBlockage_destroy $crossbar

if {[info exists ::env(SPARE_PITCH)]} {
  source [file dirname [info script]]/spares.tcl
}

write_db $layout/6_global_place.odb

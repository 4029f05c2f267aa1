set stage_input 4_macros
source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]

# TAPS AND ROW CUTS
# A 1 um keep-out round each macro leaves its M4 pins free for the router.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.0 -halo_width_y 1.0

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M5, M6 and M7 straps at pitches of 5.4, 10.8 and 21.6 um carry the row rails up to the
# M8 and M9 mesh.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 21.6 -offset 1.0

# END PAIRS
# On the compact outline the SRAM pairs at each end lie about 42 um from a VDD bump, and the
# first routed layout dropped 3.24% on VDD in the channel of banks 6 and 7. Four more M7
# straps in every 21.6 um, placed between the core's own, over the slot of each end pair
# take the current from the M8 mesh down to the channels and strips.
if {[info exists ::env(END_BANK_STRAPS)]} {
  set core_width [expr {[[$block getCoreArea] dx] / double([$block getDbUnitsPerMicron])}]
  set slot [expr {$core_width / 4.0}]
  set count [expr {int(ceil($slot / 5.4))}]
  set east [expr {3.7 + 5.4 * floor(($core_width - $slot - 3.7) / 5.4)}]
  foreach offset [list 3.7 $east] {
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 5.4 -offset $offset -number_of_straps $count
  }
}
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between M6 and M7, and between M8 and M9, break the
# deck's cut spacing, so their cut pitch is set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# M5 straps cross each macro's M4 rails and join the core's M6. M7 straps over
# each macro take its 4 mW up to the mesh where it is drawn. Without them the
# VSS drop was 2.98% at bank 7, and denser M6 and M7 over the whole core
# overflowed global routing.
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_masters [[$inst getMaster] getName] }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $macro_masters] -halo 1.0
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.5
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.16 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8}

pdngen

# STARTING UTILIZATION
set dbu [$block getDbUnitsPerMicron]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
puts [format "FLOORPLAN cells, taps and macros %.1f um2 over a core of %.1f um2: %.2f %%" \
  $used $core_area [expr {100.0 * $used / $core_area}]]

write_db $layout/5_power.odb
write_def $layout/5_power.def

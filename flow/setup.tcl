set platform $::env(PLATFORM_DIR)
set layout $::env(LAYOUT_DIR)
set vt_names {L R SL}
set_thread_count $::env(LAYOUT_THREADS)

# LIBERTY AT SS
foreach vt {LVT RVT SLVT} {
  foreach family {AO OA SIMPLE INVBUF SEQ} {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*] {
      read_liberty $file
    }
  }
}
read_liberty $::env(MACRO_LIB)

# STAGE INPUT
if {![info exists stage_input]} {
  return
}
read_db $layout/$stage_input.odb

# WIRES AND CELLS
# Clock nets are estimated as M5 wire, on which the tree is routed, rather
# than the platform's clock default, which is about three times as resistive.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DLL*}

set stage_input 1_floorplan
source [file dirname [info script]]/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable == "NULL"} {
  utl::error FLW 10 "The netlist has no scan_en net."
}

# FLOP SWAP
# The scan flops have extra pins, so each flop is rebuilt under its own name
# rather than given a new master in place.
set swapped 0
set others {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![regexp {^(ICG|DLL|DHL)} $master_name]} {
      lappend others "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set connections {}
  foreach pin {D CLK QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    if {$net != "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

if {[llength $others] > 0} {
  utl::error FLW 11 "[llength $others] registers have no scan equivalent, such as [lrange $others 0 4]."
}
puts "SCAN swapped $swapped flops to scan flops"

write_db $layout/2_scan_swap.odb

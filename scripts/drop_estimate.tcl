# INPUTS
# Sign-off's drop check needs routed wires to extract, so a placed layout is judged here by
# OpenROAD's drop analysis: DESIGN (.odb) at TT with wires estimated from the placement, the workload's
# activity from ACTIVITY (sign-off's list of each pin's transitions per second and duty),
# MACRO_MW on each macro, and the feed points of SOURCES (written by scripts/power_sources.py).
# The drop of each rail goes to REPORT.
foreach name {DESIGN PLATFORM_DIR MACRO_LIB FUNC_SDC ACTIVITY SOURCES MACRO_MW REPORT} {
  if {![info exists ::env($name)]} { error "drop_estimate: $name is not set" }
}
foreach name {DESIGN MACRO_LIB FUNC_SDC ACTIVITY SOURCES} {
  if {![file readable $::env($name)]} { error "drop_estimate: cannot read $::env($name)" }
}
set platform $::env(PLATFORM_DIR)
set supply 0.7 ;# TT
set work [file rootname $::env(REPORT)]

# LIBERTY AT TT
foreach vt {LVT RVT SLVT} {
  foreach family {AO OA SIMPLE INVBUF SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_TT_nldm_*.lib*]] 0]
  }
}
read_liberty $::env(MACRO_LIB)
read_db $::env(DESIGN)
set block [ord::get_db_block]
read_sdc $::env(FUNC_SDC)

# WIRES
# The platform leaves M8 and M9 without resistance, which stops the drop analysis.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
estimate_parasitics -placement

# ACTIVITY OF THE WORKLOAD
# Each line names a pin as instance.pin, with its transitions per second and its duty. The
# library's time unit is the picosecond. Pins that the layout no longer has are counted and left.
set handle [open $::env(ACTIVITY)]
set found 0
set missing 0
while {[gets $handle line] >= 0} {
  if {[regexp {activity\(([^.]+)\)"\s+\{(\S+)\s+(\S+)\}} $line -> port density duty]} {
    set object [get_ports -quiet [string map {\[ \\\[ \] \\\]} [subst -nocommands -novariables $port]]]
    if {$object ne "" && [get_property $object direction] eq "input"} {
      set_power_activity -input_ports $object -density [expr {$density * 1e-12}] -duty $duty
    }
    continue
  }
  if {![regexp {activity\((.+)\.([^.]+)\)"\s+\{(\S+)\s+(\S+)\}} $line -> instance pin density duty]} continue
  set instance [subst -nocommands -novariables $instance]
  if {[$block findInst $instance] eq "NULL"} {
    incr missing
    continue
  }
  set pattern [string map {\[ \\\[ \] \\\] * \\* ? \\?} $instance/$pin]
  set object [get_pins -quiet $pattern]
  if {$object eq ""} {
    incr missing
    continue
  }
  set_power_activity -pins $object -density [expr {$density * 1e-12}] -duty $duty
  incr found
}
close $handle
puts "drop_estimate: activity of $found pins set, $missing pins not in the layout"

# POWER
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(MACRO_MW) * 1e-3}]
    incr macros
  }
}
report_power > $work.power.txt

# SOURCES
# The bump file lists each rail's feed points on M9 in um.
set sources {}
set rail ""
set handle [open $::env(SOURCES)]
while {[gets $handle line] >= 0} {
  if {[regexp {^sources\.(\w+)} $line -> rail]} continue
  if {[regexp {\["M9",\s*([-0-9.]+),\s*([-0-9.]+)\]} $line -> x y]} { dict lappend sources $rail [list $x $y] }
}
close $handle

# DROP OF EACH RAIL
set out [open $::env(REPORT) w]
puts $out [format "%d macros at %s mW each, supply %.2f V at TT" $macros $::env(MACRO_MW) $supply]
foreach net {VDD VSS} volts [list $supply 0.0] {
  if {![dict exists $sources $net]} { error "drop_estimate: $::env(SOURCES) has no sources for $net" }
  set points [open $work.$net.src w]
  foreach point [dict get $sources $net] {
    puts $points "[lindex $point 0], [lindex $point 1], 1.0, $volts"
  }
  close $points
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -vsrc $work.$net.src -voltage_file $work.$net.voltage.csv

  # Worst pin of the rail, from the voltage file.
  set worst ""
  set handle [open $work.$net.voltage.csv]
  gets $handle
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    set drop [expr {abs([lindex $fields end] - $volts)}]
    if {$worst eq "" || $drop > [lindex $worst 0]} { set worst [list $drop {*}[lrange $fields 0 end-1]] }
  }
  close $handle
  set drop [lindex $worst 0]
  puts $out [format "%s: %.2f %% (%.1f mV) at %s, %d feed points" $net [expr {100.0 * $drop / $supply}] \
    [expr {1000.0 * $drop}] [join [lrange $worst 1 end] " "] [llength [dict get $sources $net]]]
}
close $out
set handle [open $::env(REPORT)]
puts -nonewline [read $handle]
close $handle

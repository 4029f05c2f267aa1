# TIMING LIST
# Reads DESIGN (.odb) with SPEF at SS (or, with SPEF=placement, with ideal clocks and wires
# estimated from the placement, and with SPEF=estimate, with the built tree and estimated wires
# as the clock tree stage times them), times the functional mode under FUNC_SDC at the period
# that CORE_PERIOD_PS gives, as sign-off does (propagated clocks, one corner loaded), and
# writes REPORT, one line for each setup endpoint whose slack is below SLACK_MAX ps (default 0):
# slack, launch clock, capture clock, startpoint, endpoint, the data arrival at the end, the
# arrival at the startpoint pin and the required time, in ps, tab-separated. It fails on an input that it cannot read.
foreach name {DESIGN SPEF REPORT PLATFORM_DIR MACRO_LIB FUNC_SDC} {
  if {![info exists ::env($name)]} { error "timing_list: $name is not set" }
}
set placed [expr {$::env(SPEF) eq "placement"}]
set estimated [expr {$::env(SPEF) eq "estimate"}]
foreach name [expr {$placed || $estimated ? {DESIGN MACRO_LIB FUNC_SDC} : {DESIGN SPEF MACRO_LIB FUNC_SDC}}] {
  if {![file readable $::env($name)]} { error "timing_list: cannot read $::env($name)" }
}
set slack_max 0.0
if {[info exists ::env(SLACK_MAX)]} { set slack_max $::env(SLACK_MAX) }

foreach vt {LVT RVT SLVT} {
  foreach family {AO OA SIMPLE INVBUF SEQ} {
    read_liberty [lindex [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]] 0]
  }
}
read_liberty $::env(MACRO_LIB)
read_db $::env(DESIGN)

# A placed design has no tree yet, so its clocks stay ideal and its wires are estimated as
# the placement stages estimate them.
if {$placed} {
  read_sdc $::env(FUNC_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  set ::clock_tree_built 1
  read_sdc $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
  if {$estimated} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  } else {
    read_spef $::env(SPEF)
  }
}

# Clock periods as read, so that the report shows which period was timed.
set out [open $::env(REPORT) w]
foreach clock [all_clocks] {
  puts $out [format "# clock %s period %.2f ps" [get_name $clock] [get_property $clock period]]
}
puts $out "# slack_max $slack_max ps"
puts $out "# slack_ps\tlaunch\tcapture\tstartpoint\tendpoint\tarrival_ps\tstart_arrival_ps\trequired_ps"

set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_max]
set count 0
foreach path $paths {
  set slack [get_property $path slack]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set launch [get_property $path startpoint_clock]
  set capture [get_property $path endpoint_clock]
  set launch_name [expr {$launch eq "" ? "-" : [get_name $launch]}]
  set capture_name [expr {$capture eq "" ? "-" : [get_name $capture]}]
  set points [get_property $path points]
  set arrival [get_property [lindex $points end] arrival]
  set launch_arrival [get_property [lindex $points 0] arrival]
  set required [get_property $path required]
  puts $out [format "%.1f\t%s\t%s\t%s\t%s\t%.1f\t%.1f\t%.1f" $slack $launch_name $capture_name \
    [get_full_name $start] [get_full_name $end] $arrival $launch_arrival $required]
  incr count
}
close $out
puts "timing_list: $count endpoints below $slack_max ps"

foreach name {PLATFORM_DIR MACRO_LIB VIEW_CORNER VIEW_CELL VIEW_NETLIST VIEW_SPEF VIEW_SDC SIGNED_OFF_BUDGETS REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "check_view_sdc: $name is not set" }
}
foreach name {MACRO_LIB VIEW_NETLIST VIEW_SPEF VIEW_SDC SIGNED_OFF_BUDGETS} {
  if {![file readable $::env($name)]} { error "check_view_sdc: cannot read $::env($name)" }
}
set sdc $::env(VIEW_SDC)

# NOTHING FROM THE FLOW OR THE SIGN-OFF MACHINE
# The SDC must read in a plain session, so it may source no file, read no environment, name no
# pin inside the block and use none of the helper's procedures or flags.
set handle [open $sdc]
set text [read $handle]
close $handle
set refused {}
set number 0
foreach line [split $text \n] {
  incr number
  if {[regexp {^\s*#} $line]} continue
  foreach pattern {{(^|[;\[])\s*source\s} {::env\(} at_mean_arrival mean_clock_arrival clock_arrival -reference_pin \
                   clock_tree_built get_pins} {
    if {[regexp -- $pattern $line]} { lappend refused "line $number: $line" }
  }
}
if {[llength $refused]} {
  error "check_view_sdc: $sdc cannot be read alone:\n[join $refused \n]"
}

# PLAIN SESSION
set platform $::env(PLATFORM_DIR)
set tag [string toupper $::env(VIEW_CORNER)]
foreach vt {LVT RVT SLVT} {
  foreach family {AO OA SIMPLE INVBUF SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_*.lib*]] 0]
  }
}
read_liberty $::env(MACRO_LIB)
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_CELL)
read_spef $::env(VIEW_SPEF)
read_sdc $sdc
if {[info commands ::at_mean_arrival] ne "" || [info exists ::clock_tree_built]} {
  error "check_view_sdc: reading $sdc loaded the budget helper"
}
with_output_to_variable units { report_units }
if {![regexp {time\s+1ps} $units]} { error "check_view_sdc: the session's time unit is not 1 ps: $units" }

# SIGNED-OFF BUDGETS
# One line a port, delay and side, with the delay from the clock's edge at the pins that
# sign-off's budget gives at this corner.
set handle [open $::env(SIGNED_OFF_BUDGETS)]
set lines [split [string trimright [read $handle] \n] \n]
close $handle
if {[lindex $lines 0] ne "port\tcommand\tside\tclock\tbudget\tfrom_pins"} {
  error "check_view_sdc: $::env(SIGNED_OFF_BUDGETS) does not begin with the table's header"
}
set signed {}
foreach line [lrange $lines 1 end] {
  set fields [split $line \t]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
    error "check_view_sdc: cannot read {$line} in $::env(SIGNED_OFF_BUDGETS)"
  }
  dict set signed [lrange $fields 0 2] [list [lindex $fields 3] [lindex $fields 5]]
}
if {![dict size $signed]} { error "check_view_sdc: $::env(SIGNED_OFF_BUDGETS) lists no budget" }

# COMPARE
# The SDC writes each mean arrival to 0.001 ps.
source [file join [file dirname [info script]] port_budgets.tcl]
set plain [port_budgets $::env(REPORT).written.sdc]
set misses {}
set worst 0.0
dict for {key expected} $signed {
  lassign $expected clock delay
  if {![dict exists $plain $key]} {
    lappend misses "[join $key]: missing"
    continue
  }
  lassign [dict get $plain $key] found_clock found_delay referenced
  set difference [expr {abs($found_delay - $delay)}]
  set worst [expr {max($worst, $difference)}]
  if {$found_clock ne $clock || $referenced || $difference > 0.01} {
    lappend misses "[join $key]: $found_delay ps on $found_clock, sign-off $delay ps on $clock"
  }
}
dict for {key value} $plain {
  if {![dict exists $signed $key]} { lappend misses "[join $key]: not in sign-off's constraints" }
}

# Worst port slacks, for the record only: sign-off counts the budgets from a register near the
# mean, at its early arrival for hold and its late one for setup.
set slacks_file [file join [file dirname $::env(SIGNED_OFF_BUDGETS)] [string map {_budgets.tsv _port_slacks.tsv} [file tail $::env(SIGNED_OFF_BUDGETS)]]]
set handle [open $slacks_file]
set signed_slacks {}
foreach line [split [string trimright [read $handle] \n] \n] {
  lassign [split $line \t] direction check slack
  dict set signed_slacks [list $direction $check] $slack
}
close $handle
set plain_slacks [port_slacks]

set handle [open $::env(REPORT) w]
puts $handle "view SDC $sdc at $tag, read alone in a plain session"
puts $handle "port delays: [dict size $signed] at sign-off, [dict size $plain] in the view SDC, largest difference [format %.3f $worst] ps"
puts $handle "misses: [llength $misses]"
foreach miss [lrange $misses 0 19] { puts $handle "  $miss" }
foreach direction {input output} {
  foreach check {setup hold} {
    set key [list $direction $check]
    set found [dict get $plain_slacks $key]
    if {![dict exists $signed_slacks $key]} { error "check_view_sdc: $slacks_file has no $direction $check slack" }
    puts $handle [format "worst %s %s slack: %s ps with the view SDC, %s ps at sign-off" $direction $check \
      [expr {$found eq "INF" ? $found : [format %.1f $found]}] [format %.1f [dict get $signed_slacks $key]]]
  }
}
close $handle
if {[llength $misses]} {
  error "check_view_sdc: $sdc gives [llength $misses] port delays apart from sign-off's, for example\
    [lindex $misses 0]; see $::env(REPORT)"
}

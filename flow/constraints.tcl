set failures {}

# CONSTRAINTS
# Unmatched objects are only warnings in the timer, so its messages are
# caught here and counted as failures. Before the chains are stitched the
# scan inputs of the flops are open, and only those may go untimed.
if {![info exists open_scan_inputs]} {
  set open_scan_inputs 0
}
utl::teeStringBegin
read_sdc $constraints
check_setup -verbose
set messages [utl::teeStringEnd]
set untimed {}
set unclocked {}
set in_list ""
foreach line [split $messages \n] {
  if {[regexp {not found|does nothing|matches nothing} $line]} {
    lappend failures "constraint: $line"
  }
  if {[regexp {unconstrained endpoint} $line]} {
    set in_list untimed
    continue
  }
  if {[regexp {unclocked register} $line]} {
    set in_list unclocked
    continue
  }
  if {$in_list eq "untimed" && [regexp {^\s+(\S+)$} $line -> pin]} {
    if {!($open_scan_inputs && [string match */SI $pin])} {
      lappend untimed $pin
    }
    continue
  }
  # Spare flops have their clock pin tied off.
  if {$in_list eq "unclocked" && [regexp {^\s+(\S+)$} $line -> pin]} {
    if {![string match spare_*/CLK $pin]} {
      lappend unclocked $pin
    }
    continue
  }
  set in_list ""
}
if {[llength $untimed] > 0} {
  lappend failures "timing: [llength $untimed] unconstrained endpoints, such as [lrange $untimed 0 4]"
}
if {[llength $unclocked] > 0} {
  lappend failures "timing: [llength $unclocked] unclocked register pins, such as [lrange $unclocked 0 4]"
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "CHECK FAILED $failure"
  }
  utl::error FLW 41 "[llength $failures] constraint checks failed."
}
puts "CHECK constraints are clean"

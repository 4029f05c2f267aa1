set platform $::env(PLATFORM_DIR)
set layout $::env(LAYOUT_DIR)
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set checks $::env(VIEW_CHECK_DIR)
set cell bev_splat
if {[info exists ::env(VIEW_CELL)] && $::env(VIEW_CELL) ne ""} {
  set cell $::env(VIEW_CELL)
}

# SIGN-OFF'S SESSION
# One corner, the routed layout, its extraction and the functional constraints as the sign-off
# command reads them, driving cells and budget helper included.
set tag [string toupper $corner]
foreach vt {LVT RVT SLVT} {
  foreach family {AO OA SIMPLE INVBUF SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_*.lib*]] 0]
  }
}
read_liberty $::env(MACRO_LIB)
read_db $layout/final.odb
set ::clock_tree_built 1
read_spef $::env(VIEW_SPEF)
read_sdc $::env(FUNC_SDC)
with_output_to_variable units { report_units }
if {![regexp {time\s+1ps} $units]} { error "view_sdc: the session's time unit is not 1 ps: $units" }

# MEAN ARRIVALS
set arrivals {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrival [mean_clock_arrival $name]
  if {$arrival <= 0} { error "view_sdc: $name has no clock tree to count its budgets from" }
  dict set arrivals $name $arrival
}

# BUDGETS AS SIGNED OFF
# Each budget that counts from a register's clock pin is kept with the delay that it gives from
# the clock's edge at the block's pins, and the others as they are.
source [file join [file dirname [info script]] .. scripts port_budgets.tcl]
set budgets [port_budgets $checks/${cell}_${corner}_signoff_written.sdc]
set handle [open $checks/${cell}_${corner}_budgets.tsv w]
puts $handle "port\tcommand\tside\tclock\tbudget\tfrom_pins"
dict for {key value} $budgets {
  lassign $value clock delay referenced
  set from_pins $delay
  if {$referenced} {
    set from_pins [expr {[lindex $key 1] eq "set_input_delay" ? $delay + [dict get $arrivals $clock] : $delay - [dict get $arrivals $clock]}]
  }
  puts $handle [join [list {*}$key $clock $delay [format %.3f $from_pins]] \t]
}
close $handle

# Worst slacks at the ports, set beside the stand-alone SDC's by its check
set handle [open $checks/${cell}_${corner}_port_slacks.tsv w]
dict for {key slack} [port_slacks] { puts $handle [join [list {*}$key $slack] \t] }
close $handle

# STAND-ALONE SDC
# The integrator reads the constraints without the sign-off command's helper and without the
# layout, so each clock's mean arrival at the registers is written as a number, and the budgets
# count from it.
set handle [open $::env(FUNC_SDC)]
set text [read $handle]
close $handle
set period [format %.2f [get_property [get_clocks clk] period]]
if {![regsub {(# CLOCKS\n)(#[^\n]*\n)*if \{\[info exists ::env\(CORE_PERIOD_PS\)\][^\n]*\n.*?\n\}\n} $text \
      "\\1set core_period $period\n" text]} {
  error "view_sdc: no period block in $::env(FUNC_SDC)"
}

set budget_clocks {}
foreach line [split $text \n] {
  if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]\s*$} $line -> variable name]} {
    dict set budget_clocks $variable $name
  }
}
set written {}
set helper 0
foreach line [split $text \n] {
  if {[regexp {^source \S*/sdc\.tcl\s*$} $line]} {
    incr helper
    lappend written "# The clocks are propagated through the built trees. Mean arrivals at the registers at $tag,"
    lappend written "# in ps after each clock's edge at the block's pins"
    lappend written "set_propagated_clock \[all_clocks\]"
    dict for {name arrival} $arrivals {
      lappend written [format "set %s_arrival %.3f" $name $arrival]
    }
    continue
  }
  if {[regexp {^set \w+ \[at_mean_arrival \w+\]\s*$} $line]} continue
  if {[regexp {^(set_input_delay|set_output_delay) \{\*\}\$(\w+) -(max|min) (\S+) (.+)$} $line -> command variable side delay rest]} {
    if {![dict exists $budget_clocks $variable]} { error "view_sdc: cannot write {$line} without the helper" }
    set name [dict get $budget_clocks $variable]
    set sign [expr {$command eq "set_input_delay" ? "+" : "-"}]
    lappend written "$command -clock $name -$side \[expr {$delay $sign \$${name}_arrival}\] $rest"
    continue
  }
  lappend written $line
}
if {$helper != 1 || ![dict size $budget_clocks]} {
  error "view_sdc: $::env(FUNC_SDC) sources the budget helper $helper times and takes [dict size $budget_clocks] origins from it"
}
set written [join $written \n]
foreach pattern {{\{\*\}\$} at_mean_arrival ::env -reference_pin clock_tree_built} {
  if {[regexp -line "^.*$pattern.*\$" $written line]} { error "view_sdc: the stand-alone SDC still holds {$line}" }
}
set handle [open $views/${cell}_$corner.sdc w]
puts -nonewline $handle $written
close $handle
puts "view_sdc: $views/${cell}_$corner.sdc, [dict size $budgets] port delays, mean arrivals [dict map {name arrival} $arrivals { format %.3f $arrival }]"

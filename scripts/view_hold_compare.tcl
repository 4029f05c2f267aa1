foreach name {PLATFORM_DIR MACRO_LIB VIEW_LIB VIEW_CORNER VIEW_CHECK FUNC_SDC SIGNOFF_TIMING VIEW_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "view_hold_compare: $name is not set" }
}
set table [file join $::env(SIGNOFF_TIMING) sta.tsv]
foreach file [list $::env(VIEW_LIB) $::env(MACRO_LIB) $::env(FUNC_SDC) $table] {
  if {![file readable $file]} { error "view_hold_compare: cannot read $file" }
}
set port_groups {up_* dr_* axi_* irq}

# The clock and reset pins have no budget and join no group.
set unbudgeted {clk axi_clk rst_n axi_rst_n}

# CHECK AND CORNER
# Setup is read as the late path with max delays, hold as the early one.
set check $::env(VIEW_CHECK)
switch -- $check {
  setup { set delay max }
  hold { set delay min }
  default { error "view_hold_compare: VIEW_CHECK is $check, not setup or hold" }
}
set tag [string toupper $::env(VIEW_CORNER)]
if {[file tail $::env(SIGNOFF_TIMING)] ne $tag} {
  error "view_hold_compare: $::env(SIGNOFF_TIMING) is not sign-off's timing at $tag"
}

# LIBRARIES
# The cells are read for the driving cell that the constraints name, and the
# SRAM view for the derate that names it. Neither is placed in the wrapper.
set platform $::env(PLATFORM_DIR)
foreach vt {LVT RVT SLVT} {
  foreach family {AO OA SIMPLE INVBUF SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_*.lib*]] 0]
  }
}
read_liberty $::env(MACRO_LIB)
read_liberty $::env(VIEW_LIB)
with_output_to_variable units { report_units }
if {![regexp {time\s+1ps} $units]} { error "view_hold_compare: the session's time unit is not 1 ps: $units" }

# WRAPPER
# The view's bus pins are declared from the highest index down, and every
# wrapper port is checked below to reach the block pin of the same name.
set cell bev_splat
if {[info exists ::env(VIEW_CELL)] && $::env(VIEW_CELL) ne ""} { set cell $::env(VIEW_CELL) }
set view [get_lib_cells */$cell]
if {[llength $view] != 1} { error "view_hold_compare: $::env(VIEW_LIB) holds no single cell $cell" }
if {[get_full_name $view] ne "${cell}_$::env(VIEW_CORNER)/$cell"} {
  error "view_hold_compare: $::env(VIEW_LIB) holds [get_full_name $view], not the $tag view"
}
set directions {}
set buses {}
foreach pin [get_lib_pins [get_full_name $view]/*] {
  set name [get_name $pin]
  set direction [get_property $pin direction]
  if {$direction ni {input output}} { error "view_hold_compare: pin $name is $direction" }
  dict set directions $name $direction
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
    dict lappend buses $base $index
  } else {
    dict set buses $name {}
  }
}
set declarations {}
set connections {}
dict for {base indices} $buses {
  if {[llength $indices]} {
    set indices [lsort -integer -decreasing $indices]
    set direction [dict get $directions "$base\[[lindex $indices 0]\]"]
    lappend declarations "  $direction \[[lindex $indices 0]:[lindex $indices end]\] $base;"
    lappend connections "    .$base\({[join [lmap index $indices { string cat $base "\[$index\]" }] {, }]})"
  } else {
    lappend declarations "  [dict get $directions $base] $base;"
    lappend connections "    .$base\($base\)"
  }
}
set wrapper [file join [file dirname $::env(VIEW_REPORT)] view_${check}_wrapper.v]
set handle [open $wrapper w]
puts $handle "module bev_splat_wrapper ([join [dict keys $buses] {, }]);"
puts $handle [join $declarations \n]
puts $handle "  $cell u_block (\n[join $connections ,\n]\n  );"
puts $handle "endmodule"
close $handle
read_verilog $wrapper
link_design bev_splat_wrapper

set block_pins {}
foreach pin [get_pins u_block/*] {
  set name [string range [get_full_name $pin] [string length u_block/] end]
  set nets [get_nets -of_objects $pin]
  if {[llength $nets] != 1 || [get_full_name $nets] ne $name} {
    error "view_hold_compare: block pin $name is not joined to the wrapper port of its name"
  }
  dict set block_pins $name $pin
}
if {[dict size $block_pins] != [dict size $directions]} {
  error "view_hold_compare: [dict size $block_pins] block pins joined, the view has [dict size $directions]"
}

# CONSTRAINTS
# The functional SDC is read unchanged, driving cell and derates included, as
# sign-off reads it. A view has no registers, so its port budgets count from
# the clock edge at the block's pins.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# THE VIEW'S PORTS
# {port {slack clock}}: an input by its check at the block pin and the clock
# that launches it, an output by its own check and the clock that captures it.
set view_slacks {}
dict for {name direction} $directions {
  if {$direction eq "input"} {
    set point [dict get $block_pins $name]
    set role startpoint_clock
  } else {
    set point [get_ports $name]
    set role endpoint_clock
  }
  set slack [get_property $point slack_$delay]
  if {![string is double -strict $slack] || abs($slack) > 1e6} continue
  set ends [find_timing_paths -path_delay $delay -to $point]
  if {![llength $ends]} continue
  dict set view_slacks $name [list $slack [get_name [get_property [lindex $ends 0] $role]]]
}
set wrapper_origins {}
foreach clock [all_clocks] {
  dict set wrapper_origins [get_name $clock] [mean_clock_arrival [get_name $clock]]
}

# SIGN-OFF
# Its table gives each endpoint's worst path with its startpoint, so an input
# port counts where its path is the worst at some register.
set handle [open $table]
set lines [split [read $handle] \n]
close $handle
set signoff_ports {}
set signoff_origins {}
set signoff_slacks {}
set line_number 0
foreach line $lines {
  incr line_number
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    port {
      if {[llength $fields] < 3} { error "view_hold_compare: $table:$line_number: short port line" }
      dict set signoff_ports [lindex $fields 1] [lindex $fields 2]
    }
    reference {
      lassign $fields - clock pin time
      if {![string is double -strict $time]} { error "view_hold_compare: $table:$line_number: no arrival in '$line'" }
      dict set signoff_origins $clock [expr {1000.0 * $time}]
    }
    slack {
      if {[lindex $fields 1] ne $delay} continue
      if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 4]]} {
        error "view_hold_compare: $table:$line_number: cannot read '$line'"
      }
      lassign $fields - - role - slack end start
      if {$role ni [list $check "output $check"]} continue
      set slack [expr {1000.0 * $slack}]
      foreach port [list $start $end] {
        if {![dict exists $directions $port]} continue
        if {![dict exists $signoff_slacks $port] || $slack < [dict get $signoff_slacks $port]} {
          dict set signoff_slacks $port $slack
        }
      }
    }
  }
}
if {![dict size $signoff_ports] || ![dict size $signoff_slacks] || ![dict size $signoff_origins]} {
  error "view_hold_compare: $table has no ports, $check slacks or reference arrivals"
}
foreach name [dict keys $directions] {
  if {![dict exists $signoff_ports $name]} { error "view_hold_compare: $name of the view is no port in $table" }
}

# TABLE
# The view's slack is also given at sign-off's budget origin: an input then
# arrives later by the block's mean clock arrival, and an output is captured
# that much later. That costs an input setup slack and an output hold slack.
proc worst {slacks ports} {
  set found {}
  foreach port $ports {
    if {![dict exists $slacks $port]} continue
    set slack [lindex [dict get $slacks $port] 0]
    if {$found eq "" || $slack < [lindex $found 0]} { set found [list $slack $port] }
  }
  return $found
}

set report [list "$check at the ports, $tag view $::env(VIEW_LIB)" \
  "against sign-off $::env(SIGNOFF_TIMING), slack in ps"]
dict for {clock origin} $signoff_origins {
  if {![dict exists $wrapper_origins $clock]} { error "view_hold_compare: sign-off's clock $clock is not in $::env(FUNC_SDC)" }
  lappend report [format "budget origin of %s: %.1f ps at sign-off, %.1f ps in the wrapper" \
    $clock $origin [dict get $wrapper_origins $clock]]
}
set layout "%-6s %-6s %5s | %5s %8s %8s %-16s | %5s %8s %-16s | %7s"
lappend report "" [format $layout group side ports timed view origin port timed sign-off port view-so]

set aligned {}
dict for {port figure} $view_slacks {
  lassign $figure slack clock
  if {![dict exists $signoff_origins $clock]} { error "view_hold_compare: $table has no reference arrival of $clock" }
  set shift [expr {[dict get $signoff_origins $clock] - [dict get $wrapper_origins $clock]}]
  if {($check eq "hold") == ([dict get $directions $port] eq "output")} { set shift [expr {-$shift}] }
  dict set aligned $port [list [expr {$slack + $shift}]]
}
dict for {port slack} $signoff_slacks { dict set signoff_slacks $port [list $slack] }

foreach pattern $port_groups {
  foreach side {input output} {
    set ports [lsort -dictionary [dict keys [dict filter $directions script {name direction} {
      expr {$direction eq $side && [string match $pattern $name] && $name ni $unbudgeted}
    }]]]
    if {![llength $ports]} continue
    set raw [worst $view_slacks $ports]
    set shifted [worst $aligned $ports]
    set signoff [worst $signoff_slacks $ports]
    set columns [list $pattern $side [llength $ports]]
    lappend columns [llength [lmap port $ports { if {![dict exists $aligned $port]} continue; set port }]]
    if {$raw eq ""} {
      lappend columns - - -
    } else {
      lappend columns [format %.1f [lindex $raw 0]] [format %.1f [lindex $shifted 0]] [lindex $shifted 1]
    }
    lappend columns [llength [lmap port $ports { if {![dict exists $signoff_slacks $port]} continue; set port }]]
    if {$signoff eq ""} {
      lappend columns - - -
    } else {
      lappend columns [format %.1f [lindex $signoff 0]] [lindex $signoff 1]
      lappend columns [expr {$raw eq "" ? "-" : [format %+.1f [expr {[lindex $shifted 0] - [lindex $signoff 0]}]]}]
    }
    lappend report [format $layout {*}$columns]
  }
}
lappend report "" \
  "view: the view's worst slack, with the budgets counted from the clock edge at the block's pins" \
  "origin: the same with the budgets counted from sign-off's mean clock arrival" \
  "timed: ports with a $check figure; sign-off gives an input only where its path is an endpoint's worst"
set handle [open $::env(VIEW_REPORT) w]
puts $handle [join $report \n]
close $handle
puts [join $report \n]

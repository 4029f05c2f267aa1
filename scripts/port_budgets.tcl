# Use: port_budgets PATH, once the constraints are read. Writes the session's constraints to PATH
# and returns a dict from {port command side} to {clock delay referenced}, where command is
# set_input_delay or set_output_delay, side is max or min, and referenced is 1 where the delay
# counts from a register's clock pin.
proc port_budgets {path} {
  write_sdc $path
  set handle [open $path]
  set lines [split [read $handle] \n]
  close $handle
  set budgets {}
  foreach line $lines {
    if {![regexp {^set_(input|output)_delay } $line]} continue
    if {![regexp {^(set_input_delay|set_output_delay) (-?[0-9.]+) -clock \[get_clocks \{([^\}]+)\}\]((?: -(?:min|max|add_delay))*)( -reference_pin \[get_pins \{[^\}]+\}\])? \[get_ports \{([^\} ]+)\}\]$} \
          $line -> command delay clock flags reference port]} {
      error "port_budgets: cannot read {$line} in $path"
    }
    set sides {max min}
    if {[string match *-max* $flags]} { set sides max }
    if {[string match *-min* $flags]} { set sides min }
    foreach side $sides {
      set key [list $port $command $side]
      if {[dict exists $budgets $key]} { error "port_budgets: $port has two $side ${command}s in $path" }
      dict set budgets $key [list $clock $delay [expr {$reference ne ""}]]
    }
  }
  if {![dict size $budgets]} { error "port_budgets: $path sets no port delay" }
  return $budgets
}

# Use: port_slacks, once the design is timed. Returns the worst setup and hold slack at the
# inputs and at the outputs, as a dict from {input|output setup|hold} to a slack or INF.
proc port_slacks {} {
  set worst {}
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    foreach check {setup hold} property {slack_max slack_min} {
      set value [get_property $port $property]
      if {![string is double -strict $value] || abs($value) > 1e9} continue
      set key [list $direction $check]
      if {![dict exists $worst $key] || $value < [dict get $worst $key]} { dict set worst $key $value }
    }
  }
  foreach direction {input output} {
    foreach check {setup hold} {
      if {![dict exists $worst [list $direction $check]]} { dict set worst [list $direction $check] INF }
    }
  }
  return $worst
}

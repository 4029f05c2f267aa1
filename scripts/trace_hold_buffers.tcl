# DESIGN
# Reads DESIGN (.odb) at FF with estimated wires, as the clock tree stage times it, and writes
# REPORT: the hold buffers by the endpoint class that they delay, with the clock arrivals at
# the launching and capturing pins, and the hold buffers of each SRAM input bus.
foreach name {DESIGN REPORT PLATFORM_DIR MACRO_LIB FUNC_SDC} {
  if {![info exists ::env($name)]} { error "trace_hold_buffers: $name is not set" }
}
if {![file readable $::env(DESIGN)]} { error "trace_hold_buffers: cannot read $::env(DESIGN)" }
set platform $::env(PLATFORM_DIR)
foreach vt {LVT RVT SLVT} {
  foreach family {AO OA SIMPLE INVBUF SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_FF_nldm_*.lib*]] 0]
  }
}
read_liberty $::env(MACRO_LIB)
read_db $::env(DESIGN)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set block [ord::get_db_block]

proc is_hold_buffer {inst} {
  string match hold* [$inst getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Register names without bit and generate indices, such as u_tile.g_bank[].u_bank.r1_base.
proc register_group {name} {
  set name [string map {\\ ""} $name]
  regsub {\$.*$} $name {} name
  regsub {\[\d+\]$} $name {} name
  regsub -all {\[\d+\]} $name {[]} name
  return $name
}

# Midway between the early and the late arrival of the rising clock edge, without the derate.
proc clock_arrival {cell} {
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[get_property $pin direction] ne "input" || [get_property $pin is_clock] != 1} continue
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  }
  return ""
}

# CHAINS
# A chain starts at a hold buffer driven by a cell that is none. Its loads are the pins that
# it reaches through other hold buffers, and its source is the cell that drives it.
set classes {}
set buses {}
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} continue
  set input NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
  }
  if {$input eq "NULL"} continue
  set driver [driver_of $input]
  set source NULL
  if {$driver ne "NULL"} { set source [$driver getInst] }
  if {$source ne "NULL" && [is_hold_buffer $source]} continue

  set buffers 0
  set loads {}
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue buffer]
    incr buffers
    set net [[$buffer getFirstOutput] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[is_hold_buffer [$iterm getInst]]} {
        lappend queue [$iterm getInst]
      } else {
        lappend loads $iterm
      }
    }
  }

  # Launch at the mean clock arrival of the registers that start the paths into the chain
  set launches {}
  set source_group port
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach start [get_fanin -to [get_pins [$iterm getName]] -startpoints_only -flat] {
      set cell [get_cells -quiet -of_objects $start]
      if {$cell eq ""} continue
      set arrival [clock_arrival $cell]
      if {$arrival eq ""} continue
      lappend launches $arrival
      set source_group [register_group [get_full_name $cell]]
    }
  }
  set launch ""
  if {[llength $launches]} { set launch [expr {[tcl::mathop::+ {*}$launches] / [llength $launches]}] }
  set capture ""
  set load [lindex $loads 0]
  if {$load eq ""} {
    set class "no load"
  } elseif {[[[$load getInst] getMaster] isBlock]} {
    set load_inst [$load getInst]
    regsub {\[\d+\]$} [[$load getMTerm] getName] {} bus
    set class "sram $bus"
    dict incr buses [list [string map {\\ ""} [$load_inst getName]] $bus] $buffers
    set capture [clock_arrival [get_cells [$load_inst getName]]]
  } elseif {[[$load getMTerm] getName] eq "SI"} {
    set class "scan input"
    set capture [clock_arrival [get_cells [[$load getInst] getName]]]
  } elseif {[[[$load getInst] getMaster] isSequential]} {
    set class [register_group [[$load getInst] getName]]
    set capture [clock_arrival [get_cells [[$load getInst] getName]]]
  } else {
    set class "logic gate"
  }
  set skew ""
  if {$launch ne "" && $capture ne ""} { set skew [expr {$capture - $launch}] }
  dict lappend classes $class [list $buffers $skew $source_group]
}

# REPORT
set report [open $::env(REPORT) w]
puts $report "Hold buffers by the class of the pin they delay, at FF. Skew is the clock arrival at the capturing\
  pin less that at the launching registers, each midway between early and late, averaged over the chains."
puts $report [format "%-56s %8s %7s %9s  %s" class buffers chains skew_ps "main source"]
set rows {}
set total 0
dict for {class chains} $classes {
  set count [tcl::mathop::+ {*}[lmap chain $chains { lindex $chain 0 }]]
  set skews [lsearch -all -inline -not -exact [lmap chain $chains { lindex $chain 1 }] ""]
  set mean_skew -
  if {[llength $skews]} { set mean_skew [format %+.1f [expr {[tcl::mathop::+ {*}$skews] / [llength $skews]}]] }
  set sources {}
  foreach chain $chains { dict incr sources [lindex $chain 2] }
  set main [lindex [lsort -stride 2 -index 1 -integer -decreasing $sources] 0]
  lappend rows [list $class $count [llength $chains] $mean_skew $main]
  incr total $count
}
foreach row [lsort -index 1 -integer -decreasing $rows] {
  lassign $row class count chains skew main
  puts $report [format "%-56s %8d %7d %9s  %s" $class $count $chains $skew $main]
}
puts $report [format "%-56s %8d" total $total]

puts $report "\nHold buffers of each SRAM input bus"
set bus_names [lsort -unique [lmap key [dict keys $buses] { lindex $key 1 }]]
puts $report [format "%-44s %s" macro [join [lmap bus $bus_names { format %9s $bus }] ""]]
foreach macro [lsort -dictionary -unique [lmap key [dict keys $buses] { lindex $key 0 }]] {
  set line [format "%-44s" $macro]
  foreach bus $bus_names {
    set count 0
    if {[dict exists $buses [list $macro $bus]]} { set count [dict get $buses [list $macro $bus]] }
    append line [format %9d $count]
  }
  puts $report $line
}

# SRAM CLOCK PINS AGAINST THEIR DRIVERS
# For each SRAM clock pin, its arrival against the mean early arrival at the registers that
# drive the SRAM's inputs of that clock pin.
puts $report "\nSRAM clock pins against the registers that drive their inputs, at FF (ps)"
puts $report [format "%-44s %7s %8s %8s %10s" pin drivers pin drivers difference]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach clock_pin {wclk rclk} {
    set pin [get_pins -quiet [$inst getName]/$clock_pin]
    if {$pin eq ""} continue
    set arrivals {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set name [[$iterm getMTerm] getName]
      if {$name in {wclk rclk}} continue
      set related [expr {[string match r* $name] ? "rclk" : "wclk"}]
      if {$related ne $clock_pin} continue
      foreach start [get_fanin -to [get_pins [$iterm getName]] -startpoints_only -flat] {
        set cell [get_cells -quiet -of_objects $start]
        if {$cell eq ""} continue
        set arrival [clock_arrival $cell]
        if {$arrival ne ""} { dict set arrivals [get_full_name $cell] $arrival }
      }
    }
    if {![dict size $arrivals]} continue
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    puts $report [format "%-44s %7d %8.1f %8.1f %+10.1f" [get_full_name $pin] [dict size $arrivals] $arrival $mean \
      [expr {$arrival - $mean}]]
  }
}
close $report
set handle [open $::env(REPORT)]
puts [read $handle]
close $handle

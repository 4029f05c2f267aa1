# INPUTS
foreach name {LAYOUT_DEF SPEF CORNER CLASSES TABLE PATH_REPORT PLATFORM_DIR MACRO_LEF MACRO_LIB FUNC_SDC SIGNOFF_LIBERTY} {
  if {![info exists ::env($name)]} { error "gate_split_timing: $name is not set" }
}
foreach name {LAYOUT_DEF SPEF CLASSES MACRO_LEF MACRO_LIB FUNC_SDC} {
  if {![file readable $::env($name)]} { error "gate_split_timing: cannot read $::env($name)" }
}
set corner $::env(CORNER)
if {$corner ni {SS TT FF}} { error "gate_split_timing: CORNER must be SS, TT or FF" }
set platform $::env(PLATFORM_DIR)

# CLASS TABLE
# Groups are expanded where they are defined, so a group may use the ones above it.
set groups {}
set classes {}
set input [open $::env(CLASSES)]
set number 0
while {[gets $input line] >= 0} {
  incr number
  if {[regexp {^\s*(#|$)} $line]} continue
  set fields [regexp -all -inline {\S+} $line]
  foreach {name pattern} $groups { set fields [lmap field $fields { string map [list "{$name}" $pattern] $field }] }
  switch -- [lindex $fields 0] {
    group {
      if {[llength $fields] != 3} { error "gate_split_timing: $::env(CLASSES):$number: a group has a name and a pattern" }
      lappend groups [lindex $fields 1] [lindex $fields 2]
    }
    class {
      if {[llength $fields] < 6} { error "gate_split_timing: $::env(CLASSES):$number: a class has a name, start, end, pin and title" }
      lappend classes [lrange $fields 1 4]
    }
    default { error "gate_split_timing: $::env(CLASSES):$number: unknown line" }
  }
  if {[regexp {\{[a-z0-9_]+\}} [join [lrange $fields 1 end] " "] unknown]} {
    error "gate_split_timing: $::env(CLASSES):$number: no group $unknown above"
  }
}
close $input
if {![llength $classes]} { error "gate_split_timing: $::env(CLASSES) has no class" }

# LIBRARIES
# Sign-off times with its own copies of a few libraries (the clock gate's arcs without
# their when conditions), so its copy replaces the kit's file wherever there is one.
foreach vt {RVT LVT SLVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    set stock [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib*]] 0]
    set copy [regsub {\.gz$} $::env(SIGNOFF_LIBERTY)$stock {}]
    read_liberty [expr {[file exists $copy] ? $copy : $stock}]
  }
}
read_liberty $::env(MACRO_LIB)

# LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL SRAM} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(MACRO_LEF)
read_def $::env(LAYOUT_DEF)

# CONSTRAINTS
# The port budgets in the SDC take the mean clock arrival of the routed tree, so the
# parasitics are read before it. They are read again after it, because a net's reduced
# model, once an arrival has been asked for, would not see the port loads set later.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(SPEF)

set out [open $::env(TABLE) w]
close [open $::env(PATH_REPORT) w]
sta::set_report_path_format full_clock_expanded
proc emit {args} { puts $::out [join $args \t] }
proc ps {seconds} { format %.3f [expr {$seconds * 1e12}] }

emit corner $corner
foreach clock [all_clocks] {
  emit clock [get_name $clock] [format %.3f [get_property $clock period]]
}

# NAMES
# A startpoint is named by its register, macro or port, an endpoint by its pin.
proc start_name {pin} {
  if {[$pin is_top_level_port]} { return [get_full_name $pin] }
  get_full_name [$pin instance]
}

proc split_end {name} {
  if {[regexp {^(.*)/([^/]+)$} $name -> instance pin]} { return [list $instance $pin] }
  list $name ""
}

proc matches {pattern name} {
  expr {$pattern eq "any" || [regexp -- $pattern $name]}
}

proc matches_pin {pattern pin} {
  expr {$pattern eq "any" || [regexp -- "^(?:$pattern)\$" $pin]}
}

# EVERY ENDPOINT
set sides {max min}
set end_pins {}
foreach side $sides {
  foreach path [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    set launch [get_property $path startpoint_clock]
    set capture [get_property $path endpoint_clock]
    emit endpoint $side [format %.3f [get_property $path slack]] [get_full_name $end] \
      [start_name [get_property $path startpoint]] \
      [expr {$launch eq "" ? "-" : [get_name $launch]}] [expr {$capture eq "" ? "-" : [get_name $capture]}]
    dict set end_pins [get_full_name $end] $end
  }
}

# CLOCK PATHS
# The clock cells above a pin, nearest first, from a path's pins, which run backwards
# from its end to the clock port.
proc tree_cells {pins} {
  set cells {}
  foreach pin $pins {
    if {[$pin is_top_level_port]} continue
    set name [get_full_name [$pin instance]]
    if {[lindex $cells end] ne $name} { lappend cells $name }
  }
  return $cells
}

proc output_pin {pins cell} {
  foreach pin $pins {
    if {![$pin is_top_level_port] && [get_full_name [$pin instance]] eq $cell && [get_property $pin direction] eq "output"} {
      return $pin
    }
  }
  error "gate_split_timing: no output of $cell on the clock path"
}

proc rise_arrival {pin side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  if {$path eq "NULL"} { error "gate_split_timing: no clock arrival at [get_full_name $pin]" }
  $path arrival
}

# Launch and capture arrivals at the register pins, the cells both clock paths share, and
# the pessimism that sharing removes (late less early arrival where the paths part). Where
# a clock gate is shared, the pessimism is also taken above it, where the paths would part
# if each register had a gate of its own on the same driver.
proc clock_paths {class side path_end} {
  set pins [[$path_end path] pins]
  set start [get_property $path_end startpoint]
  set at [lsearch -exact $pins $start]
  set launch_pins [lrange $pins [expr {$at + 1}] end]
  set capture_path [$path_end target_clk_path]
  if {![llength $launch_pins] || $capture_path eq "NULL"} return
  set capture_pins [$capture_path pins]
  set launch_cells [lrange [tree_cells $launch_pins] 1 end]
  set capture_cells [lrange [tree_cells $capture_pins] 1 end]
  set shared {}
  foreach a [lreverse $launch_cells] b [lreverse $capture_cells] {
    if {$a ne $b || $a eq ""} break
    lappend shared $a
  }
  set launch [rise_arrival [lindex $launch_pins 0] $side]
  set capture [$path_end target_clk_delay]
  set branch -
  set removed 0.0
  set gate -
  set above_gate -
  if {[llength $shared]} {
    set branch [lindex $shared end]
    set removed [pessimism [output_pin $launch_pins $branch]]
    set views {}
    foreach pin $launch_pins {
      if {![$pin is_top_level_port]} { dict set views [get_full_name [$pin instance]] [[$pin instance] liberty_cell] }
    }
    foreach cell $shared {
      set view [dict get $views $cell]
      if {![$view is_buffer] && ![$view is_inverter]} { set gate $cell }
    }
  }
  if {$gate ne "-"} {
    set above [lindex $shared [expr {[lsearch -exact $shared $gate] - 1}]]
    set above_gate [ps [expr {$above eq "" ? 0.0 : [pessimism [output_pin $launch_pins $above]]}]]
  }
  emit clock_path $class $side [format %.3f [get_property $path_end slack]] \
    [start_name $start] [get_full_name [get_property $path_end endpoint]] \
    [ps $launch] [ps $capture] [ps $removed] [llength $shared] [llength $launch_cells] [llength $capture_cells] \
    $branch $gate $above_gate
}

proc pessimism {pin} {
  expr {[rise_arrival $pin max] - [rise_arrival $pin min]}
}

# Cells on the data path other than the start register, as logic or as buffers and inverters.
proc path_cells {path_end} {
  set logic 0
  set buffers 0
  set start [get_full_name [[get_property $path_end startpoint] instance]]
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
    set instance [$pin instance]
    if {[get_full_name $instance] eq $start} continue
    set cell [$instance liberty_cell]
    if {[$cell is_buffer] || [$cell is_inverter]} { incr buffers } else { incr logic }
  }
  list $logic $buffers
}

# CLASSES
# Starts are registers, latches, macros and ports. An endpoint that an earlier class
# takes from any start belongs to that class alone.
set cells [all_registers -cells]
set cell_names [lmap cell $cells { get_full_name $cell }]
set ports [get_ports *]
set port_names [lmap port $ports { get_full_name $port }]
set taken {}
foreach class $classes {
  lassign $class name from to pin

  set starts {}
  set start_names {}
  if {$from ne "any"} {
    foreach at [lsearch -all -regexp $cell_names $from] {
      lappend starts [lindex $cells $at]
      dict set start_names [lindex $cell_names $at] 1
    }
    foreach at [lsearch -all -regexp $port_names $from] {
      lappend starts [lindex $ports $at]
      dict set start_names [lindex $port_names $at] 1
    }
    if {![llength $starts]} { error "gate_split_timing: class $name: no start matches $from" }
  }

  set ends {}
  dict for {end_name end} $end_pins {
    if {[dict exists $taken $end_name]} continue
    lassign [split_end $end_name] instance end_pin
    if {[matches $to $instance] && [matches_pin $pin $end_pin]} { lappend ends $end }
  }
  if {![llength $ends]} { error "gate_split_timing: class $name: no endpoint matches $to $pin" }
  if {$from eq "any"} {
    foreach end $ends { dict set taken [get_full_name $end] 1 }
  }
  emit class $name [expr {$from eq "any" ? "any" : [dict size $start_names]}] [llength $ends]

  # Register pairs are counted from the netlist, one for each start that reaches the end.
  set pairs {}
  foreach end $ends {
    set count 0
    foreach start [get_fanin -to $end -startpoints_only -flat] {
      if {$from eq "any" || [dict exists $start_names [start_name $start]]} { incr count }
    }
    dict set pairs [get_full_name $end] $count
  }

  foreach side $sides {
    set search [list -path_delay $side -to $ends -group_path_count 10000000 -endpoint_path_count 1]
    if {$from ne "any"} { lappend search -from $starts }
    set worst ""
    foreach path_end [find_timing_paths {*}$search] {
      set end_name [get_full_name [get_property $path_end endpoint]]
      emit path $name $side [format %.3f [get_property $path_end slack]] \
        [start_name [get_property $path_end startpoint]] $end_name \
        {*}[path_cells $path_end] [dict get $pairs $end_name]
      if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} { set worst $path_end }
    }
    if {$worst ne ""} {
      clock_paths $name $side $worst
      sta::redirect_file_append_begin $::env(PATH_REPORT)
      puts "Class $name, worst [expr {$side eq "max" ? "setup" : "hold"}] path at $corner"
      sta::report_path_end $worst
      sta::redirect_file_end
    }
  }
}

emit end
close $out

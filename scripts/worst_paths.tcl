# DESIGN
# Reads DESIGN (.odb) with SPEF at SS, times the functional mode under FUNC_SDC with propagated
# clocks, as sign-off does, and writes REPORT: the COUNT worst setup paths to distinct endpoints,
# each with its slack, the positions of its start and end, the routed wire along it, its logic
# depth, and the split of its delay between cells and wires and the clock skew.
foreach name {DESIGN SPEF REPORT PLATFORM_DIR MACRO_LIB FUNC_SDC} {
  if {![info exists ::env($name)]} { error "worst_paths: $name is not set" }
}
foreach name {DESIGN SPEF MACRO_LIB FUNC_SDC} {
  if {![file readable $::env($name)]} { error "worst_paths: cannot read $::env($name)" }
}
set count 5
if {[info exists ::env(COUNT)]} { set count $::env(COUNT) }

foreach vt {LVT RVT SLVT} {
  foreach family {AO OA SIMPLE INVBUF SEQ} {
    read_liberty [lindex [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]] 0]
  }
}
read_liberty $::env(MACRO_LIB)
read_db $::env(DESIGN)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc location {pin} {
  global block dbu
  if {[get_property $pin is_port]} {
    set bterm [$block findBTerm [get_full_name $pin]]
    lassign [lrange [$bterm getFirstPinLocation] 1 2] x y
  } else {
    set name [get_full_name [get_cells -of_objects $pin]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { error "worst_paths: no instance $name" }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {$x / $dbu}] [expr {$y / $dbu}]
}

proc wire_length {net_name} {
  global block dbu
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} { return 0.0 }
  expr {[[$net getWire] getLength] / $dbu}
}

# The clock pin of the register or macro that a data pin belongs to
proc clock_pin {pin} {
  if {[get_property $pin is_port]} { return "" }
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $other direction] eq "input" && [get_property $other is_clock] == 1} {
      if {[string match *rclk [get_full_name $other]] && ![string match *raddr* [get_full_name $pin]]
          && ![string match *ren* [get_full_name $pin]]} continue
      return $other
    }
  }
  return ""
}

# PATHS
set report [open $::env(REPORT) w]
puts $report [format "%-5s %8s  %-48s %-16s %-48s %-16s %8s %8s %5s %8s %8s %8s" \
  rank slack_ps startpoint "at_um" endpoint "at_um" span_um wire_um cells cells_ps wires_ps skew_ps]
set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
set paths [lrange [lsort -command {apply {{a b} {
  expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
}}} $paths] 0 [expr {$count - 1}]]
set rank 0
foreach path $paths {
  incr rank
  set points [get_property $path points]
  set start_pin [get_property [lindex $points 0] pin]
  set end_pin [get_property [lindex $points end] pin]
  set wire 0.0
  set cells 0
  set cell_delay 0.0
  set wire_delay 0.0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set step [expr {$arrival - [lindex $previous 1]}]
      if {[get_property $pin direction] eq "input"} {
        set wire_delay [expr {$wire_delay + $step}]
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} { set wire [expr {$wire + [wire_length [get_full_name $net]]}] }
      } else {
        set cell_delay [expr {$cell_delay + $step}]
        incr cells
      }
    }
    set previous [list $pin $arrival]
  }
  # Skew between the clock pins at their midpoints, without the derate
  set skew -
  set launch [clock_pin $start_pin]
  set capture [clock_pin $end_pin]
  if {$launch ne "" && $capture ne ""} {
    set skew [format %.1f [expr {([get_property $capture arrival_min_rise] + [get_property $capture arrival_max_rise]
      - [get_property $launch arrival_min_rise] - [get_property $launch arrival_max_rise]) / 2.0}]]
  }
  lassign [location $start_pin] start_x start_y
  lassign [location $end_pin] end_x end_y
  set span [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
  puts $report [format "%-5d %8.1f  %-48s %-16s %-48s %-16s %8.1f %8.1f %5d %8.1f %8.1f %8s" \
    $rank [get_property $path slack] [get_full_name $start_pin] [format "%.1f,%.1f" $start_x $start_y] \
    [get_full_name $end_pin] [format "%.1f,%.1f" $end_x $end_y] $span $wire $cells $cell_delay $wire_delay $skew]
}
close $report
if {$rank == 0} { error "worst_paths: no setup path found" }
set handle [open $::env(REPORT)]
puts [read $handle]
close $handle

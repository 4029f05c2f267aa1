# DESIGN
# Reads DESIGN (.odb) with SPEF at CORNER (ss or ff), times the functional mode
# as sign-off does, and writes REPORT: for the worst COUNT setup paths (ss) or
# hold paths (ff) between registers, the clock branch of each end and its
# arrivals at the gate, at the gate's output and at the register.
foreach name {DESIGN SPEF CORNER REPORT PLATFORM_DIR MACRO_LIB FUNC_SDC} {
  if {![info exists ::env($name)]} { error "gate_branches: $name is not set" }
}
foreach name {DESIGN SPEF MACRO_LIB FUNC_SDC} {
  if {![file readable $::env($name)]} { error "gate_branches: cannot read $::env($name)" }
}
set corner $::env(CORNER)
if {$corner ni {ss ff}} { error "gate_branches: CORNER must be ss or ff" }
set count 5
if {[info exists ::env(COUNT)]} { set count $::env(COUNT) }

# ONE CORNER
set tag [string toupper $corner]
foreach vt {LVT RVT SLVT} {
  foreach family {AO OA SIMPLE INVBUF SEQ} {
    read_liberty [lindex [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_*.lib*]] 0]
  }
}
read_liberty $::env(MACRO_LIB)
read_db $::env(DESIGN)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set block [ord::get_db_block]

# CLOCK PATH OF A REGISTER
# From the clock pin up through buffers, inverters and clock gates to the port.
# Each step is the input pin of a cell of the tree, the register's pin first.
proc clock_trail {iterm} {
  set trail [list $iterm]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "gate_branches: [$iterm getName] has no net" }
    if {[llength [$net getBTerms]]} { return $trail }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver $pin }
    }
    if {$driver eq ""} { error "gate_branches: no driver on [$net getName]" }
    set inst [$driver getInst]
    set iterm ""
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [[$pin getMTerm] getName] in {A CLK}} { set iterm $pin }
    }
    if {$iterm eq ""} { error "gate_branches: [$inst getName] has no clock input" }
    lappend trail $iterm
  }
  error "gate_branches: no clock port above [[lindex $trail 0] getName]"
}

proc is_gate {iterm} {
  string match ICG* [[[$iterm getInst] getMaster] getName]
}

proc gate_name {trail} {
  foreach iterm $trail {
    if {[is_gate $iterm]} { return [string map {\\ {}} [regsub {\.u_cell$} [[$iterm getInst] getName] {}]] }
  }
  return free
}

proc rise_at {iterm kind} {
  set value [get_property [get_pins [$iterm getName]] arrival_${kind}_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    error "gate_branches: no $kind arrival at [$iterm getName]"
  }
  return $value
}

# Arrivals at the gate's clock input, its output and the register, as "-" where
# the register is not behind a gate.
proc branch_arrivals {trail kind} {
  set register [lindex $trail 0]
  foreach iterm $trail {
    if {[is_gate $iterm]} {
      set output [[$iterm getInst] findITerm GCLK]
      return [list [rise_at $iterm $kind] [rise_at $output $kind] [rise_at $register $kind]]
    }
  }
  return [list - - [rise_at $register $kind]]
}

# Tree depth of the last cell that both clock paths pass through.
# The credit that sign-off gives back for the shared part is the gap between late and early
# arrival at the output of that cell.
proc common_point {launch capture} {
  set seen {}
  foreach iterm $launch { dict set seen [$iterm getName] 1 }
  foreach iterm $capture {
    if {[dict exists $seen [$iterm getName]]} {
      set inst [$iterm getInst]
      set output [$inst getFirstOutput]
      set credit [expr {[rise_at $output max] - [rise_at $output min]}]
      return [list [$inst getName] [expr {[llength $capture] - [lsearch -exact $capture $iterm] - 1}] $credit]
    }
  }
  return [list port 0 0.0]
}

# WORST PATHS BETWEEN REGISTERS
set kind [expr {$corner eq "ss" ? "max" : "min"}]
set ends {}
foreach path_end [find_timing_paths -path_delay $kind -group_path_count [expr {$count * 20}] -endpoint_path_count 1 -sort_by_slack] {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  if {[get_property $start is_port] || [get_property $end is_port]} continue
  set launch_inst [$block findInst [get_full_name [get_cells -of_objects $start]]]
  set capture_inst [$block findInst [get_full_name [get_cells -of_objects $end]]]
  if {[[$capture_inst getMaster] isBlock] || [[$launch_inst getMaster] isBlock]} continue
  if {[$launch_inst findITerm CLK] eq "NULL" || [$capture_inst findITerm CLK] eq "NULL"} continue
  lappend ends [list [get_property $path_end slack] $launch_inst $capture_inst [get_full_name $end]]
  if {[llength $ends] == $count} break
}
if {[llength $ends] < $count} { error "gate_branches: found [llength $ends] paths between registers, not $count" }

# Launch is late and capture early at SS; the other way round at FF.
set launch_kind $kind
set capture_kind [expr {$kind eq "max" ? "min" : "max"}]
set rows {}
foreach entry $ends {
  lassign $entry slack launch_inst capture_inst endpoint
  set launch [clock_trail [$launch_inst findITerm CLK]]
  set capture [clock_trail [$capture_inst findITerm CLK]]
  lassign [common_point $launch $capture] common depth credit
  lappend rows [list $endpoint $slack [gate_name $launch] [branch_arrivals $launch $launch_kind] \
    [gate_name $capture] [branch_arrivals $capture $capture_kind] $common $depth $credit \
    [expr {[llength $launch] - 1}] [expr {[llength $capture] - 1}] $launch $capture]
}

# Arrivals without the OCV derates, for the skew that the tree itself builds.
unset_timing_derate
set handle [open $::env(REPORT) w]
puts $handle "# [string toupper $corner] [expr {$corner eq "ss" ? "setup" : "hold"}]: worst $count paths between registers"
puts $handle "# arrivals in ps as sign-off reads them (launch [expr {$launch_kind eq "max" ? "late" : "early"}], capture [expr {$capture_kind eq "max" ? "late" : "early"}]), at gate CLK / gate GCLK / register CLK"
puts $handle "# nominal: register arrivals without the OCV derates; depth: cells from the port"
puts $handle "# credit: late less early arrival at the last shared cell, which sign-off gives back"
foreach row $rows {
  lassign $row endpoint slack launch_gate launch_times capture_gate capture_times common depth credit launch_depth capture_depth launch capture
  set launch_nominal [expr {([rise_at [lindex $launch 0] max] + [rise_at [lindex $launch 0] min]) / 2.0}]
  set capture_nominal [expr {([rise_at [lindex $capture 0] max] + [rise_at [lindex $capture 0] min]) / 2.0}]
  set times [lmap value [concat $launch_times $capture_times] { expr {$value eq "-" ? "-" : [format %.1f $value]} }]
  puts $handle "endpoint $endpoint slack [format %.1f $slack]"
  puts $handle "  launch  [format %-48s $launch_gate] depth [format %2d $launch_depth]  [join [lrange $times 0 2] { / }]  nominal [format %.1f $launch_nominal]"
  puts $handle "  capture [format %-48s $capture_gate] depth [format %2d $capture_depth]  [join [lrange $times 3 5] { / }]  nominal [format %.1f $capture_nominal]"
  puts $handle "  common  [string map {\\ {}} $common] at depth $depth, credit [format %.1f $credit], nominal skew [format %+.1f [expr {$launch_nominal - $capture_nominal}]]"
}
close $handle
puts "gate_branches: wrote $::env(REPORT)"

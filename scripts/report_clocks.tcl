# DESIGN
# The clock tree stage sources this with its design loaded. On its own, the script reads
# DESIGN (.odb or .def) at SS and FF, with SPEF_SS and SPEF_FF where they are given, and
# otherwise extracts a routed design or estimates a placed one.
set corners {ss ff}
if {[catch {ord::get_db_block} loaded] || $loaded eq "NULL" || $loaded eq ""} {
  foreach name {DESIGN PLATFORM_DIR MACRO_LIB MACRO_LEF FUNC_SDC} {
    if {![info exists ::env($name)]} { error "report_clocks: $name is not set" }
  }
  if {![file readable $::env(DESIGN)]} { error "report_clocks: cannot read $::env(DESIGN)" }
  set platform $::env(PLATFORM_DIR)
  define_corners {*}$corners
  foreach corner $corners {
    foreach vt {LVT RVT SLVT} {
      foreach family {AO OA SIMPLE INVBUF SEQ} {
        set files [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_[string toupper $corner]_nldm_*.lib*]
        read_liberty -corner $corner [lindex [lsort $files] 0]
      }
    }
    read_liberty -corner $corner $::env(MACRO_LIB)
  }
  if {[file extension $::env(DESIGN)] eq ".def"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    read_lef $::env(MACRO_LEF)
    read_def $::env(DESIGN)
  } else {
    read_db $::env(DESIGN)
  }
  set ::clock_tree_built 1
  read_sdc $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {[info exists ::env(SPEF_SS)] && [info exists ::env(SPEF_FF)]} {
    read_spef -corner ss $::env(SPEF_SS)
    read_spef -corner ff $::env(SPEF_FF)
  } elseif {$routed} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef [file rootname $::env(DESIGN)]_clocks.spef
    write_spef $spef
    foreach corner $corners { read_spef -corner $corner $spef }
  } else {
    estimate_parasitics -placement
  }
}
set block [ord::get_db_block]

proc rise_latency {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp {\^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "report_clocks: no rising clock arrival at [get_full_name $pin] ($corner)"
  }
  expr {($early + $late) / 2.0}
}

set block_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} { lappend block_masters [$master getName] }
  }
}

# Register clock pins of a clock, without macros and clock gates, as the port budgets count them.
proc tree_sinks {clock} {
  global block_masters
  set sinks {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master in $block_masters} continue
    if {[get_property [lindex [get_lib_cells $master] 0] is_clock_gate]} continue
    lappend sinks $pin
  }
  return $sinks
}

proc spread {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# INSERTION AND SKEW
set failures {}
set means {}
puts "\nClock insertion at the registers (ps)"
puts [format "%-8s %-6s %7s %8s %8s %8s %8s" clock corner sinks mean min max skew]
foreach clock {clk axi_clk} {
  set sinks [tree_sinks $clock]
  if {![llength $sinks]} { error "report_clocks: $clock reaches no register" }
  foreach corner $corners {
    set latencies [lmap pin $sinks { rise_latency $pin $corner }]
    lassign [spread $latencies] mean low high
    dict set means $clock $corner $mean
    puts [format "%-8s %-6s %7d %8.1f %8.1f %8.1f %8.1f" $clock $corner [llength $sinks] $mean $low $high [expr {$high - $low}]]
  }
}

# Paths between the domains are timed in one core period, so both trees must end together.
puts "\nInsertion of axi_clk against clk"
foreach corner $corners {
  set gap [expr {[dict get $means axi_clk $corner] - [dict get $means clk $corner]}]
  puts [format "  %-3s %+7.1f ps" $corner $gap]
  if {abs($gap) > 25.0} { lappend failures "axi_clk tree [format %+.1f $gap] ps from clk at $corner" }
}

# SRAM CLOCK PINS
puts "\nSRAM clock pins against the mean of their clock (ps)"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] ne "input" || [get_property $pin clocks] eq ""} continue
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    set line [format "  %-36s" [get_full_name $pin]]
    foreach corner $corners {
      append line [format " %s %+6.1f" $corner [expr {[rise_latency $pin $corner] - [dict get $means $clock $corner]}]]
    }
    puts $line
  }
}

# PORT REGISTERS
set port_registers {}
# Scan ports are left out, since each reaches every register.
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match scan_* [get_full_name $port]]} { lappend data_inputs $port }
}
set data_outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_full_name $port]]} { lappend data_outputs $port }
}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell ne ""} { lappend port_registers [get_full_name $cell] }
}
foreach pin [get_fanin -to $data_outputs -startpoints_only -flat] {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell ne ""} { lappend port_registers [get_full_name $cell] }
}
set port_registers [lsort -unique $port_registers]
puts "\nRegisters on port paths against the mean of their clock (ps)"
puts [format "%-8s %-6s %7s %8s %8s" clock corner count early late]
foreach clock {clk axi_clk} {
  set pins {}
  foreach pin [tree_sinks $clock] {
    if {[get_full_name [get_cells -of_objects $pin]] in $port_registers} { lappend pins $pin }
  }
  if {![llength $pins]} continue
  foreach corner $corners {
    lassign [spread [lmap pin $pins { rise_latency $pin $corner }]] mean low high
    set centre [dict get $means $clock $corner]
    puts [format "%-8s %-6s %7d %+8.1f %+8.1f" $clock $corner [llength $pins] [expr {$low - $centre}] [expr {$high - $centre}]]
  }
}

# PATHS BETWEEN THE DOMAINS
puts "\nWorst path between the domains (slack in ps)"
puts [format "%-18s %-6s %9s %9s" path corner setup hold]
foreach {from to} {clk axi_clk axi_clk clk} {
  foreach corner $corners {
    set line [format "%-18s %-6s" "$from > $to" $corner]
    foreach delay {max min} {
      with_output_to_variable text [list report_checks -from [get_clocks $from] -to [get_clocks $to] \
        -path_delay $delay -scenes $corner -format full_clock -digits 1]
      if {[regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
        append line [format " %9.1f" $slack]
      } else {
        append line [format " %9s" none]
      }
      if {[info exists ::env(REPORT_DIR)]} {
        set handle [open $::env(REPORT_DIR)/domains_${from}_${to}_${delay}_$corner.txt w]
        puts $handle $text
        close $handle
      }
    }
    puts $line
  }
}

if {[llength $failures]} {
  error "report_clocks: [join $failures {; }]"
}

# DESIGN
# Reads DESIGN (.odb) and writes REPORT, a count of the hold buffers by the path they delay.
foreach name {DESIGN REPORT} {
  if {![info exists ::env($name)]} { error "count_hold_buffers: $name is not set" }
}
if {![file readable $::env(DESIGN)]} { error "count_hold_buffers: cannot read $::env(DESIGN)" }
read_db $::env(DESIGN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_hold_buffer {inst} {
  string match hold* [$inst getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# CLOCK BRANCH
# A register's branch is the clock gate that its clock pin is traced back to
# through buffers and inverters, or the clock port for an ungated register.
array set branch_of_net {}
proc clock_branch {net} {
  global branch_of_net
  set start $net
  set trail {}
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[info exists branch_of_net($net)]} {
      set branch $branch_of_net($net)
      break
    }
    lappend trail $net
    foreach bterm [$net getBTerms] { set branch [$bterm getName] }
    if {[info exists branch]} break
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set branch none
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set branch [$inst getName]
      break
    }
    set next NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set next [$iterm getNet] }
    }
    if {$next eq "NULL"} {
      set branch none
      break
    }
    set net $next
  }
  if {![info exists branch]} { set branch none }
  foreach item $trail { set branch_of_net($item) $branch }
  return $branch
}

proc register_branch {inst} {
  foreach pin {CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [clock_branch [$iterm getNet]]
    }
  }
  return none
}

# CLASSES
# Each hold buffer is followed downstream through other hold buffers to its
# loads, and upstream to the cell that drives the chain.
set classes {sram scan_same_branch scan_cross_branch scan_to_lockup functional}
foreach class $classes {
  set count($class) 0
  set area($class) 0.0
}
set total 0
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} continue
  incr total
  set master [$inst getMaster]
  set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]

  set loads {}
  set queue [list [[$inst getFirstOutput] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[is_hold_buffer [$iterm getInst]]} {
        lappend queue [[[$iterm getInst] getFirstOutput] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }

  set source $inst
  for {set depth 0} {$depth < 256 && [is_hold_buffer $source]} {incr depth} {
    set input NULL
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
    }
    if {$input eq "NULL"} break
    set driver [driver_of $input]
    if {$driver eq "NULL"} {
      set source NULL
      break
    }
    set source [$driver getInst]
  }

  set class functional
  foreach load $loads {
    set load_inst [$load getInst]
    if {[[$load_inst getMaster] isBlock]} {
      set class sram
      break
    }
    if {[$load getMTerm] ne "NULL" && [[$load getMTerm] getName] eq "SI"} {
      if {$source eq "NULL"} {
        set class scan_cross_branch
      } elseif {[string match DLL* [[$source getMaster] getName]]} {
        set class scan_to_lockup
      } elseif {[register_branch $source] eq [register_branch $load_inst]} {
        set class scan_same_branch
      } else {
        set class scan_cross_branch
      }
      break
    }
  }
  incr count($class)
  set area($class) [expr {$area($class) + $cell_area}]
}

# SCAN LINKS
# Every scan input is traced back through buffers to the register or latch
# that drives it, to count the links inside one branch and across branches.
set same_links 0
set cross_links 0
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL"} continue
  set net [$si getNet]
  set source NULL
  for {set depth 0} {$depth < 256 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    if {[[$cell getMaster] isSequential] || [string match DLL* [[$cell getMaster] getName]]} {
      set source $cell
      break
    }
    set net NULL
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
    }
  }
  if {$source eq "NULL"} continue
  if {[register_branch $source] eq [register_branch $inst]} {
    incr same_links
  } else {
    incr cross_links
  }
}

set report [open $::env(REPORT) w]
puts $report "scan links inside one branch $same_links, across branches $cross_links"
puts $report [format "%-20s %8s %10s" class buffers area_um2]
set total_area 0.0
foreach class $classes {
  puts $report [format "%-20s %8d %10.1f" $class $count($class) $area($class)]
  set total_area [expr {$total_area + $area($class)}]
}
puts $report [format "%-20s %8d %10.1f" total $total $total_area]
close $report
set handle [open $::env(REPORT)]
puts [read $handle]
close $handle

set stage_input 6_global_place
source [file dirname [info script]]/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set column_width 10.0

# CLOCK ROOTS
# A clock pin is traced back through clock gates and single-input cells to
# the port that feeds it.
proc driver_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        return [[$inst findITerm CLK] getNet]
      }
      set inputs {}
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] != "NULL"} {
          lappend inputs [$pin getNet]
        }
      }
      if {[llength $inputs] == 1} {
        return [lindex $inputs 0]
      }
      return NULL
    }
  }
  return NULL
}

proc root_port {net} {
  for {set depth 0} {$net != "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set net [driver_input $net]
  }
  return ""
}

# The clock gate that a clock pin is traced back to, or the port for an
# ungated register.
proc clock_branch {net} {
  for {set depth 0} {$net != "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        return [[$iterm getInst] getName]
      }
    }
    set net [driver_input $net]
  }
  return ""
}

# SCAN FLOPS
# Spare flops have their clock tied off and stay off the chains.
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set clock [root_port [[$inst findITerm CLK] getNet]]
  if {$clock != "clk" && $clock != "axi_clk"} {
    utl::error FLW 50 "Scan flop [$inst getName] is clocked from '$clock', not from clk or axi_clk."
  }
  set data_port [root_port [[$inst findITerm D] getNet]]
  set synchronizer [expr {$data_port == "rst_n" || $data_port == "axi_rst_n"}]
  set location [$inst getLocation]
  lappend flops [list $inst $clock $synchronizer \
    [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}] \
    [clock_branch [[$inst findITerm CLK] getNet]]]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  utl::error FLW 51 "Only $flop_count scan flops."
}

# ORDER BY CLOCK BRANCH
# A link between registers of two clock-gate branches sees the skew between
# the branches at FF and takes hold buffers, so the path visits one branch at
# a time. Branches follow each other in the order of their centres along a
# path that runs up and down columns across the core. Each branch is walked
# along the same path, from whichever end lies nearer the last branch's end.
# The chains cut the whole path into equal pieces, and inside each piece the
# clk flops come first and the axi_clk flops last, so a chain changes clock at
# most once.
proc path_key {x y} {
  set column [expr {int($x / $::column_width)}]
  set height [expr {$column % 2 ? 1.0e5 - $y : $y}]
  expr {$column * 1.0e6 + $height}
}

set branch_flops [dict create]
foreach flop $flops {
  dict lappend branch_flops [lindex $flop 5] $flop
}
set keyed_branches {}
dict for {branch members} $branch_flops {
  set sum_x 0.0
  set sum_y 0.0
  foreach flop $members {
    set sum_x [expr {$sum_x + [lindex $flop 3]}]
    set sum_y [expr {$sum_y + [lindex $flop 4]}]
  }
  set count [llength $members]
  lappend keyed_branches [list [path_key [expr {$sum_x / $count}] [expr {$sum_y / $count}]] $branch]
}

set path {}
set end_x 0.0
set end_y 0.0
foreach item [lsort -real -index 0 $keyed_branches] {
  set keyed {}
  foreach flop [dict get $branch_flops [lindex $item 1]] {
    lappend keyed [list [path_key [lindex $flop 3] [lindex $flop 4]] $flop]
  }
  set walk [lmap entry [lsort -real -index 0 $keyed] {lindex $entry 1}]
  set first [lindex $walk 0]
  set last [lindex $walk end]
  set to_first [expr {abs([lindex $first 3] - $end_x) + abs([lindex $first 4] - $end_y)}]
  set to_last [expr {abs([lindex $last 3] - $end_x) + abs([lindex $last 4] - $end_y)}]
  if {$to_last < $to_first} {
    set walk [lreverse $walk]
  }
  lappend path {*}$walk
  set end_x [lindex $path end 3]
  set end_y [lindex $path end 4]
}
puts "SCAN [llength $keyed_branches] clock branches"

set chains {}
for {set k 0} {$k < $chain_count} {incr k} {
  set first [expr {($k * $flop_count) / $chain_count}]
  set last [expr {(($k + 1) * $flop_count) / $chain_count - 1}]
  set piece [lrange $path $first $last]
  set core_flops [lsearch -all -inline -index 1 $piece clk]
  set axi_flops [lsearch -all -inline -index 1 $piece axi_clk]
  set chain [concat $core_flops $axi_flops]

  # A chain must not end on a synchronizer's first stage.
  set end [expr {[llength $chain] - 1}]
  for {set index $end} {$index >= 0 && [lindex $chain $index 2]} {incr index -1} {}
  if {$index < 0} {
    utl::error FLW 52 "Chain $k holds only synchronizer flops."
  }
  if {$index != $end} {
    set swap [lindex $chain $index]
    lset chain $index [lindex $chain $end]
    lset chain $end $swap
  }
  lappend chains $chain
}

# STITCH
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_net_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

set lockup [$db findMaster DLLx1_ASAP7_75t_L]
file mkdir $layout/reports
set report [open $layout/reports/scan_chains.txt w]
set lockups 0
for {set k 0} {$k < $chain_count} {incr k} {
  set scan_in [$block findBTerm "scan_in\[$k\]"]
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  if {$scan_in == "NULL" || $scan_out == "NULL"} {
    utl::error FLW 53 "Port scan_in\[$k\] or scan_out\[$k\] is missing."
  }
  set net [$scan_in getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$k"]
    $scan_in connect $net
  }
  set previous_clock ""
  set previous_inst ""
  set position 0
  foreach flop [lindex $chains $k] {
    lassign $flop inst clock synchronizer x y
    if {$previous_clock != "" && $clock != $previous_clock} {
      set latch [odb::dbInst_create $block $lockup "scan_lockup_$k"]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup_net_$k"]
      [$latch findITerm Q] connect $net
      $latch setLocation {*}[$previous_inst getLocation]
      $latch setPlacementStatus PLACED
      puts $report "$k lockup [$latch getName] $previous_clock"
      incr lockups
    }
    [$inst findITerm SI] connect $net
    puts $report "$k $position [$inst getName] $clock"
    set net [output_net $inst QN]
    set previous_clock $clock
    set previous_inst $inst
    incr position
  }

  # The scan output leaves its tie cell, and the port buffer that synthesis put
  # after it, for the chain's last flop. Left in place, the buffer would drive
  # a net that the netlist writer names after the port.
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  while {$old_net != "NULL" && [llength [$old_net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$loads > 0 || $driver eq ""} break
    set master [[$driver getMaster] getName]
    if {![string match TIE* $master] && ![string match BUF* $master]} break
    set next_net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set next_net [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    set old_net $next_net
  }
  puts "SCAN chain $k: [llength [lindex $chains $k]] flops"
}
close $report
set first_stages [llength [lsearch -all -index 2 $flops 1]]
puts "SCAN $flop_count flops in $chain_count chains, $lockups lockup latches, $first_stages synchronizer first stages kept off the chain ends"

# PORT BUFFERS AND SCAN ENABLE TREE
# The flow constraints leave scan_en free, so the repair buffers its net.
read_sdc $::env(FLOW_SDC)
buffer_ports
estimate_parasitics -placement
repair_design
global_connect

write_db $layout/7_scan_stitch.odb

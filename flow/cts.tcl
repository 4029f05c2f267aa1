set stage_input 8_detail_place
source [file dirname [info script]]/corners.tcl
read_sdc -mode func $::env(FLOW_SDC)
estimate_parasitics -placement

# Midway between early and late arrival of the rising clock edge at a pin.
proc pin_latency {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp {\^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] ($corner)"
  }
  expr {($early + $late) / 2.0}
}

proc is_repeater {inst} {
  set cell [lindex [get_lib_cells [[$inst getMaster] getName]] 0]
  expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}
}

# A register of the tree: no macro and no clock gate, whose branch is a tree of its own.
proc is_register {inst} {
  if {[[$inst getMaster] isBlock]} { return 0 }
  set cell [lindex [get_lib_cells [[$inst getMaster] getName]] 0]
  expr {$cell ne "" && [get_property $cell is_sequential] && ![get_property $cell is_clock_gate]}
}

# SRAM CLOCK PINS OFF THE NET
# The tree builder would give the SRAMs a macro tree of their own that runs early, so their
# clock pins leave the net here and go onto a leaf of the register tree once it stands.
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] ne "input" || [get_property $pin clocks] eq ""} continue
    set iterm [$inst findITerm [get_property $pin name]]
    dict lappend sram_clock_pins $inst [list $iterm [$iterm getNet]]
    disconnect_pin [[$iterm getNet] getName] $pin
  }
}
puts "SRAM clock pins off the tree: [llength [concat {*}[dict values $sram_clock_pins]]]"

if {[info exists ::env(CLOCK_CLUSTER_BUFFER)]} {
  source [file dirname [info script]]/clock_clusters.tcl
}

# CLOCK TREES
set tree_args {}
if {[info exists ::env(CTS_ARGS)]} { set tree_args $::env(CTS_ARGS) }
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis {*}$tree_args -buf_list $tree_buffers -root_buf BUFx12f_ASAP7_75t_L
estimate_parasitics -placement

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM clock pin gets a buffer of its own, fed from the same node as the nearest leaf
# buffer of its old net, so that it sees the leaf's arrival without loading the leaf with 25 fF.
set sram_buffers {}
dict for {macro pins} $sram_clock_pins {
  set root [lindex $pins 0 1]
  lassign [lrange [[lindex $pins 0 0] getAvgXY] 1 2] pin_x pin_y

  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set has_sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set load [$iterm getInst]
      if {[is_repeater $load]} {
        set next [[$load getFirstOutput] getNet]
        if {$next ne "NULL"} { lappend queue $next }
      } elseif {[is_register $load]} {
        set has_sinks 1
      }
    }
    if {$has_sinks} { lappend leaves $net }
  }

  set leaf ""
  set nearest 1e30
  foreach net $leaves {
    set output [$net getFirstOutput]
    if {$output eq "NULL" || ![is_repeater [$output getInst]]} continue
    lassign [lrange [$output getAvgXY] 1 2] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest} {
      set leaf $net
      set nearest $distance
    }
  }
  if {$leaf eq ""} {
    foreach item $pins { connect_pin [[lindex $item 1] getName] [[lindex $item 0] getName] }
    puts "[$macro getName]: no leaf buffer below [$root getName], clock pins put back on it"
    continue
  }

  set leaf_buffer [[$leaf getFirstOutput] getInst]
  foreach iterm [$leaf_buffer getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} { set feed $iterm }
  }
  set sinks {}
  foreach iterm [$leaf getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [is_register [$iterm getInst]]} { lappend sinks [get_pins [$iterm getName]] }
  }
  set box [$macro getBBox]
  foreach item $pins {
    set sram_pin [lindex $item 0]
    lassign [lrange [$sram_pin getAvgXY] 1 2] x y
    set side [expr {$x - [$box xMin] < [$box xMax] - $x ? -3.0 : 3.0}]
    set index [llength $sram_buffers]
    set buffer sram_clock_buffer_$index
    make_instance $buffer [[$leaf_buffer getMaster] getName]
    make_net sram_clock_net_$index
    connect_pin [[$feed getNet] getName] $buffer/[[$feed getMTerm] getName]
    connect_pin sram_clock_net_$index $buffer/[[[$leaf_buffer getFirstOutput] getMTerm] getName]
    connect_pin sram_clock_net_$index [$sram_pin getName]
    place_inst -name $buffer -location [list [expr {$x / $dbu + $side}] [expr {$y / $dbu}]]
    lappend sram_buffers [list $buffer [$sram_pin getName] $sinks [$feed getNet]]
  }
}
detailed_placement
estimate_parasitics -placement

# Keep the buffer size that brings each SRAM pin closest to the registers of its leaf at SS.
set sram_buffer_sizes [concat $tree_buffers BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L]

# SRAM CLOCK LEAD
# Where SRAM_CLOCK_LEAD is set, each SRAM clock pin is aimed that many ps at SS ahead of the
# registers that drive the SRAM's inputs checked at that pin, and not at its leaf registers. The
# macro wants 50 ps of hold at every input, which a pin clocked with its drivers meets only
# through hold buffers, one or two on most inputs. The buffer may then be fed from up to three
# levels above its leaf, the feed and size coming closest to the aim being kept.
set sram_lead ""
if {[info exists ::env(SRAM_CLOCK_LEAD)] && $::env(SRAM_CLOCK_LEAD) ne ""} {
  set sram_lead $::env(SRAM_CLOCK_LEAD)
}

proc sram_driver_latency {sram_pin} {
  set registers {}
  foreach edge [get_timing_edges -from [get_pins $sram_pin]] {
    set data_pin [get_property $edge to_pin]
    if {[get_property $data_pin direction] ne "input"} continue
    foreach start [get_fanin -to $data_pin -startpoints_only -flat] {
      set cell [get_cells -quiet -of_objects $start]
      if {$cell eq ""} continue
      foreach clock_pin [get_pins -quiet -of_objects $cell] {
        if {[get_property $clock_pin is_clock] == 1} { dict set registers [get_full_name $clock_pin] $clock_pin }
      }
    }
  }
  if {![dict size $registers]} { error "no register drives the inputs of $sram_pin" }
  expr {[tcl::mathop::+ {*}[lmap pin [dict values $registers] { pin_latency $pin ss }]] / [dict size $registers]}
}

proc feeds_above {net levels} {
  set feeds [list $net]
  for {set level 0} {$level < $levels} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} break
    set net NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
    }
    if {$net eq "NULL"} break
    lappend feeds $net
  }
  return $feeds
}

if {$sram_lead ne ""} {
  foreach entry $sram_buffers {
    lassign $entry buffer sram_pin sinks feed
    set target [expr {[sram_driver_latency $sram_pin] - $sram_lead}]
    set input [get_pins $buffer/A]
    set choice ""
    foreach net [feeds_above $feed 3] {
      disconnect_pin [get_full_name [get_property $input net]] $input
      connect_pin [$net getName] $input
      foreach size $sram_buffer_sizes {
        replace_cell [get_cells $buffer] $size
        estimate_parasitics -placement
        set gap [expr {[pin_latency [get_pins $sram_pin] ss] - $target}]
        if {$choice eq "" || abs($gap) < abs([lindex $choice 2])} { set choice [list $net $size $gap] }
      }
    }
    lassign $choice net size gap
    disconnect_pin [get_full_name [get_property $input net]] $input
    connect_pin [$net getName] $input
    replace_cell [get_cells $buffer] $size
    puts [format "%s: %s from %s, %+.1f ps from %.1f ps ahead of its drivers at SS" $sram_pin $size [$net getName] $gap $sram_lead]
  }
  set sram_buffers {}
}

foreach entry $sram_buffers {
  lassign $entry buffer sram_pin sinks
  set target [expr {[tcl::mathop::+ {*}[lmap pin $sinks { pin_latency $pin ss }]] / [llength $sinks]}]
  if {[get_property [get_cells $buffer] ref_name] ni $tree_buffers} continue
  set choice ""
  foreach size $sram_buffer_sizes {
    replace_cell [get_cells $buffer] $size
    estimate_parasitics -placement
    set gap [expr {[pin_latency [get_pins $sram_pin] ss] - $target}]
    if {$choice eq "" || abs($gap) < abs([lindex $choice 1])} { set choice [list $size $gap] }
  }
  replace_cell [get_cells $buffer] [lindex $choice 0]
  puts [format "%s: %s, %+.1f ps from its leaf registers at SS" $sram_pin {*}$choice]
}
detailed_placement
estimate_parasitics -placement

# PORT BUDGETS FOLLOW THE TREE
set ::clock_tree_built 1
read_constraints

# AXI TREE TO THE CORE TREE
# Paths between the domains are timed in one core period, so the earlier tree gets delay
# buffers at its root until both mean insertions lie within the balance step. The mean is
# taken as sign-off takes it, by the procedures that the SDC sources.
set balance_step 10.0
set delay_cell BUFx4_ASAP7_75t_L
for {set round 0} {$round < 12} {incr round} {
  set core [mean_clock_arrival clk ss]
  set axi [mean_clock_arrival axi_clk ss]
  puts [format "balance round %d: clk %.1f ps, axi_clk %.1f ps at SS" $round $core $axi]
  if {abs($core - $axi) <= $balance_step} break
  set early_port [expr {$core < $axi ? "clk" : "axi_clk"}]
  set root [get_full_name [get_property [get_ports $early_port] net]]
  lassign [lrange [[$block findBTerm $early_port] getFirstPinLocation] 1 2] port_x port_y
  insert_buffer -net $root -buffer_cell $delay_cell \
    -buffer_name ${early_port}_balance_$round -net_name ${early_port}_balance_$round \
    -location [list [expr {$port_x / $dbu}] [expr {$port_y / $dbu + 2.0}]]
  detailed_placement
  estimate_parasitics -placement
}
if {abs([mean_clock_arrival clk ss] - [mean_clock_arrival axi_clk ss]) > 25.0} {
  error "axi_clk and clk insertion still differ by more than 25 ps"
}

read_constraints
estimate_parasitics -placement

# REPAIR
# The flow SDC frees scan_en, so it gets its buffer tree here and shift paths get hold repair.
repair_design

# Sign-off wants a buffer between every input port and its logic, and the setup repair can take
# that buffer out to shorten a path. Where KEEP_PORT_BUFFERS is set, the nets of the data inputs
# are held from here on, so each keeps the buffer that it drives.
if {[info exists ::env(KEEP_PORT_BUFFERS)] && $::env(KEEP_PORT_BUFFERS) ne ""} {
  foreach port [all_inputs -no_clocks] {
    [[$block findBTerm [get_name $port]] getNet] setDoNotTouch 1
  }
}

# Hold is repaired at both corners with a small margin over the SDC's own, because the macro
# inputs need 50 ps of hold and the fast corner loses a few ps to extraction later. A wider
# margin pads most of the 13,000 scan links, which meet hold by a few ps.
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
write_timing_reports 9
report_design_area
source [file dirname [info script]]/../scripts/report_clocks.tcl

write_db $layout/9_cts.odb
write_def $layout/9_cts.def

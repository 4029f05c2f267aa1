set stage_input $::env(ECO_START)
source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $::env(ECO_PATCH)

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "ECO: no net $name in the database" }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "ECO: no instance $name in the database" }
  return $inst
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "ECO: [$inst getName] has no pin $pin" }
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

# Each net is summed up by its pins, so that the nets whose wiring no longer fits can be found
# after the patch.
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# The router's final congestion table gives the overflow.
proc routed_overflow {args} {
  utl::teeStringBegin
  global_route {*}$args
  set text [utl::teeStringEnd]
  set table [string range $text [string last "Final congestion report" $text] end]
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $table -> horizontal vertical total]} {
    error "no final congestion table in the global route's output"
  }
  list $horizontal $vertical $total
}

# LAYER CAPACITY
# The same reserve as in the release's global route.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15

# START
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
set before [net_signatures]
global_route -start_incremental

# DEAD LOGIC
# The rewired pins are moved first, so that the cells behind them drive nothing.
foreach item $eco_nets {
  odb::dbNet_create $block $item
}
foreach item $eco_rewire {
  lassign $item name pin net
  connect_pin [find_inst $name] $pin [find_net $net]
}
set orphans {}
foreach name $eco_removed {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend orphans $net }
  }
  odb::dbInst_destroy $inst
}
set nets_removed 0
foreach net [lsort -unique $orphans] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr nets_removed
  }
}

# NEW LOGIC
set new_cells {}
foreach item $eco_cells {
  lassign $item name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "ECO: no master $master_name" }
  set inst [odb::dbInst_create $block $master $name]
  dict for {pin net} $pins {
    connect_pin $inst $pin [find_net $net]
  }
  lappend new_cells $inst
}

# New registers are full scan flops, as every register of the start layout is.
set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]
set new_flops {}
foreach item $eco_flops {
  lassign $item name data output siblings
  set inst [odb::dbInst_create $block $scan_master $name]
  connect_pin $inst D [find_net $data]
  connect_pin $inst QN [find_net $output]
  lappend new_cells $inst
  lappend new_flops [list $inst $siblings]
}

# FIRST PLACES
# Each new cell starts at the mean place of the placed cells it connects to. Cells that
# connect only to new cells follow in later passes.
proc neighbour_centre {inst placed} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![dict exists $placed [$neighbour getName]]} continue
      lassign [dict get $placed [$neighbour getName]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} { return {} }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {PLACED FIRM LOCKED FIXED}} {
    lassign [$inst getLocation] x y
    dict set placed [$inst getName] [list $x $y]
  }
}
set waiting $new_cells
for {set pass 0} {$pass < 20 && [llength $waiting]} {incr pass} {
  set next {}
  set found {}
  foreach inst $waiting {
    set centre [neighbour_centre $inst $placed]
    if {$centre eq ""} {
      lappend next $inst
    } else {
      dict set found [$inst getName] [list $inst {*}$centre]
    }
  }
  dict for {name item} $found {
    lassign $item inst x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    dict set placed $name [list $x $y]
  }
  set waiting $next
}
if {[llength $waiting]} {
  error "ECO: [llength $waiting] new cells connect to nothing placed, first [[lindex $waiting 0] getName]"
}

# SPREAD
# Placed by their neighbours alone, the new cells of the drain's count pile up between the
# banks they read. The global placer spreads them among the start cells, which are locked.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_placement -incremental -skip_io -density 0.6 -pad_left 1 -pad_right 1
foreach inst $locked { $inst setPlacementStatus PLACED }

# CLOCK AND SCAN OF THE NEW REGISTERS
set clock_groups {}
proc by_distance {x y first second} {
  lassign [[find_inst $first] getLocation] x1 y1
  lassign [[find_inst $second] getLocation] x2 y2
  set d1 [expr {abs($x1 - $x) + abs($y1 - $y)}]
  set d2 [expr {abs($x2 - $x) + abs($y2 - $y)}]
  expr {$d1 < $d2 ? -1 : ($d1 > $d2 ? 1 : 0)}
}

# A new register takes the clock leaf of the nearest register on the same clock gate, and
# enters the scan chain just ahead of it, so the chain stays on that gate's branch and no
# port is added.
set links {}
foreach item $new_flops {
  lassign $item inst siblings
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach name $siblings {
    set sibling [find_inst $name]
    lassign [$sibling getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $sibling
      set best_distance $distance
    }
  }
  dict lappend clock_groups [[[$best findITerm CLK] getNet] getName] $inst

  # The scan enable comes from the nearest register whose enable net can take one more pin,
  # since the floorplan check holds each net of the enable tree to 64 pins.
  set enable ""
  foreach name [lsort -command [list by_distance $x $y] $siblings] {
    set net [[[find_inst $name] findITerm SE] getNet]
    if {[llength [$net getITerms]] < 64} {
      set enable $net
      break
    }
  }
  if {$enable eq ""} { error "ECO: no scan enable net with room near [$inst getName]" }
  connect_pin $inst SE $enable
  set link [[$best findITerm SI] getNet]
  connect_pin $inst SI $link
  connect_pin $best SI [[$inst findITerm QN] getNet]
  lappend links "[$inst getName] [$best getName] [format %.1f [expr {$best_distance / double($dbu)}]]"
}
set handle [open $layout/reports/eco_scan_links.txt w]
puts $handle [join $links \n]
close $handle

# CHAIN REPORT
# The start layout's chain list gets each new register just ahead of the register it was
# stitched before, and the places are counted again.
set handle [open $::env(ECO_START_CHAINS)]
set chain_lines [split [string trim [read $handle]] \n]
close $handle
set ahead {}
foreach link $links {
  lassign $link name sibling
  dict lappend ahead $sibling $name
}
set handle [open $layout/reports/scan_chains.txt w]
set positions {}
set inserted 0
foreach line $chain_lines {
  lassign $line chain place name clock
  set names [list $name]
  if {$place ne "lockup" && [dict exists $ahead $name]} {
    set names [concat [dict get $ahead $name] [list $name]]
    incr inserted [llength [dict get $ahead $name]]
  }
  foreach item $names {
    if {$place eq "lockup"} {
      puts $handle "$chain lockup $item $clock"
      continue
    }
    if {![dict exists $positions $chain]} { dict set positions $chain 0 }
    puts $handle "$chain [dict get $positions $chain] $item $clock"
    dict incr positions $chain
  }
}
close $handle
if {$inserted != [llength $links]} {
  error "ECO: $inserted of [llength $links] new registers found a place in the chain list"
}

# CLOCK BRANCHES
# New registers that share a leaf of the tree get a leaf buffer of their own beside it, of
# the same size and fed from the same net, placed among them. Added to the leaf itself,
# they stretched its wire across the bank band and its slew past the limit.
set branch 0
dict for {leaf members} $clock_groups {
  set net [find_net $leaf]
  if {[llength $members] < 2} {
    connect_pin [lindex $members 0] CLK $net
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || [llength [$driver getITerms]] == 0} { error "ECO: no driver of clock leaf $leaf" }
  set input ""
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input $iterm }
  }
  incr branch
  set buffer [odb::dbInst_create $block [$driver getMaster] eco_clock_buffer_$branch]
  set branch_net [odb::dbNet_create $block eco_clock_net_$branch]
  $branch_net setSigType CLOCK
  connect_pin $buffer [[$input getMTerm] getName] [$input getNet]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} { $iterm connect $branch_net }
  }
  set sum_x 0
  set sum_y 0
  foreach inst $members {
    connect_pin $inst CLK $branch_net
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer
}
puts "ECO clock branches added: $branch"

# LEGALIZE
# Every start cell is locked, so only the new cells move into free sites.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# REROUTE WHAT CHANGED
set changed 0
dict for {name pins} [net_signatures] {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr changed
  }
}
global_route -end_incremental

puts "ECO cells added: [llength $new_cells] ([llength $new_flops] registers), removed: [llength $eco_removed]"
puts "ECO rewired pins: [llength $eco_rewire], nets removed: $nets_removed, nets to reroute: $changed"

# REPAIR OF THE PATCH
# Timed on the global routes of every net. Start cells are left as they are, so the repair
# sizes new cells and buffers their nets only.
estimate_parasitics -global_routing
puts "ECO before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set new_names [lmap inst $new_cells { $inst getName }]
set_dont_touch [get_cells *]
unset_dont_touch [get_cells $new_names]
set before [net_signatures]
global_route -start_incremental
# Start cells are locked through the repair as well, which otherwise shifts a neighbour by a
# site to make room for a buffer.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
repair_design -match_cell_footprint
repair_timing -setup -skip_cell_moves -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp \
  -match_cell_footprint
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement
set repaired 0
dict for {name pins} [net_signatures] {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr repaired
  }
}
set final [routed_overflow -end_incremental -verbose -congestion_report_file $layout/reports/eco_groute_congestion.rpt]
set handle [open $layout/reports/eco_overflow.txt w]
puts $handle "horizontal [lindex $final 0]\nvertical [lindex $final 1]\ntotal [lindex $final 2]"
close $handle
puts "ECO global route overflow: [lindex $final 2]"
unset_dont_touch [get_cells *]
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [dict get $start_cells $name] ne [[$inst getMaster] getName]} { incr resized }
}
puts "ECO repair: nets rerouted $repaired, start cells resized $resized, cells now [llength [$block getInsts]]"

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
write_timing_reports eco_groute

write_guides $layout/eco_groute.guide
write_db $layout/eco_groute.odb
write_def $layout/eco_groute.def
write_verilog $layout/eco_groute.v

if {[lindex $final 2] > 0} {
  error "ECO global route ends with an overflow of [lindex $final 2] tracks, see $layout/reports/eco_groute_congestion.rpt"
}

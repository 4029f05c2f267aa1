# CLOCK GATE CLUSTERS
# The stage gates of one bank, and those of the input and multiply stages, hang from one
# buffer of their own, placed among them before the tree is built. The tree builder takes
# that buffer as one sink, so the registers of neighbouring stages share their clock path
# down to it, and the wire-only links between the stages keep most of their hold margin.
set cluster_buffer_cell $::env(CLOCK_CLUSTER_BUFFER)
set block [ord::get_db_block]
set clusters {}
for {set bank 0} {[$block findInst "u_tile.g_bank\[$bank\].u_bank.u_x2_gate.u_cell"] ne "NULL"} {incr bank} {
  set gates {}
  foreach stage {x2 r0 r1 base r2 w1} {
    lappend gates "u_tile.g_bank\[$bank\].u_bank.u_${stage}_gate.u_cell"
  }
  dict set clusters bank$bank $gates
}
if {![dict size $clusters]} { error "clock clusters: no bank stage gates" }
dict set clusters input {u_input.u_out_gate.u_cell u_input.u_skid_gate.u_cell
  u_multiply.u_m1_gate.u_cell u_multiply.u_m2_gate.u_cell}

set dbu [expr {double([$block getDefUnits])}]
dict for {name gates} $clusters {
  set insts {}
  set feed ""
  set sum_x 0.0
  set sum_y 0.0
  foreach gate $gates {
    set inst [$block findInst $gate]
    if {$inst eq "NULL"} { error "clock cluster $name: no gate $gate" }
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {$feed eq ""} { set feed $net }
    if {$net ne $feed} { error "clock cluster $name: $gate is not on [$feed getName]" }
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x / $dbu}]
    set sum_y [expr {$sum_y + $y / $dbu}]
    lappend insts $inst
  }
  set centre_x [expr {$sum_x / [llength $insts]}]
  set centre_y [expr {$sum_y / [llength $insts]}]

  set spread 0.0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set spread [expr {max($spread, abs($x / $dbu - $centre_x) + abs($y / $dbu - $centre_y))}]
  }

  set buffer clock_cluster_$name
  make_instance $buffer $cluster_buffer_cell
  make_net ${buffer}_net
  connect_pin [$feed getName] $buffer/A
  connect_pin ${buffer}_net $buffer/Y
  foreach inst $insts {
    disconnect_pin [$feed getName] [$inst getName]/CLK
    connect_pin ${buffer}_net [$inst getName]/CLK
  }
  place_inst -name $buffer -location [list $centre_x $centre_y]
  puts [format "clock cluster %s: %d gates within %.1f um of (%.1f, %.1f)" \
    $name [llength $insts] $spread $centre_x $centre_y]
}
detailed_placement

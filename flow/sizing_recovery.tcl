# SIZING RECOVERY
# Paths with more setup slack than the margin give it up for power: cells are downsized or
# moved to a slower threshold, and buffers that serve no limit are taken out. The repair aims
# 10 ps above the margin, because rerouting and extraction move slack by a few ps and the
# repair takes back the whole round when its estimate ends below its aim. Only the nets whose
# pins changed lose their wires, and the routed layout is patched in place. No path may end
# below the margins, or below its own slack where that was lower to begin with.
lassign [split $::env(RECOVERY_MARGINS) ,] recovery_setup recovery_hold
write_db $layout/11_routed.odb
extract_routed $layout/11_routed.spef
set setup_before [worst_slack max]
set hold_before [worst_slack min]

set before [net_signatures]
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
global_route -start_incremental
repair_timing -recover_power 100 -setup_margin [expr {$recovery_setup + 10}] -hold_margin $recovery_hold

# Faster cells on short paths can take hold below its margin, which hold buffers give back.
if {[worst_slack min] < $recovery_hold} {
  repair_timing -hold -hold_margin $recovery_hold -skip_pin_swap
}

set resized 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set removed [expr {[dict size $masters] + $added - [llength [$block getInsts]]}]

# Cells that kept their master stay where they are while the resized ones are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

set changed 0
dict for {name pins} [net_signatures] {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr changed
  }
}
global_route -end_incremental -congestion_report_file $layout/reports/11_recovery_congestion.rpt

set_thread_count $::env(ROUTE_THREADS)
set blockages [block_pin_tracks]
detailed_route -output_drc $layout/reports/11_route_drc.rpt -or_seed 1 -verbose 1
set_thread_count $::env(LAYOUT_THREADS)
foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
set handle [open $layout/reports/11_route_drc.rpt]
set markers [regexp -all {violation type:} [read $handle]]
close $handle

extract_routed $layout/11_recovered.spef
set setup_after [worst_slack max]
set hold_after [worst_slack min]
puts [format "sizing recovery: %d cells resized, %d removed, %d hold buffers added, %d nets rerouted, router markers %d" \
  $resized $removed $added $changed $markers]
puts [format "sizing recovery: setup %+.1f to %+.1f ps (margin %s), hold %+.1f to %+.1f ps (margin %s)" \
  $setup_before $setup_after $recovery_setup $hold_before $hold_after $recovery_hold]

# The repair takes its whole round back when the round ends below its aim, and then no cell
# changes. A layout whose worst setup path starts below the aim can never keep a round.
if {$resized + $removed + $added == 0} {
  set aim [expr {$recovery_setup + 10}]
  if {$setup_before < $aim} {
    puts [format "sizing recovery: no cell changed, because the worst setup slack of %+.1f ps lies below the aim of %d ps, so the repair takes back every round" \
      $setup_before $aim]
  } else {
    puts [format "sizing recovery: no cell changed, because the repair took back its round, which ended below the aim of %d ps" $aim]
  }
} elseif {$setup_after < min($setup_before, $recovery_setup) || $hold_after < min($hold_before, $recovery_hold)} {
  error "sizing recovery left a path below its margin"
}

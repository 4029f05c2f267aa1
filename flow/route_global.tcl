set stage_input 9_cts
source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
read_constraints

# The router's final congestion table gives the overflow. It is kept in a file of its own,
# since the congestion report is only written where some remains.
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
# M2 carries the rails and most pin access, so it gives up more of its tracks than the
# layers above, which keeps the detailed router out of the pins.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15

# FIRST ROUTE
set first [routed_overflow -allow_congestion -verbose -congestion_report_file $layout/reports/10_congestion_first.rpt]
puts "first global route overflow: [lindex $first 2]"

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
set final [routed_overflow -end_incremental -allow_congestion -verbose -congestion_report_file $layout/reports/10_congestion.rpt]

# The incremental pass reroutes only the nets that repair touched. Where a few
# tracks still overflow, all nets are routed again around the repaired cells.
if {[lindex $final 2] > 0} {
  puts "incremental global route overflow: [lindex $final 2], routing all nets again"
  set final [routed_overflow -allow_congestion -verbose -congestion_iterations 100 \
    -congestion_report_file $layout/reports/10_congestion.rpt]
}
set handle [open $layout/reports/10_overflow.txt w]
puts $handle "horizontal [lindex $final 0]\nvertical [lindex $final 1]\ntotal [lindex $final 2]"
close $handle
estimate_parasitics -global_routing

# REPORTS
write_timing_reports 10
report_design_area

write_guides $layout/10_groute.guide
write_db $layout/10_groute.odb
write_def $layout/10_groute.def

if {[lindex $final 2] > 0} {
  error "global route ends with an overflow of [lindex $final 2] tracks, see $layout/reports/10_congestion.rpt"
}

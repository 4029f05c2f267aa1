set stage_input 7_scan_stitch
source [file dirname [info script]]/setup.tcl

set constraints $::env(FUNC_SDC)
source [file dirname [info script]]/constraints.tcl

set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
source [file dirname [info script]]/checks.tcl

# TIMING AT SS
estimate_parasitics -placement
file mkdir $layout/reports
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $layout/reports/8_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $layout/reports/8_hold.txt
report_tns -digits 1 > $layout/reports/8_summary.txt
report_wns -digits 1 >> $layout/reports/8_summary.txt
report_worst_slack -max -digits 1 >> $layout/reports/8_summary.txt
report_worst_slack -min -digits 1 >> $layout/reports/8_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $layout/reports/8_summary.txt
report_design_area >> $layout/reports/8_summary.txt
report_tns -digits 1
report_wns -digits 1

write_db $layout/8_detail_place.odb
write_def $layout/8_detail_place.def
write_verilog $layout/8_detail_place.v

set platform $::env(PLATFORM_DIR)
set layout $::env(LAYOUT_DIR)
set corner $::env(VIEW_CORNER)
set views $layout/views
file mkdir $views

# ONE CORNER PER SESSION
# With two corners loaded the fast view takes the slow clock-to-output, which
# hides hold misses at the level above.
set tag [string toupper $corner]
foreach vt {LVT RVT SLVT} {
  foreach family {AO OA SIMPLE INVBUF SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_*.lib*]] 0]
  }
}
read_liberty $::env(MACRO_LIB)
read_db $layout/final.odb

# CONSTRAINTS WITHOUT THE DRIVING CELL
# The driving cell would be counted into every arc of the model, and the
# integrator's own drivers are added at the level above.
set handle [open $::env(FUNC_SDC)]
set text [read $handle]
close $handle
regsub -all -line {^set_driving_cell .*$} $text {} text
set view_sdc $views/bev_splat_views.sdc
set handle [open $view_sdc w]
puts -nonewline $handle $text
close $handle

set ::clock_tree_built 1
read_spef $layout/final.spef
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# VIEWS
write_timing_model -library_name bev_splat_$corner -cell_name bev_splat $views/bev_splat_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/bev_splat.lef
  write_verilog $views/bev_splat.v
  file copy -force $view_sdc $views/bev_splat.sdc
  file copy -force $layout/final.spef $views/bev_splat.spef
  file copy -force $layout/final.gds $views/bev_splat.gds
}

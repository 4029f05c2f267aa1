set platform $::env(PLATFORM_DIR)
set layout $::env(LAYOUT_DIR)
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set spef $::env(VIEW_SPEF)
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
set block [ord::get_db_block]

# PARASITICS OF THIS CORNER
# Each view is timed on the sign-off extraction of its own corner. A SPEF of
# another layout is refused before it is read, by its design name and its
# count of nets. That count lies between the layout's nets of two pins or more
# and all its signal nets, since an extraction may or may not list the nets
# without loads.
if {![file readable $spef]} {
  error "views: no $tag parasitics at $spef; run the sign-off command on this layout first"
}
set handle [open $spef]
set text [read $handle]
close $handle
if {![regexp -line {^\*DESIGN\s+"([^"]*)"} $text -> spef_design]} {
  error "views: $spef has no *DESIGN line"
}
set spef_nets [regexp -all -line {^\*D_NET } $text]
unset text

set loaded_nets 0
set open_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getITermCount] + [$net getBTermCount] >= 2} {
    incr loaded_nets
  } else {
    incr open_nets
  }
}
if {$spef_design ne [$block getName] || $spef_nets < $loaded_nets || $spef_nets > $loaded_nets + $open_nets} {
  error "views: $spef is of $spef_design with $spef_nets nets, but $layout/final.odb is of [$block getName]\
    with $loaded_nets nets of two pins or more and $open_nets others; run the sign-off command on this layout first"
}
puts "views: $tag parasitics from $spef, $spef_nets nets"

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
read_spef $spef
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# Only the drivers of nets without loads, the unread inputs, may lack parasitics.
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "views: cannot read report_parasitic_annotation: $annotation"
}
if {$partial > 0 || $unannotated > $open_nets} {
  error "views: $spef leaves $unannotated drivers unannotated and $partial partly annotated, with\
    $open_nets nets of fewer than two pins in the layout"
}

# VIEWS
write_timing_model -library_name bev_splat_$corner -cell_name bev_splat $views/bev_splat_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/bev_splat.lef
  write_verilog $views/bev_splat.v
  file copy -force $view_sdc $views/bev_splat.sdc
  file copy -force $spef $views/bev_splat.spef
  file copy -force $layout/final.gds $views/bev_splat.gds
} else {
  file copy -force $spef $views/bev_splat_$corner.spef
}

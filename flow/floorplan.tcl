source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/floorplan_common.tcl

# OUTLINE
# The number of rows is chosen so that a macro flush with the core's top has its M4 pins on the
# 48 nm track grid, which the macro step relies on.
set margin_dbu [expr {round($margin * $dbu)}]
set row_dbu [$site getHeight]
set track_dbu [expr {round(0.048 * $dbu)}]

proc macro_pins_on_grid {rows} {
  global margin_dbu row_dbu track_dbu
  expr {($margin_dbu + $rows * $row_dbu) % $track_dbu == 0}
}

set tap_estimate 0
for {set pass 0} {$pass < 4} {incr pass} {
  fit_outline [expr {($cell_area + $macro_area + $tap_estimate * $tap_area) / $utilization}] macro_pins_on_grid

  # Taps and endcaps as the power stage places them. A full row has an endcap at each end
  # and a tap every 50 um on average, since neighbouring rows are offset by 25 um. Each row
  # beside the macro row, which is flush with the core's top, is cut by every macro and its
  # halo into pieces too short for a tap, with an endcap at each end of each piece.
  set macro_rows [expr {int(ceil(($macro_height + $macro_halo) / $row_height))}]
  set tap_estimate [expr {round(($rows - $macro_rows) * (2 + $core_width / (2.0 * $tap_distance))
    + $macro_rows * 2 * ($macro_count + 1))}]
}

# FROZEN OUTLINE
set outline_file [file dirname [info script]]/outline.tcl
if {[info exists ::env(OUTLINE_FILE)]} {
  set outline_file $::env(OUTLINE_FILE)
}
apply_frozen_outline $outline_file

report_floorplan
write_floorplan

source [file dirname [info script]]/../setup.tcl
source [file dirname [info script]]/../floorplan_common.tcl

# MACRO BAND
# The macros stand two to a column, so the band is two macros tall. The upper macro's origin
# keeps to the 48 nm M4 pitch of the lower one's, at least 72 nm (M4's spacing to a wide
# shape) above the lower macro's top.
set track 0.048
set stack_gap 0.072
set columns [expr {$macro_count / 2}]
set band_height [expr {$macro_height + $track * ceil(($macro_height + $stack_gap) / $track)}]

# OUTLINE
# The core is sized for the specification's 46% starting utilization. No row count is barred:
# the macro step puts each macro on the M4 grid below the core's top instead.
set tap_estimate 0
for {set pass 0} {$pass < 4} {incr pass} {
  fit_outline [expr {($cell_area + $macro_area + $tap_estimate * $tap_area) / $utilization}]

  # Taps and endcaps as the power stage places them. A full row has an endcap at each end
  # and a tap every 50 um on average. Each row of the band is cut by the macro columns and
  # their halos into pieces with an endcap at each end, and the wider pieces take taps too.
  set band_rows [expr {int(ceil(($band_height + $macro_halo) / $row_height))}]
  set band_free [expr {$core_width - $columns * ($macro_width + 2 * $macro_halo)}]
  set tap_estimate [expr {round(($rows - $band_rows) * (2 + $core_width / (2.0 * $tap_distance))
    + $band_rows * (2 * ($columns + 1) + $band_free / (2.0 * $tap_distance)))}]
}

# FROZEN OUTLINE
# Once the derivative's outline is frozen, its rows and sites come from its own file.
if {[info exists ::env(OUTLINE_FILE)]} {
  apply_frozen_outline $::env(OUTLINE_FILE)
}

report_floorplan [format "FLOORPLAN macro band %.3f um of %d columns, %.3f um of core below it" \
  $band_height $columns [expr {$core_height - $band_height}]]
write_floorplan

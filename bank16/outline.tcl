# Outline of release 1.6 at its RTL freeze, written by make bank16-outline-freeze from the floorplan log.
set frozen_rows 492
set frozen_sites 4957

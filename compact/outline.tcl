# Compact outline of release 1.3, written by make compact-outline-freeze from the floorplan log.
set frozen_rows 388
set frozen_sites 3846

# OUTLINE AT RTL FREEZE
# Core 221.508 x 113.400 um, die 231.012 x 115.560 um, 46.1% starting utilization.
set frozen_rows 420
set frozen_sites 4102

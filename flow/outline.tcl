# OUTLINE AT RTL FREEZE
# Core 232.686 x 115.560 um, die 235.278 x 117.720 um, 46.0% starting utilization.
set frozen_rows 428
set frozen_sites 4309

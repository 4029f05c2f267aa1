source [file join [file dirname [info script]] bev_splat_func.sdc]

# SCAN ENABLE
# Layout releases scan_en so that it gets a buffer tree and the shift paths
# get hold repair. Sign-off holds it at 0 in the functional mode.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core -max 400 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# SYNTHESIS
# Arguments: output folder, SDC, top module, RTL files.
SYNTH = gatesyn tools/synth.tcl

# PLACE AND ROUTE
# Argument: the stage's Tcl script.
PNR = laypnr -exit -no_init -threads 4

# SIMULATION
# Arguments: source files, top module, plusargs.
SIM = poppy sim --threads 4 --build-threads 4 --timescale 1ns/1ps --cache build/sim/cache

# EQUIVALENCE
# Arguments: --netlist, --stages (of the same synthesis), --work, RTL files.
EQUIV = python3 tools/equiv.py

# ROUTER SETTINGS
# The tree builder trades skew for slack unless bounded, and the repair would
# otherwise add buffers against crosstalk, which no limit asks for.
CTS_ARGS = -max_skew 25
PNR_SETTINGS_TCL = tools/pnr_settings.tcl

# Hornachos-BEV splat unit

`bev_splat` is the bird's-eye-view splat unit of the NPU. Each input beat
carries one pixel's four INT8 feature channels and, for each of six lanes, a
depth weight and a target cell of a 32 x 32 tile. Every lane multiplies the
feature by its weight, rounds the product to Q7.4 and adds it into its cell.
At the end of a pass the tile is drained eight cells a cycle as saturated
INT8 on a 256-bit stream, and per-camera checksums are compared with the
drained sums. The block is one flat ASAP7 macro with eight
`fakeregfile_128x64` SRAMs, closed at 1.0625 GHz at SS with 5% OCV.

![Layout](runs/images/layout.png)

**Status: not signed off.** The last whole sign-off run gave SIGNOFF FAIL
with the items listed in `signoff/pending`. The figures below come from that
run, on commit COMMIT_ID, unless the table says otherwise.

## Targets and results

RESULTS_TABLE

## What is closed and what is open

OPEN_LIST

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file, with wrappers for the SRAM, clock gate and reset synchronizer |
| `models/` | the simulation model of the SRAM with the LEF's pins |
| `tb/` | the self-checking testbench (ten runs) |
| `model/` | the bit-exact reference model and the cycle model of the contribution path |
| `tests/` | the model's tests, the generated replay cases and the four-state reset check |
| `constraints/` | SDC for the `func` and `shift` modes and for the layout flow |
| `flow/` | floorplan, pins, macros, power grid, scan, placement, clock tree, routing, GDS and ECO stages |
| `scripts/` | the project's own checks of what sign-off does not measure |
| `signoff/` | the sign-off configuration, the locked limits, the supply bumps and the pending list |
| `tools/` | which tool runs each step, with versions and settings (`tools/README.rst`) |
| `doc/` | the plan, the interface, the integration notes and the design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The project needs the machine's sign-off command `signoff`, the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout and the
four tools listed in `tools/README.rst`. `build/` is never committed, and a
stage reruns only when the content of its inputs changes.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, bench and mutants, the model's tests, the flow through placement with the floorplan and scan check, equivalence of the placed netlist with the RTL, the early sign-off run, the four-state reset check and the scan shift simulation on the placed netlist |
| `make signoff` | the layout to GDS, the project's own checks (floorplan and scan, overflow and pin order, SLVT share, clock insertions, reset check, scan shift) and the whole sign-off |
| `make final` | the layout through routing, GDS and picture |
| `make sim` | the testbench runs in the simulator |

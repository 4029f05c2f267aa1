# Hornachos-BEV splat unit

`bev_splat` is the bird's-eye-view splat unit of the NPU. Each input beat
carries one pixel's four INT8 feature channels and, for each of eight lanes, a
depth weight and a target cell of a 32 x 32 tile. Every lane multiplies the
feature by its weight, rounds the product to Q7.4 and adds it into its cell.
At the end of a pass the tile is drained eight cells a cycle as saturated
INT8 on a 256-bit stream, and per-camera checksums are compared with the
drained sums. The block is one flat ASAP7 macro with eight
`fakeregfile_128x64` SRAMs, closed at 1.0625 GHz at SS with 5% OCV.

![Layout](runs/images/layout.png)

**Status: SIGNOFF PASS at eight lanes.** `make signoff` on commit f481b3d
rebuilt the block from the sources to GDS and ran the project's own checks,
which passed, and the sign-off command, which passed every check but
`record`, since the recorded figures were still those of the six-lane
layout. The run with `--record` on the same layout gave
`SIGNOFF PASS bev_splat: 28 passed`. The figures below come from those two runs
(`runs/15-eight-lane-signoff.rst`, run 22). `make signoff` on a fresh clone
of commit d9b6534, with an empty `build/`, then rebuilt the same final DEF
byte for byte and gave `SIGNOFF PASS bev_splat: 29 passed`, `record`
included. SRAM timing, power and drop rest
on the kit's typical-only SRAM view and an assumed 4 mW per SRAM, so those
figures are estimates.

## Targets and results

| Target | Specification | Measured | Judged by |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 941.18 ps (1.0625 GHz) | setup slack +41.7 ps | sign-off `slack` |
| hold at FF (and SS) | no negative slack | +8.6 ps | sign-off `slack` |
| setup and hold uncertainty | 28 ps and 8 ps | in the SDC, plus 10 ps between `clk` and `axi_clk` | sign-off `sdc` |
| port budgets | 400 ps contributions, 450 ps drain, 850 ps AXI4-Lite and `irq` | met | sign-off `sdc`, `slack` |
| SLVT share | at most 28% of cells | 3.9% | own check `check_slvt.py` |
| static drop per rail | at most 3% | VDD 2.08%, VSS 2.12% (estimate) | sign-off `ir` |
| global-route overflow, pin order unchanged | 0 | 0, 583 pins in the recorded order | own check `check_overflow_pins.py` |
| sustained throughput, bit-exact | at least 0.55 per lane per cycle | 0.629, every drain bit-exact | testbench workload run, sign-off `goals` |
| lanes | 8 planned, 6 to 8 allowed | 8 | `doc/plan.rst`, Lane count |
| starting utilization | 46% | 45.99% | own check `check_floorplan.py` |
| outline | 2:1, long edge south | die 235.278 x 117.720 um (27,697 um2), core 232.686 x 115.560 um, frozen in `flow/outline.tcl` | floorplan stage |
| size | about 50,000 cells (estimate) | 57,390 from synthesis, 62,546 placed, 65,398 routed | sign-off `size`, `placement` |
| signal layers | M1 to M7, M8 and M9 for power | met | sign-off `routing` |
| coverage | 90% of lines and branches | 100%, 100% | sign-off `coverage` |
| mutants | 85% of all, 70% of control | 97%, 90% | sign-off `mutants` |
| power on the workload | | 64.8 mW, 33.1 mW of it in the SRAMs (estimate) | sign-off `power` |
| clock insertion, axi_clk against clk | within 10 ps at SS and FF (plan) | -1.5 ps at SS, -3.8 ps at FF | sign-off clock arrivals |

The locked limits give `cells = 100000` and judge the count against 1.5 times
that. The figure is a ceiling of twice the planned estimate, so that the
synthesis settings cannot fail the size check; it is not the estimate. The
design is held to the plan's estimate instead: the plan gives the counts
measured at eight lanes in place of the 50,000 first estimated.

## What is closed and what is open

Closed: the RTL is frozen at eight lanes at commit c4bed36, with the outline
above, and the whole sign-off passes. An RTL change after freeze needs a
reason from a report, a review or a failing test.

Open or not checked:

* The outline is frozen in `flow/outline.tcl` and `doc/plan.rst`, and is not
  yet a goal in the locked limits. SLVT (28%) is not in the locked limits
  either, so an own check covers it.
* Three mutants survive although the bars pass. The testbench could not
  catch them within the specification, as the list below says.
* The sign-off equivalence check left 56 of 43,506 compare points in the
  checksum to 20,000 random cycles rather than a proof. The equivalence run
  of CI proves the placed netlist against the RTL.
* The hold buffers on functional paths doubled with the new scan order and
  placement (636 to 1,228), mostly at the beat slot's lane registers and in
  the bank pipelines, on paths between differently gated branches. The cause
  was not traced (`runs/11-hold-buffers.rst`).
* The ECO stage (`flow/eco.tcl`) ran only on a clean layout, where it changed
  nothing. The clock trim after detailed routing uses the same incremental
  routing and ran on every layout since run 14.
* The kit has no antenna rules and no LVS deck. LVS traced metal and vias to
  the cells' pins without extracting devices, and DRC ran on 58 of 288
  windows of 10 um.
* Glitch power is not counted, since the workload runs without cell delays.
* The scan shift simulation checks the chains only. No ATPG was run.

Mutants that survived a sign-off run, and what was done:

| Mutant | What was done |
|---|---|
| reset of the drain's `accumulate_last` lost (`rtl/bev_drain.sv`) | Still survives. The register is cleared by its own input from the second reset edge on, so any reset of the specified minimum length (4 cycles) hides the loss. A 1-cycle reset in a private bench caught it (an extra compare in PASS_COUNT), but that is shorter than the specification allows. |
| one sticky bit of the drain rounding stuck at 0 (`rtl/bev_bank_scale.sv`) | Caught since the drain run covers every sticky bit of every shift in every bank and channel. |
| a queue's room count after a first write stuck (`rtl/bev_bank_queue.sv`) | Still survives. The mutant lets a queue use its eighth entry, which the design holds, so nothing is lost. Only the cycle at which `up_ready` rises moves, and the specification fixes no such cycle. |
| a bank pipeline's clock-gate enable stuck at 1 (`rtl/bev_bank.sv`) | Still survives, as a power-only change. Every register behind that gate is read only under a valid bit on an ungated clock, or in the cycle after the drain opens the gate itself. |

At eight lanes the redrawn mutant set leaves the same three survivors, and no
new one.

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
| `make final` | the layout through routing, GDS, the layout, unit and congestion pictures, and the reports of overflow, SLVT, clocks and hold buffers |
| `make power-sources` | the supply bump feed points of the drop check, from the final layout (committed in `signoff/`) |
| `make handoff` | the hand-off views into `build/layout/views`, after `make signoff` |
| `make view-hold-compare` | hold at the ports from the FF view beside sign-off's FF figures |
| `make sim` | the testbench runs in the simulator |

# Hornachos-BEV splat unit

`bev_splat` is the bird's-eye-view splat unit of the NPU. Each input beat
carries one pixel's four INT8 feature channels and, for each of eight lanes, a
depth weight and a target cell of a 32 x 32 tile. Every lane multiplies the
feature by its weight, rounds the product to Q7.4 and adds it into its cell.
At the end of a pass the tile is drained eight cells a cycle as saturated
INT8 on a 256-bit stream, and per-camera checksums are compared with the
drained sums. The block is one flat ASAP7 macro with eight
`fakeregfile_128x64` SRAMs, closed at 1.0625 GHz at SS with 5% OCV, at
1.2 GHz in the faster grade of release 1.2, and on a smaller outline with
spare cells in release 1.3, whose metal-only ECO adds bus errors and a metal
revision in release 1.4.

![Layout](runs/images/layout.png)

**Release 1.0: SIGNOFF PASS at eight lanes, inside the locked outline.**
`make signoff` on a fresh clone of commit 30490c7 with an empty `build/`
rebuilt the block from the sources to GDS, ran the project's own checks,
which passed, wrote the hand-off views and ran the sign-off command, which
gave `SIGNOFF PASS bev_splat: 31 passed`. `signoff run
signoff/bev_splat.toml --release` on the same layout then gave
`SIGNOFF PASS bev_splat: 31 passed`, with nothing open. The figures
below and the layout picture come from that run (run 27,
`runs/17-release.rst`). Its final DEF is the same, byte for byte, as that
of run 22. SRAM timing, power and drop rest on the kit's typical-only SRAM
view and an assumed 4 mW per SRAM, so those figures are estimates.

**Release 1.1: SIGNOFF PASS for both releases.** Release 1.1 adds a count of
clipped bytes for each pass (SAT_COUNT, IRQ bit 2) as a functional ECO on the
routed layout of release 1.0, which moved no start cell. `make signoff` on a
fresh clone of commit bb2d16e with an empty `build/` rebuilt release 1.0
(final DEF as in run 27) and gave `SIGNOFF PASS bev_splat: 31 passed`, then
built the ECO, ran the own checks on it, which passed, and gave `SIGNOFF PASS
bev_splat_saturation: 32 passed`. `signoff run
signoff/bev_splat_saturation.toml --release` on the same layout passed too,
with nothing open (run 29, `runs/18-saturation-eco.rst`).

**Release 1.2: the 1.2 GHz grade, SIGNOFF PASS.** Release 1.2 is a second
speed grade with the function of release 1.1, laid out anew on release 1.0's
outline and pins and closed at a core period of 833.33 ps (`axi_clk` 1666.67
ps). `make signoff` on a fresh clone of commit e1eb804 with an empty
`build/` rebuilt releases 1.0 and 1.1 to their earlier final DEFs and gave
`SIGNOFF PASS` for both, then built the grade, ran the own checks on it,
which passed, and gave `SIGNOFF PASS bev_splat_1200: 32 passed`. `signoff
run signoff/bev_splat_1200.toml --release` on the same layout passed with
nothing open (run 31, `runs/19-speed-grade.rst`). Its figures equal those of
the development run 30 on commit 6d66784.

**Release 1.3: the compact outline, SIGNOFF PASS.** Release 1.3 has the
function of release 1.1 at release 1.0's clocks on a 2:1 outline of 22,852
um2 (release 1.0: 27,697 um2), with release 1.0's ports and south pin order
and 83 groups of spare cells for a metal-only fix. `make signoff` on a fresh
clone of commit 892eb72 with an empty `build/` rebuilt releases 1.0 to 1.2 to
their earlier final DEFs and gave `SIGNOFF PASS` for all three, then built the
compact outline, ran the own checks on it, which passed, and gave `SIGNOFF
PASS bev_splat_compact: 32 passed`. `signoff run
signoff/bev_splat_compact.toml --release` on the same layout passed with
nothing open, faults 8 of 8 (run 34, `runs/20-compact-outline.rst`). Its
final DEF and figures equal those of the development run 33.

**Release 1.4: bus errors as a metal-only ECO, SIGNOFF PASS.** Release 1.4
adds SLVERR on writes to read-only words, BUS_ERROR bits in IRQ_STATUS and
IRQ_ENABLE and a REVISION register, wired from 42 spare cells of release 1.3's
routed layout with no cell added, removed, moved or resized and 97 nets
rerouted. `make signoff` on a fresh clone of commit 1d77cc3 with an empty
`build/` took 112 minutes on the machine's 15 cores. It rebuilt releases 1.0
to 1.3 to their earlier final DEFs and gave `SIGNOFF PASS` for all four, then
built the ECO, ran its own checks, which passed, and gave `SIGNOFF PASS
bev_splat_compact_eco: 32 passed`. `signoff run
signoff/bev_splat_compact_eco.toml --release` on the same layout passed with
nothing open, faults 8 of 8 (run 36, `runs/21-metal-eco.rst`). Its final DEF
and figures equal those of the development run 35.

## Targets and results

Release 1.0, run 27 (commit 30490c7):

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
| outline | at most 27,700 um2 (locked goal), 2:1, long edge south | die 235.278 x 117.720 um = 27,697 um2, frozen in `flow/outline.tcl` | sign-off `goals` |
| starting utilization | 46% | 45.99% | own check `check_floorplan.py` |
| lanes | 8 planned, 6 to 8 allowed | 8 | `doc/plan.rst`, Lane count |
| size | about 50,000 cells (estimate) | 57,256 logic cells and 57,382 synthesized cells (sign-off `size`), 62,546 placed, 65,398 routed | sign-off `size`, `placement` |
| signal layers | M1 to M7, M8 and M9 for power | met | sign-off `routing` |
| coverage | 90% of lines and branches | 100%, 100% | sign-off `coverage` |
| mutants | 85% of all, 70% of control | 97%, 90% | sign-off `mutants` |
| planted faults | each caught | 6 of 6, 2 of them at a release | sign-off `faults` |
| hand-off views | committed LEF and Liberty equal the built ones | equal | sign-off `rebuilt` |
| power on the workload | | 64.8 mW, 33.1 mW of it in the SRAMs (estimate) | sign-off `power` |
| clock insertion at the port registers, SS and FF | `axi_clk` within 10 ps of `clk` (plan) | `clk` 313.8 and 188.6 ps, `axi_clk` 312.3 and 184.8 ps | sign-off clock arrivals |

Release 1.1, run 29 (commit bb2d16e), where it differs from release 1.0:

| Target | Specification | Measured | Judged by |
|---|---|---|---|
| core clock at SS | 941.18 ps | setup slack +39.5 ps | sign-off `slack` |
| hold at FF | no negative slack | +6.6 ps | sign-off `slack` |
| start layout kept | ports, pins, pin order, outline and placement of every start cell | 0 changes, 158 removed cells listed | sign-off `frozen` |
| size of the change (goals set from the patched synthesis) | added at most 2,300, removed 400, moved 0, rerouted 4,600 | 1,566, 158, 0, 3,108 | sign-off `goals` |
| equivalence | routed netlist equal to the patched synthesis | proved, every register | sign-off `equiv` |
| static drop per rail | at most 3% | VDD 2.08%, VSS 2.12% (estimate) | sign-off `ir` |
| sustained throughput | at least 0.55 | 0.629 | sign-off `goals` |
| SLVT share, overflow | 28%, 0 | 3.9%, 0 | own checks |
| coverage, mutants | 90%; 85% and 70% | 100%, 100%; 97% and 90% | sign-off `coverage`, `mutants` |
| power on the workload | | 64.9 mW (estimate) | sign-off `power` |
| planted fault: count from the saturation flag | caught | caught by the `saturation` run | sign-off `faults` |

Release 1.2, run 31 (commit e1eb804), where it differs from release 1.1:

| Target | Specification | Measured | Judged by |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 833.33 ps (1.2 GHz), `axi_clk` 1666.67 ps | setup slack +30.3 ps | sign-off `slack` |
| hold at SS and FF | no negative slack | +7.5 ps | sign-off `slack` |
| port budgets | release 1.0's in absolute ps | met | sign-off `sdc`, `slack` |
| footprint | release 1.0's outline, ports, pins and pin order; LEF equal below its first line | 4 of 4 kept; LEF equal | sign-off `frozen`, `rebuilt` |
| SLVT share | at most 28% of cells | 5.9% | own check `check_slvt.py` |
| static drop per rail, 4.52 mW per SRAM | at most 3% | VDD 2.37%, VSS 2.41% (estimate) | sign-off `ir` |
| global-route overflow, pin order unchanged | 0 | 0, 583 pins in the recorded order | own check `check_overflow_pins.py` |
| starting utilization | measured on the frozen outline, ceiling from a route with no overflow | 46.60%, ceiling 46.7% | own check `check_floorplan.py` |
| clock-pin slew, every corner and mode | at most 60 ps at TT | 28.9 ps | sign-off `clocks` |
| sustained throughput, bit-exact | at least 0.55 | 0.629 | sign-off `goals` |
| size | | 58,060 synthesized, 57,855 logic, 67,459 placed cells | sign-off `size`, `placement` |
| coverage, mutants | 90%; 85% and 70% | 100%, 100%; 97% and 90% | sign-off `coverage`, `mutants` |
| planted faults | each caught | 7 of 7, 2 of them at a release | sign-off `faults` |
| hold buffers | counted against release 1.1 | 1,912 (release 1.1: 2,363) | own report `count_hold_buffers.tcl` |
| power on the workload | | 73.6 mW, 37.3 mW of it in the SRAMs (estimate) | sign-off `power` |
| clock insertion at the port registers, SS and FF | | `clk` 274.6 and 165.7 ps, `axi_clk` 273.4 and 161.6 ps | sign-off clock arrivals |

Release 1.3, runs 33 and 34 (commit 892eb72), where it differs from release 1.1:

| Target | Specification | Measured | Judged by |
|---|---|---|---|
| outline | at most 23,500 um2 (locked goal), 2:1, long edge south | die 213.732 x 106.920 um = 22,852 um2, frozen in `compact/outline.tcl` | sign-off `goals` |
| starting utilization | 57.0 to 58.0% (388 rows) | 57.49% | own check `check_floorplan.py` |
| ports and pin order | release 1.0's names, layers and south order | kept | sign-off `frozen`, own check `check_overflow_pins.py` |
| core clock at SS, 0.63 V, 100 C, 5% OCV | 941.18 ps | setup slack +41.6 ps | sign-off `slack` |
| hold at SS and FF | no negative slack | +7.3 ps | sign-off `slack` |
| static drop per rail, own bumps | at most 3% | VDD 2.61%, VSS 2.54% (estimate) | sign-off `ir` |
| global-route overflow, pin order unchanged | 0 | 0, 583 pins in the recorded order | own check `check_overflow_pins.py` |
| SLVT share | at most 28% of cells | 2.6% | own check `check_slvt.py` |
| clock-pin slew, every corner and mode | at most 60 ps at TT | 28.7 ps | sign-off `clocks` |
| sustained throughput, bit-exact | at least 0.55 | 0.629 | sign-off `goals` |
| spare cells | a group within about 12 um of every site | 83 groups, 747 cells, 85.9 um2, largest distance 11.59 um | own check `check_floorplan.py` |
| size | | 58,363 synthesized, 67,152 placed cells | sign-off `size`, `placement` |
| planted faults | each caught | 8 of 8, 3 of them at a release | sign-off `faults` |
| hold buffers | counted against release 1.1 | 2,133 (release 1.1: 2,363) | own report `count_hold_buffers.tcl` |
| power on the workload | | 65.0 mW, 33.2 mW of it in the SRAMs (estimate) | sign-off `power` |
| clock insertion at the registers, SS and FF | | `clk` 266.5 and 158.7 ps, `axi_clk` 273.1 and 160.8 ps | own report `report_clocks.tcl` |

Release 1.4, the metal-only ECO on release 1.3 (run 35 on commit bcc926a, repeated by run 36 on a fresh clone of 1d77cc3 with the same final DEF):

| Target | Specification | Measured | Judged by |
|---|---|---|---|
| metal-only change | every cell, the outline, ports, pins, pin order and the M8, V7, V8 and M9 supply layers of release 1.3 kept | 0 changes; 0 cells added, removed, moved or resized | sign-off `frozen`, `goals` |
| rerouted nets | at most 1.5 times the 95 that the patch touches (142) | 97 | sign-off `goals` |
| function | bus errors, BUS_ERROR bits, REVISION; equal to the patched RTL | proved before and after routing | sign-off `equiv`, own check with the equivalence tool |
| core clock at SS, 0.63 V, 100 C, 5% OCV | 941.18 ps | setup slack +41.6 ps, +152.2 ps on the register block | sign-off `slack` |
| hold at SS and FF | no negative slack | +7.3 ps, +11.0 ps on the register block | sign-off `slack` |
| static drop per rail, release 1.3's bumps | at most 3% | VDD 2.61%, VSS 2.54% (estimate) | sign-off `ir` |
| global-route overflow, pin order unchanged | 0 | 0, 583 pins in the recorded order | own check `check_overflow_pins.py` |
| SLVT share | at most 28% of cells | 2.6% | own check `check_slvt.py` |
| clock-pin slew, every corner and mode | at most 60 ps at TT | 28.7 ps | sign-off `clocks` |
| sustained throughput, bit-exact | at least 0.55 | 0.629 | sign-off `goals` |
| spare cells used | spare types only, listed | 40 gates and 2 flops in 13 groups, 705 cells left | own check `check_floorplan.py` |
| masks changed against release 1.3 | reported | 13: M1 to M7, V1 to V6 | own report `gds_layer_diff.py` |
| planted faults | each caught | 8 of 8, 3 of them at a release | sign-off `faults` |
| power on the workload | | 65.0 mW (estimate) | sign-off `power` |
| clock insertion at the registers, SS and FF | | `axi_clk` 273.7 and 161.0 ps (77 registers) | own report `report_clocks.tcl` |

The locked limits give `cells = 100000` and judge the count against 1.5 times
that. The figure is a ceiling of twice the planned estimate, so that the
synthesis settings cannot fail the size check; it is not the estimate. The
design is held to the plan's estimate instead: the plan gives the counts
measured at eight lanes in place of the 50,000 first estimated.

## Release 1.0

The release is the hard macro `bev_splat` for the NPU, which carries two
copies. `make handoff` builds every view into `build/layout/views`: GDS, LEF,
Liberty at SS and FF, the routed netlist, SPEF at SS and FF, the SDC and the
pin order. The LEF and both Liberty views are also committed in `views/`,
and every sign-off run holds them to the views built from its layout. How to
place the two copies, feed their supply and read their views is in
`doc/integration.rst`, and the ports and registers are specified in
`doc/interface.rst`.

Estimated, not measured:

* SRAM timing rests on the kit's typical-only view, with twice the cells'
  OCV derate.
* SRAM power is counted as 4 mW each, in the power figure and the drop.
* Glitch power is not counted, since the workload runs without cell delays.

Not checked:

* The kit has no antenna rules, so the `antenna` check has nothing to judge.
* The kit has no LVS deck. LVS traced metal and vias to the cells' pins
  without extracting devices.
* DRC ran on 58 of 288 windows of 10 um.
* No ATPG was run. The scan shift simulation checks the chains only.

## Release 1.1

Release 1.1 is built by `eco/saturation.patch` (RTL, model and testbench)
applied to a copy of the sources under `build/eco/src`, a synthesis of that
copy with the release settings, `scripts/functional_eco.py`, which finds the
netlist patch against the routed netlist of release 1.0, and the two layout
stages `flow/functional_eco_place.tcl` and `flow/functional_eco_route.tcl`.
Its configuration is `signoff/bev_splat_saturation.toml`, and its views are
committed in `views/1.1`. The register map and what changes for the
integrator are in `doc/interface.rst` and `doc/integration.rst`; pins,
outline and supply are those of release 1.0.

## Release 1.2

Release 1.2 builds in `build/grade` from a copy of release 1.1's patched
sources (`make grade-src`), with the grade's own RTL patch on top where there
is one (`grade/rtl.patch`; none was needed). Every stage runs through the same
rules, constraints and scripts as release 1.0, with the period given as
`CORE_PERIOD_PS` and the floorplan check's utilization ceiling as the grade's
only parameters (`flow/grade.mk`). Its design description is
`grade/design.json`, its configuration `signoff/bev_splat_1200.toml`, and its
views are committed in `views/1.2`. Releases 1.0 and 1.1 still rebuild to
their final DEFs byte for byte. How to choose the grade, and what differs for
the integrator, is in `doc/integration.rst`.

## Release 1.3

Release 1.3 builds in `build/compact` from a copy of release 1.1's patched
sources, through the same rules, constraints and scripts as release 1.0
(`flow/compact.mk`). Its parameters are the starting utilization (57.5%) and
the outline file `compact/outline.tcl`, the floorplan check's band, the
spare-cell grid (`flow/spares.tcl`, 17 um) and denser M7 straps over the end
pairs of SRAMs. Its design description is `compact/design.json`, its
configuration `signoff/bev_splat_compact.toml`, its bump feed points
`signoff/bev_splat_compact.power.toml`, and its views and spare-cell list are
committed in `views/1.3`. Releases 1.0 to 1.2 still rebuild to their final
DEFs byte for byte. The new outline, pin places, bumps and the use of the
spare cells are in `doc/integration.rst`.

## Release 1.4

Release 1.4 is release 1.3's routed database with the change of
`eco/bus_error.patch` (RTL, testbench model and the `bus_error` run), built in
`build/compact_eco` (`flow/compact_eco.mk`). The layout change is written in
spare-cell types in `eco/bus_error.gates`; `scripts/metal_eco.py` puts each
gate on a free spare near its pins, compares the patched netlist with the
patched synthesis and writes the patch, the chain report and the list of used
spares; `flow/metal_eco.tcl` rewires the spares and routes the touched nets
again. Its design description is `compact_eco/design.json`, its configuration
`signoff/bev_splat_compact_eco.toml`, and its views and the spare list with
the used cells marked are committed in `views/1.4`. Releases 1.0 to 1.3 still
rebuild to their final DEFs byte for byte. What software sees and which masks
changed are in `doc/integration.rst`.

## What is closed and what is open

Closed: the whole sign-off passes, at a release too, inside the locked
outline, and the hand-off views are built and held to the committed ones. The
RTL is frozen at eight lanes at commit c4bed36, with the outline above. An RTL
or outline change needs a reason from a report, a review or a failing test.

Release 1.4 closed: all five releases pass sign-off from one fresh clone,
release 1.4 at a release too. The change is metal-only (sign-off `frozen`:
the same cells in the same places, the M8, V7, V8 and M9 supply layers
unchanged), its routed netlist is proved equal to the patched synthesis and
to the patched RTL, and every run of the patched testbench passes. The spare
cells that it uses are listed, marked in `views/1.4` and checked.

Release 1.4 open:

* The change costs 13 masks (M1 to M7, V1 to V6). A route that holds release
  1.3's wires and keeps the new nets to low layers could save some of them,
  and was not tried.
* 705 spare cells remain, 70 groups untouched. The used groups lie around
  the register block, so a later fix there has fewer spares at hand.
* The drop and power figures still rest on 4 mW per SRAM.
* The `rtl` check leaves the same checksum compare points to random cycles as
  release 1.3. `equiv` proves the routed netlist against the patched
  synthesis, and the own check proves it against the patched RTL.

Release 1.3 closed: all four releases pass sign-off from one fresh clone,
the compact outline at a release too. It passes inside the locked
die-area goal, keeps release 1.0's ports and pin order (sign-off `frozen`),
runs the locked bench of release 1.1 unchanged, and carries spare cells that
the floorplan check counts, measures and finds tied and unloaded on the
placed and the final layout.

Release 1.3 open:

* The first routed layout dropped 3.24% on VDD. Denser M7 straps over the end
  pairs brought it to 2.61%, which still rests on 4 mW per SRAM.
* The `rtl` check left 69 of 44,004 checksum compare points to random cycles,
  as in releases 1.1 and 1.2. `equiv` and the own equivalence check prove the
  routed netlist.
* The spare cells were placed and checked. Release 1.4 is the first
  metal-only fix routed with them.
* The crossbar band reaches about 90 to 100% of the guide capacity south of
  the density box, and the south pins 105% at x = 74 um, with no overflow.

Release 1.2 closed: all three releases pass sign-off from one fresh clone,
the grade at a release too. The grade keeps release 1.0's footprint (sign-off
`frozen`, LEF equal), runs the locked bench of release 1.1 unchanged at
833.33 ps, and needed no RTL change.

Release 1.2 open:

* The `rtl` check left 69 of 44,005 checksum compare points to random
  cycles, as in release 1.1. Sign-off's `equiv` proves the routed netlist
  against the grade's synthesis, and the own equivalence check proves it
  against the RTL.
* The half-row sums close at +43 ps with clock to data of 725 ps, not the
  plan's 670 ps; no RTL change or clock sharing was needed or tried.
* The FF view reads 9.5 to 12.6 ps more hold than sign-off at the inputs, so
  the 15 ps margin of the integration notes applies to the grade too.
* The SRAM figures rest on the typical-only view and 4.52 mW per SRAM.

Release 1.1 closed: both releases pass sign-off from a fresh clone, the ECO
moved no start cell, and its routed netlist is proved equal to the patched
synthesis (sign-off) and the patched RTL (own check).

Release 1.1 open:

* The ECO's reuse of routed nets rests on simulation over 16,384 patterns.
  Twice it matched nets that differ in rare cases, and each time sign-off's
  `equiv` caught it; the final layout is proved, but a future patch may need
  the same loop.
* Hold at FF is +6.6 ps against release 1.0's +8.6 ps, and 96 more
  functional hold buffers were added on the new paths.

Release 1.0 open:

* The worst setup path (`u_tile.u_drain.half_sums[79]`, +41.7 ps) loses
  about 30 ps to OCV on the part of its two clock paths that they do not
  share, which split three cells below the clock pin. The tree itself is
  balanced within 2.4 ps on the worst paths. Gate copies, a shorter tree and
  wider tree buffers were tried and did not move it (`runs/16-gate-branches.rst`).
* Of the 2,250 hold buffers, 1,228 sit on functional paths. 367 of those
  repair real violations at the clock tree stage, and 861 are the router's
  padding at global route of endpoints that meet hold narrowly.
* The sign-off equivalence check left 56 of 43,506 compare points in the
  checksum to 20,000 random cycles rather than a proof. The equivalence run
  of CI proves the placed netlist against the RTL.
* The FF view reads 9 to 14 ps more hold at the inputs than sign-off, so the
  integration notes ask for 15 ps of margin on it.
* A mirrored copy (FN) reverses the south pin order and was never placed.
* SLVT (28%) is not in the locked limits, so an own check covers it.
* The ECO stage (`flow/eco.tcl`) ran only on a clean layout, where it changed
  nothing. The clock trim after detailed routing uses the same incremental
  routing and ran on every layout since run 14.

Mutants that survive, and why:

| Mutant | Why it survives |
|---|---|
| reset of the drain's `accumulate_last` lost (`rtl/bev_drain.sv`) | The register is cleared by its own input from the second reset edge on, so any reset of the specified minimum length (4 cycles) hides the loss. A 1-cycle reset in a private bench caught it (an extra compare in PASS_COUNT), but that is shorter than the specification allows. |
| a queue's room count after a first write stuck (`rtl/bev_bank_queue.sv`) | The mutant lets a queue use its eighth entry, which the design holds, so nothing is lost. Only the cycle at which `up_ready` rises moves, and the specification fixes no such cycle. |
| a bank pipeline's clock-gate enable stuck at 1 (`rtl/bev_bank.sv`) | A power-only change. Every register behind that gate is read only under a valid bit on an ungated clock, or in the cycle after the drain opens the gate itself. |

A fourth survivor of an earlier run, one sticky bit of the drain rounding
stuck at 0 (`rtl/bev_bank_scale.sv`), is caught since the drain run covers
every sticky bit of every shift in every bank and channel.

Planted faults, each in a copy of the project, by a patch in `tests/faults/`:

| Fault | Caught by |
|---|---|
| forwarding for back-to-back hits on one cell removed | testbench `forward` run |
| checksum compare fed from the sums after shifting | testbench `checksum` run |
| Q7.4 product rounded ties-away instead of ties-to-even | testbench `random` run |
| reset synchronizer cut to one flop | sign-off `crossings` |
| two ports of the south order swapped in the pin script (release only) | own floorplan check |
| the scan link through the lockup latch skipped in the stitching (release only) | own scan shift simulation |
| one spare-cell group left out of the grid (release 1.3, release only) | own floorplan check |
| a net swapped in release 1.4's gate list (release only) | the netlist patch's comparison with the patched synthesis |
| a used spare left off release 1.4's list of used spares (release only) | own floorplan check |
| release 1.3's chain report kept for release 1.4's layout (release only) | own scan shift simulation |

Release 1.1's configuration adds the count taken from the drain's saturation
flag, caught by the `saturation` run. The grade's configuration carries all
seven, built on the grade's sources and layout, and the compact outline's
carries the same seven and the missing spare group. Release 1.4's carries the
four RTL faults and the synchronizer fault, built on its patched sources, and
its own three; the faults of pin placement, stitching and spare creation lie
in stages of release 1.3 that release 1.4 takes as they are.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file, with wrappers for the SRAM, clock gate and reset synchronizer |
| `models/` | the simulation model of the SRAM with the LEF's pins |
| `tb/` | the self-checking testbench (ten runs; eleven with the patch of release 1.1, twelve with that of release 1.4) |
| `model/` | the bit-exact reference model and the cycle model of the contribution path |
| `tests/` | the model's tests, the generated replay cases, the four-state reset check and the planted faults |
| `constraints/` | SDC for the `func` and `shift` modes and for the layout flow |
| `flow/` | floorplan, pins, macros, power grid, scan, placement, clock tree, routing, GDS and ECO stages |
| `scripts/` | the project's own checks of what sign-off does not measure |
| `signoff/` | the sign-off configuration, the locked limits, the supply bumps and the pending list |
| `tools/` | which tool runs each step, with versions and settings (`tools/README.rst`) |
| `doc/` | the plan, the interface, the integration notes and the design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `views/` | the committed hand-off LEF and Liberty views, those of release 1.1 in `views/1.1`, of release 1.2 in `views/1.2`, of release 1.3 in `views/1.3` and of release 1.4 in `views/1.4` |
| `eco/` | the patches of releases 1.1 and 1.4, the description of release 1.1's patched design, and release 1.4's logic in spare gates |
| `grade/` | the description of the 1.2 GHz grade |
| `compact/` | the description and frozen outline of the compact release 1.3 |
| `compact_eco/` | the description of release 1.4 |

## Building and testing

The project needs the machine's sign-off command `signoff`, the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout and the
four tools listed in `tools/README.rst`. `build/` is never committed, and a
stage reruns only when the content of its inputs changes.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, bench and mutants, the model's tests, the flow through placement with the floorplan and scan check, equivalence of the placed netlist with the RTL, the early sign-off run, the four-state reset check and the scan shift simulation on the placed netlist, and the patched bench of release 1.1 under its own configuration and under those of the 1.2 GHz grade and the compact outline (lock, design, bench), then the compact outline's flow through placement with its floorplan, spare-cell and scan check, and its early sign-off run, and release 1.4's patched bench under its own configuration |
| `make signoff` | for releases 1.0 to 1.4, the layout to GDS, the project's own checks (floorplan and scan, overflow and pin order, SLVT share, clock insertions, reset check, scan shift), the hand-off views and the whole sign-off |
| `make final` | the layout through routing, GDS, the layout, unit and congestion pictures, and the reports of overflow, SLVT, clocks, hold buffers and the clock branches of the worst paths |
| `make power-sources` | the supply bump feed points of the drop check, from the final layout (committed in `signoff/`) |
| `make handoff` | the layouts if needed, sign-off's extraction alone and every hand-off view, into `build/layout/views`, and those of releases 1.1 to 1.4 into `build/eco/views`, `build/grade/views`, `build/compact/views` and `build/compact_eco/views` |
| `make handoff-update` | `make handoff`, then the LEF and Liberty copied into `views/` for a commit |
| `make view-hold-compare` | hold at the ports from the FF view beside sign-off's FF figures |
| `make sim` | the testbench runs in the simulator |
| `make eco-layout`, `make eco-checks`, `make eco-signoff` | release 1.1: the patched sources, synthesis, netlist patch and ECO layout, its own checks, and its sign-off |
| `make eco-handoff-update` | the release 1.1 views, copied into `views/1.1` |
| `make eco-prove` | the netlist patch proved against the patched RTL before placement |
| `make grade-final`, `make grade-checks`, `make grade-signoff` | release 1.2: the grade's sources, synthesis and layout, its own checks, and its sign-off |
| `make grade-handoff-update` | the release 1.2 views, copied into `views/1.2` |
| `make grade-timing-list-1.1`, `make grade-timing-list` | every setup endpoint below zero (or `SLACK_MAX` ps) at SS under the grade's clocks, by class, for release 1.1's layout and for the grade's |
| `make compact-final`, `make compact-checks`, `make compact-signoff` | release 1.3: the compact outline's sources, synthesis and layout, its own checks (the floorplan check on the placed and the final DEF), and its sign-off |
| `make compact-handoff-update` | the release 1.3 views and spare-cell list, copied into `views/1.3` |
| `make compact-power-sources`, `make compact-outline-freeze` | the compact outline's bump feed points and its frozen rows and sites, from its own layout |
| `make compact-eco-layout`, `make compact-eco-checks`, `make compact-eco-signoff` | release 1.4: the patched sources and synthesis, the netlist patch, the metal-only layout with its GDS and picture, its own checks (floorplan with the used spares, overflow, SLVT, clocks, reset check, scan shift, equivalence, changed masks), and its sign-off |
| `make compact-eco-sim`, `make compact-eco-prove` | release 1.4's testbench runs on the patched RTL, and the patched netlist proved against the patched RTL before routing |
| `make compact-eco-handoff-update`, `make compact-eco-view-hold-compare` | the release 1.4 views and marked spare list, copied into `views/1.4`; hold at the ports from its FF view |

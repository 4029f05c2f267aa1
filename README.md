# Hornachos-BEV splat unit

`bev_splat` is the bird's-eye-view splat unit of the NPU. Each input beat
carries one pixel's four INT8 feature channels and, for each of eight lanes, a
depth weight and a target cell of a 32 x 32 tile. Every lane multiplies the
feature by its weight, rounds the product to Q7.4 and adds it into its cell.
At the end of a pass the tile is drained eight cells a cycle as saturated INT8
on a 256-bit stream, and per-camera checksums are compared with the drained
sums. The block is one flat ASAP7 macro with eight `fakeregfile_128x64` SRAMs,
closed at 1.0625 GHz at SS with 5% OCV. Later releases add a count of clipped
bytes, a 1.2 GHz grade, a smaller outline with spare cells, by a
metal-only ECO bus errors and a revision register, and a lower-power revision
with release 1.4's function. Release 1.6 holds the tile in sixteen
`fakeregfile_64x64` banks, takes 0.789 contributions per lane per cycle on the
workload, and is delivered as the hard macro `bev_splat_bank16`.

![Routed layout of release 1.0, run 27](runs/images/layout.png)

## Targets and results

Each column gives the sign-off figures of the release run named in its
heading. The specification's limit is in the first column.

| Target | 1.0 (run 27) | 1.1 (run 29) | 1.2 (run 31) | 1.3 (run 34) | 1.4 (run 36) | 1.5 (run 44) | 1.6 (run 53) |
|---|---|---|---|---|---|---|---|
| setup slack at SS, 0.63 V, 100 C, 5% OCV, core period 941.18 ps (1.2: 833.33 ps) | +41.7 ps | +39.5 ps | +30.3 ps | +41.6 ps | +41.6 ps | +45.3 ps | +34.6 ps |
| hold slack at SS and FF, none negative | +8.6 ps | +6.6 ps | +7.5 ps | +7.3 ps | +7.3 ps | +7.6 ps | +7.1 ps |
| SLVT share, at most 28% of cells | 3.9% | 3.9% | 5.9% | 2.6% | 2.6% | 3.6% | 3.0% |
| static drop per rail, at most 3% (estimate) | VDD 2.08%, VSS 2.12% | VDD 2.08%, VSS 2.12% | VDD 2.37%, VSS 2.41% | VDD 2.61%, VSS 2.54% | VDD 2.61%, VSS 2.54% | VDD 2.44%, VSS 2.39% | VDD 2.58%, VSS 2.44% |
| global-route overflow 0, pin order unchanged | 0, 583 pins in order | 0, pin order kept | 0, 583 pins in order | 0, 583 pins in order | 0, 583 pins in order | 0, 583 pins in order | 0, 583 pins in order |
| sustained throughput, at least 0.55 per lane per cycle, bit-exact | 0.629 | 0.629 | 0.629 | 0.629 | 0.629 | 0.629 | 0.789 (goal 0.75) |
| clock-pin slew, at most 60 ps at TT, every corner and mode | - | - | 28.9 ps | 28.7 ps | 28.7 ps | 34.1 ps | 32.8 ps |
| die area, at most 27,700 um2 (1.3 to 1.5: 23,500 um2), 2:1 | 27,697 um2 | 27,697 um2, kept | 27,697 um2, kept | 22,852 um2 | 22,852 um2, kept | 22,852 um2, kept | 36,428 um2 (goal 36,430) |
| starting utilization, 46% (1.3: 57.0 to 58.0%, 1.5: 56.0 to 57.0%) | 45.99% | - | 46.60% (ceiling 46.7%) | 57.49% | - | 56.51% | 45.94% |
| power on the workload (estimate; 1.5: logic at most 27.0 mW) | 64.8 mW | 64.9 mW | 73.6 mW | 65.0 mW | 65.0 mW | 59.97 mW, logic 26.81 mW (goal 27.0) | 100.3 mW |
| cells added, removed and moved by an ECO, and nets rerouted | - | 1,566, 158, 0 and 3,108 (goals 2,300, 400, 0 and 4,600) | - | - | 0, 0, 0 and 97 (goal 142) |- | - |
| masks changed against release 1.3 | - | - | - | - | 13 (M1 to M7, V1 to V6) |- | - |
| spare cells | - | - | - | 83 groups, 747 cells, largest distance 11.59 um | 40 gates and 2 flops used, 705 cells left | 83 groups, 747 cells | 132 groups, 1,188 cells, largest distance 11.37 um |
| coverage 90%, mutants 85% of all and 70% of control | 100%, 100%; 97%, 90% | 100%, 100%; 97%, 90% | 100%, 100%; 97%, 90% | passed | passed | 100%, 99.4%; 96.7%, 95% (93.3%, 85% at a release) | 100%, 99.4%; 96.7%, 90% |
| planted faults, each caught | 6 of 6 | 1 of 1 | 7 of 7 | 8 of 8 | 8 of 8 | 9 of 9 | 14 of 14 |
| `scan_en` in mode `shift` (4 ns budget), worst hold at SS and FF, run 56 | +66.8 ps, +41.7 ps | +65.2 ps, +41.6 ps | +66.4 ps, +47.4 ps | +56.8 ps, +31.5 ps | +57.4 ps, +31.2 ps | +57.1 ps, +34.7 ps | +11.7 ps, +17.2 ps |

A dash marks a target that the release does not have or whose figure its
release run did not record. The `scan_en` row comes from run 56 on commit
2904b9b, since no release run timed it; its setup slack is over 5.5 ns at
every level. Drop and power are estimates, because they rest on the kit's typical-only SRAM view and an assumed 4 mW per SRAM (4.52 mW in
release 1.2). Runs 34, 36 and 45 repeat the development runs 33, 35 and 44
from a fresh clone with the same final DEF and figures. Every figure comes from
the commit of its release in the table below. The last of these runs, run 56 (`make signoff`
on a fresh clone of commit 2904b9b, 229.7 minutes on 15 cores), rebuilt
releases 1.0 to 1.6 to their final DEFs byte for byte and gave `SIGNOFF PASS`
for all seven, each within 2% of its recorded figures. Run 57 applied the
release bars (`signoff run CONFIG --release`) to every level at commit
cc7e703, on the same layouts, and all seven passed with every planted fault
caught. Since commit 821c45b
sign-off times `scan_en` in mode `shift`, which raised the timed endpoints
(72,263 in release 1.0) and left 3 exceptions in place of 4; those two figures
were recorded anew in run 55 on the same layouts.

## Releases

| Release | Change | Sign-off configuration | Run | Commit | Status |
|---|---|---|---|---|---|
| 1.0 | eight lanes at 1.0625 GHz | `signoff/bev_splat.toml` | 27 | 30490c7 | signed off |
| 1.1 | clipped-byte count (SAT_COUNT), functional ECO on 1.0 | `signoff/bev_splat_saturation.toml` | 29 | bb2d16e | signed off |
| 1.2 | 1.2 GHz grade of 1.1 on 1.0's outline | `signoff/bev_splat_1200.toml` | 31 | e1eb804 | signed off |
| 1.3 | 1.1 on the compact outline with spare cells | `signoff/bev_splat_compact.toml` | 34 | 892eb72 | signed off |
| 1.4 | bus errors and REVISION, metal-only ECO on 1.3 | `signoff/bev_splat_compact_eco.toml` | 36 | 1d77cc3 | signed off |
| 1.5 | 1.4's function at lower power, laid out anew on 1.3's outline | `signoff/bev_splat_lowpower.toml` | 45 | 2d79973 | signed off |
| 1.5.1 | 1.5 with SS views that count input setup as sign-off does; same final DEF | `signoff/bev_splat_lowpower.toml` | 46 | 19084a3 | signed off |
| 1.6 | sixteen banks of 64-word register files, 0.789 per lane per cycle, hard macro `bev_splat_bank16` | `signoff/bev_splat_bank16.toml` | 53 | cd15bc6 | signed off |

How each release is built, its full table of targets and what it closed and
left open are in *Releases of bev_splat* ([doc/releases.rst](doc/releases.rst)).
The ports and registers are specified in *Interface of bev_splat*
([doc/interface.rst](doc/interface.rst)), and placement, supply and views are
described in *Integration notes for bev_splat*
([doc/integration.rst](doc/integration.rst)).

## What is open

Releases 1.0 to 1.6 pass sign-off, at a release too, and their hand-off
views are held to the committed ones. The RTL is frozen at eight lanes at
commit c4bed36, and an RTL or outline change needs a reason from a report, a
review or a failing test. Release 1.6's RTL (`bank16/rtl.patch` at commit
455e4cf) and outline (`bank16/outline.tcl`) are frozen. These points remain
open:

* In release 1.6 a queue holds at most three of its four entries, R1's base
  keeps a wider gate than it needs, and the drain slots' registers stand at
  the south, 150 um from the upper banks (plan, section RTL freeze). Its
  crossbar reaches 107% of a gcell's capacity with no overflow.
* Release 1.6's SRAM clock pins are aimed 50 ps at SS ahead of the registers
  that drive them, which took its hold buffers from 4,512 to 2,384 (run 52).
  Six of the sixteen macros still carry 59 to 64 hold buffers on their write
  data, five of them because they stand less than 10 ps ahead at FF after the
  repairs. The long feeds raised the port registers' skew from 16.3 to
  28.5 ps (limit 47.1 ps).
* Release 1.6's planted fault of a queue that counts its room without the
  pop passes the locked bench, which only loses throughput (0.733, above the
  bench's 0.55), so it stays out of the configuration. The extra bench, the
  model check and sign-off's throughput goal catch it.
* Release 1.6's transaction monitor declares the block's ports again, as
  release 1.5's lockstep checker does, because a module bound into the design
  needs ports of its own. Its extra bench declares them again as the locked
  bench does, and connects them with `.*`. The hold-buffer trace and the
  worst-path list repeat the library and constraint reading of the other
  timing scripts, and two small procedures of the hold-buffer count
  (`duplicates`).
* The sizing recovery changed no cell on release 1.5's layout or on release
  1.6's (run 50), because the repair takes back a round that ends below its
  aim, and release 1.6's worst setup slack lies below it from the start.

* SRAM timing, power and drop rest on the kit's typical-only SRAM view and an
  assumed power per SRAM. Glitch power is not counted.
* The kit has no antenna rules and no LVS deck, so LVS traced metal and vias
  to the cells' pins without extracting devices. DRC ran on 58 of 288 windows
  of 10 um, and no ATPG was run.
* Sign-off's `rtl` check leaves a few checksum compare points to random
  cycles (56 of 43,506 in release 1.0, 69 of 44,005 in release 1.2, 69 of
  44,004 in releases 1.3 and 1.4, and 69 of 44,034 in release 1.5). CI proves release 1.0's placed netlist
  against the RTL, and a project check proves the routed netlists of releases
  1.1 to 1.5 against their RTL.
* The worst setup path of release 1.0 (`u_tile.u_drain.half_sums[79]`) loses
  about 30 ps to OCV on the unshared part of its two clock paths. Gate copies,
  a shorter tree and wider tree buffers did not move it.
* Of release 1.0's 2,250 hold buffers, 1,228 sit on functional paths, and
  release 1.1 added 96 more on its new paths.
* The FF views of releases 1.0 to 1.4 read 9 to 14 ps more hold at the inputs
  than sign-off (9.5 to 12.6 ps in release 1.2), so the integration notes ask
  for 15 ps of margin with them. Sign-off starts an input's hold path at the
  early clock arrival at the budget's reference register, and release 1.5's
  views count from there (-0.3 to -4.3 ps against sign-off). The SS views of
  releases 1.0 to 1.4 read 21 to 25 ps more setup slack at the `up_` and `dr_`
  inputs than sign-off, for the mirror reason, so the integration notes ask for
  26 ps of margin with them. Release 1.5.1's SS view counts input setup from
  the late arrival and reads -0.3 to -0.5 ps against sign-off. The outputs of
  every view read less slack than sign-off.
* The hand-off SDC of each corner gives sign-off's port delays, but timed
  alone with it the block reads up to 15.3 ps more slack than sign-off at the
  outputs and at FF input setup (10.5 ps at SS input setup in release 1.2),
  and release 1.6's output hold at SS 6.6 ps less, because sign-off starts
  each budget at a register's clock pin and the SDC at a fixed number (run
  56). Input hold agrees at every level.
* A mirrored copy (FN) reverses the south pin order and was never placed.
* The SLVT share is not in the locked limits, so the project's own check
  covers it.
* The ECO stage of release 1.0 (`flow/eco.tcl`) ran only on a clean layout,
  where it changed nothing.
* Three mutants survive in releases 1.0 to 1.4, for the reasons given in the
  release notes. In release 1.5 two survive the extra lockstep bench, and five
  the locked bench alone, which is what counts at a release (93.3% and 85%).
* Release 1.5 meets its logic power goal by 0.19 mW (26.81 against 27.0 mW),
  on sign-off's estimate at TT.
* Release 1.1's ECO reuses routed nets on the strength of simulation over
  16,384 patterns. Twice it matched nets that differ in rare cases and
  sign-off's `equiv` caught it, so a future patch may need the same loop.
* Release 1.2's half-row sums close at +43 ps with 725 ps of clock to data,
  not the plan's 670 ps.
* The timing lists by class of releases 1.1 and 1.2 (run 19) were made with
  the router's timer, which on
  release 1.3's layout read register-to-register hold up to 25 ps and port
  paths up to 44 ps away from sign-off's. They were not made again. The lists
  of releases 1.3 and 1.5 use the open timer and agree with sign-off.
* Release 1.3's crossbar band reaches about 90 to 100% of the guide capacity
  south of the density box, and the south pins 105% at x = 74 um, with no
  overflow.
* Release 1.4 changes 13 masks. A route that keeps release 1.3's wires and the
  new nets on low layers could save some of them and was not tried.
* After release 1.4, 705 spare cells remain and 70 groups are untouched. The
  used groups lie around the register block, so a later fix there has fewer
  spares at hand.

## Building and testing

Sign-off is the machine's `signoff` command, which the project needs together
with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD,
KLayout and four further tools. Those tools, their versions and settings, and
which of them runs each step are given in `tools/` (`tools/README.rst`).
`build/` is never committed, and a stage reruns only when the content of its
inputs changes.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, bench and mutants, the model's tests, the flow through placement with the floorplan and scan check, equivalence of the placed netlist with the RTL, the early sign-off run, the four-state reset check and the scan shift simulation on the placed netlist, and the patched bench of release 1.1 under its own configuration and under those of the 1.2 GHz grade and the compact outline (lock, design, bench), then the compact outline's flow through placement with its floorplan, spare-cell and scan check, and its early sign-off run, release 1.4's patched bench under its own configuration, and release 1.5's bench (lock, design, bench with the extra lockstep bench), its lockstep compare with release 1.4's RTL, and its flow through placement with the floorplan, spare-cell and scan check and the early sign-off run, and release 1.6's bench (lock, design, bench), model check, transaction compare with its planted fault, extra bench, and flow through placement with its checks and early sign-off run |
| `make signoff` | for releases 1.0 to 1.6, the layout to GDS, the project's own checks (floorplan and scan, overflow and pin order, SLVT share, clock insertions, reset check, scan shift), the hand-off views with their SDC check (and, for release 1.0, that check seen to fail) and the whole sign-off, and for release 1.6 the views' name check and their setup and hold compares |
| `make final` | the layout through routing, GDS, the layout, unit and congestion pictures, and the reports of overflow, SLVT, clocks, hold buffers and the clock branches of the worst paths |
| `make release-picture` | release 1.0's routed layout at 1100 pixels for the run record (`runs/images/release-1.0.png`) |
| `make power-sources` | the supply bump feed points of the drop check, from the final layout (committed in `signoff/`) |
| `make handoff` | the layouts if needed, sign-off's extraction alone and every hand-off view, into `build/layout/views`, and those of releases 1.1 to 1.4 into `build/eco/views`, `build/grade/views`, `build/compact/views` and `build/compact_eco/views`; each corner's SDC is then read alone with the netlist and SPEF and must give sign-off's port delays within 0.01 ps |
| `make view-sdc-check-fail` | that SDC check seen to fail on the SDC that sources sign-off's helper and on a stand-alone SDC with its clock arrivals set to 0 |
| `make handoff-update` | `make handoff`, then the LEF and Liberty copied into `views/` for a commit |
| `make view-hold-compare`, `make view-setup-compare` | hold at the ports from the FF view beside sign-off's FF figures, and setup from the SS view beside sign-off's SS figures |
| `make release-view-compare`, `make kind-view-check` | both compares for the views of every release; both checks seen to fail on release 1.5's views with the writer's own arcs |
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
| `make lowpower-final`, `make lowpower-checks`, `make lowpower-signoff` | release 1.5: the patched sources, synthesis and layout, its own checks (release 1.3's, the floorplan check on the final DEF, and the lockstep compare), and its sign-off with the FF view's hold and the SS view's setup against sign-off's |
| `make lowpower-sim`, `make lockstep`, `make lockstep-plant` | release 1.5's locked bench on its RTL; every run compared with release 1.4's RTL at every output in every cycle; the compare seen to fail on a late `up_ready` that the bench passes |
| `make lowpower-handoff-update`, `make lowpower-timing-list`, `make power-groups` | the release 1.5 views and spare list, copied into `views/1.5`; its timing by path class; sign-off's power by register group of two runs |
| `make bank16-final`, `make bank16-checks`, `make bank16-signoff` | release 1.6: the patched sources, synthesis and layout, its own checks (release 1.5's, the floorplan check on the final DEF), and its sign-off |
| `make bank16-sim`, `make bank16-model`, `make bank16-txn`, `make bank16-txn-plant`, `make bank16-extra` | release 1.6's locked bench on its RTL; the cycle model on the bench's beats; every drain beat and AXI response compared with release 1.5's RTL, and that compare seen to fail on a planted change that the bench passes; the extra bench for the sixteen banks |
| `make bank16-timing-list-placed`, `make bank16-drop-placed`, `make bank16-outline-freeze`, `make bank16-pictures` | release 1.6's placed timing by class; the drop estimate of the placed floorplan; its frozen rows and sites; the run record's pictures |
| `make bank16-handoff`, `make bank16-handoff-update` | release 1.6's views under the macro name `bev_splat_bank16` in `build/bank16/views`, and the committed ones in `views/1.6` renewed from them |
| `make bank16-view-names`, `make bank16-view-names-fail` | the macro name in all seven views and the LEF's pins and order against release 1.5's; the same check seen to fail on a LEF with the old name and on one with two pins swapped |
| `make bank16-view-setup-compare`, `make bank16-view-hold-compare`, `make bank16-kind-view-check` | release 1.6's SS and FF views against its sign-off run at every port group (at most 2 ps kinder); both compares seen to fail on views with the writer's own input arcs |
| `make bank16-hold-trace`, `make bank16-worst-paths` | release 1.6's hold buffers by class at the clock tree stage and after routing, with the clock arrivals at both ends; its five worst setup paths with their ends' positions and routed wire |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file, with wrappers for the SRAM, clock gate and reset synchronizer |
| `models/` | the simulation model of the register files, and a wrapper with its LEF's pins for each of the two SRAMs |
| `tb/` | the self-checking testbench (ten runs; eleven with the patch of release 1.1, twelve with that of release 1.4) |
| `model/` | the bit-exact reference model and the cycle model of the contribution path |
| `tests/` | the model's tests, the generated replay cases, the four-state reset check and the planted faults |
| `constraints/` | SDC for the `func` and `shift` modes and for the layout flow |
| `flow/` | floorplan, pins, macros, power grid, scan, placement, clock tree, routing, GDS and ECO stages |
| `scripts/` | the project's own checks of what sign-off does not measure |
| `signoff/` | the sign-off configuration, the locked limits, the supply bumps and the pending list |
| `tools/` | which tool runs each step, with versions and settings (`tools/README.rst`) |
| `doc/` | the plan, the interface, the integration notes, the design review and the release notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `views/` | the committed hand-off LEF and Liberty views, with those of releases 1.1 to 1.6 in `views/1.1` to `views/1.6` |
| `eco/` | the patches of releases 1.1 and 1.4, the description of release 1.1's patched design, and release 1.4's logic in spare gates |
| `grade/` | the description of the 1.2 GHz grade |
| `compact/` | the description and frozen outline of the compact release 1.3 |
| `compact_eco/` | the description of release 1.4 |
| `lowpower/` | the power patch and the description of release 1.5 |
| `bank16/` | the sixteen-bank patch, the description and the frozen outline of release 1.6 |

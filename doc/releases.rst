Releases of bev_splat
=====================

``bev_splat`` is one flat ASAP7 macro with eight ``fakeregfile_128x64``
SRAMs. Release 1.0 is closed at 1.0625 GHz at SS with 5% OCV. Release 1.1
adds a count of clipped bytes as a functional ECO on its routed layout,
release 1.2 is a 1.2 GHz grade with the function of release 1.1, release 1.3
has that function on a smaller outline with spare cells, and release 1.4 adds
bus errors and a metal revision as a metal-only ECO on release 1.3. Every
release rebuilds from a fresh clone, and the releases before it still rebuild
to their final DEFs byte for byte.

Figures that rest on the kit's typical-only SRAM view and an assumed power per
SRAM are marked as estimates.

Release 1.0
-----------

The release is the hard macro ``bev_splat`` for the NPU, which carries two
copies. ``make handoff`` builds every view into ``build/layout/views``: GDS,
LEF, Liberty at SS and FF, the routed netlist, SPEF and SDC at SS and FF, and
the pin order. The LEF and both Liberty views are also committed in
``views/``, and every sign-off run holds them to the views built from its
layout. How to place the two copies, feed their supply and read their views is
in *Integration notes for bev_splat*, and the ports and registers are
specified in *Interface of bev_splat*.

``make signoff`` on a fresh clone of commit 30490c7 with an empty ``build/``
rebuilt the block from the sources to GDS, ran the project's own checks, which
passed, wrote the hand-off views and ran the sign-off command, which gave
``SIGNOFF PASS bev_splat: 31 passed``. ``signoff run signoff/bev_splat.toml
--release`` on the same layout then gave ``SIGNOFF PASS bev_splat: 31
passed``, with nothing open. The figures below and the layout picture come
from that run (run 27, *Release 1.0*). Its final DEF is the same, byte for
byte, as that of run 22. SRAM timing, power and drop rest on the kit's
typical-only SRAM view and an assumed 4 mW per SRAM, so those figures are
estimates.

.. image:: ../runs/images/layout.png
   :alt: Routed layout of release 1.0, run 27

Release 1.0, run 27 (commit 30490c7):

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Judged by
   * - core clock at SS, 0.63 V, 100 C, 5% OCV
     - 941.18 ps (1.0625 GHz)
     - setup slack +41.7 ps
     - sign-off ``slack``
   * - hold at FF (and SS)
     - no negative slack
     - +8.6 ps
     - sign-off ``slack``
   * - setup and hold uncertainty
     - 28 ps and 8 ps
     - in the SDC, plus 10 ps between ``clk`` and ``axi_clk``
     - sign-off ``sdc``
   * - port budgets
     - 400 ps contributions, 450 ps drain, 850 ps AXI4-Lite and ``irq``
     - met
     - sign-off ``sdc``, ``slack``
   * - SLVT share
     - at most 28% of cells
     - 3.9%
     - own check ``check_slvt.py``
   * - static drop per rail
     - at most 3%
     - VDD 2.08%, VSS 2.12% (estimate)
     - sign-off ``ir``
   * - global-route overflow, pin order unchanged
     - 0
     - 0, 583 pins in the recorded order
     - own check ``check_overflow_pins.py``
   * - sustained throughput, bit-exact
     - at least 0.55 per lane per cycle
     - 0.629, every drain bit-exact
     - testbench workload run, sign-off ``goals``
   * - outline
     - at most 27,700 um2 (locked goal), 2:1, long edge south
     - die 235.278 x 117.720 um = 27,697 um2, frozen in ``flow/outline.tcl``
     - sign-off ``goals``
   * - starting utilization
     - 46%
     - 45.99%
     - own check ``check_floorplan.py``
   * - lanes
     - 8 planned, 6 to 8 allowed
     - 8
     - *Hornachos-BEV splat unit*, section *Lane count*
   * - size
     - about 50,000 cells (estimate)
     - 57,256 logic cells and 57,382 synthesized cells (sign-off ``size``), 62,546 placed, 65,398 routed
     - sign-off ``size``, ``placement``
   * - signal layers
     - M1 to M7, M8 and M9 for power
     - met
     - sign-off ``routing``
   * - coverage
     - 90% of lines and branches
     - 100%, 100%
     - sign-off ``coverage``
   * - mutants
     - 85% of all, 70% of control
     - 97%, 90%
     - sign-off ``mutants``
   * - planted faults
     - each caught
     - 6 of 6, 2 of them at a release
     - sign-off ``faults``
   * - hand-off views
     - committed LEF and Liberty equal the built ones
     - equal
     - sign-off ``rebuilt``
   * - power on the workload
     - 
     - 64.8 mW, 33.1 mW of it in the SRAMs (estimate)
     - sign-off ``power``
   * - clock insertion at the port registers, SS and FF
     - ``axi_clk`` within 10 ps of ``clk`` (plan)
     - ``clk`` 313.8 and 188.6 ps, ``axi_clk`` 312.3 and 184.8 ps
     - sign-off clock arrivals

The locked limits give ``cells = 100000`` and judge the count against 1.5
times that. The figure is a ceiling of twice the planned estimate, so that the
synthesis settings cannot fail the size check. It is not the estimate. The
design is held to the plan's estimate instead, and the plan gives the counts
measured at eight lanes in place of the 50,000 first estimated.

Estimated, not measured:

* SRAM timing rests on the kit's typical-only view, with twice the cells' OCV
  derate.
* SRAM power is counted as 4 mW each, in the power figure and the drop.
* Glitch power is not counted, since the workload runs without cell delays.

Not checked:

* The kit has no antenna rules, so the ``antenna`` check has nothing to judge.
* The kit has no LVS deck. LVS traced metal and vias to the cells' pins
  without extracting devices.
* DRC ran on 58 of 288 windows of 10 um.
* No ATPG was run. The scan shift simulation checks the chains only.

Closed: the whole sign-off passes, at a release too, inside the locked
outline, and the hand-off views are built and held to the committed ones. The
RTL is frozen at eight lanes at commit c4bed36, with the outline above. An RTL
or outline change needs a reason from a report, a review or a failing test.

Open:

* The worst setup path (``u_tile.u_drain.half_sums[79]``, +41.7 ps) loses
  about 30 ps to OCV on the part of its two clock paths that they do not
  share, which split three cells below the clock pin. The tree itself is
  balanced within 2.4 ps on the worst paths. Gate copies, a shorter tree and
  wider tree buffers were tried and did not move it (run record *Clock skew
  across clock-gate branches*).
* Of the 2,250 hold buffers, 1,228 sit on functional paths. 367 of those
  repair real violations at the clock tree stage, and 861 are the router's
  padding at global route of endpoints that meet hold narrowly.
* The sign-off equivalence check left 56 of 43,506 compare points in the
  checksum to 20,000 random cycles rather than a proof. The equivalence run of
  CI proves the placed netlist against the RTL.
* The FF view reads 9 to 14 ps more hold at the inputs than sign-off, so the
  integration notes ask for 15 ps of margin on it.
* A mirrored copy (FN) reverses the south pin order and was never placed.
* SLVT (28%) is not in the locked limits, so an own check covers it.
* The ECO stage (``flow/eco.tcl``) ran only on a clean layout, where it
  changed nothing. The clock trim after detailed routing uses the same
  incremental routing and ran on every layout since run 14.

Mutants that survive, and why:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it survives
   * - reset of the drain's ``accumulate_last`` lost (``rtl/bev_drain.sv``)
     - The register is cleared by its own input from the second reset edge on, so any reset of the specified minimum length (4 cycles) hides the loss. A 1-cycle reset in a private bench caught it (an extra compare in PASS_COUNT), but that is shorter than the specification allows.
   * - a queue's room count after a first write stuck (``rtl/bev_bank_queue.sv``)
     - The mutant lets a queue use its eighth entry, which the design holds, so nothing is lost. Only the cycle at which ``up_ready`` rises moves, and the specification fixes no such cycle.
   * - a bank pipeline's clock-gate enable stuck at 1 (``rtl/bev_bank.sv``)
     - A power-only change. Every register behind that gate is read only under a valid bit on an ungated clock, or in the cycle after the drain opens the gate itself.

A fourth survivor of an earlier run, one sticky bit of the drain rounding
stuck at 0 (``rtl/bev_bank_scale.sv``), is caught since the drain run covers
every sticky bit of every shift in every bank and channel.

Release 1.1
-----------

Release 1.1 adds a count of clipped bytes for each pass (SAT_COUNT, IRQ bit 2)
as a functional ECO on the routed layout of release 1.0, which moved no start
cell. It is built by ``eco/saturation.patch`` (RTL, model and testbench)
applied to a copy of the sources under ``build/eco/src``, a synthesis of that
copy with the release settings, ``scripts/functional_eco.py``, which finds the
netlist patch against the routed netlist of release 1.0, and the two layout
stages ``flow/functional_eco_place.tcl`` and
``flow/functional_eco_route.tcl``. Its configuration is
``signoff/bev_splat_saturation.toml``, and its views are committed in
``views/1.1``. The register map and what changes for the integrator are in
*Interface of bev_splat* and *Integration notes for bev_splat*. Pins, outline
and supply are those of release 1.0.

``make signoff`` on a fresh clone of commit bb2d16e with an empty ``build/``
rebuilt release 1.0 (final DEF as in run 27) and gave ``SIGNOFF PASS
bev_splat: 31 passed``, then built the ECO, ran the own checks on it, which
passed, and gave ``SIGNOFF PASS bev_splat_saturation: 32 passed``. ``signoff
run signoff/bev_splat_saturation.toml --release`` on the same layout passed
too, with nothing open (run 29, *Release 1.1: saturation count by functional
ECO*).

Release 1.1, run 29 (commit bb2d16e), where it differs from release 1.0:

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Judged by
   * - core clock at SS
     - 941.18 ps
     - setup slack +39.5 ps
     - sign-off ``slack``
   * - hold at FF
     - no negative slack
     - +6.6 ps
     - sign-off ``slack``
   * - start layout kept
     - ports, pins, pin order, outline and placement of every start cell
     - 0 changes, 158 removed cells listed
     - sign-off ``frozen``
   * - size of the change (goals set from the patched synthesis)
     - added at most 2,300, removed 400, moved 0, rerouted 4,600
     - 1,566, 158, 0, 3,108
     - sign-off ``goals``
   * - equivalence
     - routed netlist equal to the patched synthesis
     - proved, every register
     - sign-off ``equiv``
   * - static drop per rail
     - at most 3%
     - VDD 2.08%, VSS 2.12% (estimate)
     - sign-off ``ir``
   * - sustained throughput
     - at least 0.55
     - 0.629
     - sign-off ``goals``
   * - SLVT share, overflow
     - 28%, 0
     - 3.9%, 0
     - own checks
   * - coverage, mutants
     - 90%; 85% and 70%
     - 100%, 100%; 97% and 90%
     - sign-off ``coverage``, ``mutants``
   * - power on the workload
     - 
     - 64.9 mW (estimate)
     - sign-off ``power``
   * - planted fault: count from the saturation flag
     - caught
     - caught by the ``saturation`` run
     - sign-off ``faults``

Closed: both releases pass sign-off from a fresh clone, the ECO moved no start
cell, and its routed netlist is proved equal to the patched synthesis
(sign-off) and the patched RTL (own check).

Open:

* The ECO's reuse of routed nets rests on simulation over 16,384 patterns.
  Twice it matched nets that differ in rare cases, and each time sign-off's
  ``equiv`` caught it. The final layout is proved, but a future patch may need
  the same loop.
* Hold at FF is +6.6 ps against release 1.0's +8.6 ps, and 96 more functional
  hold buffers were added on the new paths.

Release 1.2
-----------

Release 1.2 is a second speed grade with the function of release 1.1, laid
out anew on release 1.0's outline and pins and closed at a core period of
833.33 ps (``axi_clk`` 1666.67 ps). It builds in ``build/grade`` from a copy
of release 1.1's patched sources (``make grade-src``), with the grade's own RTL
patch on top where there is one (``grade/rtl.patch``, none was needed). Every
stage runs through the same rules, constraints and scripts as release 1.0,
with the period given as ``CORE_PERIOD_PS`` and the floorplan check's
utilization ceiling as the grade's only parameters (``flow/grade.mk``). Its
design description is ``grade/design.json``, its configuration
``signoff/bev_splat_1200.toml``, and its views are committed in
``views/1.2``. Releases 1.0 and 1.1 still rebuild to their final DEFs byte for
byte. How to choose the grade, and what differs for the integrator, is in
*Integration notes for bev_splat*, section *Release 1.2*.

``make signoff`` on a fresh clone of commit e1eb804 with an empty ``build/``
rebuilt releases 1.0 and 1.1 to their earlier final DEFs and gave ``SIGNOFF
PASS`` for both, then built the grade, ran the own checks on it, which passed,
and gave ``SIGNOFF PASS bev_splat_1200: 32 passed``. ``signoff run
signoff/bev_splat_1200.toml --release`` on the same layout passed with nothing
open (run 31, *Release 1.2: the 1.2 GHz grade*). Its figures equal those of
the development run 30 on commit 6d66784.

Release 1.2, run 31 (commit e1eb804), where it differs from release 1.1:

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Judged by
   * - core clock at SS, 0.63 V, 100 C, 5% OCV
     - 833.33 ps (1.2 GHz), ``axi_clk`` 1666.67 ps
     - setup slack +30.3 ps
     - sign-off ``slack``
   * - hold at SS and FF
     - no negative slack
     - +7.5 ps
     - sign-off ``slack``
   * - port budgets
     - release 1.0's in absolute ps
     - met
     - sign-off ``sdc``, ``slack``
   * - footprint
     - release 1.0's outline, ports, pins and pin order; LEF equal below its first line
     - 4 of 4 kept; LEF equal
     - sign-off ``frozen``, ``rebuilt``
   * - SLVT share
     - at most 28% of cells
     - 5.9%
     - own check ``check_slvt.py``
   * - static drop per rail, 4.52 mW per SRAM
     - at most 3%
     - VDD 2.37%, VSS 2.41% (estimate)
     - sign-off ``ir``
   * - global-route overflow, pin order unchanged
     - 0
     - 0, 583 pins in the recorded order
     - own check ``check_overflow_pins.py``
   * - starting utilization
     - measured on the frozen outline, ceiling from a route with no overflow
     - 46.60%, ceiling 46.7%
     - own check ``check_floorplan.py``
   * - clock-pin slew, every corner and mode
     - at most 60 ps at TT
     - 28.9 ps
     - sign-off ``clocks``
   * - sustained throughput, bit-exact
     - at least 0.55
     - 0.629
     - sign-off ``goals``
   * - size
     - 
     - 58,060 synthesized, 57,855 logic, 67,459 placed cells
     - sign-off ``size``, ``placement``
   * - coverage, mutants
     - 90%; 85% and 70%
     - 100%, 100%; 97% and 90%
     - sign-off ``coverage``, ``mutants``
   * - planted faults
     - each caught
     - 7 of 7, 2 of them at a release
     - sign-off ``faults``
   * - hold buffers
     - counted against release 1.1
     - 1,912 (release 1.1: 2,363)
     - own report ``count_hold_buffers.tcl``
   * - power on the workload
     - 
     - 73.6 mW, 37.3 mW of it in the SRAMs (estimate)
     - sign-off ``power``
   * - clock insertion at the port registers, SS and FF
     - 
     - ``clk`` 274.6 and 165.7 ps, ``axi_clk`` 273.4 and 161.6 ps
     - sign-off clock arrivals

Closed: all three releases pass sign-off from one fresh clone, the grade at a
release too. The grade keeps release 1.0's footprint (sign-off ``frozen``, LEF
equal), runs the locked bench of release 1.1 unchanged at 833.33 ps, and
needed no RTL change.

Open:

* The ``rtl`` check left 69 of 44,005 checksum compare points to random
  cycles, as in release 1.1. Sign-off's ``equiv`` proves the routed netlist
  against the grade's synthesis, and the own equivalence check proves it
  against the RTL.
* The half-row sums close at +43 ps with clock to data of 725 ps, not the
  plan's 670 ps. No RTL change or clock sharing was needed or tried.
* The FF view reads 9.5 to 12.6 ps more hold than sign-off at the inputs, so
  the 15 ps margin of the integration notes applies to the grade too.
* The SRAM figures rest on the typical-only view and 4.52 mW per SRAM.

Release 1.3
-----------

Release 1.3 has the function of release 1.1 at release 1.0's clocks on a 2:1
outline of 22,852 um2 (release 1.0: 27,697 um2), with release 1.0's ports and
south pin order and 83 groups of spare cells for a metal-only fix. It builds
in ``build/compact`` from a copy of release 1.1's patched sources, through the
same rules, constraints and scripts as release 1.0 (``flow/compact.mk``). Its
parameters are the starting utilization (57.5%) and the outline file
``compact/outline.tcl``, the floorplan check's band, the spare-cell grid
(``flow/spares.tcl``, 17 um) and denser M7 straps over the end pairs of SRAMs.
Its design description is ``compact/design.json``, its configuration
``signoff/bev_splat_compact.toml``, its bump feed points
``signoff/bev_splat_compact.power.toml``, and its views and spare-cell list
are committed in ``views/1.3``. Releases 1.0 to 1.2 still rebuild to their
final DEFs byte for byte. The new outline, pin places, bumps and the use of the
spare cells are in *Integration notes for bev_splat*, section *Release 1.3*.

``make signoff`` on a fresh clone of commit 892eb72 with an empty ``build/``
rebuilt releases 1.0 to 1.2 to their earlier final DEFs and gave ``SIGNOFF
PASS`` for all three, then built the compact outline, ran the own checks on
it, which passed, and gave ``SIGNOFF PASS bev_splat_compact: 32 passed``.
``signoff run signoff/bev_splat_compact.toml --release`` on the same layout
passed with nothing open, faults 8 of 8 (run 34, *Release 1.3: the compact
outline*). Its final DEF and figures equal those of the development run 33.

Release 1.3, runs 33 and 34 (commit 892eb72), where it differs from release
1.1:

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Judged by
   * - outline
     - at most 23,500 um2 (locked goal), 2:1, long edge south
     - die 213.732 x 106.920 um = 22,852 um2, frozen in ``compact/outline.tcl``
     - sign-off ``goals``
   * - starting utilization
     - 57.0 to 58.0% (388 rows)
     - 57.49%
     - own check ``check_floorplan.py``
   * - ports and pin order
     - release 1.0's names, layers and south order
     - kept
     - sign-off ``frozen``, own check ``check_overflow_pins.py``
   * - core clock at SS, 0.63 V, 100 C, 5% OCV
     - 941.18 ps
     - setup slack +41.6 ps
     - sign-off ``slack``
   * - hold at SS and FF
     - no negative slack
     - +7.3 ps
     - sign-off ``slack``
   * - static drop per rail, own bumps
     - at most 3%
     - VDD 2.61%, VSS 2.54% (estimate)
     - sign-off ``ir``
   * - global-route overflow, pin order unchanged
     - 0
     - 0, 583 pins in the recorded order
     - own check ``check_overflow_pins.py``
   * - SLVT share
     - at most 28% of cells
     - 2.6%
     - own check ``check_slvt.py``
   * - clock-pin slew, every corner and mode
     - at most 60 ps at TT
     - 28.7 ps
     - sign-off ``clocks``
   * - sustained throughput, bit-exact
     - at least 0.55
     - 0.629
     - sign-off ``goals``
   * - spare cells
     - a group within about 12 um of every site
     - 83 groups, 747 cells, 85.9 um2, largest distance 11.59 um
     - own check ``check_floorplan.py``
   * - size
     - 
     - 58,363 synthesized, 67,152 placed cells
     - sign-off ``size``, ``placement``
   * - planted faults
     - each caught
     - 8 of 8, 3 of them at a release
     - sign-off ``faults``
   * - hold buffers
     - counted against release 1.1
     - 2,133 (release 1.1: 2,363)
     - own report ``count_hold_buffers.tcl``
   * - power on the workload
     - 
     - 65.0 mW, 33.2 mW of it in the SRAMs (estimate)
     - sign-off ``power``
   * - clock insertion at the registers, SS and FF
     - 
     - ``clk`` 266.5 and 158.7 ps, ``axi_clk`` 273.1 and 160.8 ps
     - own report ``report_clocks.tcl``

Closed: all four releases pass sign-off from one fresh clone, the compact
outline at a release too. It passes inside the locked die-area goal, keeps
release 1.0's ports and pin order (sign-off ``frozen``), runs the locked bench
of release 1.1 unchanged, and carries spare cells that the floorplan check
counts, measures and finds tied and unloaded on the placed and the final
layout.

Open:

* The first routed layout dropped 3.24% on VDD. Denser M7 straps over the end
  pairs brought it to 2.61%, which still rests on 4 mW per SRAM.
* The ``rtl`` check left 69 of 44,004 checksum compare points to random
  cycles, as in releases 1.1 and 1.2. ``equiv`` and the own equivalence check
  prove the routed netlist.
* The spare cells were placed and checked. Release 1.4 is the first
  metal-only fix routed with them.
* The crossbar band reaches about 90 to 100% of the guide capacity south of
  the density box, and the south pins 105% at x = 74 um, with no overflow.

Release 1.4
-----------

Release 1.4 adds SLVERR on writes to read-only words, BUS_ERROR bits in
IRQ_STATUS and IRQ_ENABLE and a REVISION register, wired from 42 spare cells of
release 1.3's routed layout with no cell added, removed, moved or resized and
97 nets rerouted. It is release 1.3's routed database with the change of
``eco/bus_error.patch`` (RTL, testbench model and the ``bus_error`` run),
built in ``build/compact_eco`` (``flow/compact_eco.mk``). The layout change is
written in spare-cell types in ``eco/bus_error.gates``.
``scripts/metal_eco.py`` puts each gate on a free spare near its pins,
compares the patched netlist with the patched synthesis and writes the patch,
the chain report and the list of used spares. ``flow/metal_eco.tcl`` rewires
the spares and routes the touched nets again. Its design description is
``compact_eco/design.json``, its configuration
``signoff/bev_splat_compact_eco.toml``, and its views and the spare list with
the used cells marked are committed in ``views/1.4``. Releases 1.0 to 1.3 still
rebuild to their final DEFs byte for byte. What software sees and which masks
changed are in *Integration notes for bev_splat*, section *Release 1.4*.

``make signoff`` on a fresh clone of commit 1d77cc3 with an empty ``build/``
took 112 minutes on the machine's 15 cores. It rebuilt releases 1.0 to 1.3 to
their earlier final DEFs and gave ``SIGNOFF PASS`` for all four, then built
the ECO, ran its own checks, which passed, and gave ``SIGNOFF PASS
bev_splat_compact_eco: 32 passed``. ``signoff run
signoff/bev_splat_compact_eco.toml --release`` on the same layout passed with
nothing open, faults 8 of 8 (run 36, *Release 1.4: bus errors as a metal-only
ECO*). Its final DEF and figures equal those of the development run 35.

Release 1.4, the metal-only ECO on release 1.3 (run 35 on commit bcc926a,
repeated by run 36 on a fresh clone of 1d77cc3 with the same final DEF):

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Judged by
   * - metal-only change
     - every cell, the outline, ports, pins, pin order and the M8, V7, V8 and M9 supply layers of release 1.3 kept
     - 0 changes; 0 cells added, removed, moved or resized
     - sign-off ``frozen``, ``goals``
   * - rerouted nets
     - at most 1.5 times the 95 that the patch touches (142)
     - 97
     - sign-off ``goals``
   * - function
     - bus errors, BUS_ERROR bits, REVISION; equal to the patched RTL
     - proved before and after routing
     - sign-off ``equiv``, own check with the equivalence tool
   * - core clock at SS, 0.63 V, 100 C, 5% OCV
     - 941.18 ps
     - setup slack +41.6 ps, +152.2 ps on the register block
     - sign-off ``slack``
   * - hold at SS and FF
     - no negative slack
     - +7.3 ps, +11.0 ps on the register block
     - sign-off ``slack``
   * - static drop per rail, release 1.3's bumps
     - at most 3%
     - VDD 2.61%, VSS 2.54% (estimate)
     - sign-off ``ir``
   * - global-route overflow, pin order unchanged
     - 0
     - 0, 583 pins in the recorded order
     - own check ``check_overflow_pins.py``
   * - SLVT share
     - at most 28% of cells
     - 2.6%
     - own check ``check_slvt.py``
   * - clock-pin slew, every corner and mode
     - at most 60 ps at TT
     - 28.7 ps
     - sign-off ``clocks``
   * - sustained throughput, bit-exact
     - at least 0.55
     - 0.629
     - sign-off ``goals``
   * - spare cells used
     - spare types only, listed
     - 40 gates and 2 flops in 13 groups, 705 cells left
     - own check ``check_floorplan.py``
   * - masks changed against release 1.3
     - reported
     - 13: M1 to M7, V1 to V6
     - own report ``gds_layer_diff.py``
   * - planted faults
     - each caught
     - 8 of 8, 3 of them at a release
     - sign-off ``faults``
   * - power on the workload
     - 
     - 65.0 mW (estimate)
     - sign-off ``power``
   * - clock insertion at the registers, SS and FF
     - 
     - ``axi_clk`` 273.7 and 161.0 ps (77 registers)
     - own report ``report_clocks.tcl``

Closed: all five releases pass sign-off from one fresh clone, release 1.4 at a
release too. The change is metal-only (sign-off ``frozen`` finds the same cells
in the same places and the M8, V7, V8 and M9 supply layers unchanged), its
routed netlist is proved equal to the patched synthesis and to the patched
RTL, and every run of the patched testbench passes. The spare cells that it
uses are listed, marked in ``views/1.4`` and checked.

Open:

* The change costs 13 masks (M1 to M7, V1 to V6). A route that holds release
  1.3's wires and keeps the new nets to low layers could save some of them,
  and was not tried.
* 705 spare cells remain, 70 groups untouched. The used groups lie around the
  register block, so a later fix there has fewer spares at hand.
* The drop and power figures still rest on 4 mW per SRAM.
* The ``rtl`` check leaves the same checksum compare points to random cycles
  as release 1.3. ``equiv`` proves the routed netlist against the patched
  synthesis, and the own check proves it against the patched RTL.

Release 1.5
-----------

Release 1.5 has the function of release 1.4 at every port in every cycle, with
clock gates in place of load enables, laid out anew on release 1.3's outline
with its ports, pins, pin order, grid, spare grid and supply bumps. Its goal is
a logic power of at most 27.0 mW on the workload, 15% below release 1.4's
31.8 mW. It is release 1.4's sources with ``lowpower/rtl.patch``, built in
``build/lowpower`` (``flow/lowpower.mk``) through release 1.3's stages with
the settings that the plan gives (*Hornachos-BEV splat unit*, section *Power
recovery*). Its design description is ``lowpower/design.json``, its
configuration ``signoff/bev_splat_lowpower.toml``, and its views and spare list
are committed in ``views/1.5``. A lockstep compare with release 1.4's RTL
(``make lockstep``) runs in CI and as an extra bench in the mutant check.

``make signoff`` on a fresh clone of commit 2d79973 with an empty ``build/``
took 142 minutes on the machine's 15 cores. It rebuilt releases 1.0 to 1.4 to
their earlier final DEFs and release 1.5 to the development run's, ran every
own check on all six layouts, and gave ``SIGNOFF PASS`` for all six. ``signoff
run signoff/bev_splat_lowpower.toml --release`` on the same layout passed with
nothing open, faults 9 of 9 (run 45, *Release 1.5: power recovery on the
compact outline*).

Release 1.5 (run 44 on commit 2d79973, repeated by run 45 on a fresh clone with
the same final DEF):

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Judged by
   * - logic power on the workload
     - at most 27.0 mW
     - 26.81 mW (59.97 mW with the SRAMs, estimate)
     - sign-off ``goals``
   * - function
     - release 1.4's at every port in every cycle
     - 12 of 12 runs equal in every cycle
     - own check ``make lockstep``
   * - core clock at SS, 0.63 V, 100 C, 5% OCV
     - 941.18 ps
     - setup slack +45.3 ps
     - sign-off ``slack``
   * - hold at SS and FF
     - no negative slack
     - +27.9 ps at SS, +7.6 ps at FF
     - sign-off ``slack``
   * - static drop per rail, release 1.3's bumps
     - at most 3%
     - VDD 2.44%, VSS 2.39% (estimate)
     - sign-off ``ir``
   * - global-route overflow, pin order unchanged
     - 0
     - 0, 583 pins in the recorded order
     - own check ``check_overflow_pins.py``
   * - SLVT share
     - at most 28% of cells
     - 3.6%
     - own check ``check_slvt.py``
   * - clock-pin slew, every corner and mode
     - at most 60 ps at TT
     - 34.1 ps
     - sign-off ``clocks``
   * - die area, ports, pins and pin order of release 1.3
     - at most 23,500 um2, kept
     - 22,852 um2, kept
     - sign-off ``frozen``, ``goals``
   * - starting utilization
     - 56.0 to 57.0%
     - 56.51%
     - own check ``check_floorplan.py``
   * - sustained throughput, bit-exact
     - at least 0.629
     - 0.629
     - sign-off ``goals``
   * - coverage and mutants
     - 90% of lines and branches, 85% and 70% of mutants
     - 100%, 99.4%; 96.7%, 95% with the extra bench (93.3%, 85% with the locked bench alone, at the release)
     - sign-off ``coverage``, ``mutants``
   * - hold buffers
     - counted against release 1.3's 2,133
     - 2,236, 1,460 of them functional
     - own report ``count_hold_buffers.tcl``
   * - FF view against sign-off at the inputs
     - within 2 ps or pessimistic
     - -0.3 to -4.3 ps
     - own check ``check_view_hold.py``
   * - planted faults
     - each caught
     - 9 of 9, 3 of them at a release
     - sign-off ``faults``

Closed: release 1.5 meets the power goal and every target of release 1.3 on a
layout of its own, and its function equals release 1.4's in every cycle of
every run of the locked bench. Its FF view now counts input hold from the
clock arrival at which sign-off starts it.

Open:

* The logic power meets its goal by 0.19 mW, on an estimate at TT with 4 mW
  assumed for each SRAM and activity from a run without cell delays.
* The sizing recovery changed nothing on the release layout. Its repair takes a
  round back whole when the last step ends a little below its aim, which
  happened in three of the five runs that used it.
* Two mutants survive the extra bench: the reset of the drain's
  ``accumulate_last`` (as in every release) and R2's gate opened in reset
  regardless of its enable, which changes no port in any run and which the
  proof did not decide.
* The SS view reads about 17 to 21 ps more setup slack at the inputs than
  sign-off for the same reason as the FF view did for hold (measured once on
  release 1.4's views with a setup copy of the compare script, which is not one
  of the project's checks). Its setup arcs are not corrected.
* The ``rtl`` check leaves 69 checksum compare points to random cycles, and
  ``equiv`` and the own check prove the routed netlist.

Release 1.5.1
-------------

Release 1.5.1 renews release 1.5's two Liberty views and changes nothing
else. Its final DEF is release 1.5's byte for byte (sha256 beginning
5036726a, after ``make lowpower-final`` had rebuilt the layout from the
sources), and its LEF and spare list equal release 1.5's. Every input setup
arc of the views in ``views/1.5`` is raised to the late clock arrival at its
budget's reference register, where sign-off starts the path, as release 1.5
raised the hold arcs to the early arrival (*Integration notes for
bev_splat*, Release 1.5.1). The views are written by ``make
lowpower-handoff-update``.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Judged by
   * - SS view against sign-off, setup at every input group
     - within 2 ps or pessimistic
     - -0.3 to -0.5 ps (+18.1 to +23.2 ps in release 1.5)
     - own check ``make lowpower-view-setup-compare``
   * - FF view against sign-off, hold at every input group
     - within 2 ps or pessimistic
     - -0.3 to -4.3 ps, as in release 1.5
     - own check ``make lowpower-view-hold-compare``
   * - final DEF
     - release 1.5's
     - the same, byte for byte
     - sha256 of ``build/lowpower/layout/final.def``
   * - views of releases 1.0 to 1.4
     - unchanged
     - rebuilt byte for byte from their layouts
     - ``make handoff-views`` on each release's layout and extraction, then ``cmp``
   * - both checks fail on views that read too much slack
     - each caught
     - hold +8.9 to +12.5 ps, setup +18.1 to +23.2 ps at the three input groups
     - own check ``make kind-view-check``
   * - sign-off, release run
     - pass
     - ``SIGNOFF PASS``, 32 passed, faults 9 of 9, record 17 of 17, the figures of release 1.5
     - ``signoff run signoff/bev_splat_lowpower.toml --release``

Closed: the SS view of release 1.5 read 18 to 23 ps more setup slack at the
inputs than sign-off. Release 1.5.1's reads 0.3 to 0.5 ps less, and ``make
lowpower-signoff`` now fails when either view reads more than 2 ps above
sign-off at any port group.

Open:

* The output arcs are the writer's. The outputs read 18.9 to 23.8 ps less
  setup slack than sign-off at SS and 10.7 to 12.6 ps less hold slack at FF,
  which is safe but wastes that much of the neighbours' budget.
* Sign-off lists an input only where its path is an endpoint's worst, 9 of
  the 32 timed AXI4-Lite inputs at SS and 22 at FF, so the checks judge that
  group on those inputs alone.
* Releases 1.0 to 1.4 keep their views. Input setup is read from their SS
  views with 26 ps of margin and input hold from their FF views with 15 ps.

Release 1.6
-----------

Release 1.6 holds the tile in sixteen banks, each on one
``fakeregfile_64x64``, behind every port, register and result of release 1.5,
and takes more beats per cycle (*Hornachos-BEV splat unit*, section Sixteen
banks). Its RTL is ``bank16/rtl.patch`` on release 1.5's sources, frozen at
commit 455e4cf, and its configuration is ``signoff/bev_splat_bank16.toml``.
It is laid out on its own frozen outline (``bank16/outline.tcl``) with the
clock tree aiming every SRAM clock pin 50 ps at SS ahead of the registers that
drive it (*Release 1.6: hold buffers, closure and release*). Its hand-off views
in ``views/1.6`` name the hard macro ``bev_splat_bank16``. Run 53 on commit
cd15bc6, final DEF sha256 beginning bd2ec43e, gives ``SIGNOFF PASS`` with
``--release``.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured (runs 52 and 53)
     - Judged by
   * - setup at SS, 941.18 ps
     - no negative slack
     - +34.6 ps
     - sign-off ``slack``
   * - hold at SS and FF
     - no negative slack
     - +7.1 ps
     - sign-off ``slack``
   * - die, 2:1, long edge south
     - at most 36,430 um2 (locked goal)
     - 269.838 x 135.000 um = 36,428 um2
     - sign-off ``goals``
   * - starting utilization
     - 46%, band 45 to 47%
     - 45.94%
     - own floorplan check
   * - workload throughput
     - at least 0.75 (locked goal)
     - 0.789
     - sign-off ``goals``
   * - static drop, VDD and VSS (estimate)
     - at most 3% each
     - 2.58%, 2.44%
     - sign-off ``ir``
   * - SLVT share
     - at most 28% of cells
     - 3.0%
     - own check
   * - global-route overflow, pin order
     - 0, unchanged
     - 0, 583 pins in release 1.5's order
     - own check
   * - power on the workload (estimate)
     - none
     - 100.3 mW, 66.2 mW of it in the sixteen SRAMs
     - sign-off ``power``
   * - hold buffers
     - none
     - 2,384 (560 at the SRAM inputs), against 4,512 in run 49
     - own check ``report-hold-buffers``
   * - macro name in every view
     - ``bev_splat_bank16``
     - the same in LEF, both Liberty views, GDS, netlist and both SPEF files
     - own check ``make bank16-view-names``
   * - LEF pins and their order
     - release 1.5's
     - 585 pins as in release 1.5's LEF, 583 on the south edge in its order
     - own check ``make bank16-view-names``
   * - SS view against sign-off, setup at every input group
     - within 2 ps or pessimistic
     - +0.2, +0.1 and -0.5 ps at the ``up_``, ``dr_`` and AXI4-Lite inputs
     - own check ``make bank16-view-setup-compare``
   * - FF view against sign-off, hold at every input group
     - within 2 ps or pessimistic
     - -0.3, -0.2 and -0.0 ps at the same groups
     - own check ``make bank16-view-hold-compare``
   * - both compares fail on views with the writer's arcs
     - each caught
     - hold +12.1 to +15.1 ps, setup +20.6 to +26.5 ps at the three input groups
     - own check ``make bank16-kind-view-check``
   * - planted faults
     - each caught
     - 14 of 14
     - sign-off ``faults`` at a release
   * - coverage, mutants with the locked bench alone
     - 90%; 85% and 70%
     - 100%, 99.4%; 96.7%, 90%
     - sign-off ``coverage``, ``mutants``
   * - sign-off, release run
     - pass
     - ``SIGNOFF PASS``, 31 passed, faults 14 of 14, record 16 of 16, goals 2 of 2
     - ``signoff run signoff/bev_splat_bank16.toml --release``
   * - every release from a fresh clone
     - releases 1.0 to 1.6 rebuilt and signed off
     - every final DEF byte for byte, ``SIGNOFF PASS`` at all seven levels (run 54, 168.5 minutes on 15 cores)
     - ``make signoff`` on a fresh clone of commit cd15bc6

Closed: the die area joined the locked limits and is met, the views name the
hard macro ``bev_splat_bank16`` and are held to a name check that fails on the
old name, the faults of the sixteen banks are planted, and the hold buffers at
the SRAM inputs fell from 1,551 to 560 with setup and hold still met.

Open:

* Six of the sixteen SRAMs still carry 59 to 64 hold buffers on their write
  data, five of them because their clock pins come out less than 10 ps ahead
  of their drivers at FF after the repairs. The feeds from upper tree levels
  raised the port registers' skew at SS from 16.3 to 28.5 ps (sign-off's
  limit 47.1 ps) and the clock skew from 41.4 to 47.3 ps.
* The accumulate loops of banks 8, 14 and 15 are now among the five worst
  setup paths (+36.2 to +37.7 ps), with their R2 registers clocked 31 to 37 ps
  before their R1 registers.
* A queue holds at most three of its four entries, R1's base keeps a wider
  gate than it needs, and the drain slots stand at the south (*Hornachos-BEV
  splat unit*, section RTL freeze).
* The output arcs of the views are the writer's, so the outputs read less
  slack than sign-off, as in release 1.5.1.

Every release: scan enable and hand-off SDC
-------------------------------------------

These changes reach releases 1.0 to 1.6 without changing any layout, and each
final DEF stays byte for byte as released.

* Mode ``shift`` times ``scan_en`` as an input on the scan clock with the
  4 ns budget of the other ports, into every scan flop's SE pin and every
  clock gate's test enable (14,113 endpoints in release 1.0, 17,793 in
  release 1.6). In run 56 setup had over 5.5 ns to spare at every level, and
  the worst hold was +11.7 ps at SS in release 1.6 and +31.2 ps or more in the
  others.
* The hand-off views carry an SDC for SS and one for FF that reads alone,
  with each clock's mean arrival at the block's registers written as a number
  and sign-off's port delays (*Integration notes for bev_splat*, Hand-off
  views). ``make handoff`` fails unless every port delay of each matches
  sign-off's. The LEF and Liberty views are unchanged.

.. list-table::
   :header-rows: 1

   * - Check
     - Bar
     - Result
     - How
   * - every release from a fresh clone
     - releases 1.0 to 1.6 rebuilt and signed off with ``scan_en`` timed
     - every final DEF byte for byte, ``SIGNOFF PASS`` at all seven levels (run 56, 229.7 minutes on 15 cores)
     - ``make signoff`` on a fresh clone of commit 2904b9b
   * - the release bars at every level
     - nothing open with ``--release``, every planted fault caught
     - ``SIGNOFF PASS`` at all seven levels, with the same slack as run 56 (run 57)
     - ``signoff run CONFIG --release`` at commit cc7e703 on the layouts of run 55

Planted faults
--------------

Each fault is planted in a copy of the project by a patch in
``tests/faults/``.

.. list-table::
   :header-rows: 1

   * - Fault
     - Caught by
   * - forwarding for back-to-back hits on one cell removed
     - testbench ``forward`` run
   * - checksum compare fed from the sums after shifting
     - testbench ``checksum`` run
   * - Q7.4 product rounded ties-away instead of ties-to-even
     - testbench ``random`` run
   * - reset synchronizer cut to one flop
     - sign-off ``crossings``
   * - two ports of the south order swapped in the pin script (release only)
     - own floorplan check
   * - the scan link through the lockup latch skipped in the stitching (release only)
     - own scan shift simulation
   * - one spare-cell group left out of the grid (release 1.3, release only)
     - own floorplan check
   * - a net swapped in release 1.4's gate list (release only)
     - the netlist patch's comparison with the patched synthesis
   * - a used spare left off release 1.4's list of used spares (release only)
     - own floorplan check
   * - release 1.3's chain report kept for release 1.4's layout (release only)
     - own scan shift simulation
   * - a bank's R2 gate opened by the R0 valid bit (release 1.5)
     - testbench ``random`` run
   * - a lane's bank taken from index bits [2:0] instead of [3:0] (release 1.6)
     - testbench ``random`` run
   * - banks 8 to 15 marked as read on even drain steps, so that a drain slot
       takes the wrong bank of its pair (release 1.6)
     - testbench ``drain`` run
   * - the clear walk after a core reset kept to banks 0 to 7 (release 1.6)
     - testbench ``reset_core`` run
   * - a bank's R1 base put out while R1 holds no drained word (release 1.6)
     - testbench ``drain`` run
   * - a drain slot's sum taken over bank s alone (release 1.6)
     - testbench ``checksum`` run

Release 1.1's configuration adds the count taken from the drain's saturation
flag, caught by the ``saturation`` run. The grade's configuration carries all
seven, built on the grade's sources and layout, and the compact outline's
carries the same seven and the missing spare group. Release 1.4's carries the
four RTL faults and the synchronizer fault, built on its patched sources, and
its own three. The faults of pin placement, stitching and spare creation lie
in stages of release 1.3 that release 1.4 takes as they are. Release 1.5's
carries release 1.3's eight and the stage gate opened by the wrong valid bit.
Because its power patch rewrites the lines that the forwarding and drain-sum
faults change, those two are planted in the power patch itself.

Release 1.6's configuration carries its own five and release 1.5's nine,
built on its own sources and placement, and run 53 caught all fourteen. The bank patch moves the drain sums
into the drain slots, so the drain-sum fault is planted in the bank patch
(``drain_sum_after_shift_bank16.patch``). The forwarding and stage gate faults
stay in the power patch, whose lines the bank patch leaves as they are. The
spare-cell fault leaves 131 of release 1.6's 132 groups.

One fault of the sixteen banks stays out of the configuration, because the
locked bench passes all 12 runs on it. A queue that decides its room from the
occupancy register alone, without the pop of the same cycle
(``bank16_queue_room_without_pop.patch``), refuses grants that it has the
entries for. Every drained word stays exact, so only the workload changes, and
it falls from 0.789 to 0.733, above the bench's own bound of 0.55. We catch it
with these checks:

* The extra bench fails every run, since a queue must never refuse both grants
  (52, 30 and 17 cycles in ``queues``, ``drain_start`` and ``hits``).
* The model check (``make bank16-model``) finds the bench 597 cycles behind
  the cycle model over three passes.
* Sign-off's goal on the bench's throughput fails (0.7331 against 0.75), but
  that goal is not an item of the bench.

The transaction compare passes on it, because every drain beat and response
is the same.

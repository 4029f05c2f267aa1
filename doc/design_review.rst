Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and read only the requirements and the plan. They worked concrete cases
through it and recomputed its budgets. A second review of the fixed plan found
R13 to R16. Every fault below was fixed in the plan before the RTL was
written, and no requirement was eased. The last column names the testbench
run (by its ``+test`` name) or the flow stage or sign-off check that covers
the row.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Forwarding held only the newest unwritten word. Bank 0 pops rows 5, 9,
       5. The second row-5 read misses the first one's write, which has landed
       by its R2, so the first contribution is lost. At distance 3 the read
       shares an edge with the write and gets the corrupted word. About 1 in 64
       busy pops in random traffic.
     - serious
     - Forward from the result register and the two words written at the last
       two edges, each with its row, newest first. Rows are compared in R1, so
       only the distance-1 match is in the one-cycle loop.
     - ``+test=forward``, ``+test=random``
   * - R2
     - After an idle gap a one-beat pass reached M1 while the slot, queues and
       banks were empty, so the drain started and cleared rows the beat was
       about to add into. A last beat with an empty mask never had its last
       lanes granted and held ``up_ready`` low for ever.
     - serious
     - The last flag travels with the beat. The drain starts when that beat
       has left the slot, every queue is empty and X1, X2 and R0 to R3 are
       idle. An empty-mask beat leaves the slot at once.
     - ``+test=passes``, ``+test=random`` (the generated first pass ends on an
       empty mask)
   * - R3
     - With the queues at the banks the credit loop ran through X1 and X2, six
       cycles against 8 entries, giving 0.605 inside a pass. Passes under about
       850 beats then missed 0.55 once the drain was counted.
     - serious
     - The queues sit at the centre beside their arbiters, so the loop is one
       cycle. The workload uses passes of 2,048 beats and counts flush, drain
       and restart. The cycle model gives 0.631 at 8 lanes.
     - cycle model, ``+test=workload``
   * - R4
     - A two-entry output buffer in a loop of four to five cycles ran the drain
       at half rate or worse, 256 cycles or more per tile, and cost about 0.04
       of throughput.
     - serious
     - A five-entry output FIFO, as deep as the loop. Reads are issued only
       against a free entry.
     - ``+test=drain``, cycle model
   * - R5
     - A synchronous reset did not reach registers behind closed clock gates.
       IRQ_ENABLE and CTRL kept their values through ``axi_rst_n``, stayed X
       at power-up, and a full output FIFO kept ``dr_valid`` high through a
       core reset.
     - serious
     - Every clock gate is also opened by its domain's synchronized reset.
     - ``+test=reset_axi``, ``+test=reset_core``, the four-state reset
       simulation
   * - R6
     - The macro's Liberty already gives about 5.7 mW of clock-pin power, so
       adding 4 mW counted 9.7 mW per SRAM. With one source point per bump the
       drop scaled to 4.2% (7.9% with the double count) against 3%.
     - serious
     - Each SRAM counts 4 mW in all, with no internal power in its view. Each
       bump feeds the M9 straps under its pad at several points, with a row of
       bumps over the macros.
     - sign-off power grid and static IR checks on the first routed layout,
       each rail's drop recorded in runs
   * - R7
     - ``rst_n`` fell mid-cycle while a registered ``up_ready`` stayed 1, so
       upstream retired a beat at the edge that reset the buffer, and the beat
       was lost. The AXI ready outputs did the same.
     - moderate
     - Each ready and valid output is forced low by its domain's synchronized
       reset.
     - ``+test=reset_core``, ``+test=reset_axi``, ``+test=reset_both``
   * - R8
     - If the ``up_ready`` register did not see the beat being taken, one beat
       of the next pass entered after ``up_last`` and cleared the sums before
       the compare.
     - moderate
     - The register's input sees the beat being taken, so ``up_ready`` is low
       from the cycle after ``up_last`` is taken until the compare.
     - ``+test=workload``, ``+test=passes``
   * - R9
     - The next pass's first beat cleared the checksum totals two cycles after
       the compare, long before software could read them after the interrupt.
     - moderate
     - The totals are copied at the compare and held until the next one, and
       the running sums are cleared.
     - ``+test=checksum``
   * - R10
     - About 14,000 flops grow from 0.29 to 0.36 um2 at the scan swap, so an
       outline sized on the plain netlist started near 52% instead of 46%.
     - moderate
     - Utilization is counted on the scan-swapped netlist with taps and
       macros, as sign-off counts it.
     - the CI floorplan check on the placed design, sign-off utilization
   * - R11
     - Every SRAM input needs 50 ps of hold. A nearby flop gives about 40 ps at
       FF, so about 640 pins started near -18 ps, and far worse with a macro
       clock tree of its own.
     - moderate
     - The SRAM clock pins hang on the register tree, and the bank channels
       leave room for hold buffers.
     - sign-off hold at FF on the first routed layout, the number of hold
       buffers recorded in runs
   * - R12
     - The ``clk`` tree has about 300 ps of insertion and the small
       ``axi_clk`` tree about 100 ps, so paths between the domains lost 200 ps
       of setup one way and needed hold delay the other.
     - moderate
     - The ``axi_clk`` tree is built to the ``clk`` tree's insertion within
       25 ps.
     - clock tree stage, with both insertions and the worst path between the
       domains at both corners reported by the clock script; sign-off clock
       and slack checks
   * - R13
     - The clock generator may shift ``axi_clk`` against ``clk`` at the pins,
       but the constraints timed paths between the domains with no margin for
       it, so a path with a few ps of slack could fail in the NPU.
     - moderate
     - We allow 10 ps of phase error at the pins and add it to the setup and
       hold uncertainty between the two clocks in both directions.
     - sign-off constraint check and setup and hold at SS and FF
   * - R14
     - Resets were asserted asynchronously at the pin. A pin that falls just
       before an edge resets part of the logic at that edge and not the rest,
       and a ready output can fall within a cycle in which upstream has already
       seen it high.
     - moderate
     - Each reset pin goes only to the D input of a plain two-flop
       synchronizer, so assertion and release both follow a clock edge. Those
       two cycles are counted in the minimum reset lengths.
     - ``+test=reset_core``, ``+test=reset_axi``, ``+test=reset_both``,
       sign-off crossing check
   * - R15
     - Only the total over cameras was compared and visible. A beat counted
       under the wrong camera leaves the total unchanged, so neither the
       mismatch nor software sees it.
     - moderate
     - The last pass's eight camera x four channel sums are readable in
       CAMERA_SUM and held until the next compare.
     - ``+test=checksum`` with mixed-camera traffic
   * - R16
     - Error injection "corrupts the next contribution written to a bank". Two
       lanes of one beat reach different banks in one cycle, and a request
       held as a level corrupts every beat, so the testbench could not predict
       the cell or the number of corruptions.
     - moderate
     - One corruption per request, applied by a core-domain one-shot to bit 0
       of the channel 0 product of the lowest enabled lane of the next beat
       with a non-empty mask, after the checksum has taken the product.
     - ``+test=checksum``, the reference model's tests

Reviews of the layout
---------------------

The signed-off eight-lane layout was reviewed twice against its reports,
pictures and hand-off views. L1 to L7 come from the first review and L8 to
L10 from the second. The last column names the run record, the make target
or the sign-off check that covers the row.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The crossbar's global-route cells ran near 100% with padding spread
       over every cell, so a small change could overflow at the centre.
     - serious
     - Padding only on the scatter and queue cells, and a partial placement
       blockage of 50% over the crossbar band, removed before legalization.
     - runs/10-crossbar-relief and 13-unit-placement, ``make
       check-overflow-pins`` (zero overflow with the pin order)
   * - L2
     - Scan chains crossed clock-gate branches 8,016 times, and 5,490 hold
       buffers sat on those links.
     - moderate
     - Chains are stitched one gate branch at a time.
     - runs/11-hold-buffers, ``make report-hold-buffers``
   * - L3
     - After routing, ``axi_clk`` reached its registers 23.5 ps after ``clk``
       at SS, against a balance measured on estimated wires.
     - serious
     - The balance chain is trimmed on the router's extraction after
       detailed routing.
     - runs/12-clock-trim, ``make report-clocks``, sign-off ``clocks`` and
       ``slack``
   * - L4
     - The plan's floorplan was not shown against the placement.
     - moderate
     - A unit map and a unit-coloured placement picture are made with every
       layout.
     - runs/13-unit-placement, ``make final``
   * - L5
     - Liberty views written with both corners loaded give the fast view the
       slow clock-to-output, which hides hold misses at the top.
     - serious
     - Each view is written in a session of its own from the sign-off
       extraction of its corner.
     - runs/14-views-per-corner, ``make view-hold-compare``, sign-off
       ``rebuilt``
   * - L6
     - The worst paths were not traced to their units.
     - moderate
     - The five worst setup and hold endpoints are listed by unit.
     - runs/15-eight-lane-signoff (scripts/worst_endpoints.py)
   * - L7
     - The README gave the locked cell figure as the design's estimate.
     - minor
     - The figure is described as a ceiling, and the plan's measured counts
       stand as the estimate.
     - none needed (wording)
   * - L8
     - The worst setup path lost 51 ps to its clocks across two gate
       branches, and functional hold buffers doubled without a traced cause.
     - moderate
     - Traced: the tree is balanced within 2.4 ps, the loss is OCV on the
       unshared part of the two clock paths, and most of the new hold
       buffers are the router's padding at global route. Three tree changes
       were tried and none moved it, so the tree stays.
     - runs/16-gate-branches, ``make report-gate-branches``
   * - L9
     - The integration notes gave a 25 ps tree match instead of the measured
       insertions, and said nothing of two copies, keep-outs or the supply
       feed that the drop figure rests on.
     - moderate
     - Measured insertions and port skew, the placements that keep the south
       order, the LEF's keep-outs and the bump feed points are given.
     - doc/integration.rst, sign-off ``clocks`` and ``ir``
   * - L10
     - The FF view reads 9 to 14 ps more hold at the inputs than sign-off.
     - serious
     - The integrator keeps 15 ps of hold margin on the view, stated next to
       it in the hand-off table.
     - runs/14-views-per-corner, ``make view-hold-compare``

Review of the saturation count ECO
----------------------------------

The plan for release 1.1 was reviewed against the requirements, the released
interface and RTL before the ECO was made. The function was found sound, and
three faults of the plan were shown.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - No net of release 1.0 carries the clip test, so a plain copy of the
       new registers' cones repeats a shifter and range test for each of the
       32 bytes, 2,500 to 4,400 cells in the bank band under the SRAM row.
     - serious
     - The ECO copies the new cones from the patched synthesis but reuses
       every routed net that computes a function the cone needs, found by
       simulation and by the registers it reads. The size goals follow the
       patched synthesis, and the bank band is judged at global route.
     - runs/18-saturation-eco, sign-off ``frozen`` (``cells_added``) and
       ``goals``, ``make eco-check-overflow-pins``
   * - E2
     - The frozen placement would fail on start cells that the ECO moves or
       removes.
     - moderate
     - Every start cell is locked while the new cells are placed, no start
       cell is resized, changed registers keep their instance with the D pin
       rewired, and the removed cells are listed, generated with the patch.
     - sign-off ``frozen`` (``cells_moved`` 0), signoff/bev_splat_saturation.removed.toml
   * - E3
     - Views of release 1.1 beside those of release 1.0 would break release
       1.0's ``rebuilt`` check.
     - moderate
     - The 1.1 views are built into build/eco/views and committed in
       views/1.1, with ``[[rebuilt]]`` entries in the ECO's configuration
       alone.
     - sign-off ``rebuilt`` of both configurations

Reviews of the 1.2 GHz grade and the compact outline
----------------------------------------------------

The plan of the 1.2 GHz grade was reviewed against the requirements, its own
budgets recomputed at 833.33 ps and the released design's plan, constraints
and run records. Three faults of the plan were shown. The plan of the compact
outline was reviewed the same way and gave C1 to C4.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The frozen outline would fail the 46% starting-utilization check,
       since the function of release 1.1 and a faster synthesis were
       expected to start at 48 to 49%.
     - serious
     - The outline is frozen, not the utilization. The grade's starting
       utilization is measured on the frozen outline, its ceiling is set from
       a global route there with no overflow, and the floorplan check takes
       the ceiling as a parameter. Releases 1.0 and 1.1 keep 46%.
     - runs/19-speed-grade, ``make grade-floorplan-check``,
       ``make grade-groute``
   * - G2
     - The drain's half-row sums were to be closed by sharing clock path
       between the gated launch and capture, which release 1.0's own trials
       had refuted. About 30 ps of their clock offset is OCV on unshared
       branches, above the 25 ps skew allowance.
     - serious
     - The half sums get a logic fix first, in synthesis at the grade's
       period and then in RTL if needed. Clock sharing is a trial judged
       against the hold buffers it costs, and paths between gate branches
       carry 31 ps of skew in the budget.
     - runs/19-speed-grade (half sums and count at placement and routed,
       hold buffers against release 1.1)
   * - G3
     - The list of failing paths came from release 1.0's five worst
       endpoints and left out the 215.7 ps that paths captured on
       ``axi_clk`` lose.
     - moderate
     - Release 1.1's routed database is timed at SS under the grade's clocks
       first, every negative endpoint is listed by class and capture clock,
       and the fixes are ordered from that list.
     - runs/19-speed-grade, ``make grade-timing-list-1.1``
   * - C1
     - The plan set 56% starting utilization. The floorplan stage accepts only
       row counts at which 1.08 + 0.27 x rows is a multiple of 0.048 um, so
       near the goal it can use 388 rows (die at most 22,864 um2) or 396 rows
       (23,797 um2). A core of 22,534 um2 at 56% does not fit 388 rows, and
       the stage would move to 396 rows and a die of 23,791 um2, over the
       23,500 um2 goal.
     - serious
     - 388 rows at 57.5% starting utilization, held to 57.0 to 58.0% by the
       floorplan check, for a die near 213.7 x 106.92 um. The routing estimate
       is redone for 82.5% of the area and the pin step for the narrower
       core.
     - the compact floorplan log, the floorplan check's utilization band,
       sign-off ``goals`` (die area)
   * - C2
     - The spare scan flop has its clock pin tied off. The scan stitch traces
       the clock pin of each scan flop to a port and stops when it finds none,
       so the flow would fail on its first run with spares. With that
       mended, the floorplan and scan check would still count the spare as a
       scan flop on no chain and off ``scan_en``.
     - serious
     - The scan stitch and the check's set of scan flops leave out instances
       named ``spare_*``. Spares are created after global placement with
       tied inputs. The gates are dont_touch and the flop is not, because a
       dont_touch flop stops the clock tree builder. A sign-off
       ``[[allow]]`` entry is added only if a run shows an item.
     - the flow through placement with the floorplan and scan check on the
       compact build (CI), the scan shift simulation, releases 1.0 to 1.2
       rebuilt to the same final DEFs
   * - C3
     - The drop estimate assumed 15% fewer bumps. With columns 25 um apart,
       one on the die's centre line, and pads 8 um inside the die, the bump
       script gives the compact die 7 columns and 14 bumps against 18, 22%
       fewer, and 3 VDD bumps over the SRAM row against 5. Banks 0 and 7 sit
       about 42 um from a VDD bump. Scaled from release 1.0's 2.08%, the drop
       comes to 2.6 to 2.8%, and up to 3.0% on VDD if it follows the feed
       straps.
     - moderate
     - The plan gives the bump layout. The drop check runs on the first routed
       compact layout, with bumps generated from that layout, before the
       outline is frozen. Denser M7 straps over banks 0 and 7 are the first
       remedy.
     - sign-off ``ir`` on the first routed compact layout with its own bumps
   * - C4
     - The spare count and the 12 um spacing disagreed. Spares at 1% of the
       logic cells, with a tie for each input, make only about 26 groups, on
       a 27 um pitch with 19 um to the farthest site, which fails the plan's
       spacing check. A 12 um radius needs a grid of at most 17 um, about 83
       groups over the area below the SRAM row and the strips in it.
     - moderate
     - The count follows the grid: 83 groups with one TIEHI and one TIELO
       each, 747 cells and 85.9 um2.
     - the floorplan check's spare-group count and largest distance to a
       group

Review of the metal-only ECO
----------------------------

The plan of release 1.4 was reviewed against the requirements, the spare-cell
plan, the register block, release 1.1's patch, the interface, the spare and scan
scripts and checks, the testbench and the sign-off configurations of releases
1.1 and 1.3. One serious and two minor faults were shown. Hold at FF on the new
short paths, NOR-type gates per group, the scan insertion point against the
lockup latch and the pairing of renamed spare flops in the equivalence check
were raised without a failing case, and the plan says how each is handled.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Release 1.1's testbench fails on release 1.4 for more than the write
       responses. The ``axi`` run writes random data to IRQ_ENABLE and expects
       bits 2 to 0 back, its unmapped loop sets BUS_ERROR and then reads
       IRQ_STATUS as 0x8 against 0, and it still expects SLVERR at 0x02C.
       ``reset_axi`` and ``reset_both`` fail the same way.
     - serious
     - The patch changes the testbench's register model with the function and
       lists each change run by run: SLVERR on read-only writes, IRQ_STATUS[3]
       set by every expected SLVERR and cleared by W1C, IRQ_ENABLE[3],
       REVISION, ``irq`` over bits 3 to 0, 0x02C out of the unmapped list and
       read-back compares over bits 3 to 0. A ``bus_error`` run covers the new
       function, the same-edge cases and a reset of the AXI domain alone.
     - every testbench run on the patched RTL (``make compact-eco-sim``,
       sign-off ``bench``), ``equiv`` and the own equivalence check of the
       routed netlist
   * - M2
     - With only ``axi_rdata[0]`` given the 0x02C decode, a release that sets
       REVISION to 2 needs a new decode term on ``axi_rdata[1]``, which no tie
       move can make.
     - minor
     - Each of ``axi_rdata[3:0]`` gets an AOI21 with the 0x02C read on A1 and
       a tie of its own on A2, the zero bits included.
     - ``eco/bus_error.gates``, ``equiv`` on the routed database, the spare
       list in ``views/1.4``
   * - M3
     - The goal on rerouted nets was set from the patch in one place and from a
       first trial in another. A goal of about 100 from the patch fails if the
       router also moves neighbouring wires, and one taken from a trial is
       fitted to its result.
     - minor
     - Set before the first route at 1.5 times the nets that the patch touches
       (95, so at most 142).
     - sign-off ``goals`` on ``nets_rerouted``, with the touched count in the
       run record

Review of the power recovery
----------------------------

The plan of release 1.5 was reviewed against the requirements, the original
plan, its locked limits, the bank, queue, multiply, input, scatter and
register-block RTL, release 1.4's patch and the run records of the gate
branches, the compact outline and the metal-only ECO. The power estimate, the
stage gates against the accumulate loop, the drain capture, forwarding, reset,
scan shift and the enable and hold timing were worked through. Two serious
faults were shown, and seven smaller items were taken into the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The estimate priced a stopped clock at the whole power of a loading
       flop (1.55 uW), but a stage gate saves only the clock edge, since X2
       takes X1 whether or not its clock stops. The register measures give about
       2.4 mW, not 2.95 mW plus data, so the goal of 4.8 mW is not reached by
       the gates alone.
     - serious
     - The plan prices a flop from sign-off's own report (1.33 uW clocked with
       still data, 0.02 uW closed), and sizes further measures to the gap:
       the skid register, the multiplexers removed, the leaf drivers, the held
       cones and sizing recovery. Each is judged from sign-off's power of a
       routed layout.
     - sign-off ``power`` and the goal on ``logic_power_mw``; ``make
       power-groups`` by group before and after, in the run record
   * - P2
     - The wire-only links between stages (188 a bank, about 1,500, and about
       380 in the input and multiply stages) meet hold at FF by +11 to +31 ps
       under one gate today. Across two gates they would share 3 to 5 tree
       cells, and run 23 needed 0.58 hold buffers for each link moved across
       gate branches, about 1,100 more, mostly in the SRAM pin channels.
     - serious
     - The stage gates of one bank, and those of the input and multiply
       stages, hang from a buffer of their own that the tree builder takes as
       one sink. Hold buffers are counted by class against release 1.3's 2,133.
     - sign-off ``slack`` at SS and FF; ``make report-hold-buffers`` in the run
       record
   * - P3
     - If R1 and R2 must share one gate, about 0.45 mW is given back.
     - minor
     - R1 and R2 have gates of their own. R1's base keeps the bank's enable for
       another reason (see the plan), and isolating its cones makes up for it.
     - the run record's power by group
   * - P4
     - The multiply's M2 registers into the checksum's first stage (+60 ps at
       SS on release 1.3) cross gate branches.
     - minor
     - The class is listed with the accumulate loop before the RTL is written.
     - ``make timing-list-1.3``, sign-off ``slack``
   * - P5
     - Sign-off mutates the RTL without assertions, so a gate enable stuck at 1
       survives wherever it changes no port, and an added bench does not count
       at a release.
     - minor
     - Such a survivor is listed with its reason. A survivor that changes a
       port is caught by the lockstep compare, which also runs as an extra
       bench.
     - sign-off ``mutants``, the lockstep compare in CI
   * - P6
     - A lockstep compare seen to fail only on a change that the locked bench
       already catches proves nothing beyond the bench.
     - minor
     - The compare runs every run of the locked bench, ``saturation`` and
       ``bus_error`` included, and is seen to fail on an ``up_ready`` that
       rises a cycle late, which the bench passes.
     - ``make lockstep`` and ``make lockstep-plant``
   * - P7
     - About 1,900 multiplexers leave the netlist, so the starting utilization
       falls below release 1.3's band of 57.0 to 58.0%.
     - minor
     - The band is set from the first synthesis: 56.51%, held to 56.0 to 57.0%.
     - the floorplan check in CI and on the final DEF
   * - P8
     - REVISION stays 1 on a new layout, so metal fixes of releases 1.4 and 1.5
       would both read 2.
     - minor
     - REVISION is the revision of the function and register map, so the same
       function gives the same value on either layout.
     - *Interface of bev_splat*, section *Bus errors*
   * - P9
     - The SRAMs' 33.2 mW is the assumed 32 mW and 1.1 mW of the macros' own
       pin power, not 4 mW each.
     - minor
     - The plan says so.
     - the plan, section *Power recovery*

Review of the sixteen-bank derivative
-------------------------------------

The plan of release 1.6 was reviewed against the requirements, the original
plan, the interface, the cycle model, the testbench and the LEF views of both
register files. The index split, the drain order, the 128-cycle clear, the
checksum, the throughput with seeds 1 to 5, the floorplan, the bump array, the
macro pin grid and the transaction compare were worked through. Four serious
faults were shown, and five smaller items were taken into the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The first floorplan put two pairs of macros on the west edge and four
       in the north row, so slots 0 to 3 sat up to 88 um from any adder that
       could take all four. Release 1.0's eight-operand sum with operands up
       to 83 um away read -83.1 ps at placement, so each half would read about
       -35 to -55 ps.
     - serious
     - Four groups of four macros along the north edge, group j holding slots
       2j and 2j+1 with banks s and s+8 stacked, the groups 52 um apart so
       that a half's operands lie within about 30 um of its adder.
     - half sums +11.6 ps placed and +41.3 ps at sign-off (runs 48 and 47),
       ``make bank16-timing-list-placed``
   * - D2
     - Side stacks of macros stood outside the bump columns, the outer ones
       33 um from VDD and 58 um from VSS, where the compact outline's worst
       macros at 41 um dropped 3.24%.
     - serious
     - The north groups stand under the bump rows. The drop of the placed
       floorplan is estimated before the outline is frozen, and straps are
       added over the groups only if it calls for them.
     - ``make bank16-drop-placed`` (groups 2.05 to 2.24%), sign-off ``ir``
       per rail
   * - D3
     - The 64-word macro's M4 pins sit 0.108 + 0.096 i um above its origin, so
       a macro flush with a core top that the row rule of release 1.0 sets
       puts its 1,664 signal pins off their tracks.
     - serious
     - No flush placement. The macro stage snaps every origin to the M4 grid,
       and the floorplan check holds every macro pin on its track.
     - the floorplan check on the placed and final DEF, seen to fail on a
       macro moved 16 nm, sign-off ``routing`` and ``drc``
   * - D4
     - The locked bench places core resets by cycle count, and release 1.6
       takes more beats before them than release 1.5, so a transaction
       compare of those runs fails on correct RTL.
     - serious
     - The compare covers the runs whose resets are not placed by cycle
       count, and the others up to their first such reset. In ``reset_both``
       the bench's own reference check is the evidence.
     - ``make bank16-txn`` in CI, ``make bank16-txn-plant`` (the bench passes
       the planted change, the compare fails)
   * - D5
     - Two different macros named ``bev_splat`` could meet in one library.
     - minor
     - The hand-off views of release 1.6 name the hard macro
       ``bev_splat_bank16``, while the RTL top stays ``bev_splat`` for the
       locked bench.
     - ``make bank16-view-names`` on the views of run 52, and ``make
       bank16-view-names-fail`` on a LEF that keeps ``bev_splat``
   * - D6
     - One grant per bank gives 0.468, a loss of 41%, not more than half.
     - minor
     - The plan's sentence is corrected.
     - the plan, section *Sixteen banks*
   * - D7
     - The locked bench aims its bank tests with index bits [2:0], so its
       pressure falls on banks b and b+8 together and some states of sixteen
       banks are not aimed at.
     - minor
     - An extra bench of the project's own for them. A queue never refuses
       both grants, because it holds at most three of its four entries, so the
       bench covers the second grant refused in every queue.
     - ``make bank16-extra`` in CI
   * - D8
     - Distances were given as straight lines, not routed distances.
     - minor
     - The plan gives routed distances. The word of an upper-row bank travels
       about 150 um to its slot, which the placer puts beside the drain FIFO.
     - the class list at placement and sign-off's slack
   * - D9
     - The cycle model and the bench use different beats, and seeds 1 to 5
       spread from 0.787 to 0.796, so the model's figure need not equal the
       bench's.
     - minor
     - The model runs on the bench's own workload beats.
     - ``make bank16-model``, 0.7893 against the bench's 0.7890

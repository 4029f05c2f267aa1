Release 1.2: the 1.2 GHz grade
==============================

Release 1.2 is ``bev_splat`` with the function of release 1.1, laid out anew
on release 1.0's outline and pins and closed at a core period of 833.33 ps.
Run 30 is the development run: the grade's first synthesis, layout and own
checks with the flow of commit cfe8edb, and the whole sign-off on commit
6d66784 with ``--record``, which gave ``SIGNOFF PASS bev_splat_1200: 30
passed``. Run 31 is ``make signoff`` on a fresh clone of commit e1eb804 with an empty
``build/``, then ``signoff run signoff/bev_splat_1200.toml --release``, which
passed with nothing open (section Release run below).

.. image:: images/grade-1.2.png

Timing list first
-----------------

``make grade-timing-list-1.1`` times release 1.1's routed database (run 29)
with its sign-off extraction at SS under the grade's clocks, as sign-off
does, and sorts every negative setup endpoint by class and capture clock.
The whole list is in ``19-timing-list-1.1.txt``.

.. code-block:: text

   81 endpoints below zero
   class                        capture  count  worst ps  total ps
   drain half-row sums          clk         17     -68.4    -607.7
   checksum first adder stage   clk         26     -52.7    -761.5
   port to gate enable          clk          5     -45.7    -170.5
   bank drain shift and clip    clk         14     -35.0    -196.7
   drain clipped-byte count     clk          5     -25.9     -80.8
   multiplier partial products  clk          7     -17.4     -57.6
   checksum camera sums         clk          4      -6.3     -12.8
   scatter gate enable          clk          1      -6.0      -6.0
   bank forward and add         clk          2      -5.5      -8.2

Every negative endpoint is captured on ``clk``. No path captured on
``axi_clk``, no SRAM read or write and no path between the clocks goes
negative. Listed down to +60 ps, the nearest ``axi_clk`` endpoints are the
AXI inputs at +10.3 ps, and the SRAM inputs are at +2.7 ps. The port class is
``dr_ready`` into the drain FIFO's clock-gate enables, which release 1.0's
five worst endpoints did not show (G3).

Fixes by class
--------------

The plan orders the fixes as synthesis at the grade's period, then SLVT on
the critical cones, then RTL in a patch of the grade's own. The first step
closed every class, so the other two were not needed and were not tried.

* Synthesis at 833.33 ps (``make grade-synth``) gave 58,068 cells and
  11,327 um2 against 58,371 cells and 11,315 um2 for release 1.1's patched
  synthesis at 941.18 ps. Sign-off's ``size`` counts 58,060 synthesized and
  57,855 logic cells (release 1.1: 58,363 and 58,229).
* The half-row sums were rebuilt with a shorter carry network. On the worst
  half-sum path, clock to data fell from 824 ps (27 gates after the flop,
  release 1.1 at the grade's clocks) to 725 ps (23 gates), and the launch
  clock now arrives 45 ps after the capture clock, against 52 ps. The plan's aim of about 670 ps
  was not reached, and was not needed: the path ends at +43.1 ps.
* The new placement and tree moved the other classes as well (table below).
  SLVT stays at 5.9% of cells, from the repairs alone.
* Clock-path sharing between the gated launch and capture of the half sums
  was not tried, since the half sums meet with 43 ps to spare (G2).

Worst slack of each class at SS, by the same timing script: release 1.1's
routed database under the grade's clocks (before), the grade at placement
with ideal clocks and estimated wires, and the routed grade with its sign-off
extraction (``19-timing-list-1.2.txt``, listed down to +60 ps).

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.1 at 833 ps
     - Grade, placed
     - Grade, routed
   * - drain half-row sums
     - -68.4
     - -3.4
     - +43.1
   * - checksum first adder stage
     - -52.7
     - -25.5
     - +48.8
   * - ``dr_ready`` to the drain FIFO's gate enables
     - -45.7
     - above +30
     - +31.8
   * - bank drain shift and clip
     - -35.0
     - above +30
     - above +60
   * - drain clipped-byte count
     - -25.9
     - -12.3
     - +51.8
   * - multiplier partial products
     - -17.4
     - +8.2
     - +54.8
   * - checksum camera sums
     - -6.3
     - +18.3
     - +41.7
   * - scatter gate enable
     - -6.0
     - above +30
     - above +60
   * - bank forward and add
     - -5.5
     - above +30
     - +45.5

The placed figures have ideal clocks. Repair after the clock tree took the
worst placed path (bank 3's ``drain_sums[31]`` at -31.2 ps) and the rest to
+4.7 ps before routing, and the router's own extraction read +33.2 ps after
detailed routing. Sign-off reads +30.3 ps. The script's worst endpoint is
``dr_ready`` at +31.8 ps, 1.5 ps above sign-off's figure. The difference
was not traced, so the class figures are for comparison and sign-off's slack
is the one that counts.

Floorplan and global route
--------------------------

.. image:: images/grade-1.2-congestion.png

The grade starts at 46.60% on the frozen outline (release 1.0: 45.99%),
with 10,159 um2 of cells after the scan swap, 2,247 um2 of macros and about
127 um2 of taps. The global route had no overflow, the 583 pins kept their
order, and the floorplan check takes 46.7% as the grade's ceiling (G1).
With ``--utilization-ceiling 46.5`` the same check prints ``FAIL starting
utilization 46.60%, ceiling 46.5%``.

The map counts the route guides over the tracks, as in release 1.1's record,
so its 108% peak at (125, 32) um, in the crossbar between the beat slot and
the queues, is crowded guides and not overflow. The router's table gives 0.

.. code-block:: text

   FLOORPLAN starting utilization 46.61 %
   first global route overflow: 0
   overflow: 0 (horizontal 0, vertical 0)
   pins: 583 on the south edge in the recorded order
   utilization 46.60% at the start, 48.14% placed
   scan chains: 8, lengths 1772 to 1773
   PASS floorplan and scan
   cells 67459: LVT 23250, RVT 40199, SLVT 4010 (5.9%)

Clock trees and hold
--------------------

.. code-block:: text

   Clock insertion at the registers (ps)
   clock    corner   sinks     mean      min      max     skew
   clk      ss       14103    271.4    264.1    286.4     22.3
   clk      ff       14103    163.2    156.5    173.6     17.1
   axi_clk  ss          75    273.8    272.8    275.5      2.7
   axi_clk  ff          75    161.7    161.0    162.8      1.7

   class                 buffers   area_um2       (release 1.1)
   sram                      638       50.4           651
   scan_same_branch          290       17.1           324
   scan_cross_branch          73        4.3            64
   functional                911       54.7         1,324
   total                    1912      126.5         2,363

The grade's tree is shorter than release 1.1's (``clk`` 274.6 ps at SS by
sign-off's mean port arrival, against 315.0), and it needed 451 fewer hold
buffers, most of them on functional paths. Hold at FF is +7.5 ps.

``make grade-view-hold-compare`` times the grade's FF view in a wrapper
beside sign-off's FF figures. The view reads 9.5 to 12.6 ps more hold than
sign-off at the inputs and 10.0 to 12.8 ps less at the outputs, within the
15 ps margin that the integration notes ask for.

.. code-block:: text

   group  side   ports | timed     view   origin port             | timed sign-off port             | view-so
   up_*   input    189 |   189   -143.3     22.4 up_index[51]     |   189      9.9 up_index[51]     |    12.5
   dr_*   input      1 |     1   -127.3     38.4 dr_ready         |     1     25.8 dr_ready         |    12.6
   dr_*   output   258 |   258    206.3     40.5 dr_data[125]     |   258     53.1 dr_data[125]     |   -12.6
   axi_*  input     73 |    32   -140.0     21.6 axi_wdata[0]     |    22     12.1 axi_wdata[0]     |     9.5
   axi_*  output    41 |    41    209.9     48.4 axi_rdata[14]    |    41     58.3 axi_rdata[14]    |   -10.0

Sign-off
--------

Run 30, the grade's configuration, with ``--record``:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  faults       5 of 5 items passed
   figures: bench_lane_throughput=0.6291 synth_cells=58060 die_area_um2=27697
     core_area_um2=26889 cell_area_um2=11007 power_mw=73.552 period_ns=0.83333
     setup_slack_ns=0.030346 hold_slack_ns=0.007458
   SIGNOFF PASS bev_splat_1200: 30 passed; not applicable: frozen, antenna, levels, record

The ``[frozen]`` table, which holds the ports, pins, pin order and outline to
release 1.0's final DEF, was added after that run. Alone
(``--only frozen``) it passed 4 of 4 items. Its change counts
(``cells_moved`` and the rest) describe a new layout and are not goals.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 29)
     - Release 1.2 (run 30)
   * - core period
     - 941.18 ps
     - 833.33 ps
   * - setup at SS, hold at FF
     - +39.5 ps, +6.6 ps
     - +30.3 ps, +7.5 ps
   * - cells synthesized, placed
     - 58,363, 66,806
     - 58,060, 67,459
   * - SLVT share
     - 3.9%
     - 5.9%
   * - hold buffers, of them on functional paths
     - 2,363, 1,324
     - 1,912, 911
   * - starting utilization, placed (sign-off ``placement``), cell area
     - 45.99% (release 1.0), 49.5%, 10,931 um2
     - 46.60%, 49.8%, 11,007 um2
   * - power on the workload, SRAMs (estimate)
     - 64.9 mW, 33.1 mW at 4 mW each
     - 73.6 mW, 37.3 mW at 4.52 mW each
   * - drop VDD, VSS (estimate)
     - 2.08%, 2.12%
     - 2.37%, 2.41%
   * - mean insertion at the port registers, ``clk`` SS and FF
     - 315.0 ps, 189.3 ps
     - 274.6 ps, 165.7 ps
   * - the same for ``axi_clk``
     - 312.6 ps, 184.9 ps
     - 273.4 ps, 161.6 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 33.7 ps
     - 28.9 ps
   * - global-route overflow
     - 0
     - 0
   * - throughput on the workload
     - 0.629
     - 0.629
   * - coverage, mutants
     - 100%/100%, 97%/90%
     - 100%/100%, 97%/90% (the same three survivors)

Release run
-----------

Run 31: ``make signoff`` on a fresh clone of commit e1eb804 with an empty
``build/`` rebuilt all three layouts and ran every own check on each, which
passed. It took 77 minutes on the machine's 15 cores. The final DEFs are byte-identical to the earlier
builds: release 1.0 b1922fbe... (run 27), release 1.1 d4aa6642... (run 29)
and the grade 77560869... (run 30). Every sign-off figure of the grade
equals run 30's. ``--release`` on the same clone then ran the two faults that
are planted only at a release.

.. code-block:: text

   SIGNOFF PASS bev_splat: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS bev_splat_saturation: 32 passed; not applicable: antenna, levels
   PASS  frozen       4 of 4 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS bev_splat_1200: 32 passed; not applicable: antenna, levels

   signoff run signoff/bev_splat_1200.toml --release, same clone
   PASS  rebuilt      3 of 3 items passed
   PASS  frozen       4 of 4 items passed
   PASS  faults       7 of 7 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS bev_splat_1200: 32 passed; not applicable: antenna, levels

A fresh clone of commit 5fec4cc with an empty HOME gave ``ci: 9 passed, 0
failed`` in 475 s, the grade's bench under its own configuration included.

Not checked or open
-------------------

* The ``rtl`` check left 69 of 44,005 compare points in the checksum to
  20,000 random cycles, as in release 1.1. ``equiv`` proves every register of
  the routed netlist against the grade's synthesis, and the own equivalence
  check (``make grade-checks``) proved the routed netlist against the RTL.
* SRAM timing, power and drop rest on the kit's typical-only SRAM view and an
  assumed 4.52 mW per SRAM, so they are estimates.
* The kit limits of release 1.0 hold here too: no antenna rules, LVS without
  devices, DRC on 58 of 288 windows, no ATPG.

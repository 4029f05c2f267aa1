Release 1.3: the compact outline
================================

Release 1.3 is ``bev_splat`` with the function of release 1.1 at release
1.0's clocks, on a 2:1 outline of 213.732 x 106.920 um (22,852 um2, against
27,697 um2 for release 1.0), with 83 groups of spare cells. Run 32 is its
first layout, with the flow of commit 908a0ef, whose drop on ``VDD``
failed. Run 33 added M7 straps over the end pairs of SRAMs (commit b349bea)
and passed every check. Its first whole sign-off, on commit 0c78de1, passed
31 checks and failed only ``record``, since ``runs/signoff.csv`` had no row
for the new configuration. The run with ``--record`` then gave ``SIGNOFF
PASS bev_splat_compact: 31 passed``, with 5 of 5 faults caught (the three
release faults are planted only at a release). Run 34 is ``make signoff`` on
a fresh clone (section Release run below).

.. image:: images/compact-1.3.png

First floorplan and placement
-----------------------------

The first synthesis of release 1.1's sources at 941.18 ps gave 58,371 cells,
as for release 1.1. At 57.5% the floorplan stage chose 388 rows and 3,846
sites.

.. code-block:: text

   FLOORPLAN cells 10146.8 um2 (14178 flops as scan flops), macros 2247.2 um2, taps about 3916 (114.2 um2)
   FLOORPLAN core 207.684 x 104.760 um (388 rows, 3846 sites), die 213.732 x 106.920 um, ratio 1.999
   FLOORPLAN starting utilization 57.49 %
   PINS placed 583 pins on the south edge, 0.350 um apart

Global placement kept release 1.0's target density of 0.6, although the
cells' minimum feasible density was 0.607 (release 1.0: 0.469). The placer
reached an overflow of 0.099, as in release 1.0, with no change of setting.
The spare-cell step then put 83 groups of nine cells on the grid. The first
try failed the detailed placement's padding check on 664 cells, because the
groups had one site between cells and the placement pads every cell by a
site on each side; the groups now leave two sites. The floorplan and scan
check then passed:

.. code-block:: text

   utilization 57.49% at the start, 59.63% placed
   scan chains: 8, lengths 1772 to 1773
   spare cells: 83 groups, 747 cells, 85.9 um2; inverter 83, buffer 83, NAND2 83, NOR2 83, AOI or OAI 83, XOR2 83, scan flop 83, TIEHI 83, TIELO 83
   spare cells: largest distance from a site to a group 11.59 um
   PASS floorplan and scan

The timer lists the 83 spare flops' clock pins as unclocked register pins.
The flow's constraint check now fails on any unclocked register pin but
those. With the clock pin of ``u_csr.mismatch_q`` moved to a spare tie net by
hand, it failed as it should:

.. code-block:: text

   CHECK FAILED timing: 3 unconstrained endpoints, such as {u_csr.bvalid_q$_DFF_P_/SI} {u_csr.mismatch_q$_DFF_P_/D} {u_csr.mismatch_q$_DFF_P_/SI}
   CHECK FAILED timing: 1 unclocked register pins, such as {u_csr.mismatch_q$_DFF_P_/CLK}

The floorplan check's new rules were each seen to fail. With the compact band
and spare settings on release 1.0's placement, it gave ``FAIL starting
utilization 45.99%, floor 57.0%``, ``FAIL 0 spare groups, expected 83`` and
``FAIL no placed spare group, so no distance to one can be measured``. On a
copy of the compact placement with one spare input moved to a logic net and
one spare output joined to it, it gave ``FAIL spare input spare_0_inv/A is
not on a tie cell of its group`` and ``FAIL spare output spare_1_buf/Y drives
[...]``.

Timing at placement, at SS with the scan flops, clock gates, derates and
uncertainty in and ideal clocks, was -9.0 ps on one path inside bank 3's
drain sums (release 1.0: -32.6 ps). The tree and repair cleared it.

Global route
------------

The first global route had no overflow, and the final one, after repair on
the global routes, none either. The router's table and the congestion map of
run 33:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)
   M2              377198         97025           25.72%
   M3              712738        206029           28.91%
   M4              598351        214831           35.90%
   M5              600528        104834           17.46%
   M6              445142        178078           40.00%
   M7              388036         66896           17.24%
   Tightest area (90.1, 91.2) (92.3, 93.5) um: 104% of what detailed routing can fill; 0.1% of the die is above 100%.

.. image:: images/compact-1.3-congestion.png

* The crossbar band peaks at about 90 to 100% of the guide capacity, just
  south of the box in which placement density is held to half (x 85 to 125
  um, y 20 to 35 um). The plan expected about 88%.
* The pin channels over SRAMs 2, 3 and 5 read above 100% in the map's own
  measure, as in release 1.0, with no router overflow.
* The strip along the south pins peaks at 105% at x = 74 um, among the
  ``dr_`` pins, with no overflow.

In run 33 the first global route had an overflow of 1, and the incremental
route after repair ended at 0. The units map is ``images/compact-1.3-units.png``.

Drop
----

Run 32 was routed with release 1.0's grid. Sign-off's power and drop checks,
with the derivative's own 7 ``VDD`` and 7 ``VSS`` bumps, gave:

.. code-block:: text

   PASS  power        4 of 4 items passed, 498 s
   FAIL  ir           1 of 2 items passed, 618 s
           fail drop/VDD: 3.2427 % (at most 3), 22.7 mV at _061689_ (177.12, 103.95)

``VSS`` passed at 2.70%. The drop was worst at the top of the core east of
bank 5, between 2.8% and 3.2% over the slot of banks 6 and 7, and 2.6 to
2.7% over banks 0 and 1. The upper row of bumps has ``VDD`` at x = 56.9,
106.9 and 156.9 um only, so banks 0 and 7 lie about 41 um from a ``VDD``
bump. Their current reaches the channels and strips of the SRAM row over the
M8 mesh and then the core's M7 straps, one pair every 21.6 um.

The drop solver of sign-off's own script was run by hand on run 32's layout
with its grid rebuilt in three ways, as an estimate of each remedy before a
new layout:

.. list-table::
   :header-rows: 1

   * - Grid
     - ``VDD`` drop (estimate)
   * - release 1.0's (as run 32)
     - 3.24%
   * - M7 straps every 10.8 um over the whole core
     - 2.94%
   * - M7 straps every 5.4 um over the whole core
     - 2.69%
   * - four more M7 straps in every 21.6 um over each end pair's slot
     - 2.64%

The plan's first remedy, denser M7 over the end banks, also gave the lowest
figure, so run 33 adds those straps (``END_BANK_STRAPS`` in
``flow/power.tcl``): ten straps at a 5.4 um pitch between the core's own over
the west and east quarters of the core. M7 carried 17% of its capacity in
run 32, and run 33 routed with no overflow. Sign-off on run 33 gave 2.61% on
``VDD`` and 2.54% on ``VSS``, and the outline was then frozen in
``compact/outline.tcl`` (388 rows, 3,846 sites). The floorplan stage rebuilt
the same database from it.

Spare cells
-----------

The 83 groups stand on a grid of 13 x 5 below the SRAM row and two in each of
the nine strips of the SRAM row. Sign-off needed no ``[[allow]]`` entry for
them: ``structure``, ``equiv``, ``rtl``, ``crossings``, ``gatesim``, ``lvs``
and ``drc`` passed with them in place on run 32's layout. The hand-off views
first failed, because the SPEF leaves the 581 open outputs of the spares
without parasitics, and ``flow/views.tcl`` accepted only the drivers of nets
with fewer than two pins. It now also accepts open outputs. The floorplan
check runs again on the final DEF, where the spares must still be fixed,
tied and unloaded, and passed. The planted fault that drops one group was
caught by that check:

.. code-block:: text

   spare cells: 82 groups, 738 cells, 84.9 um2; inverter 82, buffer 82, NAND2 82, NOR2 82, AOI or OAI 82, XOR2 82, scan flop 82, TIEHI 82, TIELO 82
   spare cells: largest distance from a site to a group 25.40 um
   FAIL 82 spare groups, expected 83
   FAIL the site at 210.71 105.70 um lies 25.40 um from the nearest spare group, more than 12.0 um

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 29)
     - Run 32
     - Run 33
   * - die
     - 235.278 x 117.720 um, 27,697 um2
     - 213.732 x 106.920 um, 22,852 um2
     - the same
   * - setup at SS, ``func``
     - +39.5 ps
     - +56.1 ps
     - +41.6 ps
   * - hold at FF, ``func``
     - +6.6 ps
     - +7.6 ps
     - +7.3 ps
   * - static drop, ``VDD`` and ``VSS`` (estimate)
     - 2.08% and 2.12% (release 1.0)
     - 3.24% and 2.70%
     - 2.61% and 2.54%
   * - power on the workload (estimate)
     - 64.9 mW
     - 64.9 mW
     - 65.0 mW
   * - placed cells, standard-cell area
     - 
     - 67,344, 10,955 um2
     - 67,152, 10,973 um2
   * - SLVT share
     - 
     - 3.3%
     - 2.6%
   * - hold buffers, of them functional
     - 2,363, 1,324
     - 1,882, 909
     - 2,133, 1,124
   * - mean clock insertion, ``clk`` at SS and FF
     - 315.0 and 189.3 ps
     - 267.7 and 161.1 ps
     - 266.5 and 158.7 ps
   * - the same for ``axi_clk``
     - 312.6 and 184.9 ps
     - 274.4 and 161.7 ps
     - 273.1 and 160.8 ps
   * - clock-pin slew, worst
     - 
     - 28.9 ps
     - 28.7 ps
   * - wire length
     - 493,395 um
     - 500,813 um
     - 500,744 um

The FF view of run 33 against sign-off's FF timing (``make
compact-view-hold-compare``):

.. code-block:: text

   group  side   ports | timed     view   origin port             | timed sign-off port             | view-so
   up_*   input    189 |   189   -138.3     21.6 up_index[32]     |   189     10.1 up_index[32]     |    11.4
   up_*   output     1 |     1    273.8    113.9 up_ready         |     1    125.5 up_ready         |   -11.6
   dr_*   input      1 |     1   -109.5     50.4 dr_ready         |     1     38.9 dr_ready         |    11.5
   dr_*   output   258 |   258    204.4     44.5 dr_data[108]     |   258     56.2 dr_data[108]     |   -11.6
   axi_*  input     73 |    32   -137.9     23.2 axi_wdata[8]     |    21     13.5 axi_wdata[8]     |     9.7
   axi_*  output    41 |    41    206.8     45.6 axi_rdata[0]     |    41     55.5 axi_rdata[0]     |    -9.9
   irq    output     1 |     1    212.5     51.3 irq              |     1     61.2 irq              |    -9.9

The view reads 9.7 to 11.5 ps more hold than sign-off at the inputs and 9.9
to 11.6 ps less at the outputs, so the 15 ps margin of the integration notes
covers release 1.3 as well.

Run 33's worst setup path runs from bank 4's read base into its drain sums,
and its worst hold path is a scan link between checksum camera sums. The
shorter lane-to-bank wires did not turn into setup margin: the slack moved
by placement from run 32 to run 33 (+56.1 to +41.6 ps) with the same
netlist. The hold buffers stay below release 1.1's count.

Release run
-----------

Run 34 is ``make signoff`` on a fresh clone of commit 892eb72 with an empty
``build/`` and an empty ``HOME``, which took 100 minutes on the machine's 15 cores:

.. code-block:: text

   SIGNOFF PASS bev_splat: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS bev_splat_saturation: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS bev_splat_1200: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS bev_splat_compact: 32 passed; not applicable: antenna, levels

Every own check passed on all four layouts. The final DEFs of releases 1.0,
1.1 and 1.2 were the same, byte for byte, as before (SHA-256 b1922fbe...,
d4aa6642... and 77560869...), and that of release 1.3 equals run 33's
(5fc9e418...), so every figure above holds for run 34. The compact outline's
own checks in that run, besides the equivalence of its routed netlist with the
RTL, which was proved:

.. code-block:: text

   spare cells: 83 groups, 747 cells, 85.9 um2; inverter 83, buffer 83, NAND2 83, NOR2 83, AOI or OAI 83, XOR2 83, scan flop 83, TIEHI 83, TIELO 83
   spare cells: largest distance from a site to a group 11.59 um
   PASS floorplan and scan
   overflow: 0 (horizontal 0, vertical 0)
   cells 67152: LVT 21519, RVT 43895, SLVT 1738 (2.6%)
   XCHECK PASS: 408 samples, every control output known
   SCAN PASS

``signoff run signoff/bev_splat_compact.toml --release`` on that clone then
passed with nothing open, in 16 minutes on 15 cores:

.. code-block:: text

   PASS  faults       8 of 8 items passed, 253 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bev_splat_compact: 32 passed; not applicable: antenna, levels

Not run or not checked: a metal-only fix routed with the spare cells, and a
drop analysis with SRAM power other than the assumed 4 mW. The kit limits of
release 1.0 apply unchanged (no antenna rules, LVS without devices, DRC on
sampled windows, no ATPG).

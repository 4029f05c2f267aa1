Release 1.4: bus errors as a metal-only ECO
===========================================

Release 1.4 is release 1.3's routed database with SLVERR on writes to
read-only words, the BUS_ERROR bits of IRQ_STATUS and IRQ_ENABLE and a
REVISION register, built from release 1.3's spare cells. Run 35 is the first
ECO and its sign-off, on the flow of commit bcc926a with the documents of the
following commits. It passed every check at its first route, so no second
layout was made. Run 36 repeats it from a fresh clone, with releases 1.0 to
1.3 (section Release run).

.. image:: images/compact-eco-1.4.png

The picture shows the register block's corner, from x = 128 um to the core's
east end and from the south edge to y = 58 um: the register block's cells in
blue, the 42 used spares in red, free spares in light orange and the wires of
the 42 new nets in dark red.

Patch
-----

The RTL change and the testbench's register model are in
``eco/bus_error.patch``. The patched sources gave 58,060 cells in synthesis.
Compared with release 1.3's routed netlist over random patterns, five points
changed (``axi_bresp[1]``, ``axi_rresp[1]``, ``axi_rdata[0]``,
``axi_rdata[3]`` and ``irq``) and two registers were added
(``irq_status_q[3]`` and ``irq_enable_q[3]``). ``axi_rdata[1]`` and
``axi_rdata[2]`` get their REVISION terms all the same, with tie-low inputs.

The logic is written in ``eco/bus_error.gates`` as terms merged in front of
each changed register's D pin, so none of release 1.3's logic is removed or
left dead. ``scripts/metal_eco.py`` placed the gates on spares and compared
the patched netlist with the patched synthesis before any wire was drawn:

.. code-block:: text

   points compared 15750, all equal over the patterns
   gates 40, flops 2, rewired pins 7
   spares used aoi21 8, flop 2, inv 8, nand2 13, nor2 11
   groups used 13: 8 9 10 11 12 22 23 24 25 36 37 38 50
   nets touched 95
   flop irq_enable_3 on spare_11_flop, clock clknet_0__014692_, chain 6 ahead of u_csr.shift\[1\]$_DFFE_PP_, scan enable net8084
   flop irq_status_3 on spare_10_flop, clock clknet_leaf_2_axi_clk, chain 6 ahead of spare_11_flop, scan enable net8084

Of the 12 inverters of the gate list, 4 went to NAND2 or NOR2 spares with
their second input left on its tie. Sign-off's ``equiv`` on the patched
database before routing (``-D stage=eco_patched``), the trial that the plan
asks for, passed:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 48 s
   SIGNOFF PARTIAL bev_splat_compact_eco (not signed off): 1 passed; ...

Route
-----

The layout stage (``flow/metal_eco.tcl``) connected 135 pins, destroyed the
wires of the 95 touched nets and routed them again, in 20 s with 8 threads.
No cell was added, removed, moved or resized, and no repair, placement or fill
step ran:

.. code-block:: text

   ECO connections 135, new nets 42
   ECO global route overflow: 0
   ECO router markers: 0
   worst slack max 36.97
   worst slack min 7.19

Sign-off counts 97 rerouted nets against the goal of 142 (1.5 times the 95
touched), so two nets that the patch did not touch were rerouted as well. The GDS of releases 1.3 and 1.4 differ on 13 layers, which are the
masks that release 1.4 costs (``scripts/gds_layer_diff.py``):

.. code-block:: text

   cells placed: 348405 before, 348405 after, the same cells in the same places
   layer                     shapes before  shapes after  differing area um2
   M1 drawing                       244487        244510              0.1208
   M5 drawing                       130636        131222             13.8261
   M6 drawing                        41847         42163             18.0305
   M7 drawing                        13252         13375              8.3139
   V7 drawing                        91574         91574              0.0000
   M8 drawing                         1034          1034              0.0000
   V8 drawing                        76020         76020              0.0000
   M9 drawing                          429           429              0.0000
   layers that differ: 13: M1 drawing, M2 drawing, V1 drawing, V2 drawing, M3 drawing, V3 drawing, M4 drawing, V4 drawing, M5 drawing, V5 drawing, M6 drawing, V6 drawing, M7 drawing

M1 changed where the router reached spare pins, and M5 to M7 where the new
nets and the rerouted clock leaf nets run. Fewer masks would need the wires of
release 1.3 held and the new nets kept to low layers, which was not tried.

Sign-off
--------

The first whole sign-off with ``--record`` passed every check but
``faults``, whose five copies of the project found no space on the disk. Old
builds were removed. The first ``--release`` run then caught seven of the
eight faults. The eighth, a used spare left off the list, failed on the clean
copy too, because the fault's list was written by its build step, which the
clean copy does not run; its command now writes the list itself (commit
1d77cc3). The next ``--release`` run passed with nothing open:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 249 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       8 of 8 items passed, 247 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bev_splat_compact_eco: 32 passed; not applicable: antenna, levels

Before and after, from the sign-off runs of release 1.3 (run 33) and release
1.4 (run 35):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - setup slack at SS
     - +41.6 ps
     - +41.6 ps
   * - setup slack at SS, register block endpoints
     - +272.5 ps
     - +152.2 ps (``axi_araddr[3]`` to ``spare_10_flop/D``)
   * - hold slack at FF
     - +7.3 ps
     - +7.3 ps
   * - hold slack at FF, register block endpoints
     - +11.4 ps
     - +11.0 ps (``axi_wdata[8]``), new scan link +13.4 ps
   * - power on the workload (estimate)
     - 65.00 mW
     - 65.00 mW
   * - static drop, ``VDD`` and ``VSS`` (estimate)
     - 2.61% and 2.54%
     - 2.61% and 2.54%
   * - mean insertion of ``axi_clk`` at SS and FF (own report)
     - 273.1 and 160.8 ps
     - 273.7 and 161.0 ps
   * - worst clock-pin slew
     - 28.7 ps
     - 28.7 ps
   * - wire length of the signal nets
     - 500,744 um
     - 502,419 um
   * - cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
   * - nets rerouted
     -
     - 97 (goal at most 142)

The slowest new path runs from ``axi_araddr[3]`` through the 0x02C decode, the
read error and the BUS_ERROR update to the new flop, with 152 ps to spare
after the 850 ps input budget. No new path needed a hold fix, so no spare
buffer was used.

The project's own checks on the ECO's layout all passed, the equivalence of
its routed netlist with the patched RTL included (its verdict line is in
``tools/README.rst``):

.. code-block:: text

   spare cells: 42 used by the ECO in 13 groups (inverter 8, NAND2 13, NOR2 11, AOI or OAI 8, scan flop 2), listed in build/compact_eco/netlist/used_spares.txt
   PASS floorplan and scan
   overflow: 0 (horizontal 0, vertical 0)
   cells 67152: LVT 21519, RVT 43895, SLVT 1738 (2.6%)
   XCHECK PASS: 408 samples, every control output known
   chain 6: 1774 flops, 1 lockup latches, non-inverting, 3563 bits returned after 1774 cycles: pass
   SCAN PASS

The own equivalence check first ended with no answer: the equivalence tool
pairs registers by name, and the two spare flops kept theirs. Its wrapper now
renames them in its copy of the netlist to the registers that they implement,
from the list that the netlist patch writes, and the proof passed.

The testbench's 12 runs passed on the patched RTL in the simulator and at
sign-off (``bench`` 16 of 16, throughput 0.629), with coverage and mutants
passing under the new configuration.

Release run
-----------

Run 36 is ``make signoff`` on a fresh clone of commit 1d77cc3 with an empty
``build/`` and an empty ``HOME``, which took 112 minutes on the machine's 15
cores:

.. code-block:: text

   SIGNOFF PASS bev_splat: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS bev_splat_saturation: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS bev_splat_1200: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS bev_splat_compact: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS bev_splat_compact_eco: 32 passed; not applicable: antenna, levels

Every own check passed on all five layouts. The final DEFs of releases 1.0
to 1.3 were the same, byte for byte, as before (SHA-256 b1922fbe...,
d4aa6642..., 77560869... and 5fc9e418...), and that of release 1.4 equals run
35's (1e610132...), so every figure above holds for run 36.
``signoff run signoff/bev_splat_compact_eco.toml --release`` on that clone
then passed with nothing open, in 15 minutes on 15 cores:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 225 s
   PASS  equiv        6 of 6 items passed, 272 s
   PASS  faults       8 of 8 items passed, 201 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bev_splat_compact_eco: 32 passed; not applicable: antenna, levels

A fresh clone of 1d77cc3 with an empty ``HOME`` gave ``ci: 11 passed, 0
failed`` in 10.6 minutes on 15 cores, beside run 36.

Not run or not checked
----------------------

* A route that holds release 1.3's wires and keeps the new nets to fewer
  layers, to lower the mask count.
* A drop analysis with SRAM power other than the assumed 4 mW.
* The kit limits of release 1.0 apply unchanged (no antenna rules, LVS
  without devices, DRC on sampled windows, no ATPG).

Release 1.1: saturation count by functional ECO
===============================================

Release 1.1 adds the count of clipped bytes (SAT_COUNT, IRQ bit 2) to the
routed layout of release 1.0 as a functional ECO. Run 28 is the development
run on commit fb342c7, and run 29 is ``make signoff`` on a fresh clone of
commit bb2d16e with an empty ``build/``, which rebuilt release 1.0 (final DEF
sha256 b1922fbe..., as in run 27) and then the ECO (final DEF sha256
d4aa6642..., the same in both runs). ``signoff run
signoff/bev_splat_saturation.toml --release`` on that clone then passed with
nothing open. A fresh clone of commit 91411d3 with an empty HOME gave ``ci: 8
passed, 0 failed`` in 9 min 52 s.

.. image:: images/eco-1.1.png

The new cells, in red, sit beside each bank below its SRAM, around the drain's
count between banks 4 and 5, and at the register block.

Equivalence trial
-----------------

Before the ECO, sign-off's ``equiv`` was run between the routed netlist of
release 1.0 and the patched synthesis. It proved the next state of every
shared register but the 16 that the change is meant to alter (``axi_rdata``
bits 0 to 12, ``axi_rresp[1]``, ``axi_bresp[1]``, ``irq``), listed the 166
new registers as unpartnered, and left nothing undecided. The 56 checksum
points that release 1.0's ``rtl`` check left to simulation are compare points
against the RTL, and do not arise between two netlists.

How the ECO is made
-------------------

* ``scripts/functional_eco.py`` compares the routed netlist and the new
  synthesis at every register input, gate enable, macro input and output
  port, by simulating both over 16,384 patterns from the same register,
  input and macro values. It copies the cone of each new or changed register
  from the synthesis, and stops wherever a routed net has the same values
  and reads the same registers and inputs (E1). Routed nets with eight loads
  or more are tapped through a buffer of their own.
* We tapped rather than copied, since a copy of the cones repeats the shifter
  and range test of 32 bytes (E1 estimates 1,900 to 3,500 cells). The tap
  found the release's shifter and rounding nets: 1,239 cells were copied,
  545 routed nets reused and 158 cells of the old read logic removed.
* Matching by values alone failed twice, each caught by sign-off's ``equiv``.
  A reset term matched a routed net that also held a rare condition, and clip
  flags matched nets that differ only for a shifted value of -193 rounding up.
  The fan-in key and patterns at the limits of a signed byte and their
  one-bit neighbours, scaled by a shared shift, now separate both.
* The RTL registers each word's clip flags and counts them with the next
  word, and the drain adds the last words' flags at its second step. Counted
  in the same cycle as the clip test, the bank count missed by 365 ps at
  global route, and with the last flags in the first step the half count
  missed by 80 ps after repair.
* ``flow/functional_eco_place.tcl`` places the new cells at their neighbours'
  mean, spreads them with the global placer among the locked start cells,
  gives new registers the clock and scan enable of the nearest register on
  their gate, stitches each just ahead of it, and repairs the new logic with
  every start cell locked. ``flow/functional_eco_route.tcl`` routes the
  changed nets, extracts, repairs hold on the new paths and fills.

Global route
------------

.. image:: images/eco-1.1-congestion.png

Placed by neighbours alone, 590 new cells piled up between banks 4 and 5 and
overflowed 48 tracks. Spread by the global placer, the route ends with no
overflow, and the pins keep their order.

The map is drawn by ``flow/pictures.py`` from the route guides, not from the
router's own usage. Each gcell shows the nets whose guides cross its edges,
over the free tracks of those edges, with each layer's tracks scaled to the
router's total resource for that layer. A guide covers a whole gcell span
and is widened around pins and obstructions, so it counts more crossings
than the wires take, and the capacity beside a macro is a share of the layer
total rather than the router's own figure for that gcell. Values above 100%
(152% at the peak over SRAM 5) therefore mark crowded guides. They are not
overflow, which the router's table gives as 0 for this route.

.. code-block:: text

   ECO cells added: 1429 (166 registers), removed: 158
   ECO global route overflow: 0
   worst slack max 23.52   (global route, estimated wires)
   ECO routed: worst slack max 35.35, min -1.99; hold repaired: min 7.01
   overflow: 0 (horizontal 0, vertical 0)
   pins: 583 on the south edge in the recorded order
   cells 66806: LVT 21272, RVT 42907, SLVT 2627 (3.9%)
   SCAN PASS (8 chains, 1751 to 1792 flops)
   XCHECK PASS: 408 samples, every control output known
   PASS  frozen       6 of 6 items passed
   PASS  goals        6 of 6 items passed
   PASS  faults       1 of 1 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS bev_splat: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS bev_splat_saturation: 32 passed; not applicable: antenna, levels

   signoff run signoff/bev_splat_saturation.toml --release, same clone
   PASS  faults       1 of 1 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS bev_splat_saturation: 32 passed; not applicable: antenna, levels

The routed ECO netlist was also proved equal to the patched RTL by the
equivalence check (``make eco-equiv``). Its verdict line is kept with the
other tool excerpts in Tools, section Log excerpts.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 27)
     - Release 1.1 (run 29)
   * - cells added, removed, moved, resized (``frozen``)
     -
     - 1,566, 158, 0, 0
   * - nets rerouted (``frozen``)
     -
     - 3,108
   * - setup at SS, hold at FF
     - +41.7 ps, +8.6 ps
     - +39.5 ps, +6.6 ps
   * - hold buffers, of them on functional paths
     - 2,250, 1,228
     - 2,363, 1,324
   * - drop VDD, VSS
     - 2.08%, 2.12%
     - 2.08%, 2.12%
   * - global-route overflow
     - 0
     - 0
   * - SLVT share
     - 3.9%
     - 3.9%
   * - utilization (sign-off ``placement``), cell area
     - 10,740 um2
     - 49.5%, 10,931 um2
   * - power on the workload, SRAMs
     - 64.8 mW, 33.1 mW
     - 64.9 mW, 33.1 mW
   * - throughput
     - 0.629
     - 0.629
   * - coverage, mutants
     - 100%/100%, 97%/90%
     - 100%/100%, 97%/90% (the same three survivors)

The size goals were set from the patched synthesis before the ECO ran
(*signoff/bev_splat_saturation.toml*): 2,300 added, 400 removed, 0 moved,
4,600 rerouted. The 1,566 added cells are the 1,429 of the patch, 24 clock
leaf buffers for the new registers, and repair and hold buffers.

Not checked or open
-------------------

* The ECO was judged at global route by the congestion map above and the
  picture, not by a separate look at the SRAM pin channels beyond the overflow
  and pin check.
* The reuse of routed nets rests on simulation; the proof is sign-off's
  ``equiv`` on the final layout, with ``make eco-prove`` on the patched
  netlist before placement.
* The kit limits of release 1.0 hold here too: no antenna rules, LVS without
  devices, DRC on sampled windows, no ATPG.

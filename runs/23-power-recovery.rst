Release 1.5: power recovery on the compact outline
==================================================

Release 1.5 has the function of release 1.4 with clock gates in place of load
enables, laid out anew on release 1.3's outline. Its goal is a logic power of
at most 27.0 mW on the workload. Runs 37 to 44 took it from the first layout to
the goal, each judged by sign-off's power check on the routed layout
(``signoff run signoff/bev_splat_lowpower.toml --only power``). Run 44 is the
release candidate with its full sign-off, and run 45 repeats it from a fresh
clone with all six releases (section Release run). Every run used 4 threads for the layout stages and 8
for the router.

.. image:: images/lowpower-1.5.png

Attempts
--------

Power is sign-off's on the workload at TT. Logic is ``power_mw`` less
``macro_power_mw``. Release 1.4 (run 35) drew 31.85 mW in the logic.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Logic, mW
     - Registers
     - Combinational
     - Clock network
     - Clock buffers
     - Hold buffers
   * - 35
     - release 1.4
     - 31.85
     - 13.62
     - 13.05
     - 5.19
     - 840
     - 2,133
   * - 37
     - the power patch, a gate per bank stage, with release 1.3's crossbar box
     - global route ended with 16 tracks of overflow
     -
     -
     -
     -
     -
   * - 38
     - the crossbar box moved onto the new hotspot
     - 28.88
     - 11.44
     - 12.10
     - 5.34
     - 988
     - 2,496
   * - 39
     - the adder and drain operands held at zero when unused
     - 27.66
     - 11.51
     - 10.84
     - 5.30
     - 961
     - 2,618
   * - 40
     - the sizing recovery, which resized 5,568 cells
     - 27.53
     - 11.51
     - 10.72
     - 5.30
     - not kept
     - not kept
   * - 41
     - the checksum's first stage, running total and pass counter gated
     - 28.18
     - 11.44
     - 10.58
     - 6.17
     - 1,595
     - 2,511
   * - 42
     - leaf clusters of at most 32 sinks within 40 um
     - 27.13
     - 11.43
     - 10.46
     - 5.25
     - 1,028
     - 2,689
   * - 43
     - leaf clusters of at most 48 sinks within 50 um
     - 26.98
     - 11.44
     - 10.62
     - 4.93
     - 911
     - 2,614
   * - 44
     - no copies of the cluster buffers
     - 26.81
     - 11.44
     - 10.51
     - 4.86
     - 858
     - 2,236

Clock buffers and hold buffers are counted by ``make power-groups``. Run 40's
netlist was overwritten before it was counted.

What moved each step
--------------------

* Run 38 gave 3.0 mW, about what the gates alone were priced at. R1's base
  stays on the bank's enable, because a first version with it behind the R1
  gate changed ``dr_data`` in reset cycles (*Hornachos-BEV splat unit*, section
  *Why no port changes*), and the clock network did not shrink at all: the clock
  buffers behind gates rose from 580 to 700 or more, since each new gate needs a
  subtree of its own.
* Run 39 is the largest single step. We traced the forward cones of R1's base
  in run 38's netlist with its per-instance power. The cells that feed only the
  drain registers drew 1.18 mW (5,287 cells), because the base changes in
  almost every cycle while those registers load only during a drain, and the
  accumulate adder drew 0.77 mW in cycles in which R2 takes nothing. Holding
  those operands at zero saved 1.25 mW of combinational power.
* Run 40's sizing recovery gained 0.13 mW, and run 42's kept 5,229 resized
  cells. In runs 41, 43 and 44 the repair took its whole round back, because
  its last step ended a little below the slack it aimed at, so it changed
  nothing there.
* Run 41's three gates saved 0.08 mW of registers, but the clock network rose
  by 0.87 mW. The tree builder made 1,222 leaf buffers where it had made 661
  with the same settings on run 39's placement, with most leaves driving 6 to 14
  sinks.
* Runs 42 to 44 set the leaf clusters. The trials below were run on run 41's
  placement with the clock network estimated at SS with every clock toggling
  (``report_power`` after the tree stage), which ranks trees but is not the
  workload's figure.

.. list-table::
   :header-rows: 1

   * - Tree builder settings
     - Clock buffers
     - Leaf buffers
     - Largest slew at a register
     - Clock network at SS, all toggling
   * - its own clusters (run 41)
     - 1,504
     - 1,222
     - 33.0 ps
     - 11.1 mW
   * - leaves driven by BUFx4 (run 38's placement)
     - 1,909
     - 1,640
     - 
     - 9.86 mW, against 9.90
   * - leaves driven by BUFx8 (run 38's placement)
     - 1,756
     - 1,473
     - 
     - 11.5 mW, against 9.90
   * - skew limit 40 ps (run 39's placement)
     - 1,106
     - 
     - 33.5 ps
     - 9.12 mW, against 9.23
   * - clusters of 32 within 40 um
     - 965
     - 716
     - 38.1 ps
     - 9.57 mW
   * - clusters of 48 within 50 um
     - 847
     - 592
     - 48.6 ps
     - 8.98 mW
   * - clusters of 64 within 60 um
     - 1,300
     - 1,026
     - 48.3 ps
     - 10.1 mW
   * - clusters of 48 within 50 um, no gate copies
     - 806
     - 580
     - 48.1 ps
     - 8.86 mW

* The tree builder also copied the cluster buffers of banks 1 to 3 in run 43,
  one copy for each gate, so those gates no longer shared a path. Run 44 forbids
  copies of gates, and its hold buffers fell from 2,614 to 2,236 with the
  functional ones at 1,460.

Power by group
--------------

Release 1.4 (run 35) against release 1.5 (run 44), by ``make power-groups``,
which reproduces sign-off's totals for both runs:

.. list-table::
   :header-rows: 1

   * - Group
     - Flops
     - Release 1.4, mW
     - Release 1.5, mW
     - Per flop, uW
   * - bank pipelines X2 to W1
     - 3,016
     - 5.655
     - 4.630
     - 1.87 to 1.54
   * - of them R1 (base on the bank's enable)
     - 968
     - 1.921
     - 1.794
     - 1.98 to 1.85
   * - multiply M1 and M2
     - 1,258
     - 2.420
     - 1.903
     - 1.92 to 1.51
   * - queue X1
     - 448
     - 0.813
     - 0.638
     - 1.82 to 1.42
   * - input output and skid registers
     - 378
     - 0.739
     - 0.458
     - 1.95 to 1.21
   * - checksum first stage and running total
     - 132
     - 0.254
     - 0.212
     - 1.93 to 1.61
   * - pass counter
     - 32
     - 0.042
     - 0.000
     - 1.33 to 0.01
   * - bank drain registers, with the accumulate copy in 1.5
     - 912 and 920
     - 0.235
     - 0.119
     - 0.26 to 0.13
   * - other registers
     - 8,086 and 8,088
     - 3.460
     - 3.482
     -
   * - clock gates
     - 101 to 156 cells
     - 0.095
     - 0.230
     -
   * - clock tree buffers
     - 840 to 858 cells
     - 5.091
     - 4.629
     -
   * - hold buffers
     - 2,133 to 2,236 cells
     - 0.503
     - 0.471
     -
   * - data buffers
     - 2,431 to 2,338 cells
     - 1.630
     - 1.179
     -
   * - other logic
     -
     - 10.913
     - 8.861
     -
   * - logic
     -
     - 31.850
     - 26.812
     -

Of the clock tree, the free ``clk`` tree fell from 2.75 to 1.63 mW and the
buffers behind gates rose from 2.28 to 2.92 mW.

Hold buffers by class, release 1.3 against release 1.5 (``make
report-hold-buffers``): next to the SRAMs 628 and 633, on scan links inside a
branch 307 and 59, on scan links across branches 74 and 84, functional 1,124
and 1,460, in all 2,133 and 2,236. The functional ones are the links that now
cross gate branches.

.. image:: images/lowpower-1.5-bank0.png

The picture shows bank 0: its SRAM, the registers of each stage gate, the six
gates and their cluster buffer, and each gate's clock tree down to its leaf
buffers (``make build/lowpower/layout/bank_gates.png``).

Timing by class
---------------

The classes that the new gates split, on release 1.3's layout (``make
timing-list-1.3``) and on run 44's (``make lowpower-timing-list``), each timed
as sign-off times it and checked endpoint by endpoint against sign-off's own
slack lists:

.. list-table::
   :header-rows: 1

   * - Class
     - Setup at SS, 1.3
     - Setup at SS, 1.5
     - Hold at FF, 1.3
     - Hold at FF, 1.5
   * - M2 into the checksum's first stage
     - +60.3
     - +45.3, the worst of the design
     - 
     - +20.5
   * - input output register into M1's half products
     - +82.1
     - +52.4
     - 
     - +39.5
   * - accumulate loop, R1 and R2 into R2
     - +91.4
     - +102.1
     - 
     - +24.3
   * - R1's base into the bank's drain registers
     - +41.6
     - +105.6
     - 
     - +32.5
   * - M1 into M2, products
     - +133.2
     - +134.1
     - 
     - +23.4
   * - gate enables of the banks
     - +170.3 (one gate)
     - +223.8 (six gates)
     - 
     - +85.8
   * - X1 into X2, wire only
     - 
     - 
     - +11.1
     - +14.1
   * - X2 into R0, wire only
     - 
     - 
     - +17.7
     - +12.3
   * - R0 into R1, wire only
     - 
     - 
     - +16.8
     - +13.6
   * - R1 into R2, the row
     - 
     - 
     - +25.7
     - +14.8
   * - R2 into W1
     - 
     - 
     - +22.8
     - +19.8
   * - M1 into M2, side information
     - 
     - 
     - +30.7
     - +14.4
   * - M2 into the beat buffers
     - 
     - 
     - +12.9
     - +14.9
   * - scan links
     - 
     - 
     - +7.3
     - +7.6

The accumulate loop and the drain class gained setup on the new layout, and
the drain class's worst path no longer runs through the sums, whose operand now
passes an AND with a register of the bank. We did not trace the rest of the
change path by path. The worst class of release 1.5 is M2 into the checksum's
first stage, whose two registers now sit behind the M2 and C1 gates. The
wire-only links lost up to 16 ps of hold where their stages hang from
different gates, and the hold repair covered them.

Verification
------------

* The locked bench passes all 12 runs on the release 1.5 RTL, with the
  workload at 0.629, in the simulator and at sign-off (``bench`` 16 of 16).
* ``make lockstep`` drives release 1.4's and release 1.5's RTL with the
  stimulus of all 12 runs and compares all 14 outputs in every cycle: 12 of 12
  equal (``reset_core`` over 37,625 cycles, ``workload`` over 10,159). ``make
  lockstep-plant`` makes ``up_ready`` rise a cycle late after it falls. The
  locked bench passes that in 12 of 12 runs, and the compare fails in 12 of 12,
  first at cycle 151 on ``up_ready``.
* A first version with R1's base behind the R1 gate passed the locked bench and
  failed the compare in ``reset_core``, ``reset_both`` and ``bus_error`` on
  ``dr_data`` while ``dr_valid`` was low. The base went back onto the bank's
  enable.
* Coverage 100% of lines and 99.4% of branches by the locked bench. Mutants
  93.3% of all and 85% of control with the locked bench alone, which counts at
  a release, and 96.7% and 95% with the extra bench that binds the lockstep
  checker. The extra bench catches the base gate's enable stuck at 1, its
  ``capture`` term stuck at 1 and a queue's room count stuck, which change
  ``dr_data`` in reset or move ``up_ready``. Two survive it: the reset of the
  drain's ``accumulate_last``, lost only by a reset shorter than the specified
  minimum (as in every release), and R2's gate opened in reset whatever its
  enable, which changes no port in any run and which the proof did not decide.
* The four-state reset check, the scan shift through every chain and the proof
  of the routed netlist against the RTL passed (``make lowpower-checks``).
* The gate enables were listed on the routed layout with sign-off's extraction
  (above), not at placement.

Release run
-----------

Run 45 is ``make signoff`` on a fresh clone of commit 2d79973 with an empty
``build/`` and an empty ``HOME``. It took 142 minutes on the machine's 15
cores. It rebuilt releases 1.0 to 1.4 to their earlier final DEFs
(``b1922fbe``, ``d4aa6642``, ``77560869``, ``5fc9e418`` and ``1e610132``) and
release 1.5 to run 44's (``5036726a``), and every own check passed:

.. code-block:: text

   SIGNOFF PASS bev_splat: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS bev_splat_saturation: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS bev_splat_1200: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS bev_splat_compact: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS bev_splat_compact_eco: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS bev_splat_lowpower: 32 passed; not applicable: antenna, levels
   view hold: 7 passed, 0 failed (at most 2.0 ps more slack than sign-off)

``signoff run signoff/bev_splat_lowpower.toml --release`` on the same clone
then passed with nothing open, in 16 minutes. At a release the extra bench is
left out, so the mutant check judged the locked bench alone, with the five
survivors named under Verification:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 286 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       9 of 9 items passed, 248 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bev_splat_lowpower: 32 passed; not applicable: antenna, levels

CI on another fresh clone of 2d79973 with an empty ``HOME`` gave ``ci: 12
passed, 0 failed`` in 14 minutes, run beside the first hour of run 45. The
commits after 2d79973 change documents, the run record and the target of the
timing list by class only.

Not checked
-----------

* Power is sign-off's estimate on the workload at TT, with 4 mW assumed for
  each SRAM, and the activity comes from a run without cell delays.
* The clock-tree trials were ranked on an estimate with every clock toggling,
  not on the workload.

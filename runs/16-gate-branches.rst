Clock skew across clock-gate branches
=====================================

The worst setup endpoint of run 22, ``u_tile.u_drain.half_sums[79]`` at
+41.7 ps, reads its launch clock 51 ps after its capture clock at SS. The
launch register sits behind bank 4's drain gate and the capture register
behind the drain's half-sum gate. Functional hold buffers had also risen
from 636 to 1,228 between runs 12 and 13. We traced both in the tree of run
22 with ``make report-gate-branches`` (scripts/gate_branches.tcl), which
follows each clock path of the worst five setup paths at SS and hold paths at
FF back to the port and gives the arrivals at the gate, at its output and at
the register, the last cell that both paths share, and the arrivals without
the OCV derates. The figures below are on the router's extraction, which
reads the worst setup path 4 ps worse than sign-off's.

What the tree does
------------------

* The tree is balanced. Without the derates the launch register of the
  worst path gets its clock 2.1 ps after the capture register, and no path
  of the ten is more than 2.4 ps apart. The mean insertion of every gate's
  registers lies within 4 ps of the free registers' at SS (320.4 to 324.0 ps
  for the large groups), and the tree builder reported the tree as balanced
  with no skew on purpose (CTS-0911).
* The 51 ps come from OCV. The two clock paths share only the first three
  cells (``clkbuf_3_1_0_clk``, about 140 ps at SS), and sign-off gives back
  19.4 ps for that part. The other 30 ps are the 5% derates and the early
  and late slews over the 175 ps of each path that is not shared.
* Neighbours split near the root. The launch and capture registers of the
  worst path are 36 um apart, but the pairs behind the next worst paths are
  only 1.5 to 5 um apart (``x1_products`` in the scatter queue against
  ``x2_products`` in bank 3, the input buffer against the beat slot) and
  still share only three to five cells. We read this as the tree builder's
  way with gates: a gate is one sink of the tree above it, tapped earlier
  than the registers beside it by its own delay and its subtree, and it is
  reached along another branch from near the root.
* Most functional hold buffers are not repairs. Counted by stage, the clock
  tree stage put in 367 functional hold buffers against real violations on
  estimated wires. Global routing added 861 more, and 267 on scan links,
  although it found no violation: the repair pads endpoints that meet hold
  by less than its own allowance for coupling and variation (RSZ-9495, 1,146
  endpoints). That padding, not the tree, is what moved between runs 12 and
  13. We keep it, since sign-off's hold margin at FF is 8.6 ps and the
  extraction there includes coupling.

.. code-block:: text

   SS setup, run 22, router's extraction
   endpoint u_tile.u_drain.half_sums[79]$_SDFF_PP0_/D slack 37.6
     launch  u_tile.g_bank[4].u_bank.u_drain_gate   depth 11  258.9 / 283.1 / 338.4  nominal 313.3
     capture u_tile.u_drain.u_half_gate             depth 10  190.2 / 212.3 / 287.4  nominal 311.2
     common  clkbuf_3_1_0_clk at depth 3, credit 19.4, nominal skew +2.1
   FF hold, run 22
   endpoint u_tile.g_bank[0].u_bank.w1_word[0]$_DFF_P_/SI slack 9.3
     launch  u_tile.g_bank[0].u_bank.u_pipeline_gate  depth 10  128.7 / 138.8 / 172.9  nominal 185.9
     capture u_tile.g_bank[0].u_bank.u_pipeline_gate  depth 10  147.2 / 159.0 / 202.1  nominal 188.3
     common  clkbuf_0__014546_ at depth 8, credit 22.6, nominal skew -2.4

The five worst hold paths at FF are all scan links inside one branch, at
+9.1 to +9.3 ps, which is the repair's margin of 5 ps over the 8 ps of
uncertainty.

What was tried
--------------

Each trial started from run 22's placed database and ran the clock tree,
global and detailed routing stages (4 threads, 8 for the router).

* Run 23, gate copies. To let neighbours meet near the leaves, each gate was
  copied before the tree was built until a copy drove at most one leaf
  cluster of 64 registers, split at the median of the longer side, with each
  copy at the middle of its registers (131 copies of 26 gates). The tree
  builder still tapped the copies from another branch than the registers
  beside them: the worst path's shared part grew by one cell, setup gained
  3.6 ps, and the functional hold buffers did not fall. Because the scan
  chains are stitched one gate branch at a time before the tree, the copies
  cut 1,293 chain links across branches, and hold buffers on such links rose
  from 58 to 806.
* Run 24, a shorter tree. A distance of 60 um between tree buffers brought
  the insertion from 332-344 ps to 289-300 ps at SS (estimated), which
  shortens the part that takes OCV. The tree builder then shared less of it
  (depth 2 for the worst path), setup lost 2 ps and functional hold buffers
  rose to 2,001.
* Run 25, wider buffers. BUFx16f and BUFx24 in the tree and at the root cut
  the depth from 9-11 to 7-8 cells but not the insertion (315-331 ps), and
  the estimated skew rose to 16.2 ps. Setup lost 9 ps, functional hold
  buffers rose to 1,764.

.. list-table::
   :header-rows: 1

   * - Router's extraction
     - Run 22
     - Run 23, gate copies
     - Run 24, shorter tree
     - Run 25, wider buffers
   * - worst setup at SS
     - +37.6 ps
     - +41.2 ps
     - +35.6 ps
     - +28.6 ps
   * - worst hold at FF
     - +9.1 ps
     - +7.8 ps
     - +7.5 ps
     - +8.6 ps
   * - worst path's shared cells, credit
     - 3, 19.4 ps
     - 4, 24.6 ps
     - 2, 13.4 ps
     - 2, 20.6 ps
   * - functional hold buffers
     - 1,228
     - 1,248
     - 2,001
     - 1,764
   * - hold buffers on scan links across branches
     - 58
     - 806
     - 49
     - 64
   * - all hold buffers
     - 2,250
     - 3,024
     - 2,976
     - 2,796

None of the three moved the cause, which is the tree builder's handling of
gates as early sinks on branches of their own, and the clock tree script
stays as it was. Gate copies would need the scan stitching to follow them
and would still gain only 3.6 ps, within the spread that placement alone
gives. The release is built from the run 22 scripts and layout, with the
worst setup path at +41.7 ps on sign-off's extraction.

Hold buffers and the scan stitch order
======================================

Run 12 held 6,879 hold buffers, about 10% of its cells. We counted them by
the path that each delays (``scripts/count_hold_buffers.tcl``, now part of the
final layout's reports): each buffer is followed to its loads and back to the
register that drives it, and a scan link is split by whether both registers
hang below the same clock gate (or both on the ungated tree of one port).

.. code-block:: text

   run 12: scan links inside one branch 5988, across branches 8016
   run 22: scan links inside one branch 13902, across branches 102

   run 12 (before)                       run 22 (after)
   class                 buffers area    class                 buffers area
   sram                      637  50.4   sram                      650  56.7
   scan_same_branch          116   6.8   scan_same_branch          314  18.5
   scan_cross_branch        5490 322.2   scan_cross_branch          58   3.4
   functional                636  39.2   functional               1228  73.3
   total                    6879 418.7   total                    2250 151.9

Four in five sat on scan links between registers of different clock-gate
branches. The chains were stitched along one path up and down 10 um columns,
so neighbouring registers of different branches followed each other, and the
tree builder balances gated branches only coarsely, so such a link sees the
skew between two branches at FF. The 101 clock gates and the two ungated
trees make 103 branches.

The stitch path now visits one branch at a time, in the order of the branch
centres along the same column path, and walks each branch up and down its
columns from the end nearer the last branch. The chains still cut the path
into eight equal pieces with the clk registers first. Links across branches
fell from 8,016 of 14,004 to 102, and their hold buffers from 5,490 to 58.
Run 13 tried it on the netlist and outline of run 12 (2,563 buffers, with
setup and hold met), and run 22 is the signed-off layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 22
   * - hold buffers
     - 6,879
     - 2,250
   * - their cell area
     - 419 um2
     - 152 um2
   * - cells in the routed database
     - 69,752
     - 65,398
   * - workload power, sign-off ``power``
     - 65.0 mW
     - 64.8 mW
   * - hold slack at FF
     - +5.7 ps (router)
     - +8.6 ps (sign-off)
   * - global-route wire length, all nets
     - 649,935 um
     - 622,582 um

The workload power hardly moved (0.2 mW), because scan links do not toggle
in functional mode; the saving is in area, 267 um2 of buffers, and in the
cells that placement and routing must handle.

The functional hold buffers doubled (636 to 1,228). Run 22 has a new outline
and a partial blockage in placement as well, so the count is not a clean
comparison, but run 13 on the old placement also rose to 1,340. By the
register that each delays, the rise is at the beat slot's lane registers
(143 to 412), whose data come from the input buffer on another branch, and in
the bank pipelines (119 to 342); the input buffer's own registers fell (280
to 207). These are paths between differently gated branches. The clock tree
stage of run 13 gave 33.4 ps of clk skew at SS and 26.3 ps at FF, against
29.6 and 19.6 ps in run 12 from the same global placement, so the tree came
out differently once the scan nets had changed. Only 300 of the 14,012
registers had moved in legalization, by at most 1.2 um, so the tree builder
reacts strongly to small changes here. We did not trace it further. The SRAM inputs keep about 80 buffers per macro for the
50 ps of hold that the macro asks at every corner. Run 12's power comes from
the sign-off command's power check alone on that layout; both figures rest on
the typical-only SRAM view and are estimates.

Whole sign-off passes
=====================

``make signoff`` on commit fe24408 rebuilt the layout with the SRAM pin edges
on M5 tracks, M7 over the SRAMs and the dead ``scan_out`` buffers removed. The
project's own checks passed and the sign-off command gave SIGNOFF FAIL on
``record`` alone, because ``runs/signoff.csv`` did not exist yet. A second
run with ``--record`` on the same layout (commit 91e81a5, which changed no
design input) wrote the file and ended:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   SIGNOFF PASS bev_splat: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First whole run (04)
     - This run
   * - setup slack, SS func
     - +46.5 ps
     - +42.0 ps
   * - hold slack, FF
     - +4.8 ps
     - +5.1 ps
   * - router markers
     - 4
     - 0
   * - drop VDD, VSS
     - 2.64%, 3.00%
     - 2.16%, 1.75%
   * - clock skew, port-register skew
     - 35 ps, 29 ps
     - 24 ps, 14 ps
   * - mean clock arrival clk, axi_clk at SS
     - 278 ps, 290 ps
     - 268 ps, 281 ps
   * - worst hold between the domains, FF (own report)
     - not recorded
     - +11.7 ps (clk to axi_clk), +37.2 ps (axi_clk to clk)
   * - power on the workload
     - 62.2 mW
     - 62.7 mW, of which 33.1 mW SRAMs
   * - placed cells, utilization after placement
     - 64,500, 49.6%
     - 65,389, 49.8%
   * - SLVT share (own check)
     - not recorded
     - 2.7%

Notes from the run that are not failures:

* The SRAM's timing view is typical only, so paths through it, and the power
  and drop that rest on its fixed 4 mW, are estimates.
* ``rtl`` proved all but 108 of 40,765 compare points (checksum adder bits),
  which rest on 20,000 random cycles.
* The kit has no LVS deck and no antenna rules. LVS traced metal and vias to
  the cells' pins, and DRC ran on 58 of the 288 windows of 10 um.
* Four mutants survived while the bars passed (93% and 90%). They are listed
  in *Releases of bev_splat*, section *Release 1.0*, with what was done about
  each.

.. image:: images/layout.png

Two-step drain sum and the frozen outline
=========================================

The placement that led to the first sign-off pass read -83.1 ps with ideal
clocks on the drain's sum over the eight banks, which the repair behind the
clock tree then recovered:

.. code-block:: text

   u_tile.g_bank[6].u_bank.drain_sums[18] -> u_tile.u_drain.drain_sum[31]   -83.1
   (from a bank at the east end of the SRAM row to the drain, 8 operands of 16 bits)

That is outside the 47 ps allowed at placement, and a long path is fixed in
the RTL. Each half of the SRAM row is now added first and the two halves a
cycle later, so ``drain_done`` comes one cycle later. The testbench passed
unchanged, with 0.7637 contributions per lane per cycle.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (run 10)
     - After (this run)
   * - worst setup at placement, ideal clocks
     - -83.1 ps
     - +3.0 ps
   * - sign-off setup slack, SS
     - +42.0 ps
     - +41.2 ps
   * - sign-off hold slack, FF
     - +5.1 ps
     - +5.5 ps
   * - drop VDD, VSS
     - 2.16%, 1.75%
     - 2.20%, 2.05%
   * - cells from synthesis, placed
     - 53,654, 65,389
     - 52,719, 64,059
   * - mean clock arrival clk, axi_clk at SS
     - 268 ps, 281 ps
     - 277 ps, 297 ps
   * - mutants caught, all and control
     - 93%, 90%
     - 97%, 90%

``make signoff`` on commit 5499e51 passed every own check and every sign-off
check but ``record``, whose wire length had moved by 2.8% with the new
netlist. The ``--record`` run on the same layout gave
``SIGNOFF PASS bev_splat: 28 passed``.

The netlist change moved the outline computed from it by 0.5 um in width,
which showed that the floorplan still sized the die from each netlist. From
this point the rows and sites come from the committed ``flow/outline.tcl``
(420 rows, 4,102 sites: core 221.508 x 113.400 um, die 231.012 x 115.560 um),
so that a later netlist cannot move the frozen outline.

First layout of the trial netlist
=================================

The first full netlist (8 lanes, 50,451 cells from synthesis) went through
every layout stage, to a routed database with no router marker, and through
sign-off's placement, routing, clocks and slack checks.

At placement the worst setup slack at SS was -50.8 ps (TNS -260.8 ps, 21
endpoints), all on 16-bit adders that synthesis had built as ripple chains of
full-adder cells:

.. code-block:: text

   u_tile.g_bank[7].u_bank.drain_sums[63]   -50.8
   u_tile.u_drain.drain_sum[63]             -25.7
   u_checksum.g_camera[0].sum_q[15]         -18.7

Repair after the clock tree recovered these. On the extracted layout the
sign-off slack check passed in both modes at every corner, with +45.3 ps of
setup and +5.4 ps of hold. The clock trees came out at 267 ps (clk) and
276 ps (axi_clk) at SS after eight delay buffers at the axi_clk root, inside
the 25 ps allowed between them.

Sign-off's electrical check failed on 104 ports that reach logic with no
buffer, so port buffers were added at placement.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Overflow
   * - placement, ideal clocks
     - -50.8
     - +5.5
     -
   * - after the clock tree
     - +35.1
     - +5.0 (FF)
     -
   * - global route
     - +18.6
     - +6.9 (FF)
     - 0
   * - sign-off slack
     - +45.3
     - +5.4
     - 0 router markers

.. image:: images/run01_route.png

Not run on this layout: DRC, LVS, power and IR.

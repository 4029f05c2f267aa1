Centring the axi_clk tree on the routed clk tree
================================================

Paths between ``clk`` and ``axi_clk`` are timed in one core period without a
synchronizer, and the pins may already be 10 ps apart, so the two trees are
matched at the port registers. The clock tree stage adds BUFx4 balance
buffers at the root of the earlier tree until both mean insertions lie within
10 ps, but it measures them on estimated wires. After routing the large clk
tree reads 15 to 20 ps earlier, while the small axi_clk tree hardly moves:

.. code-block:: text

   run 12, clock tree stage   axi_clk against clk  +8.7 ps at SS   0.0 ps at FF
   run 12, routed, extracted  axi_clk against clk +23.5 ps at SS +10.0 ps at FF

Changing the clock wire model of the estimate did not move it (the estimate
was within 2 ps for any wire resistance and capacitance we set), so the
balance is now trimmed after detailed routing, on the router's extraction.

* Run 14 took whole balance buffers out where that brought both corners
  nearer zero. On the routes of run 12 it took one out, predicted -0.9 and
  -4.0 ps, and the clock report read -1.0 and -4.2 ps.
* Run 18 showed that whole buffers are too coarse. Its routes read +18.3 ps
  at SS and +3.8 ps at FF, 14.5 ps apart, and one buffer less gave -6.1 and
  -10.4 ps. The trim now also times every BUFx2 to BUFx12f size for the
  chain on the extracted wires, resizes the remaining buffers to the best,
  legalizes them alone and routes their nets again (run 19: BUFx8, +1.1 and
  -3.5 ps).

.. code-block:: text

   run 22  trim: axi_clk against clk +20.8 ps at SS, +6.7 ps at FF
   run 22  trim: axi_clk chain resized to BUFx8_ASAP7_75t_L, 0 buffers removed (), expected +0.3 ps at SS, -2.1 ps at FF
   run 22  router markers left after the trim: 0

.. list-table::
   :header-rows: 1

   * - Routed layout, project clock report
     - Run 12
     - Run 22
   * - clk mean insertion at the registers, SS and FF
     - 256.7 ps, 153.5 ps
     - 311.8 ps, 186.7 ps
   * - axi_clk mean insertion, SS and FF
     - 280.2 ps, 163.5 ps
     - 312.7 ps, 184.9 ps
   * - axi_clk against clk, SS and FF
     - +23.5 ps, +10.0 ps
     - +0.9 ps, -1.8 ps
   * - port registers against their clock's mean, clk at SS
     - -6.4 to +21.5 ps
     - -6.6 to +8.8 ps
   * - port registers against their clock's mean, axi_clk at SS
     - -2.5 to +2.1 ps
     - -1.3 to +0.9 ps
   * - worst path between the domains, hold at FF
     - 14.2 ps
     - 26.2 ps

Sign-off's own clock figures for run 22 are in its record
(15-eight-lane-signoff).

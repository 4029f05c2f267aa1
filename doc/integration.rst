Integration notes for bev_splat
===============================

``bev_splat`` is delivered as one hard macro for the NPU, which carries two of
them. Its ports and registers are specified in *Interface of bev_splat*. These
notes give what the integrator needs around them: the views, the pin order,
the clocks and resets, the port budgets and the supply.

Hand-off views
--------------

Every view is built from the checkout and the installed tools by ``make
handoff``, which writes them into ``build/layout/views``. The timing views are
written from the sign-off extraction, so ``make signoff`` must have run on the
layout first.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the full layout, standard cells and SRAMs merged
   * - LEF
     - outline, pins on M5 and M7, routing obstructions and the M9 supply straps
   * - Liberty, SS and FF
     - timing of every port against ``clk`` and ``axi_clk``, SS at 0.63 V and 100 C, FF for hold, each written in a session with that corner alone from the sign-off extraction of that corner
   * - netlist
     - the routed Verilog netlist with scan chains stitched
   * - SPEF
     - parasitics of the routed block as sign-off extracted them, for SS and for FF (one set of RC rules on ASAP7, so the two are the same)
   * - SDC
     - the functional constraints without the driving cell, as the Liberty views were written (both modes as signed off are in ``constraints/``)
   * - pin order
     - the committed pin-order file that the pin script reads

The SRAM figures in every timing and power view rest on the kit's
typical-only SRAM model and an estimated 4 mW per SRAM, so they are estimates.

The timing model counts the port budgets from the clock edge at the block's
pins, while sign-off counts them from the clock arrival at the port
registers. Timed in a wrapper with the block's own constraints, the FF view
read 9 to 14 ps more hold slack than sign-off at the inputs and 11 to 14 ps
less at the outputs (``make view-hold-compare``). Hold at the ports should
therefore be read from the FF view with about 15 ps of margin, or from flat
timing with the netlist and SPEF.

Pin order
---------

Every port is on the south edge, on M5 and M7. West to east the groups are:

#. contributions: ``up_valid``, ``up_ready``, ``up_feature``, ``up_weight``,
   ``up_index``, ``up_mask``, ``up_camera``, ``up_last`` (190 pins at eight lanes)
#. drain: ``dr_valid``, ``dr_ready``, ``dr_data``, ``dr_last`` (259 pins)
#. AXI4-Lite and ``irq`` (113 pins)
#. clocks, resets and test: ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``,
   ``scan_en``, ``scan_in``, ``scan_out`` (21 pins)

This is the neighbours' port order. The pin-order file holds the exact order
and positions, and a check in CI compares it with the placed design, so the
order does not change between releases.

Clocks
------

``axi_clk`` is ``clk`` divided by two in the NPU's clock generator, with rising
edges aligned at the block's pins. The phase error between the two clocks at
the pins must stay within 10 ps. The block's constraints add those 10 ps to
the setup and hold uncertainty between the two clocks in both directions.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - 941.18 ps
     - 28 ps
     - 8 ps
   * - ``axi_clk``
     - 1882.35 ps
     - 28 ps
     - 8 ps
   * - between ``clk`` and ``axi_clk``
     -
     - 38 ps
     - 18 ps

Paths between the domains are timed in one core period without synchronizers.
Inside the block the two trees are matched within 25 ps, so the integrator
only has to hold the phase error at the pins. In scan shift both clock ports
are driven at 100 MHz with ``scan_en`` at 1.

Resets
------

Each reset pin goes only to a two-flop synchronizer on its own clock, so both
assertion and release take effect at a clock edge. The pins may be driven
asynchronously, but both clocks must run while either reset is low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - After release
   * - ``rst_n``
     - 4 ``clk`` cycles
     - the tile is cleared in 128 cycles, then ``up_ready`` rises
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles
     - the AXI4-Lite slave answers from the first cycle

The two resets may be asserted and released in any order. At power-up both
must be held low for their minimum times after both clocks run. While a
domain is in reset its ready and valid outputs are low.

Port budgets
------------

The budgets are the delays outside the block, counted from the mean clock
arrival at the block's port registers. Every port is driven by
BUFx2_ASAP7_75t_R, and every output is loaded with 4 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``up_*``
     - ``clk``
     - 400 ps
     - 400 ps
   * - ``dr_*``
     - ``clk``
     - 450 ps
     - 450 ps
   * - ``axi_*``, ``irq``
     - ``axi_clk``
     - 850 ps
     - 850 ps
   * - every port in ``shift``
     - 10 ns scan clock
     - 4 ns
     - 4 ns

Every output comes from a register through at most one gate, and every input
reaches its first register through wire and buffers only.

Power supply
------------

The block's supply is a mesh on M8 and M9, with M8 and M9 kept free of
signals. The NPU connects its own grid to the block's M9 straps. The block was
analysed with bumps on a 50 um pitch for each rail and a row of bumps over the
SRAM row, each feeding the M9 straps under its pad at several points.

The static IR drop is held within 3% on each rail at this level. In the NPU
the drops of the levels add, so the NPU's grid has to keep its own share
within what is left of the chip's limit after the block's 3%. Each SRAM was
counted at 4 mW in all, which the NPU's own analysis should use as well.

Scan
----

Eight chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``, with lengths
within 5% of each other. ``scan_en`` is held at 0 in functional use.

Eight lanes on the six-lane flow
================================

``LANES`` went back to the planned 8 (see *Hornachos-BEV splat unit*, section
Lane count). Synthesis gave 57,390 cells, 14,012 of them registers, and the
floorplan stage sized a new outline from that netlist for 46% starting
utilization: 428 rows and 4,295 sites, core 231.930 x 115.560 um, die
235.386 x 117.720 um (27,710 um2). Runs 12 to 19 use that outline. The
floorplan check read 46.14% on it, since the stage had not counted the
endcaps that the macro row adds, and from run 20 on the outline is 428 rows
by 4,309 sites (die 235.278 x 117.720 um, 27,697 um2, 45.99% in the check),
frozen in ``flow/outline.tcl``.

This run (12, ``build/base8`` on commit 70de5cf with the scripts of run 11)
put the 8-lane netlist through the unchanged flow to a routed layout, to give
the starting figures for the changes that follow. The sign-off command was not
run on it, except its power check for the hold-buffer comparison. The figures
are the router's own, on its extraction.

.. code-block:: text

   first global route overflow: 0
   [INFO GRT-9011] Tightest area (119.7, 46.7) (122.0, 49.0) um: 99% of what detailed routing can fill
   router markers left: 0
   worst slack max 22.86
   worst slack min 5.69
   cells 69752: LVT 19437, RVT 48531, SLVT 1784 (2.6%)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11, 6 lanes
     - Run 12, 8 lanes
   * - cells from synthesis
     - 52,719
     - 57,390
   * - cells in the routed database
     - 64,059 placed
     - 69,752
   * - global-route overflow
     - 0
     - 0
   * - worst setup at SS, router's extraction
     - +41.2 ps (sign-off)
     - +22.9 ps
   * - worst hold at FF, router's extraction
     - +5.5 ps (sign-off)
     - +5.7 ps
   * - hold buffers
     - 6,424
     - 6,879
   * - axi_clk against clk, SS and FF
     - +22.8 ps, +3.0 ps
     - +23.5 ps, +10.0 ps

Four findings from the review of run 11 showed up here as well: the crossbar
hotspot, the hold buffers on scan links, the axi_clk tree landing late, and
no picture of where the units sit. Each has its own record (10 to 13).

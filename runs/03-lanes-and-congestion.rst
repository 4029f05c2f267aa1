Lane count and routing congestion
=================================

The same synthesis at 6 and 7 lanes gave 53,662 and 54,058 cells, against
57,136 at 8. Six lanes come nearest the planned 50,000 cells and still carry
0.764 contributions per lane per cycle in the workload run, so ``LANES`` is 6.

At 6 lanes the clock tree and repairs met setup with +27.6 ps and hold with
+5.9 ps, but global routing stayed near its limit. Runs that changed only the
placement density (0.52, routability-driven) ended with one or two tracks of
overflow at (97, 41) um, in the crossbar. One site of padding on each side of
every cell took the overflow to zero in the first global route, with setup
still at +20 ps after repair.

.. list-table::
   :header-rows: 1

   * - Placement
     - First overflow
     - Final overflow
     - Setup after global route (ps)
   * - density 0.6
     - 1
     - 0
     - +21.5
   * - density 0.52, routability-driven
     - 2
     - 1
     - +9.0
   * - density 0.6, routability-driven, padding 1 site
     - 0
     - 0
     - +20.4

Detailed routing then leaves four markers, all at the read clock pins of
banks 5 and 7. The pin is 24 nm wide and sits 24 nm below the SRAM's M4
supply rail. The router reaches it with a via from M5 and adds an M4 patch
that runs into the macro, too close to the rail and to the macro's
obstruction:

.. code-block:: text

   Metal Spacing  net:VDD net:sram_clock_net_11  (152.166, 112.728) - (152.185, 112.752) M4
   Metal Spacing  net:sram_clock_net_11 inst:u_tile.g_bank[5].u_bank.u_sram.u_macro  M4

Blocking the M5 tracks over and beside the pin column did not stop this via,
and moving the clock buffer 1.5 um lower did not either. Rerouting the two
nets alone gave the same routes. These markers stay open for sign-off's
routing check.

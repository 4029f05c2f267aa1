Supply grid and SRAM pin access
===============================

The first whole sign-off run left the VSS drop at 3.0021% against 3% and four
router markers at the read clock pins of banks 5 and 7. We tried three grids,
each with the SRAMs placed so that every pin column's outer edge sits on an
M5 track, and judged them with sign-off's routing, power and drop checks.

.. list-table::
   :header-rows: 1

   * - Grid
     - Global route
     - Router markers
     - Drop VDD
     - Drop VSS
   * - M6 at 10.8 um, M7 at 21.6 um (first run, pins not aligned)
     - 0
     - 4
     - 2.64%
     - 3.00%
   * - M6 at 5.4 um, M7 at 10.8 um over the core
     - overflow 6
     -
     -
     -
   * - M7 at 10.8 um over the core
     - overflow 2
     -
     -
     -
   * - first grid, pins aligned
     - 0
     - 0
     - 2.64%
     - 2.98%
   * - first grid, pins aligned, M7 at 5.4 um over each SRAM
     - 0
     - 0
     - 2.16%
     - 1.75%

Denser straps over the whole core took routing tracks from the crossbar at the
centre and overflowed. The drop was highest at the SRAMs, which draw 4 mW each
through their M4 rails, and at 21.6 um the core's M7 straps could miss an
8.36 um wide macro altogether. M7 straps over each SRAM, in the macro grid,
carry that current up without touching the centre's tracks.

With the pin edges on M5 tracks the router puts its via on the pin's outer
edge and the M4 patch outside the macro, as it had done for banks 1 and 3,
and the markers were gone.

The figures come from trial copies of the flow. The last row is what the
committed scripts build.

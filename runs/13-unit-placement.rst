Where the units are placed
==========================

No committed picture showed where the placer puts each unit. The unit map
(``flow/units.tcl``) now names a unit for every cell: registers by their
names, the clock tree by tracing back from the clock pins, and every other
cell by the majority of its drivers and loads, level by level out from the
registers. The final layout makes a placement picture from it, here for run
22 (10th to 90th percentile of the cell positions in um below).

.. image:: images/run13_units.png

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - x
     - y
     - Where the plan expects it
   * - input buffer and multipliers
     - 12,971
     - 23 to 112
     - 4 to 31
     - south-west at the ``up_`` pins (x 4 to 79), as placed
   * - checksum
     - 5,558
     - 160 to 213
     - 9 to 31
     - beside the input; placed east of it, next to the CSR
   * - scatter and queues
     - 21,493
     - 45 to 178
     - 29 to 74
     - at the centre under the macro row, as placed, with the queues of banks 3
       and 4 rising between those two SRAMs
   * - bank pipelines
     - 17,976
     - 32 to 204
     - 72 to 106
     - in the channels of the SRAM pairs and just below, as placed
   * - drain
     - 3,858
     - 52 to 184
     - 6 to 97
     - south-centre at the ``dr_`` pins; only the output stage is there
   * - CSR, pass control, reset synchronizers
     - 589
     - 182 to 220
     - 1 to 31
     - south-east at the ``axi_`` pins, as placed

Two units differ from the plan's picture. We read both as following their
widest connections rather than running against the data flow.

* The checksum takes the 384 product bits at the multipliers' east end, but
  its 32 camera sums of 16 bits, its check totals and the compare go to the
  CSR read path and the status registers. The placer puts it between the two,
  east of the multipliers.
* The drain's read and sum stages (D1, D2 and the half sums) sit beside the
  banks that they read, in the bank rows, and the output FIFO entries spread
  from there down to the ``dr_`` pins. The drain is the one unit whose data
  runs from the macro row to the south edge, so it crosses the scatter band.

We tried one guide (run 17): an inclusive region at the ``dr_`` pins (x 130
to 185 um, y 1 to 36 um) for the 1,297 FIFO cells. At global route setup
moved from +23.8 to +23.0 ps and hold from +5.6 to +7.7 ps, and the tightest
gcell went from 100% at the crossbar to 104% at the SRAM 5 pin channel. The
guide gained nothing, so no region is used. The plan's floorplan section now
describes the placement as found.

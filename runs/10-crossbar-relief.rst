Crossbar relief in global placement
===================================

Up to run 12 every cell of the block had one site of padding on each side,
with a target density of 0.6, to clear a global-route hotspot that lies at
the crossbar alone. The congestion picture of run 12 shows where it is: a
band at x 80 to 135 um and y 38 to 55 um, between the beat slot at the south
and the bank queues at the north, where the eight lane buses of about 55 bits
fan out to the eight arbiters. Only the two SRAM pin channels come near it
elsewhere.

.. image:: images/run12_congestion.png

.. code-block:: text

   run 12  [INFO GRT-9011] Tightest area (119.7, 46.7) (122.0, 49.0) um: 99% of what detailed routing can fill

We moved the relief to the crossbar in two steps, each judged at global route
on the same netlist.

* Padding on the scatter and queue cells only (19,166 cells of the unit map),
  none elsewhere (run 15). The crossbar stayed the tightest spot at 100%, and
  setup at global route rose from +17.6 to +23.8 ps, since the rest of the
  block packs closer. Two sites instead of one (run 16) moved the hotspot to
  the SRAM 2 pin channel at 105% and was not taken.
* On the new outline (run 20) padding alone left the crossbar at about 100%
  and the SRAM 2 channel at 105%. A partial blockage that holds the placement
  density to 50% over the band (run 21) gave the lane buses free tracks: the
  crossbar fell to about 80%, and setup at global route rose to +40.4 ps. The
  box is given in fractions of the core, 32% to 60% of its width and 30% to
  50% of its height, and is removed before legalization, since the taps under
  it would fail the placement check.

.. image:: images/run13_congestion_padding_only.png

Run 20 above, padding alone; run 22 below, padding and the partial blockage,
as signed off.

.. image:: images/run13_congestion.png

.. list-table::
   :header-rows: 1

   * - Global route
     - Run 12, every cell padded
     - Run 20, scatter padded
     - Run 22, scatter padded and crossbar held to 50%
   * - overflow
     - 0
     - 0
     - 0
   * - crossbar band, highest gcells
     - 99%
     - about 100%
     - about 80%
   * - tightest gcell
     - 99% at the crossbar
     - 105% at the SRAM 2 pin channel
     - 104% at the SRAM 5 pin channel
   * - worst setup, estimated wires
     - +17.6 ps
     - +17.2 ps
     - +25.8 ps
   * - worst hold, estimated wires
     - +7.0 ps
     - +7.6 ps
     - +8.3 ps

The pictures count usage from the router's guides against the tracks left by
the SRAMs and the grid, scaled to the router's own resource table, so a gcell
over 100% in them is not an overflow of the router. What remains tight is the
routing over SRAMs 2 and 5, where only M5 to M7 pass, and the strip along the
``up_`` pins. Run 21, with the box at whole microns, read +40.4 ps at global
route; the box in fractions of the core moved it by under a micron and run 22
read +25.8 ps, so the figure moves by about 15 ps with small changes to the
placement. Detailed routing of run 22 left no marker.

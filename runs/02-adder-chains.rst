Adder chains and the synthesis margin
=====================================

After the bank's drain bytes got a register of their own, placement at 8
lanes read -94.1 ps on the bank's drain sums, a 16-bit accumulator:

.. code-block:: text

   drain_sums[49] -> drain_sums[63]   16 FAx1 carries, 40 to 80 ps each   -94.1

Synthesis had judged the same path to meet the clock. Its estimate leaves out
the 5% derates and the wires and repair buffers that placement adds, so it
kept the smallest adder form. We made two changes, each checked at placement:

* synthesis aims 100 ps inside the clock (its own setup uncertainty only),
* the FAx1 cell is barred, so carries are built from the faster gates.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - WNS at placement (ps)
     - TNS (ps)
   * - as first written
     - 50,451
     - -94.1
     - -265.9
   * - 100 ps margin
     - 51,950
     - -43.1
     - -196.0
   * - margin and no FAx1
     - 57,136
     - -1.4
     - -1.4

The last netlist then overflowed global routing by 3 tracks at the centre,
where the crossbar sits (images/run04_place.png shows its placement).

.. image:: images/run04_place.png

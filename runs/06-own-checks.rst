The project's own checks on bad inputs
======================================

Each check that the project writes was run once on an input broken on
purpose, in a scratch folder, and failed as it should. None of the broken
inputs is committed.

.. list-table::
   :header-rows: 1

   * - Check
     - Broken input
     - Result
   * - floorplan and scan (``scripts/check_floorplan.py``)
     - two pins swapped; bank 3 turned to MY; a flop in a macro keep-out; one scan link cut; a missing DEF
     - ``FAIL pins out of order from up_valid``, ``FAIL bank 3 macro is FN, expected N``, ``FAIL 1 cells inside a macro keep-out``, ``FAIL chain 7 breaks after ...``; exit 2 on the missing file
   * - placement stage checks
     - a constraint that matches nothing; the ``scan_out`` output delays removed; two macros overlapping
     - FLW-0041 on the constraint and on 8 unconstrained endpoints, FLW-0040 on the overlap
   * - overflow and pin order (``scripts/check_overflow_pins.py``)
     - two ports swapped in the order file; an overflow of 3
     - both fail
   * - SLVT share (``scripts/check_slvt.py``)
     - a DEF with every cell SLVT
     - fails
   * - clock insertions (``scripts/report_clocks.tcl``)
     - ``axi_clk`` delayed by 94 ps
     - fails on the 25 ps bound
   * - four-state reset check (``make xcheck``)
     - a copy of the RTL whose drain FIFO keeps ``head_valid`` through reset
     - ``XCHECK unknown control output``, exit 1
   * - scan shift (``scripts/scan_shift.py``)
     - one link cut; two links swapped; four flops bypassed; one SI tied to 0; a missing netlist
     - ``SCAN FAIL`` each time, for example ``shift FAILED (2466 of 3290 bits wrong ...)``
   * - equivalence (``make equiv``)
     - one AND2 changed to OR2 in a copy of the netlist
     - NOT-EQUIVALENT, naming the cell
   * - model tests (``tests/test_model.py``)
     - one wrong expected value in each test
     - each test failed
   * - testbench
     - twelve private copies, each with one expectation changed, and a reference that leaves out one lane
     - ``BENCH FAIL`` on the run meant to catch each
   * - SRAM power view (``scripts/macro_power_view.py``)
     - a Liberty file with an unbalanced group
     - exit 1

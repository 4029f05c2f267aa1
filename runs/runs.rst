Runs
====

One row per layout run that decided something. Setup and hold are the worst
slack at SS (setup) and FF (hold) in ``func``. Figures from a stage before
routing use estimated wires; rows that reached sign-off give sign-off's
figures. Area is the standard-cell area without fill, taps and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Router DRC
     - Area (um2)
     - Record
   * - 1
     - first netlist, 8 lanes, 50,451 cells
     - sign-off placement, routing, clocks, slack
     - +45.3
     - 0
     - +5.4
     - 0
     - 0
     - 9,936
     - 01-first-layout
   * - 2
     - drain bytes registered in the bank
     - placement
     - -94.1
     - -265.9
     - not recorded
     -
     -
     - not recorded
     - 02-adder-chains
   * - 3
     - synthesis 100 ps inside the clock
     - placement
     - -43.1
     - -196.0
     - not recorded
     -
     -
     - not recorded
     - 02-adder-chains
   * - 4
     - FAx1 barred, 57,136 cells
     - global route, stopped
     - -1.4 (placement)
     - -1.4 (placement)
     - not recorded
     - 3
     -
     - 11,133 (synthesis)
     - 02-adder-chains
   * - 5
     - 6 lanes, 53,662 cells
     - detailed route
     - +21.5 (global route)
     - 0
     - +7.2 (global route)
     - 0
     - 4
     - not recorded
     - 03-lanes-and-congestion
   * - 6
     - density 0.52, routability-driven
     - global route, stopped
     - +9.0 (global route)
     - not recorded
     - -5.2 before repair
     - 1
     -
     - not recorded
     - 03-lanes-and-congestion
   * - 7
     - one site of padding
     - whole sign-off
     - +46.5
     - 0
     - +4.8
     - 0
     - 4
     - 10,074
     - 04-first-signoff
   * - 8
     - M6 at 5.4 um and M7 at 10.8 um over the core
     - global route, stopped
     - +19.3 (global route)
     - not recorded
     - +6.9 (global route)
     - 6
     -
     - not recorded
     - 05-grid-and-pins
   * - 9
     - pin edges on M5 tracks, M7 over the SRAMs
     - routing, power and drop
     - +34.2 (router's extraction)
     - 0
     - +5.6 (router's extraction)
     - 0
     - 0
     - not recorded
     - 05-grid-and-pins
   * - 10
     - whole flow from the committed scripts
     - SIGNOFF PASS
     - +42.0
     - 0
     - +5.1
     - 0
     - 0
     - 10,112
     - 07-signoff-pass
   * - 11
     - two-step drain sum, more bench tests
     - SIGNOFF PASS
     - +41.2
     - 0
     - +5.5
     - 0
     - 0
     - 10,114
     - 08-drain-sum-and-freeze

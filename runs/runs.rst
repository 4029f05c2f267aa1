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
   * - 12
     - 8 lanes, 57,390 cells, flow of run 11
     - detailed route
     - +22.9 (router's extraction)
     - 0
     - +5.7 (router's extraction)
     - 0
     - 0
     - 10,950 (router)
     - 09-eight-lanes
   * - 13
     - scan stitched one clock-gate branch at a time
     - detailed route
     - +23.1 (router's extraction)
     - 0
     - +8.0 (router's extraction)
     - 0
     - 0
     - 10,739 (router)
     - 11-hold-buffers
   * - 14
     - axi_clk balance trimmed on extracted routes, run 12's routes
     - detailed route
     - +22.9 (router's extraction)
     - 0
     - +5.7 (router's extraction)
     - 0
     - 0
     - not recorded
     - 12-clock-trim
   * - 15
     - padding on the scatter cells only
     - global route
     - +23.8 (global route)
     - 0
     - +5.6 (global route)
     - 0
     -
     - not recorded
     - 10-crossbar-relief
   * - 16
     - two sites of padding on the scatter cells
     - global route
     - +26.1 (global route)
     - 0
     - +8.5 (global route)
     - 0
     -
     - not recorded
     - 10-crossbar-relief
   * - 17
     - region for the drain FIFO at the dr\_ pins
     - global route
     - +23.0 (global route)
     - 0
     - +7.7 (global route)
     - 0
     -
     - not recorded
     - 13-unit-placement
   * - 18
     - whole flow at 8 lanes, old outline
     - sign-off, IR not run (stale bumps)
     - +37.2
     - 0
     - +7.9
     - 0
     - 0
     - not recorded
     - 12-clock-trim
   * - 19
     - balance chain resized as well, run 18's routes
     - detailed route
     - +26.1 (router's extraction)
     - 0
     - +5.2 (router's extraction)
     - 0
     - 0
     - not recorded
     - 12-clock-trim
   * - 20
     - outline with the macro row's endcaps counted
     - global route
     - +17.2 (global route)
     - 0
     - +7.6 (global route)
     - 0
     -
     - not recorded
     - 10-crossbar-relief
   * - 21
     - crossbar held to 50% density
     - global route
     - +40.4 (global route)
     - 0
     - +8.2 (global route)
     - 0
     -
     - not recorded
     - 10-crossbar-relief
   * - 22
     - whole flow from the committed scripts, 8 lanes
     - SIGNOFF PASS
     - +41.7
     - 0
     - +8.6
     - 0
     - 0
     - 10,740
     - 15-eight-lane-signoff
   * - 23
     - gate copies of at most 64 registers before the clock tree (trial)
     - detailed route, router's extraction
     - +41.2
     - 0
     - +7.8
     - 0
     - 0
     - 10,839
     - 16-gate-branches
   * - 24
     - 60 um between clock tree buffers (trial)
     - detailed route, router's extraction
     - +35.6
     - 0
     - +7.5
     - 0
     - 0
     - 10,758
     - 16-gate-branches
   * - 25
     - BUFx16f and BUFx24 in the clock tree (trial)
     - detailed route, router's extraction
     - +28.6
     - 0
     - +8.6
     - 0
     - 0
     - 10,744
     - 16-gate-branches
   * - 26
     - release candidate c91e260 from a fresh clone, then ``--release``
     - SIGNOFF PASS, release
     - +41.7
     - 0
     - +8.6
     - 0
     - 0
     - 10,740
     - 17-release
   * - 27
     - release 1.0, commit 30490c7, from a fresh clone, then ``--release``
     - SIGNOFF PASS, release
     - +41.7
     - 0
     - +8.6
     - 0
     - 0
     - 10,740
     - 17-release
   * - 28
     - release 1.1 by functional ECO on release 1.0's routed layout, commit fb342c7
     - SIGNOFF PASS
     - +39.5
     - 0
     - +6.6
     - 0
     - 0
     - 10,931
     - 18-saturation-eco
   * - 29
     - release 1.1, commit bb2d16e, from a fresh clone, then ``--release``
     - SIGNOFF PASS for both releases
     - +39.5
     - 0
     - +6.6
     - 0
     - 0
     - 10,931
     - 18-saturation-eco
   * - 30
     - release 1.2, the 1.2 GHz grade with release 1.1's function, new layout at 833.33 ps, commit 6d66784
     - SIGNOFF PASS
     - +30.3
     - 0
     - +7.5
     - 0
     - 0
     - 11,007
     - 19-speed-grade
   * - 31
     - release 1.2, commit e1eb804, from a fresh clone with all three releases, then ``--release``
     - SIGNOFF PASS for all three releases, release
     - +30.3
     - 0
     - +7.5
     - 0
     - 0
     - 11,007
     - 19-speed-grade
   * - 32
     - release 1.3, the compact outline (22,852 um2, 57.49%) with 83 spare groups, release 1.0's grid, commit 908a0ef
     - sign-off timing and layout; drop on VDD failed at 3.24%
     - +56.1
     - 0
     - +7.6
     - 0
     - 0
     - 10,955
     - 20-compact-outline
   * - 33
     - release 1.3 with denser M7 straps over the end pairs of SRAMs, outline frozen, commit 0c78de1
     - SIGNOFF PASS (with ``--record``)
     - +41.6
     - 0
     - +7.3
     - 0
     - 0
     - 10,973
     - 20-compact-outline
   * - 34
     - release 1.3, commit 892eb72, from a fresh clone with all four releases, then ``--release``
     - SIGNOFF PASS for all four releases, release
     - +41.6
     - 0
     - +7.3
     - 0
     - 0
     - 10,973
     - 20-compact-outline
   * - 35
     - release 1.4, the metal-only ECO on run 33's database: 40 spare gates and 2 spare flops in 13 groups, commit bcc926a (faults fixed in 1d77cc3)
     - SIGNOFF PASS, ``--release``; 97 nets rerouted, 0 cells changed
     - +41.6
     - 0
     - +7.3
     - 0
     - 0
     - 10,973
     - 21-metal-eco
   * - 36
     - release 1.4, commit 1d77cc3, from a fresh clone with all five releases, then ``--release``
     - SIGNOFF PASS for all five releases, release
     - +41.6
     - 0
     - +7.3
     - 0
     - 0
     - 10,973
     - 21-metal-eco
   * - 37
     - release 1.5, the power patch with a gate per bank stage, on release 1.3's crossbar box
     - global routing, overflow 16 tracks
     - +28.0 (clock tree stage)
     - 0
     - +6.1
     - 16
     - -
     - not recorded
     - 23-power-recovery
   * - 38
     - release 1.5, the crossbar box moved onto the new hotspot; logic power 28.88 mW
     - routing, sign-off power
     - +35.1 (router's extraction)
     - 0
     - +8.5
     - 0
     - 0
     - not recorded
     - 23-power-recovery
   * - 39
     - adder and drain operands held at zero when unused; 27.66 mW
     - routing, sign-off power
     - +38.1 (router's extraction)
     - 0
     - +8.8
     - 0
     - 0
     - not recorded
     - 23-power-recovery
   * - 40
     - sizing recovery after routing, 5,568 cells resized; 27.53 mW
     - routing, sign-off power
     - +36.5 (router's extraction)
     - 0
     - +8.7
     - 0
     - 0
     - not recorded
     - 23-power-recovery
   * - 41
     - checksum first stage, running total and pass counter gated; 1,504 clock buffers; 28.18 mW
     - routing, sign-off power
     - +35.0 (router's extraction)
     - 0
     - +7.5
     - 0
     - 0
     - not recorded
     - 23-power-recovery
   * - 42
     - leaf clusters of 32 within 40 um; 27.13 mW
     - routing, sign-off power
     - +33.0 (router's extraction)
     - 0
     - +8.5
     - 0
     - 0
     - not recorded
     - 23-power-recovery
   * - 43
     - leaf clusters of 48 within 50 um; 26.98 mW
     - routing, sign-off power
     - +33.6 (router's extraction)
     - 0
     - +8.7
     - 0
     - 0
     - not recorded
     - 23-power-recovery
   * - 44
     - no copies of the cluster buffers, commit 2d79973; 26.81 mW
     - SIGNOFF PASS
     - +45.3
     - 0
     - +7.6
     - 0
     - 0
     - 10,849
     - 23-power-recovery
   * - 45
     - release 1.5, commit 2d79973, from a fresh clone with all six releases, then ``--release``
     - SIGNOFF PASS for all six releases, release
     - +45.3
     - 0
     - +7.6
     - 0
     - 0
     - 10,849
     - 23-power-recovery
   * - 46
     - release 1.5.1, views with input setup from the late reference arrival, then ``--release``
     - SIGNOFF PASS, release
     - +45.3
     - 0
     - +7.6
     - 0
     - 0
     - 10,849
     - 24-views-1.5.1
   * - 47
     - release 1.6, first full pass, macro rows 28.032 um apart
     - sign-off, electrical and record failed
     - +34.2
     - 0
     - +7.4
     - 0
     - 8
     - 13,570
     - 25-sixteen-banks
   * - 48
     - macro rows 28.080 um apart
     - sign-off, electrical and record failed
     - +34.4
     - 0
     - +6.2
     - 0
     - 0
     - 13,589
     - 25-sixteen-banks
   * - 49
     - input nets held after the clock tree, outline frozen, ``--record``
     - SIGNOFF PASS
     - +31.9
     - 0
     - +7.5
     - 0
     - 0
     - 13,592
     - 25-sixteen-banks
   * - 50
     - run 49 with the sizing recovery, which changed no cell
     - routing
     - +25.8 (router's extraction)
     - 0
     - +8.0
     - 0
     - 0
     - 13,592
     - 25-sixteen-banks
   * - 51
     - release 1.6 with the SRAM clock pins aimed 50 ps ahead of their drivers (``SRAM_CLOCK_LEAD``), in a folder of its own
     - sign-off slack, clocks, electrical, power and ir
     - +34.6
     - 0
     - +7.1
     - 0
     - 0
     - 13,406
     - 26-release-1.6
   * - 52
     - run 51's layout rebuilt in the release folder, views under ``bev_splat_bank16``, ``--record``
     - SIGNOFF PASS
     - +34.6
     - 0
     - +7.1
     - 0
     - 0
     - 13,406
     - 26-release-1.6
   * - 53
     - run 52 with ``--release``: die goal, fourteen faults, committed views
     - SIGNOFF PASS, release
     - +34.6
     - 0
     - +7.1
     - 0
     - 0
     - 13,406
     - 26-release-1.6
   * - 54
     - fresh clone of cd15bc6, ``make signoff`` for releases 1.0 to 1.6
     - SIGNOFF PASS at all seven levels, every final DEF byte for byte
     - +34.6
     - 0
     - +7.1
     - 0
     - 0
     - 13,406
     - 26-release-1.6
   * - 55
     - every level rebuilt with ``scan_en`` timed in ``shift`` and the stand-alone view SDC; ``--only constrained,exceptions --record``
     - SIGNOFF PARTIAL at all seven levels, every final DEF byte for byte, view SDC check passed at both corners
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 27-scan-enable-and-view-sdc
   * - 56
     - fresh clone of 2904b9b, ``make signoff`` for releases 1.0 to 1.6
     - SIGNOFF PASS at all seven levels, every final DEF byte for byte, view SDC check passed (229.7 minutes)
     - +41.7
     - 0
     - +8.6
     - 0
     - 0
     - 10,740
     - 27-scan-enable-and-view-sdc
   * - 57
     - ``--release`` on every level, development tree at cc7e703 with run 55's layouts
     - SIGNOFF PASS at all seven levels with the release bars, every planted fault caught
     - +41.7
     - 0
     - +8.6
     - 0
     - 0
     - 10,740
     - 27-scan-enable-and-view-sdc

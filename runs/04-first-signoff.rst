First whole sign-off run
========================

The 6-lane design, placed with padding and routed with four router markers
left, went through every sign-off check. 25 checks passed, among them bench,
coverage, mutants, gatesim, equiv, rtl, crossings, slack, clocks, electrical,
sdc, power, drc and lvs. Four failed:

.. code-block:: text

   FAIL  structure  unread_input: 39 unread inputs not listed ... axi_araddr[0], axi_araddr[1], axi_arprot[0] ...
                    drivers: 8 nets with drivers that can fight ...: scan_out[0], scan_out[1] ...
   FAIL  routing    rules/Metal_Spacing/M4: 4 ... VDD and sram_clock_net_11 at 152.175 112.740 um ...
   FAIL  ir         drop/VSS: 3.0021 % (at most 3), 21 mV at sram_clock_buffer_10 (149.958, 112.86)
   ERROR record     runs/signoff.csv has no row for bev_splat

* The unread inputs are AXI4-Lite fields that the register map does not use
  (protection, address bits 1 and 0, write data and strobes of bits that no
  register holds). They are listed with that reason.
* The scan stitching moved each ``scan_out`` port to its chain's last flop
  but left the port buffer that synthesis had put after the tie cell. The
  netlist writer named that buffer's net after the port, which gave the port
  two drivers. The stitching now removes the dead buffer and tie cell.
* The four routing markers are the SRAM clock pins of banks 5 and 7. Banks 1
  and 3, whose pin edge happened to sit on an M5 track, were clean, because
  the router put its via on the edge and the M4 patch outside the macro. The
  macro placement now puts every pin column's outer edge on an M5 track.
* The VSS drop peaks between the SRAMs at the north edge, where the SRAMs'
  4 mW each and the SRAM clock buffers draw most current. With M6 straps at
  5.4 um and M7 at 10.8 um (from 10.8 and 21.6 um) a trial layout read 2.15%
  on VSS and 1.62% on VDD.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS func
     - +46.5 ps
   * - hold slack, FF
     - +4.8 ps
   * - clock skew, port-register skew
     - 35 ps, 29 ps
   * - clock insertion at SS, clk and axi_clk
     - 278 ps, 290 ps
   * - power on the workload
     - 62.2 mW, of which 33.1 mW SRAMs
   * - IR drop VDD, VSS
     - 2.64%, 3.00%
   * - placed cells, utilization
     - 64,500, 49.6%
   * - mutants caught, all and control
     - 93%, 90%
   * - line and branch coverage
     - 100%, 100%

The review rows that name a run are covered here: hold at FF on the SRAM
inputs (R11) passed with the SRAM clock pins on the register tree, with 6,005
hold buffers in the whole block (mostly HB1 cells, most of them on scan
links), the two
trees' insertions (R12) differ by 12 ps at SS, the drop (R6) is above, and
the starting utilization (R10) was 46.1% by the floorplan check.

Sign-off at eight lanes
=======================

Run 22 is ``make signoff`` on a clean layout directory at eight lanes, on
commit f481b3d (the scripts of the records 10 to 14, with the outline frozen
at 428 rows and 4,309 sites). The layout was built by ``make final``, the
supply bumps were written from it by ``make power-sources``, and ``make
signoff`` then ran the project's own checks and the sign-off command. Every own
check passed, and the command passed every check but ``record``, whose figures
were still those of the six-lane run:

.. code-block:: text

   FAIL  record       8 of 16 items passed, 0 s
           fail timed_endpoints: 58150, recorded as 55012 (within 1.1e+03)
           fail wire_length_um: 4.8174e+05, recorded as 4.3366e+05 (within 8.67e+03)
   SIGNOFF FAIL bev_splat (not signed off): 28 passed; failed: record

The run with ``--record`` on the same layout then wrote ``runs/signoff.csv``
and gave ``SIGNOFF PASS bev_splat: 28 passed`` with the same figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11, 6 lanes
     - Run 22, 8 lanes
   * - setup slack, SS
     - +41.2 ps
     - +41.7 ps
   * - hold slack, FF
     - +5.5 ps
     - +8.6 ps
   * - drop VDD, VSS
     - 2.20%, 2.05%
     - 2.08%, 2.12%
   * - cells from synthesis (sign-off ``size``), routed
     - 52,719, 64,059
     - 57,256, 65,398
   * - cell area without taps and fill
     - 10,114 um2
     - 10,740 um2
   * - die
     - 26,696 um2
     - 27,697 um2
   * - mean clock arrival clk, axi_clk at SS (sign-off)
     - 277 ps, 297 ps
     - 313.8 ps, 312.3 ps
   * - mean clock arrival clk, axi_clk at FF (sign-off)
     - not recorded
     - 188.6 ps, 184.8 ps
   * - port skew at SS, clk and axi_clk
     - not recorded
     - 10.0 ps, 1.5 ps
   * - hold buffers
     - 6,424
     - 2,250
   * - workload power
     - 62.3 mW
     - 64.8 mW, 33.1 mW of it in the SRAMs
   * - lane_throughput on the RTL
     - 0.764
     - 0.629
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants caught, all and control
     - 97%, 90%
     - 97%, 90%

The locked limits judge the cell count against ``cells = 100000`` times 1.5.
That figure is a ceiling of twice the planned estimate, so that synthesis
settings cannot fail the size check; the design is held to the plan's
estimate, which now gives the counts measured here (57,390 from synthesis,
62,546 placed, 65,398 routed).

Worst endpoints
---------------

From sign-off's timing tables (``scripts/worst_endpoints.py`` on
``timing/func/SS`` and ``timing/func/FF``):

.. code-block:: text

    slack ps  check     from         to           endpoint (startpoint)
        41.6  setup     bank 4       drain        u_tile.u_drain.half_sums[79] (u_tile.g_bank[4].u_bank.drain_sums[0])
        54.6  setup     bank 5       drain        u_tile.u_drain.half_sums[95] (u_tile.g_bank[5].u_bank.drain_sums[17])
        58.5  setup     bank 4       drain        u_tile.u_drain.half_sums[127] (u_tile.g_bank[4].u_bank.drain_sums[50])
        60.2  setup     bank 5       drain        u_tile.u_drain.half_sums[111] (u_tile.g_bank[5].u_bank.drain_sums[33])
        60.8  setup     input        checksum     u_checksum.c1_sum_q[30] (u_multiply.out_mask[3])

         8.6  hold      bank 5       bank 5       u_tile.g_bank[5].u_bank.w1_word[56]/SI (w1_word[57])
         8.7  hold      scatter      scatter      u_scatter.g_buffer[1].stored_q[386]/SI (stored_q[384])
         8.9  hold      bank 5       bank 5       u_tile.g_bank[5].u_bank.r2_result[14]/SI (r2_result[12])
         8.9  hold      scatter      scatter      u_scatter.g_arbiter[6].u_queue.g_entry[4].stored_q[7]/SI (g_entry[6].stored_q[7])
         9.0  hold      bank 0       bank 0       u_tile.g_bank[0].u_bank.w1_word[0]/SI (w1_word[5])

* The four worst setup endpoints are the drain's half-row sums, which add
  the 16-bit drain sums of four banks. The path is logic: a carry-save stage
  and a ripple carry of about 25 cells, 744 ps from clock to data, with short
  wires. The launch register sits behind bank 4's drain clock gate and gets
  its clock 51 ps after the capture register behind the drain's half-sum
  gate, which costs the same in slack.
* The fifth is the checksum's first adder stage, fed by the multipliers' lane
  mask at the other end of the input unit.
* The lane-to-bank paths across the crossbar are not among them. The worst
  path that starts in the scatter has +107.4 ps (the beat slot's clock-gate
  enable), the worst slot-to-queue data path +150.0 ps, and the worst path
  from a queue to its bank's X2 register +679.2 ps.
* The five worst hold endpoints are scan links inside one clock-gate branch,
  at the 8 ps hold uncertainty plus the repair's small margin. Hold repair
  stops at that margin, so these are met by design rather than by accident.

Clean checkout
--------------

``make signoff`` on a fresh clone of commit d9b6534, with an empty ``build/``,
rebuilt synthesis and layout, wrote a final DEF identical byte for byte to that
of run 22, and passed every own check and every check of the command, now
including ``record``:

.. code-block:: text

   SIGNOFF PASS bev_splat: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

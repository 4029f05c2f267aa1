Release 1.0
===========

Release 1.0 is built from commit 30490c7. Run 27 is ``make signoff`` on a
fresh clone of that commit with an empty ``build/``, followed on the same
layout by ``signoff run signoff/bev_splat.toml --release`` and ``make
handoff``. The layout and clock tree scripts are those of run 22, and the
final DEF is the same byte for byte (sha256 b1922fbe...).

.. code-block:: text

   make signoff, commit 30490c7
   PASS floorplan and scan
   overflow: 0 (horizontal 0, vertical 0)
   pins: 583 on the south edge in the recorded order
   cells 65398: LVT 20837, RVT 41980, SLVT 2581 (3.9%)
   XCHECK PASS: 408 samples, every control output known
   SCAN PASS
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       4 of 4 items passed, 98 s
           note: 2 faults are planted only at a release
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bev_splat: 31 passed; not applicable: frozen, antenna, levels

   signoff run signoff/bev_splat.toml --release
   PASS  faults       6 of 6 items passed, 93 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bev_splat: 31 passed; not applicable: frozen, antenna, levels

   report.json of the release run, faults planted only at a release
   pin_order_swapped  the command exited with 2 and printed 'FAIL pins out of order'
   scan_link_skipped  the command exited with 2 and printed 'structure FAILED (no path from net scan_lockup_net'

``antenna`` has nothing to judge, since the kit has no antenna rules.
``frozen`` and ``levels`` do not apply to a flat block without an ECO. The
figures equal those of ``runs/signoff.csv``, so the file was not recorded
again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 27
   * - setup slack at SS, hold slack at FF
     - +41.7 ps, +8.6 ps
   * - hold slack at SS
     - +27.1 ps
   * - drop VDD, VSS
     - 2.08%, 2.12%
   * - die, core, cell area
     - 27,697 um2, 26,889 um2, 10,740 um2
   * - cells from synthesis (``size``), routed
     - 57,256, 65,398
   * - mean clock insertion at the port registers, clk and axi_clk, SS
     - 313.8 ps, 312.3 ps
   * - the same at FF
     - 188.6 ps, 184.8 ps
   * - port skew at SS, clk and axi_clk
     - 10.0 ps, 1.5 ps
   * - clock skew over all registers (``clocks``)
     - 26.6 ps
   * - hold buffers, of them on functional paths
     - 2,250, 1,228
   * - workload power, of it in the SRAMs
     - 64.8 mW, 33.1 mW (estimate)
   * - lane_throughput
     - 0.629
   * - coverage, mutants
     - 100% and 100%, 97% and 90%
   * - router markers, DRC markers judged, LVS
     - 0, 0 (58 of 288 windows), passed without devices

The same three mutants survive as in run 22. The equivalence check with the
RTL left 56 of 43,506 compare points in the checksum to 20,000 random cycles.

Hand-off views
--------------

``make signoff`` now runs sign-off's extraction alone first (``--only
parasitics --out build/signoff/extract``, 3.5 minutes) and writes the views
from it, because the full run empties its own folder and its ``rebuilt``
check needs the views of the layout it judges. The LEF and both Liberty views
committed in ``views/`` were written from run 22's layout, and the check found
them equal to the views of run 27 (``0 entries differ``, LEF equal). ``make
handoff`` on the same layout then wrote every view again (GDS, LEF, Liberty SS
and FF, netlist, SPEF SS and FF, SDC, pin order), and the three committed
files equal them byte for byte.

Stale stages after a sign-off run
---------------------------------

Run 26 was the same sequence on commit c91e260, and passed the same way. Its
``make handoff`` after the sign-off runs, however, rebuilt the clock tree,
global and detailed routing. Every layout stage's stamp held the paths of
sign-off's extraction, which only the ECO stage reads, and those paths exist
only once a sign-off run has been made. The layout came out the same, byte for
byte, since the stages repeat exactly at a fixed thread count, but the rebuild
took five minutes and left a final database newer than the sign-off run
that judged it. Commit 30490c7 keeps those paths in the ECO stage's stamp alone, and
``make handoff`` in run 27 rebuilt no stage.

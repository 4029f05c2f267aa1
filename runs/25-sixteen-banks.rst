Release 1.6: first full pass
============================

Release 1.6 has sixteen banks of 64-word register files behind release 1.5's
ports (*Hornachos-BEV splat unit*, section Sixteen banks). Runs 47 to 49 took
its first netlist (71,118 cells, ``make bank16-synth``) from the floorplan to
a whole sign-off run, and run 50 tried the sizing recovery on it. Every run
used 4 threads for the layout stages and for the router. The layout stages
took about 4 minutes to GDS (clock tree 125 s, global route 41 s, detailed
route 90 s), and a whole sign-off run 13 to 15 minutes.

.. image:: images/bank16-1.6.png

Floorplan and placement
-----------------------

Trial placements through global route judged the crossbar box against
the congestion map, each from the map of the one before. The hotspot is the
crossbar's own wiring, where the lane buses leave the beat slot near x = 59 um
and fan out to sixteen arbiters, and 87% of the horizontal demand in it comes
from the scatter unit's nets.

.. list-table::
   :header-rows: 1

   * - Box, fractions of the core
     - Overflow, first, incremental and final route
     - Placed WNS (ps)
   * - release 1.5's box, scaled
     - 6, 2, 3
     - -10.5
   * - on the hotspot of the run before
     - 3, 1, 3
     - -44.0
   * - wider
     - 17, 18, 30
     - -58.0
   * - none
     - 8, 6, 5
     - -6.6
   * - the 80% contour of the route without a box
     - 1, 1, 1
     - -29.2
   * - reaching the macro band
     - 4, 2, 3
     - -14.3
   * - the 90% contour, 0.24, 0.28, 0.57, 0.41
     - 2, 1, 0
     - -31.4, then -2.2 (run 48)

Two sites of padding on the crossbar's cells (2, 1 and 11 tracks) and a
target density of 0.55 (30, 30 and 28) did not help. The boxes that failed
overflowed along their north edge, where the cells they push out pack
against the queue entries under the band. On the final route the peak is
107% of a gcell's capacity at (73, 59) um with no overflow, so the margin is
thin.

.. image:: images/bank16-1.6-units.png

The unit map shows the eight drain slots' registers at the south beside the
drain FIFO (orange), not in their groups' channels. The word of a bank in
the upper row therefore travels about 150 um to its slot, which made the
drain word the worst class at the placement with the box on the 80% contour
(-29.2 ps). Sign-off met it
by 72.3 ps in run 49.

.. image:: images/bank16-1.6-congestion.png

The drop of the placed floorplan was estimated with ``make
bank16-drop-placed``, because sign-off's drop check stops at the extraction
on a layout without routed nets (``error run: extraction found no routed
net``). The estimate read the groups at 2.05 to 2.24% on both rails and the
worst point outside the untreed clock gates at 2.53% (VDD) and 2.57% (VSS),
so no straps were added over the groups.

Runs
----

* Run 47 stacked the two macro rows 28.032 um apart. Sign-off failed two
  checks. The router left 8 M4 wide-metal spacing markers, one between each
  stacked pair, and sign-off's electrical check found one input without a
  port buffer::

      FAIL  electrical   port_buffers: 1 ports meet logic with no buffer or pad between: axi_araddr[4]

* Run 48 stacked them 28.080 um apart, and the router left no marker. The
  input still lost its buffer. The placed netlist had it (``rebuffer6``), and
  the setup repair after the clock tree took it out.
* Run 49 holds the nets of the data inputs from the clock tree stage on
  (``KEEP_PORT_BUFFERS``), with the outline frozen at 492 rows and 4,957
  sites. ``signoff run signoff/bev_splat_bank16.toml --record``::

      PASS  slack        36 of 36 items passed, 450 s
      PASS  ir           2 of 2 items passed, 693 s
      PASS  electrical   13 of 13 items passed, 445 s
      PASS  mutants      2 of 2 items passed, 456 s
      figures: bench_lane_throughput=0.789 synth_cells=71102 die_area_um2=36428 ... setup_slack_ns=0.031905 hold_slack_ns=0.00753
      SIGNOFF PASS bev_splat_bank16: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  Its final DEF (sha256 beginning 6303271d) was rebuilt byte for byte by
  ``make bank16-final`` on a fresh clone of commit 9aac112, which also rebuilt
  releases 1.0 to 1.5 to their final DEFs after the shared scripts had
  changed. ``make bank16-checks`` passed on it: the floorplan check on the placed and
  the final DEF, overflow 0 with the pins in order, SLVT 3.5% (2,909 of 83,918
  cells), scan shift through all 8 chains, equivalence of the routed netlist
  with the RTL and the four-state reset check.
* Run 50 repeated run 49's layout with the sizing recovery of release 1.5
  (``RECOVERY_MARGINS=30,5``). The repair took its round back and no cell
  changed::

      sizing recovery: 0 cells resized, 0 removed, 0 hold buffers added, 0 nets rerouted, router markers 0
      sizing recovery: no cell changed, because the worst setup slack of +25.8 ps lies below the aim of 40 ps, so the repair takes back every round

  The stage had first failed on the unchanged layout, because the slack
  after the reroute read a fraction of a ps under the slack before. It now
  judges its margins only when a cell changed, and reports why none did.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 47
     - Run 48
     - Run 49
   * - setup at SS
     - +34.2 ps
     - +34.4 ps
     - +31.9 ps
   * - hold at SS and FF
     - +7.4 ps
     - +6.2 ps
     - +7.5 ps
   * - static drop, VDD and VSS
     - 2.55%, 2.56%
     - 2.47%, 2.61%
     - 2.57%, 2.59%
   * - power on the workload
     - 100.8 mW
     - 100.8 mW
     - 100.7 mW
   * - standard-cell area
     - 13,570 um2
     - 13,589 um2
     - 13,592 um2
   * - router markers
     - 8
     - 0
     - 0
   * - sign-off
     - 2 checks failed
     - 2 checks failed
     - SIGNOFF PASS

Run 49's worst setup path runs from the multiply's mask register to the
checksum's first stage, and its worst hold path is a scan link in the camera
sums. The clock tree has a latency of 323 ps at SS, 41 ps of skew and 33.4 ps
of slew at the clock pins. Hold repair added 4,512 buffers against release
1.5's 2,236, of which 1,551 sit at the SRAM inputs and 2,793 on functional
paths (``make report-hold-buffers``).

Not checked
-----------

* The hand-off views of release 1.6, with the hard macro named
  ``bev_splat_bank16``, are written at its release, together with their
  compares against sign-off.
* The die area is not yet among the locked limits, so run 49 judged no
  outline goal.
* Release 1.6 has no planted fault in its sign-off configuration yet.
* The crossbar's peak of 107% of a gcell's capacity leaves little room for a
  change of the crossbar.

Every release: scan enable timed, and a hand-off SDC that reads alone
=====================================================================

Three changes reached every release, 1.0 to 1.6. The shift constraints held
``scan_en`` at 1 by case analysis and gave it no input delay, so no sign-off
mode timed it into the SE pin of a scan flop or the test enable of a clock
gate. The SDC among the hand-off views was the functional one less its driving
cells: it sourced sign-off's own SDC helper for its port budgets, and so could
not be read in the integrator's session. And the power stage's comment above
the core grid named the wrong layers. Run 55 rebuilt every level in the
development tree with the new files, and run 56 is ``make signoff`` on a fresh
clone of commit 2904b9b.

.. image:: images/release-1.0.png

Release 1.0's routed layout, unchanged by this work (final DEF sha256
b1922fbe...).

What changed
------------

* ``constraints/bev_splat_shift.sdc`` no longer sets case analysis on
  ``scan_en``. It is one of the inputs on the scan clock, with the 4 ns budget
  of the other ports (0 ns for hold), because the tester changes it on that
  clock after the last shift and again after the capture. The functional
  constraints still hold it at 0, and the layout's own constraints still free
  it so that it gets a buffer tree and hold repair.
* ``flow/view_sdc.tcl`` writes the hand-off SDC of each corner, in a session of
  its own that reads the netlist, that corner's sign-off SPEF and the
  functional constraints as sign-off does. It takes each clock's mean arrival
  at the block's registers, writes it into the SDC as a number (``set
  clk_arrival``, ``set axi_clk_arrival``), and writes every port delay as the
  budget plus or minus that number, on the clock alone. The SDC sources no file
  and names no pin inside the block.
* ``scripts/check_view_sdc.tcl`` reads that SDC in a plain session with the
  netlist and SPEF, refuses a ``source``, an environment variable, a helper
  procedure, a ``-reference_pin`` or a pin inside the block, and fails unless
  every port delay equals the one that sign-off's budget gives, within
  0.01 ps. ``make handoff-views`` runs it at both corners of every release, and
  ``make view-sdc-check-fail`` shows it failing on the SDC that the views
  carried before and on a stand-alone SDC with its arrivals set to 0.
* ``flow/power.tcl`` states the core grid's strap pitches as the script sets
  them: M5, M6 and M7 at 5.4, 10.8 and 21.6 um.

Run 55: every level rebuilt
---------------------------

The development tree's ``build/`` had been lost, so run 55 laid out every
level from its sources (commit 18e447d with the records below uncommitted),
in three chains side by side on 15 cores: 1.0, 1.1 and 1.2; 1.3, 1.4 and 1.5;
and 1.6 once 1.0 was routed. All seven, with the records below, ended in 44
minutes. Every final DEF
equals its release's byte for byte, since the layout's own constraints were not
changed:

.. list-table::
   :header-rows: 1

   * - Release
     - Final DEF, sha256 begins
     - Timed endpoints, before and after
     - SE pins and test enables timed from ``scan_en``
   * - 1.0
     - b1922fbe
     - 58,150 and 72,263
     - 14,113
   * - 1.1
     - d4aa6642
     - 58,814 and 73,093
     - 14,279
   * - 1.2
     - 77560869
     - 58,816 and 73,095
     - 14,279
   * - 1.3
     - 5fc9e418
     - 58,814 and 73,093
     - 14,279
   * - 1.4
     - 1e610132
     - 58,822 and 73,103
     - 14,281
   * - 1.5
     - 5036726a
     - 58,964 and 73,308
     - 14,344
   * - 1.6
     - bd2ec43e
     - 73,866 and 91,659
     - 17,793

``signoff run CONFIG --only constrained,exceptions --record`` on each level
wrote the two figures that change into ``runs/signoff.csv``: the timed
endpoints above, and 3 exceptions in place of 4 (the case analysis that went).
The record of release 1.0 was made the same way on the same DEF before the
tree was lost. The last column counts the endpoints of ``scan_en`` in the
shift mode's timing at SS in those runs (release 1.0's from run 56), and
equals the rise in timed endpoints.

Scan enable at sign-off
-----------------------

Worst slack of the paths from ``scan_en`` in mode ``shift``, from the slack
lists of sign-off's timing (``timing/shift/SS`` and ``FF``), with release 1.0
from run 56 and the others from run 55's records, which run 56 repeated:

.. list-table::
   :header-rows: 1

   * - Release
     - Setup at SS (ns)
     - Setup at FF (ns)
     - Hold at SS (ps)
     - Hold at FF (ps)
   * - 1.0
     - +5.574
     - +5.735
     - +66.8
     - +41.7
   * - 1.1
     - +5.562
     - +5.725
     - +65.2
     - +41.6
   * - 1.2
     - +5.613
     - +5.751
     - +66.4
     - +47.4
   * - 1.3
     - +5.547
     - +5.721
     - +56.8
     - +31.5
   * - 1.4
     - +5.548
     - +5.720
     - +57.4
     - +31.2
   * - 1.5
     - +5.548
     - +5.722
     - +57.1
     - +34.7
   * - 1.6
     - +5.516
     - +5.703
     - +11.7
     - +17.2

Setup has over 5.5 ns to spare against the 10 ns scan clock with its 4 ns
budget, so the change from shift to capture is no concern. Hold is met with
the layout's own repair, which already saw ``scan_en`` free. Release 1.6's
worst hold (``u_csr.awready_q``) is the lowest at 11.7 ps, at SS.

Hand-off SDC
------------

In run 55 the check passed at both corners of every release: 1,160 port
delays in the view SDC and at sign-off, largest difference 0.000 ps. Each
check also times the block alone with the SDC and sets its worst port slacks
beside those of the same session under the constraints as signed off:

.. list-table::
   :header-rows: 1

   * - Release, corner
     - Input setup (ps)
     - Input hold (ps)
     - Output setup (ps)
     - Output hold (ps)
   * - 1.0 SS
     - 41.5 / 41.5
     - 27.1 / 27.1
     - 139.8 / 130.3
     - 97.0 / 87.5
   * - 1.0 FF
     - 253.7 / 240.5
     - 8.6 / 8.6
     - 279.1 / 274.4
     - 43.4 / 38.7
   * - 1.1 SS
     - 39.4 / 39.4
     - 24.1 / 24.1
     - 131.3 / 124.0
     - 96.2 / 88.9
   * - 1.1 FF
     - 253.2 / 239.5
     - 6.6 / 6.6
     - 274.9 / 272.2
     - 42.9 / 42.8
   * - 1.2 SS
     - 41.7 / 31.2
     - 23.8 / 23.8
     - 81.0 / 71.3
     - 96.6 / 87.0
   * - 1.2 FF
     - 174.8 / 162.3
     - 7.5 / 7.5
     - 203.2 / 202.6
     - 40.4 / 33.4
   * - 1.3 SS
     - 41.6 / 41.6
     - 27.2 / 27.2
     - 141.8 / 133.5
     - 98.2 / 89.9
   * - 1.3 FF
     - 253.1 / 240.9
     - 7.3 / 7.3
     - 302.8 / 297.8
     - 44.3 / 39.2
   * - 1.4 SS
     - 41.6 / 41.6
     - 27.2 / 27.2
     - 141.8 / 139.5
     - 98.2 / 90.6
   * - 1.4 FF
     - 253.1 / 241.3
     - 7.3 / 7.3
     - 302.8 / 298.3
     - 44.4 / 39.8
   * - 1.5 SS
     - 45.2 / 45.2
     - 27.9 / 27.9
     - 161.8 / 156.4
     - 96.3 / 89.1
   * - 1.5 FF
     - 249.2 / 236.0
     - 7.6 / 7.6
     - 302.9 / 300.0
     - 40.7 / 27.6
   * - 1.6 SS
     - 34.5 / 34.5
     - 25.2 / 25.2
     - 128.7 / 121.8
     - 79.2 / 85.8
   * - 1.6 FF
     - 245.7 / 230.4
     - 7.1 / 7.1
     - 286.2 / 276.8
     - 30.4 / 21.0

Each cell gives the view SDC's figure, then sign-off's. The port delays are
the same, so the gaps come from where each budget starts: sign-off starts it at
a register's clock pin, at its late arrival for setup and its early one for
hold, and gives back the part of the clock path that the register shares with
the one at the port, while the view SDC starts it at a fixed number. Input
hold agrees everywhere, which is what the integration notes ask the integrator
to read from flat timing. The outputs and the FF input setup read up to 15.3 ps
more with the SDC than at sign-off, and release 1.6's output hold at SS 6.6 ps
less. Why release 1.2's input setup at SS differs by 10.5 ps when the others
agree was not traced.

``make view-sdc-check-fail`` on release 1.0 in run 56 gave, with paths
shortened::

  view SDC check fails helper.sdc: ... helper.sdc cannot be read alone:
  line 4: if {[info exists ::env(CORE_PERIOD_PS)] && $::env(CORE_PERIOD_PS) ne ""} {
  line 5:   set core_period $::env(CORE_PERIOD_PS)
  line 47: source .../sdc.tcl
  line 48: set core [at_mean_arrival clk]
  line 49: set axi [at_mean_arrival axi_clk]
  view SDC check fails pin_edge.sdc: ... pin_edge.sdc gives 1156 port delays
    apart from sign-off's, for example axi_araddr[0] set_input_delay min:
    0.0000 ps on axi_clk, sign-off 312.304 ps on axi_clk

The committed LEF and Liberty of every release equal the rebuilt views: the
SDC change touches no Liberty view, and each sign-off run's ``rebuilt`` check in
run 56 held them to the ones just built.

Run 56: every release from a fresh clone
----------------------------------------

Run 56 is ``make signoff`` on a fresh clone of commit 2904b9b with an empty
``build/`` and an empty HOME, on 15 cores, with the layout and router at 4
threads. It took 229.7 minutes (14:14 to 18:04 UTC), and CI ran on a second
fresh clone of the same commit beside it for its first 23 minutes (``ci: 13
passed, 0 failed``, 1,406 s). Every level was laid out from its sources,
checked by the project's own checks, given its views with the SDC check, and
run through the whole sign-off:

.. list-table::
   :header-rows: 1

   * - Release
     - Final DEF, sha256 begins
     - Sign-off
   * - 1.0
     - b1922fbe
     - ``SIGNOFF PASS bev_splat: 31 passed``
   * - 1.1
     - d4aa6642
     - ``SIGNOFF PASS bev_splat_saturation: 32 passed``
   * - 1.2
     - 77560869
     - ``SIGNOFF PASS bev_splat_1200: 32 passed``
   * - 1.3
     - 5fc9e418
     - ``SIGNOFF PASS bev_splat_compact: 32 passed``
   * - 1.4
     - 1e610132
     - ``SIGNOFF PASS bev_splat_compact_eco: 32 passed``
   * - 1.5
     - 5036726a
     - ``SIGNOFF PASS bev_splat_lowpower: 32 passed``
   * - 1.6
     - bd2ec43e
     - ``SIGNOFF PASS bev_splat_bank16: 31 passed``

Each DEF equals run 55's and its release's. Each run's record check passed
against the figures that run 55 wrote, the view SDC checks gave the same
figures as in run 55 at every level and corner, and so did the worst paths
from ``scan_en``. ``make signoff`` ended with status 0.

Run 57: the release bars at every level
---------------------------------------

Run 57 is ``signoff run CONFIG --release`` for each of the seven levels, in
the development tree at commit cc7e703 with a clean working tree, on the
layouts of run 55 (final DEFs as above). Each ran on 4 cores, at most three
side by side on 15 cores, each into a folder of its own:

.. list-table::
   :header-rows: 1

   * - Release
     - Sign-off
     - Planted faults
     - Mutants, all and control
     - Minutes
   * - 1.0
     - ``SIGNOFF PASS bev_splat: 31 passed``
     - 6 of 6
     - 96.7%, 90%
     - 41.7
   * - 1.1
     - ``SIGNOFF PASS bev_splat_saturation: 32 passed``
     - 1 of 1
     - 96.7%, 90%
     - 39.2
   * - 1.2
     - ``SIGNOFF PASS bev_splat_1200: 32 passed``
     - 7 of 7
     - 96.7%, 90%
     - 44.1
   * - 1.3
     - ``SIGNOFF PASS bev_splat_compact: 32 passed``
     - 8 of 8
     - 96.7%, 90%
     - 40.6
   * - 1.4
     - ``SIGNOFF PASS bev_splat_compact_eco: 32 passed``
     - 8 of 8
     - 96.7%, 90%
     - 44.8
   * - 1.5
     - ``SIGNOFF PASS bev_splat_lowpower: 32 passed``
     - 9 of 9
     - 93.3%, 85%
     - 46.0
   * - 1.6
     - ``SIGNOFF PASS bev_splat_bank16: 31 passed``
     - 14 of 14
     - 96.7%, 90%
     - 60.7

Every record check passed, and the worst setup and hold slack in ``func`` and
the worst paths from ``scan_en`` in ``shift`` equal run 56's at every level.
The mutants are judged on the locked bench alone, as at every release, so
release 1.5 keeps its five survivors. Release 1.0's last lines::

  PASS  faults       6 of 6 items passed, 294 s
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_lane_throughput=0.6291 ... setup_slack_ns=0.04165
    hold_slack_ns=0.008609 timed_endpoints=72263 exceptions=3 ...
  SIGNOFF PASS bev_splat: 31 passed; not applicable: frozen, antenna, levels

What was not run
----------------

* The view SDC was read only in a timing session of the router. No other
  timer read it.
* The slack gaps between the view SDC and sign-off were measured, not
  corrected: the SDC keeps sign-off's port delays, which is what the check
  holds it to.
* Hold from ``scan_en`` was not given a margin of its own beyond the layout's
  repair; it is met at every level.
* The release bars of run 57 were applied in the development tree, to the
  layouts that run 55 built there, and not on run 56's fresh clone, which was
  no longer at hand.

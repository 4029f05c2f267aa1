Release 1.6: hold buffers, closure and release
==============================================

Release 1.6's RTL and outline were frozen after run 49 (*Release 1.6: first
full pass*). Its die area then joined the locked limits as a goal of at most
36,430 um2. These runs traced the hold buffers, made one change to the clock
tree for them, and took the derivative to its release with views that name
the hard macro ``bev_splat_bank16``. Every layout stage and the router ran on
4 threads. The layout took about 8 minutes from the floorplan to GDS (clock
tree 282 s, global route 46 s, detailed route 120 s), and a whole sign-off run
19 minutes on 15 cores.

.. image:: images/bank16-1.6-release.png

Hold buffers
------------

Run 49's layout carried 4,512 hold buffers against release 1.5's 2,236.
``make bank16-hold-trace`` (``scripts/trace_hold_buffers.tcl``) counts them
by the class of pin that they delay, at FF with estimated wires, and gives
the clock arrival at the capturing pin less that at the launching registers,
each midway between early and late:

.. list-table::
   :header-rows: 1

   * - Class, clock tree stage of run 49
     - Buffers
     - Chains
     - Skew (ps)
   * - SRAM ``wdata_in``
     - 1,256
     - 1,021
     - +7.0
   * - SRAM ``waddr_in``, ``raddr_in``, ``wen_in``, ``ren_in``
     - 128, 124, 16, 14
     - 95, 95, 15, 13
     - +3.8 to +8.0
   * - X2 products of the banks
     - 527
     - 526
     - +2.9
   * - scatter slot lanes
     - 350
     - 350
     - +0.9
   * - input skid and output beats
     - 196, 165
     - 173, 164
     - port, -2.5
   * - all classes
     - 3,154
     -
     -

The global route's hold repair added 1,358 more, which brought the paths
that extraction had moved below the 5 ps margin back to it, and these landed
mostly on the same classes (X2 products 1,103 at the end, input beats 383).

The SRAM inputs are the one class with a cause in the tree. The macro wants
50 ps of hold at every input, and its clock pins stood 2 to 22 ps after the
registers that drive them (mean +10.3 ps at FF, against +4 to +13 ps in
release 1.5). With the SRAM hold buffers taken out, the inputs missed hold by
up to 40 ps at FF (1,142 of 1,248 below 0). Per macro the count was that of
release 1.5 (62 to 65 buffers on ``wdata_in``), so it doubled with the
macros. Their setup slack at SS was 118 ps or more, the hold buffers included.

The clock tree stage already takes the SRAM clock pins off the net before the
tree is built and hangs each on a buffer of its own, sized to match its leaf
registers. With ``SRAM_CLOCK_LEAD`` set it instead aims each pin that many ps
at SS ahead of the mean arrival of the registers that drive the macro's inputs
on that pin, and may feed the buffer from its leaf's node or up to three
levels above it. We set 50 ps, about 30 ps at FF, which covers the 40 ps
shortfall with the drivers' own lag taken back.

.. list-table::
   :header-rows: 1

   * - Clock tree stage (estimated wires)
     - Run 49
     - Run 51, lead 50 ps
   * - hold buffers, all
     - 3,154
     - 1,457
   * - at the SRAM inputs
     - 1,538
     - 536
   * - SRAM clock pins against their drivers at FF
     - +1.7 to +21.1 ps
     - -34.6 to -0.6 ps
   * - setup, worst (flow's timer)
     - +27.7 ps
     - +25.4 ps
   * - setup class ``SRAM write and address``, worst
     - +62.1 ps
     - above 100 ps
   * - setup class ``checksum first adder stage``, worst
     - +27.7 ps
     - +25.4 ps
   * - setup class ``drain word into slot sums and scaling``, worst
     - +52.7 ps
     - +46.2 ps
   * - hold, worst (flow's timer)
     - +6.0 ps
     - +6.0 ps
   * - power at TT on the workload's activity, SRAMs left out
     - 35.8 mW
     - 35.4 mW
   * - clock skew at the registers, SS
     - 39.1 ps
     - 50.7 ps

The setup classes come from ``scripts/timing_list.tcl`` with ``SPEF=estimate``
and ``scripts/timing_classes.py``, the power from ``scripts/drop_estimate.tcl``
on the placed workload's activity. Through routing and sign-off (run 52, same
layout as run 51):

.. list-table::
   :header-rows: 1

   * - Sign-off
     - Run 49
     - Run 52
   * - hold buffers, all (routed)
     - 4,512
     - 2,384
   * - at the SRAM inputs
     - 1,551
     - 560
   * - setup at SS
     - +31.9 ps
     - +34.6 ps
   * - hold at FF
     - +7.5 ps
     - +7.1 ps
   * - power on the workload
     - 100.7 mW
     - 100.3 mW
   * - port skew, ``clk`` at SS (at most 47.1 ps)
     - 16.3 ps
     - 28.5 ps
   * - clock skew
     - 41.4 ps
     - 47.3 ps
   * - cells, standard-cell area
     - 83,918, 13,592 um2
     - 81,587, 13,406 um2

We keep the change. Setup and hold stay met with the same margins, and the
layout has 2,128 fewer buffers. Two things came with it. The buffers fed from
upper levels load those nets with their long wires, which slows the registers
below them, so the tree's skew rose by 6 ps and the port registers' spread
from 16.3 to 28.5 ps, still within sign-off's 47.1 ps. And the lead came out
unevenly: the aim was met within 15 ps at SS when the buffers were placed,
but after the repairs banks 0, 1, 10 and 11 stood only 0.1 to 3.4 ps ahead of
their drivers at FF, and bank 8 by 9.7 ps, so those five kept 62 to 64 hold
buffers on ``wdata_in``. Bank 12 stands 22.0 ps ahead and still kept 59, for a
reason that was not traced. The other ten stand 21 to 34 ps ahead and carry 0
to 31. Aiming at FF after the repair, or driving the long feeds from a buffer
of their own, was not tried.

Worst setup paths
-----------------

``make bank16-worst-paths`` (``scripts/worst_paths.tcl``) on the release
layout at SS with sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - From, at (um)
     - To, at (um)
     - Wire (um)
     - Cells, cell delay
     - Skew (ps)
   * - +34.5
     - ``u_multiply.out_mask[0]``, 38.9, 40.1
     - ``u_checksum.c1_sum_q[61]``, 51.9, 35.5
     - 59.7
     - 21, 730 ps
     - -1.6
   * - +35.4
     - ``u_tile.g_slot[6].u_slot.drain_sums[18]``, 207.2, 38.7
     - ``u_tile.u_drain.half_sums[95]``, 208.0, 21.7
     - 31.5
     - 22, 739 ps
     - -0.7
   * - +36.2
     - ``u_tile.g_bank[15].u_bank.r1_valid``, 214.1, 123.5
     - ``u_tile.g_bank[15].u_bank.r2_result[63]``, 218.6, 120.8
     - 118.1
     - 20, 713 ps
     - -30.7
   * - +37.3
     - ``u_tile.g_bank[14].u_bank.r1_valid``, 193.6, 124.9
     - ``u_tile.g_bank[14].u_bank.r2_result[47]``, 212.7, 118.7
     - 112.9
     - 19, 690 ps
     - -37.2
   * - +37.7
     - ``u_tile.g_bank[8].u_bank.r1_valid``, 56.5, 122.4
     - ``u_tile.g_bank[8].u_bank.r2_result[31]``, 53.8, 113.0
     - 128.9
     - 19, 705 ps
     - -31.1

The first two are logic depth alone: the checksum's first adder stage and the
drain's half-row sum each take about 730 ps in 21 or 22 cells over 30 to 60 um
of wire, 4 ps of it in wire delay. The other three are the accumulate loop of
banks 8, 14 and 15, where R1's valid bit selects the forwarded sum. Their cells
take 690 to 713 ps, and the capturing R2 registers are clocked 31 to 37 ps
before the launching R1 register, because their gate branches now sit under
the nets that the SRAM feeds load. In run 49 the worst five were all of the
first kind (+31.9 to +36.7 ps).

Release
-------

Run 52 is the whole sign-off run with ``--record`` on commit 42d5059, final
DEF sha256 beginning bd2ec43e, and gives ``SIGNOFF PASS`` (30 passed, frozen,
antenna, levels and record not applicable). ``make bank16-checks`` passed on
the same layout: floorplan and scan, overflow and pin order, SLVT 3.0%, clocks,
hold buffers, scan shift through all 8 chains, equivalence of the routed
netlist, the four-state reset check, and the floorplan check on the final DEF.

Run 53 is ``signoff run signoff/bev_splat_bank16.toml --release`` on the same
commit and layout::

  PASS  rebuilt      3 of 3 items passed, 1 s
  PASS  lock         3 of 3 items passed, 1 s
  PASS  slack        36 of 36 items passed, 422 s
  PASS  ir           2 of 2 items passed, 720 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       14 of 14 items passed, 299 s
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_lane_throughput=0.789 synth_cells=71102 die_area_um2=36428 core_area_um2=35558
    cell_area_um2=13406 wire_length_um=6.3937e+05 power_mw=100.31 period_ns=0.94118
    setup_slack_ns=0.034569 hold_slack_ns=0.007082 timed_endpoints=73866 exceptions=4
  SIGNOFF PASS bev_splat_bank16: 31 passed; not applicable: frozen, antenna, levels

The run took 19 minutes. Its faults check planted the fourteen faults listed
in *Releases of bev_splat*, section Planted faults, the three layout faults
included, and each was caught (299 s). The goals check read 36,428 um2
against the locked 36,430 um2 and 0.789 against 0.75.

Views
-----

``make bank16-handoff`` wrote the views into ``build/bank16/views``, and
``make bank16-view-names`` read the macro name in every one::

  name lef build/bank16/views/bev_splat_bank16.lef: bev_splat_bank16, bev_splat_bank16, bev_splat_bank16
  name gds build/bank16/views/bev_splat_bank16.gds: bev_splat_bank16
  name netlist build/bank16/views/bev_splat_bank16.v: bev_splat_bank16
  name spef build/bank16/views/bev_splat_bank16.spef: bev_splat_bank16
  name spef build/bank16/views/bev_splat_bank16_ff.spef: bev_splat_bank16
  name liberty build/bank16/views/bev_splat_bank16_ss.lib: bev_splat_bank16
  name liberty build/bank16/views/bev_splat_bank16_ff.lib: bev_splat_bank16
  pins build/bank16/views/bev_splat_bank16.lef: 585 pins as in views/1.5/bev_splat.lef, 583 on the south edge in the same order
  check_view_names: every view names bev_splat_bank16

``make bank16-view-names-fail`` saw it fail on a LEF that keeps
``bev_splat`` and on one with ``up_valid`` and ``up_ready`` swapped. The
Liberty views raise the input hold arcs by 15.28 ps (``clk``) and 12.13 ps
(``axi_clk``) at FF, and the input setup arcs by 26.29 and 21.15 ps at SS.
Against run 53:

.. list-table::
   :header-rows: 1

   * - View against sign-off, worst slack at each port group
     - Inputs, ``up_``, ``dr_`` and AXI4-Lite
     - Outputs
   * - SS, setup
     - +0.2, +0.1 and -0.5 ps
     - -21.5 to -26.7 ps
   * - FF, hold
     - -0.3, -0.2 and -0.0 ps
     - -12.4 to -15.2 ps
   * - SS and FF with the writer's own input arcs (``make bank16-kind-view-check``)
     - setup +20.6 to +26.5 ps, hold +12.1 to +15.1 ps
     - as above

Both compares passed (``check_view_hold.py``, at most 2.0 ps kinder), and the kind-view check saw both fail on the writer's arcs. The figures come from ``make bank16-view-setup-compare`` and ``make
bank16-view-hold-compare``, and a positive figure means that the view reads
more slack than sign-off.

Every release from a fresh clone
--------------------------------

Run 54 is ``make signoff`` on a fresh clone of commit cd15bc6 with an empty
``build/`` and an empty HOME, on 15 cores, with the layout and router at 4
threads. It took 168.5 minutes, and CI ran beside it for its first 18. Every
level was laid out from its sources, checked by the project's own checks, given
its views and run through the whole sign-off:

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

Each DEF equals the one of its release byte for byte, so the shared changes
of this work (the floorplan stages' shared area sums, the clock tree stage's
SRAM lead, the views' macro name and the shared register-file model) left
releases 1.0 to 1.5 as they were. Each run's record check passed (16 or 17
figures within 2% of ``runs/signoff.csv``), so the README's figures stand, and
each run's rebuilt check held the committed views to the ones just built. The
release 1.5 and 1.6 view compares and the release 1.6 name check passed, and
``make signoff`` ended with status 0.

What was not run
----------------

* The SRAM clock lead was judged at one value (50 ps). Aiming the pins at FF
  after the repairs, or driving the long feeds from a buffer of their own, was
  not tried, and why bank 12 kept 59 hold buffers while 22 ps ahead was not
  traced.
* The power figures of the clock tree stage are the router's at TT on the
  placed netlist's workload activity, with the SRAMs left out. Sign-off's
  power (run 52) is the figure of record.
* The unit and congestion pictures of the release layout were not redrawn,
  since its placement is run 49's. Only the routed layout's picture is new.
* No FN copy was placed, and the NPU's floorplan with two copies was not
  drawn.

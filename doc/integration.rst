Integration notes for bev_splat
===============================

``bev_splat`` is delivered as one hard macro for the NPU, which carries two of
them. Its ports and registers are specified in *Interface of bev_splat*. These
notes give what the integrator needs around them: the views, the placement of
the two copies, the clocks and resets, the port budgets and the supply.

The measured figures below (clock insertion, hold at the ports, supply drop)
are those of release 1.0, run 27 (*Release 1.0*), whose layout is the same
as that of run 22 (*Sign-off at eight lanes*). Those of release 1.2 are given
in its own section and come from runs 30 and 31, which agree. Those of
release 1.3 come from run 33 (*Release 1.3: the compact outline*), those of
release 1.4 from run 35 (*Release 1.4: bus errors as a metal-only ECO*), and
those of release 1.6 from runs 52 and 53 (*Release 1.6: hold buffers, closure
and release*).

Release 1.1
-----------

Release 1.1 adds the count of clipped bytes (SAT_COUNT at 0x028 and bit 2 of
IRQ_STATUS and IRQ_ENABLE, *Interface of bev_splat*, sections *Clipped bytes*
and *Registers*). It was made as a functional ECO on the routed layout of
release 1.0, which moved no cell of that layout.

What changes for the integrator:

* the register map as above. The ID register is unchanged, so software tells
  the releases apart by reading 0x028, which answers SLVERR in release 1.0 and
  OKAY in release 1.1.
* the Liberty views, the netlist, the SPEF and the GDS. The release 1.1 views
  are built into ``build/eco/views`` by ``make handoff`` (or ``make
  eco-handoff``), and the LEF and Liberty are committed in ``views/1.1``.

What does not change: the ports, their pins and pin order, the outline, the
obstructions, the supply straps and the bump feed points. The release 1.1 LEF
equals the release 1.0 LEF below its first line. The port budgets, the 15 ps
hold margin on the FF view and the placement of the two copies below apply to
both releases.

Release 1.2
-----------

Release 1.2 is the 1.2 GHz grade of ``bev_splat``: the function of release
1.1, laid out anew and closed at a core period of 833.33 ps, with
``axi_clk`` at 1666.67 ps. The integrator chooses between the grades by
their Liberty alone.

What is the same as in releases 1.0 and 1.1: the ports, their pins, layers
and pin order, the outline, the obstructions, the supply straps and the bump
feed points. The grade's LEF equals release 1.0's below its first line, and
the register map is that of release 1.1. The port budgets keep their
absolute values (400 ps for ``up_``, 450 ps for ``dr_``, 850 ps for AXI4-Lite
and ``irq``), so the neighbours' wiring needs no change.

What differs:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.2
   * - clocks, ``clk`` and ``axi_clk``
     - 941.18 and 1882.35 ps
     - 833.33 and 1666.67 ps
   * - Liberty views
     - ``views/1.1``
     - ``views/1.2``
   * - mean clock insertion at the port registers, ``clk`` at SS and FF
     - 315.0 and 189.3 ps
     - 274.6 and 165.7 ps
   * - the same for ``axi_clk``
     - 312.6 and 184.9 ps
     - 273.4 and 161.6 ps
   * - FF view against sign-off, hold at the ports
     - 9 to 14 ps more at the inputs, 11 to 14 ps less at the outputs (release 1.0)
     - 9.5 to 12.6 ps more at the inputs, 10.0 to 12.8 ps less at the outputs
   * - power on the workload (estimate)
     - 64.9 mW
     - 73.6 mW
   * - SRAM power in the power figure and the drop (estimate)
     - 4 mW each
     - 4.52 mW each
   * - static drop, VDD and VSS (estimate)
     - 2.08% and 2.12%
     - 2.37% and 2.41%

The 15 ps hold margin on the FF view covers the grade too. The grade's views
are built into ``build/grade/views`` by ``make handoff`` (or ``make
grade-handoff``), and its SDCs there state the grade's period.

Release 1.3
-----------

Release 1.3 is the compact ``bev_splat``: the function of release 1.1 at the
clocks of release 1.0 (941.18 and 1882.35 ps) on a smaller outline, with
spare cells for a fix in the metal layers. Its ports, their names, layers and
order along the south edge, the register map, the port budgets, the scan
ports and the resets are those of release 1.1. The outline, the pin places,
the supply straps and the bump positions are new, so the NPU's floorplan and
its wiring to the neighbours must be redrawn for it, in the same order.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.3
   * - outline
     - 235.278 x 117.720 um (27,697 um2)
     - 213.732 x 106.920 um (22,852 um2)
   * - rows, inside the outline
     - 1.296 um from west and east, 1.080 um from south and north
     - 3.024 um from west and east, 1.080 um from south and north
   * - signal pins, centres on the south edge
     - x = 3.276 to 231.996 um, 0.34 to 0.44 um apart
     - x = 5.004 to 208.716 um, 0.30 to 0.40 um apart
   * - M9 supply straps, 1.6 um wide, 10.8 um apart
     - 22 ``VDD`` and 22 ``VSS``, y = 1.071 to 116.649 um
     - 19 ``VDD`` and 20 ``VSS``, y = 1.071 to 105.849 um, the first ``VSS`` at x = 4.224 um and the first ``VDD`` at x = 6.824 um
   * - bumps in the drop analysis
     - 18 (two rows of nine)
     - 14 (two rows of seven)
   * - static drop, ``VDD`` and ``VSS`` (estimate)
     - 2.08% and 2.12% (release 1.0)
     - 2.61% and 2.54%
   * - mean clock insertion at the registers, ``clk`` at SS and FF
     - 315.0 and 189.3 ps
     - 266.5 and 158.7 ps
   * - the same for ``axi_clk``
     - 312.6 and 184.9 ps
     - 273.1 and 160.8 ps
   * - FF view against sign-off, hold at the ports
     - 9 to 14 ps more at the inputs (release 1.0)
     - 9.7 to 11.5 ps more at the inputs, 9.9 to 11.6 ps less at the outputs
   * - power on the workload (estimate)
     - 64.9 mW
     - 65.0 mW
   * - views
     - ``views/1.1``
     - ``views/1.3``, with the spare-cell list

The 15 ps hold margin on the FF view covers release 1.3 too. Its views are
built into ``build/compact/views`` by ``make handoff`` (or ``make
compact-handoff``).

The pins keep M5 and M7 alternately, 24 and 32 nm wide and 0.6 um long, each
centred on a track of its layer, and the LEF obstructs every layer over the
whole outline as before. Both copies are placed in orientation N, for the
reasons given in Placement of the two copies, and the LEF asks for no halo.
The NPU must leave the same routing channel south of each copy for the 583
wires, now along 203.7 um of edge instead of 228.7 um. Its width was not
analysed.

The supply is fed as for release 1.0, by bumps of 16 um joined through V9 to
every strap of their rail under the pad, but at the derivative's own
positions (``signoff/bev_splat_compact.power.toml``, written by ``make
compact-power-sources``). The two rows are centred at y = 89.04 um over the
SRAM row and at y = 39.04 um, in seven columns 25 um apart from x = 31.866 to
x = 181.866 um. The rails alternate along each row and between the rows, with
``VSS`` first in the upper row, so the upper row has ``VDD`` at x = 56.9,
106.9 and 156.9 um. The figures above hold only for those 14 positions,
moved with each copy's origin.

Spare cells
~~~~~~~~~~~

The layout carries 83 groups of spare cells, named ``spare_<group>_<type>``.
Each holds an inverter, a buffer, a NAND2, a NOR2, an AOI21, an XOR2 and a
scan flop (SDFHx1), all LVT, with a tie-high and a tie-low cell of its own.
Every input of the group is tied (the NAND2 inputs high, all others low, the
flop's clock included), and every output is open. The groups stand in one
row each on a grid of at most 17 um: 13 x 5 below the SRAM row and two in
each strip beside and between the SRAMs. No standard-cell site lies more than
11.6 um from a group. ``views/1.3/bev_splat_spares.txt`` lists every spare
cell with its group, type, cell, position and orientation.

A fix after tape-out reconnects spare cells with new wires in the metal
layers and leaves every base layer as it is. A spare gate's inputs are cut
from its tie net and joined to the signals of the fix, and its output drives
the new load. A spare flop also needs its clock pin moved from the tie net to
a leaf of ``clk`` or ``axi_clk``, whose tree was not built for it, and its
``SE`` pin to ``scan_en`` if it is to join a chain. The routing of such a fix
was not tried on this layout.

Release 1.4
-----------

Release 1.4 is release 1.3 with bus errors and a metal revision in the
register block (*Interface of bev_splat*, sections *Registers* and *Bus
errors*), made as a metal-only change from the layout's spare cells. Every base
layer is release 1.3's: the same cells in the same places, the same outline,
pins, pin order and supply mesh. The LEF is release 1.3's byte for byte, so the
NPU's floorplan, wiring and bumps for release 1.3 serve release 1.4 unchanged.

What software sees:

* a write to any word other than CTRL, STATUS, IRQ_STATUS and IRQ_ENABLE now
  answers SLVERR (a write to a read-only register answered OKAY before), and
  changes nothing. Reads answer as before.
* IRQ_STATUS[3] BUS_ERROR is set by every SLVERR, read or write, and
  IRQ_ENABLE[3] routes it to ``irq``. A driver that writes read-only registers
  on purpose must expect the error and clear the bit.
* REVISION at 0x02C reads 1. Release 1.3 answers SLVERR there, so software can
  tell the two apart. The ID register is unchanged.

What changed in the masks: the layouts of releases 1.3 and 1.4 differ on M1 to
M7 and V1 to V6, 13 masks (``scripts/gds_layer_diff.py`` on the two GDS files).
The base layers, V0, V7, M8, V8 and M9 are the same. Of the 747 spare cells, 42
in 13 groups are used, all south-east of the core's centre near the register
block, and ``views/1.4/bev_splat_spares.txt`` marks each used cell with the
gate or register that it implements. The other 705, 70 groups untouched and
the free cells of the 13, remain for a later fix. REVISION takes each bit from
a tie of its own: bit 0 from the tie-high cell of its group, bits 3 to 1 from
tie-low cells (the A2 pins of the AOI21 cells listed as
``rdata<bit>_revision_n``), so a later metal-only release sets its value by
moving those four connections.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3
     - Release 1.4
   * - setup slack at SS, all paths and the register block's
     - +41.6 ps and +272.5 ps
     - +41.6 ps and +152.2 ps (``axi_araddr[3]`` to BUS_ERROR)
   * - hold slack at FF, all paths and the register block's
     - +7.3 ps and +11.4 ps
     - +7.3 ps and +11.0 ps
   * - mean clock insertion at the registers, ``axi_clk`` at SS and FF
     - 273.1 and 160.8 ps (75 registers)
     - 273.7 and 161.0 ps (77 registers)
   * - clock-pin slew, worst
     - 28.7 ps
     - 28.7 ps
   * - static drop on ``VDD`` (estimate)
     - 2.61%
     - 2.61%
   * - power on the workload (estimate)
     - 65.0 mW
     - 65.0 mW
   * - views
     - ``views/1.3``
     - ``views/1.4``, with the used spares marked

The Liberty views of release 1.4 are written from its own layout. Against
sign-off, its FF view reads 9.5 to 11.8 ps more hold slack at the inputs and
9.7 to 12.0 ps less at the outputs (``make compact-eco-view-hold-compare`` on
the views of run 35), so the 15 ps hold margin on the FF view covers release 1.4 too. Its
views are built into ``build/compact_eco/views`` by ``make handoff`` (or ``make
compact-eco-handoff``).

Release 1.5
-----------

Release 1.5 is a drop-in replacement for releases 1.3 and 1.4. Its function
is release 1.4's at every port in every cycle, REVISION included (it reads 1,
the revision of the function and register map), so drivers and test programs
of release 1.4 serve it unchanged. It is laid out anew on release 1.3's
outline with the same pins, pin order, supply mesh and bumps, and its LEF
equals release 1.3's byte for byte, so the NPU's floorplan, wiring and bumps
serve all three. Its masks are all new, and its spare cells stand on release
1.3's grid, all 747 free (``views/1.5/bev_splat_spares.txt``).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4
     - Release 1.5
   * - power of one copy on the workload (estimate)
     - 65.0 mW, 31.8 mW of it in the logic
     - 60.0 mW, 26.8 mW of it in the logic
   * - both copies of the NPU
     - 130.0 mW
     - 119.9 mW
   * - setup slack at SS, worst
     - +41.6 ps
     - +45.3 ps
   * - hold slack at FF, worst
     - +7.3 ps
     - +7.6 ps
   * - mean clock insertion at the registers, ``clk`` at SS and FF
     - 266.5 and 158.7 ps
     - 297.1 and 178.5 ps
   * - clock-pin slew, worst
     - 28.7 ps
     - 34.1 ps
   * - static drop on ``VDD`` (estimate)
     - 2.61%
     - 2.44%
   * - views
     - ``views/1.4``
     - ``views/1.5``

The power of each copy rests on 4 mW per SRAM and on the workload's activity
without cell delays.

What changes in the Liberty: the clock insertion is about 30 ps later at SS
and 20 ps at FF, so the ports' arcs move with it, and the FF view counts input
hold from the clock arrival at which sign-off starts it (see Hand-off views),
so its input hold arcs are 10.6 to 13.2 ps higher than the writer alone gives, and it
needs no added margin. Against sign-off it reads -0.3 to -4.3 ps at the inputs
and -10.7 to -12.6 ps at the outputs (``make lowpower-view-hold-compare``).
The pin names, directions and capacitances are unchanged. Release 1.5.1
replaces these views.

Release 1.5.1
-------------

Release 1.5.1 is release 1.5 with new Liberty views and nothing else. Its
final DEF is release 1.5's byte for byte (sha256 beginning 5036726a), so the
masks, the LEF, the spare list and every sign-off figure are release 1.5's.
Its views are committed in ``views/1.5`` in place of release 1.5's.

Release 1.5's SS view read 18 to 23 ps more setup slack at the inputs than
sign-off. Sign-off starts an input's setup path at the late clock arrival of
its budget's reference register, which on this layout at SS lies 23.6 ps
(``clk``) and 18.6 ps (``axi_clk``) after the mean insertion, while the view's
budgets are read against the mean. This is the mirror of the hold case that
release 1.5 corrected. Release 1.5.1 raises every input setup arc by the
distance from the mean to the late arrival, measured by ``flow/views.tcl`` on
the layout: 23.55 ps (``clk``) and 18.59 ps (``axi_clk``) at SS. The output
arcs are unchanged.

.. list-table::
   :header-rows: 1

   * - View against sign-off, worst slack at each port group
     - Release 1.5
     - Release 1.5.1
   * - SS, setup at the ``up_``, ``dr_`` and AXI4-Lite inputs
     - +23.0, +23.2 and +18.1 ps
     - -0.5, -0.3 and -0.5 ps
   * - SS, setup at the outputs
     - -18.9 to -23.8 ps
     - -18.9 to -23.8 ps
   * - FF, hold at the ``up_``, ``dr_`` and AXI4-Lite inputs
     - -0.7, -4.3 and -0.3 ps
     - -0.7, -4.3 and -0.3 ps
   * - FF, hold at the outputs
     - -10.7 to -12.6 ps
     - -10.7 to -12.6 ps

The figures come from ``make lowpower-view-setup-compare`` and ``make
lowpower-view-hold-compare`` on the release's sign-off run. A positive figure
means that the view reads more slack than sign-off. Neither view of release
1.5.1 needs a margin at the ports.

Releases 1.0 to 1.4 keep their views, with the writer's arcs. Their SS views
read more setup slack at the inputs than sign-off, so input setup must be read
from them with 26 ps of margin. The outputs read less, so they need none.
``make release-view-compare`` gave these figures against each release's own
sign-off run:

.. list-table::
   :header-rows: 1

   * - Release
     - ``up_`` inputs
     - ``dr_`` inputs
     - AXI4-Lite inputs
     - outputs
   * - 1.0
     - +23.6 ps
     - +23.5 ps
     - +13.0 ps
     - -19.8 to -24.7 ps
   * - 1.1
     - +25.0 ps
     - +24.9 ps
     - +5.0 ps
     - -19.7 to -26.0 ps
   * - 1.2
     - +22.7 ps
     - +22.8 ps
     - +6.3 ps
     - -18.1 to -23.1 ps
   * - 1.3
     - +21.7 ps
     - +21.8 ps
     - +16.4 ps
     - -17.6 to -22.5 ps
   * - 1.4
     - +21.0 ps
     - +21.1 ps
     - +17.0 ps
     - -17.6 to -21.8 ps

Sign-off lists an input only where its path is an endpoint's worst, which
holds for 5 to 9 of the 32 timed AXI4-Lite inputs, so that column can read
low. A one-off probe that timed every input flat at SS from sign-off's
reference registers (run 46, not one of the project's checks) read 16.3 to
19.6 ps more slack in the view than in the layout at every AXI4-Lite input of
these releases, and every ``up_`` and ``dr_`` input within 0.2 ps of the table.
The 26 ps margin covers both.

Release 1.6
-----------

Release 1.6 is the hard macro ``bev_splat_bank16``. Its function is release
1.5's at every port, with the tile held in sixteen banks of
``fakeregfile_64x64`` (*Hornachos-BEV splat unit*, section Sixteen banks), so
drivers and test programs of release 1.5 serve it unchanged. Only the rate at
which ``up_ready`` takes beats differs (*Interface of bev_splat*). After a core
reset the tile is cleared over 128 cycles, as in release 1.5. Its views name the
macro ``bev_splat_bank16`` (LEF MACRO, Liberty cell and library, GDS top cell,
netlist module and SPEF design), so that one library can hold it beside
``bev_splat``. The RTL top inside it, and the instance names in its netlist,
are those of ``bev_splat``.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.5
     - Release 1.6
   * - die, 2:1, long edge south
     - 213.732 x 106.920 um = 22,852 um2
     - 269.838 x 135.000 um = 36,428 um2
   * - pins
     - 583 on the south edge over 203.7 um
     - the same names, layers, widths and order, over 263.7 um
   * - workload throughput, contributions per lane per cycle
     - 0.629
     - 0.789
   * - power of one copy on the workload (estimate)
     - 60.0 mW, 32 mW of it in 8 SRAMs
     - 100.3 mW, 64 mW of it in 16 SRAMs
   * - both copies of the NPU
     - 119.9 mW
     - 200.6 mW
   * - static drop on ``VDD`` and ``VSS`` (estimate)
     - 2.44%, 2.39%
     - 2.58%, 2.44%
   * - supply bumps of 16 um on a 50 um pitch
     - 7 ``VDD`` and 7 ``VSS``
     - 11 ``VDD`` and 11 ``VSS``
   * - mean clock insertion at the registers, ``clk`` at SS and FF
     - 297.1 and 178.5 ps
     - 331.7 and 208.0 ps
   * - port skew, ``clk`` at SS
     - 16.3 ps
     - 28.5 ps
   * - setup and hold slack, worst
     - +45.3 ps, +7.6 ps
     - +34.6 ps, +7.1 ps
   * - views
     - ``views/1.5``
     - ``views/1.6``

The drop holds only with a bump over each of the 22 positions in
``signoff/bev_splat_bank16.power.toml`` (two rows, centred at y = 55.9 and
105.9 um), moved with each copy's origin, each joined through V9 to every strap of its rail under the
pad. The SRAMs are counted at 4 mW each, as for the earlier releases.

The pins keep release 1.5's layers, widths and offsets from the track grid
(M5 pins 12 nm past a multiple of 48 nm, M7 pins 16 nm past a multiple of
64 nm), and ``make bank16-view-names`` holds the LEF's pins and their order
to release 1.5's. The outline and the pin places are new, so the NPU's
floorplan and its wiring to the neighbours must be redrawn for release 1.6 in
the same order, along 263.7 um of edge rather than 203.7 um. Both copies are
placed in orientation N for the reasons given in Placement of the two copies,
with the mirror line of an FN copy at x = 134.919 um. The LEF obstructs every
layer over the whole outline and asks for no halo. Its spare cells stand in
132 groups of release 1.3's kind, all 1,188 free
(``views/1.6/bev_splat_bank16_spares.txt``).

The Liberty views count input hold and setup from sign-off's budget origin, as
release 1.5.1's do. They raise the input hold arcs by 15.28 ps (``clk``) and
12.13 ps (``axi_clk``) at FF, and the input setup arcs by 26.29 and 21.15 ps at
SS. Against sign-off (run 53):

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

The figures come from ``make bank16-view-setup-compare`` and ``make
bank16-view-hold-compare``, and a positive figure means that the view reads
more slack than sign-off.

Neither view of release 1.6 needs a margin at the ports.

Hand-off views
--------------

Every view is built from the checkout and the installed tools by ``make
handoff``, which writes them into ``build/layout/views``. It first runs the
sign-off command's extraction alone on the final layout, and writes each
timing view from the extraction of that corner. The LEF and both Liberty
views are also committed in ``views/``, and every sign-off run checks that
they equal the views built from its layout. ``make handoff-update`` renews
them.

.. list-table::
   :header-rows: 1

   * - View
     - Content
     - Committed
   * - GDS
     - the full layout, standard cells and SRAMs merged
     - no
   * - LEF
     - outline, pins on M5 and M7, supply straps on M9 and obstructions over the whole outline (see Edges and keep-outs)
     - yes
   * - Liberty, SS
     - timing of every port against ``clk`` and ``axi_clk`` at 0.63 V and 100 C, for setup. Up to release 1.4, input setup must be read from this view with 26 ps of margin (see Release 1.5.1)
     - yes
   * - Liberty, FF
     - the same at FF, for hold. Hold at the ports must be read from this view with 15 ps of margin (see below)
     - yes
   * - netlist
     - the routed Verilog netlist with scan chains stitched
     - no
   * - SPEF
     - parasitics of the routed block as sign-off extracted them, for SS and for FF (one set of RC rules on ASAP7, so the two are the same)
     - no
   * - SDC, SS and FF
     - the functional constraints as signed off, one file for each corner, with the period and each clock's mean arrival at the registers written as numbers (see below). Both modes as signed off are in ``constraints/``
     - no
   * - pin order
     - the committed pin-order file that the pin script reads
     - in ``flow/``

Each Liberty view is written in a session with its corner alone. The SRAM
figures in every timing and power view rest on the kit's typical-only SRAM
model and an estimated 4 mW per SRAM, so they are estimates.

Each SDC reads alone in a plain session of the integrator's tools. It sources
no file and names no pin inside the block, and it counts every port budget
from the clock's mean arrival at the block's registers at its corner, written
as a number (313.8 ps for ``clk`` and 312.3 ps for ``axi_clk`` at SS in
release 1.0). ``flow/view_sdc.tcl`` writes it in a session that reads the
constraints as sign-off does. ``make handoff`` then reads it with the netlist
and that corner's SPEF in a plain session (``scripts/check_view_sdc.tcl``)
and fails unless every port delay equals, within 0.01 ps, the one that
sign-off's budget gives from the clock's edge at the pins. Sign-off starts
each budget at a register near the mean, at its late arrival for setup and its
early one for hold, and gives back the clock path that an output's register
shares with it, so block-alone timing with the SDC reads somewhat more slack
than sign-off. In run 56 the 1,160 port delays of every release agreed at
both corners (largest difference 0.000 ps). Timed alone with the SDC, the
worst input hold slack equalled sign-off's in every release at both corners,
and so did the worst input setup slack at SS except in release 1.2 (10.5 ps
more). Input setup at FF read 11.8 to 15.3 ps more, and the outputs 0.1 to
13.1 ps more, except output hold of release 1.6 at SS, which read 6.6 ps
less.

The timing model counts the port budgets from the clock edge at the block's
pins, while sign-off counts them from the clock arrival at the port
registers. Timed in a wrapper with the block's own constraints, the FF view
read 9 to 14 ps more hold slack than sign-off at the inputs and 11 to 14 ps
less at the outputs (``make view-hold-compare``). Hold at the ports should
therefore be read from the FF view with 15 ps of margin, or from flat timing
with the netlist and the FF SPEF and SDC.

The gap is in where the budgets start, not in the view. Sign-off starts an
input's hold path at the early clock arrival at the budget's reference
register, derated over the whole tree and with no credit for the part that it
shares with the capturing register, while the view's arcs count from the clock
at the pins and the budgets are read against the mean arrival. On release 1.4
at FF the early arrival lay 11.9 ps (``clk``) and 9.6 ps (``axi_clk``) before
the mean, which is the whole gap. Release 1.5's views (``VIEW_HOLD_MODEL =
early-reference`` in ``flow/views.tcl``) raise every input hold arc by that
distance, measured on their own layout (13.2 ps for ``clk`` and 10.6 ps for
``axi_clk`` at FF), and ``scripts/check_view_hold.py`` fails the release when
the FF view reads more than 2 ps above sign-off at any port group. The views of
releases 1.0 to 1.4 are kept as committed, with the 15 ps margin. The same
origin makes the SS views read more setup slack at the inputs than sign-off,
by the distance from the mean to the late arrival at the reference register.
Release 1.5.1's views raise every input setup arc by that distance, and
``make lowpower-view-setup-compare`` fails the release when the SS view reads
more than 2 ps above sign-off at any port group. The SS views of releases 1.0
to 1.4 are kept as committed, with the 26 ps margin at the inputs.

Pin order
---------

Every port is on the south edge, on M5 and M7. West to east the groups are:

#. contributions: ``up_valid``, ``up_ready``, ``up_feature``, ``up_weight``,
   ``up_index``, ``up_mask``, ``up_camera``, ``up_last`` (190 pins at eight lanes)
#. drain: ``dr_valid``, ``dr_ready``, ``dr_data``, ``dr_last`` (259 pins)
#. AXI4-Lite and ``irq`` (113 pins)
#. clocks, resets and test: ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``,
   ``scan_en``, ``scan_in``, ``scan_out`` (21 pins)

This is the neighbours' port order. The pin-order file holds the exact order
and positions, and a check in CI compares it with the placed design, so the
order does not change between releases.

Placement of the two copies
---------------------------

Both copies are placed in orientation N. Only N keeps the pins on the south
edge in the neighbours' west-to-east order.

.. list-table::
   :header-rows: 1

   * - Orientation
     - Pin edge
     - Order along the edge
   * - N (R0)
     - south
     - as in the pin-order file
   * - FN (MY)
     - south
     - reversed
   * - FS (MX)
     - north
     - as in the pin-order file
   * - S (R180)
     - north
     - reversed

A mirrored copy (FN) would need the neighbours' port order reversed as well,
or its buses would cross the neighbours' over the whole edge. Its supply
straps and the bump feed points of the drop analysis would be mirrored about
the block's centre line (x becomes 235.278 um minus x), so in each close pair
of straps ``VSS`` would lie east of ``VDD`` rather than west.

Its pins would also leave the NPU's tracks. The M5 pins stand 12 nm past a
multiple of the 48 nm M5 pitch, and the M7 pins 16 nm past a multiple of the
64 nm M7 pitch. An N copy can have every pin on track only where the NPU's M5
track offset lies 4 nm below its M7 offset (modulo 16 nm), and an FN copy
only where it lies 4 nm above. On one set of tracks, one copy then has every
pin on track and the other only its M5 or only its M7 pins. With the NPU's M5
and M7 tracks at the block's offsets (12 nm and 16 nm), an N copy is on track
where its origin lies on a multiple of 192 nm in x. This follows from the
pin positions in the LEF. No mirrored copy was placed or routed.

Edges and keep-outs
-------------------

The LEF is an abstract with every occupied layer blocked, as written by
``make handoff``. It assumes the following at the edges:

* M1 to M9 and the threshold implant layers are obstructed over the whole
  outline, 235.278 x 117.720 um, and no further. Nothing of the NPU can route
  over the block, and the LEF asks for no halo around it. Inside the outline
  the block's rows start 1.296 um from the west and east edges and 1.080 um
  from the south and north edges, and end in endcaps. NPU cells placed
  against the outline were not checked with the kit's DRC deck.
* The 583 signal pins lie on the south edge, each 0.6 um long from the edge
  inward, from x = 3.276 um to x = 231.996 um and 0.34 to 0.44 um apart. They
  alternate between M5 (292 pins, 24 nm wide) and M7 (291 pins, 32 nm wide),
  and each is centred on a track of its layer. Because the block is blocked
  above them, they can be reached only from the south, on M5 and M7. The NPU
  must leave a routing channel south of each copy for those 583 wires. Its
  width was not analysed.
* The supply pins are the M9 straps, 22 for ``VDD`` and 22 for ``VSS``, each
  1.6 um wide and running from y = 1.071 um to y = 116.649 um. The straps of
  one rail stand 10.8 um apart, the first ``VSS`` strap at x = 2.496 um and
  the first ``VDD`` strap at x = 5.096 um. M9 is obstructed around them up to
  the outline, so the straps are connected from above, through V9, and not by
  NPU wires on M9.

Clocks
------

``axi_clk`` is ``clk`` divided by two in the NPU's clock generator, with rising
edges aligned at the block's pins. The phase error between the two clocks at
the pins must stay within 10 ps. The block's constraints add those 10 ps to
the setup and hold uncertainty between the two clocks in both directions.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - 941.18 ps
     - 28 ps
     - 8 ps
   * - ``axi_clk``
     - 1882.35 ps
     - 28 ps
     - 8 ps
   * - between ``clk`` and ``axi_clk``
     -
     - 38 ps
     - 18 ps

Paths between the domains are timed in one core period without synchronizers.
Inside the block, sign-off measured the clock insertion from each clock pin to
the port registers (the registers on port paths) as follows. The port skew is
the largest distance of a port register's clock arrival from the mean.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Port registers
     - Mean insertion
     - Port skew
   * - ``clk``
     - SS
     - 669
     - 313.8 ps
     - 10.0 ps
   * - ``clk``
     - FF
     - 669
     - 188.6 ps
     - 6.2 ps
   * - ``axi_clk``
     - SS
     - 72
     - 312.3 ps
     - 1.5 ps
   * - ``axi_clk``
     - FF
     - 72
     - 184.8 ps
     - 1.6 ps

The mean insertion of ``axi_clk`` lies 1.5 ps below that of ``clk`` at SS and
3.8 ps below at FF, so the integrator only has to hold the phase error at the
pins. The port budgets below count from these mean insertions. The Liberty
views carry them in their arcs, and the NPU's tree must allow for them at the
block's clock pins.

In scan shift both clock ports are driven at 100 MHz. The tester changes
``scan_en`` on that clock between the last shift and the capture, and sign-off
times it as an input with the 4 ns budget of the other ports, into every scan
flop's SE pin and every clock gate's test enable.

Resets
------

Each reset pin goes only to a two-flop synchronizer on its own clock, so both
assertion and release take effect at a clock edge. The pins may be driven
asynchronously, but both clocks must run while either reset is low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - After release
   * - ``rst_n``
     - 4 ``clk`` cycles
     - the tile is cleared, and ``up_ready`` rises at the 130th ``clk`` edge after the reset ends
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles
     - ``axi_awready``, ``axi_wready`` and ``axi_arready`` rise at the first ``axi_clk`` edge after the reset ends, so an access offered at once is taken at the second

The two resets may be asserted and released in any order. At power-up both
must be held low for their minimum times after both clocks run. While a
domain is in reset its ready and valid outputs are low.

Port budgets
------------

The budgets are the delays outside the block, counted from the mean clock
arrival at the block's port registers. Every port is driven by
BUFx2_ASAP7_75t_R, and every output is loaded with 4 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``up_*``
     - ``clk``
     - 400 ps
     - 400 ps
   * - ``dr_*``
     - ``clk``
     - 450 ps
     - 450 ps
   * - ``axi_*``, ``irq``
     - ``axi_clk``
     - 850 ps
     - 850 ps
   * - every port in ``shift``
     - 10 ns scan clock
     - 4 ns
     - 4 ns

Every output comes from a register through at most one gate. Most inputs reach
their first register through wire and buffers only, but these pass through
logic first:

* ``dr_ready``, which forms the drain FIFO's pop and head load, the enable of a
  clock gate. It is the tightest input at setup.
* ``up_valid``, which forms the take with ``up_ready``, ``up_mask``, which
  forms the any-lane flag of error injection, and ``up_last``, which forms the
  last-taken term of the ready register.
* the AXI4-Lite valid, ready, address and strobe inputs, through the handshake
  and the write decode.

Sign-off times them within the budgets above, but their nets should be kept
short at the boundary.

Power supply
------------

The block's supply is a mesh on M8 and M9, with M8 and M9 kept free of
signals. Its static drop was analysed on the sign-off workload (64.8 mW, each
SRAM counted at 4 mW) with ideal supplies at bump feed points over the M9
straps. ``make power-sources`` writes those points from the final layout
(``scripts/power_sources.py``), and the sign-off ``ir`` check reads them:

* 18 bumps of 16 um, nine for each rail, with each rail's bumps 50 um apart
* two rows, centred at y = 99.84 um over the SRAM row and at y = 49.84 um
* nine columns 25 um apart, centred from x = 17.639 um to x = 217.639 um, with
  the rails alternating along each row and between the rows (``VDD`` first
  in the upper row)
* each bump feeding every strap of its rail under its pad, at points 4 um
  apart along the strap: 52 points on ``VDD`` and 48 on ``VSS``

On these points the drop was 2.08% on ``VDD`` and 2.12% on ``VSS``, within
the block's limit of 3%. For these figures to hold, the NPU must feed each
copy at the same places, with a bump of at least 16 um over each of the 18
positions (moved with the copy's origin), joined through V9 to every strap
of its rail under the pad. A single contact for each bump, or fewer bumps,
gives a higher drop, which was not analysed. The drop of the NPU's own grid,
bumps and package adds to the block's, so the NPU has to keep its share
within what is left of the chip's limit after the block's 3%. Each SRAM was
counted at 4 mW in all, which the NPU's own analysis should use as well.

Scan
----

Eight chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``, with lengths
within 5% of each other. ``scan_en`` is held at 0 in functional use.

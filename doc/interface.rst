Interface of bev_splat
======================

This note gives everything that can be seen at the ports of ``bev_splat``, with
``LANES`` at its value of 8. It is written so that a testbench can be built from
it alone. Sizes that follow ``LANES`` are given as formulas. It describes
release 1.4. Every item that release 1.1 adds to release 1.0 is marked, and so is
every item that release 1.4 adds or changes. Releases 1.2 and 1.3 have the
function of release 1.1. Release 1.5 has the function of release 1.4 at every
port in every cycle, including the value of ``dr_data`` while ``dr_valid`` is low,
and changes only its clock gating.

Release 1.6 keeps every port, register, reset and result of release 1.5. Only
the cycles in which ``up_ready`` accepts beats change, because the tile is
held in sixteen banks, so more beats are taken per cycle on average (see
*Throughput*). Every drain beat and every AXI response is the same and comes in
the same order. After a core reset the tile is cleared in 128 cycles, as in
release 1.5, before ``up_ready`` rises. The value of ``dr_data`` while ``dr_valid`` is low is not
specified from release 1.6 on.

Ports
-----

All ports are on the south edge, in the order of the committed pin-order file.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``up_valid``
     - in
     - 1
     - ``clk``
     - a contribution beat is offered
   * - ``up_ready``
     - out
     - 1
     - ``clk``
     - the beat is taken at an edge where valid and ready are both high
   * - ``up_feature``
     - in
     - 32
     - ``clk``
     - channel k (0 to 3) in bits [8k+7:8k], signed INT8
   * - ``up_weight``
     - in
     - 8 x LANES
     - ``clk``
     - lane l depth weight in bits [8l+7:8l], UQ0.8 (value w/256)
   * - ``up_index``
     - in
     - 10 x LANES
     - ``clk``
     - lane l cell index (0 to 1023) in bits [10l+9:10l]
   * - ``up_mask``
     - in
     - LANES
     - ``clk``
     - lane l contributes only when bit l is 1
   * - ``up_camera``
     - in
     - 3
     - ``clk``
     - camera that the beat comes from
   * - ``up_last``
     - in
     - 1
     - ``clk``
     - the beat ends the pass
   * - ``dr_valid``
     - out
     - 1
     - ``clk``
     - a drain beat is offered
   * - ``dr_ready``
     - in
     - 1
     - ``clk``
     - the drain beat is taken at an edge where valid and ready are both high
   * - ``dr_data``
     - out
     - 256
     - ``clk``
     - eight cells of one row, four INT8 channels each
   * - ``dr_last``
     - out
     - 1
     - ``clk``
     - the beat carries row 127
   * - ``axi_awvalid``, ``axi_awready``
     - in, out
     - 1, 1
     - ``axi_clk``
     - write address handshake
   * - ``axi_awaddr``, ``axi_awprot``
     - in
     - 12, 3
     - ``axi_clk``
     - byte address; protection is ignored
   * - ``axi_wvalid``, ``axi_wready``
     - in, out
     - 1, 1
     - ``axi_clk``
     - write data handshake
   * - ``axi_wdata``, ``axi_wstrb``
     - in
     - 32, 4
     - ``axi_clk``
     - write data and byte strobes
   * - ``axi_bvalid``, ``axi_bready``
     - out, in
     - 1, 1
     - ``axi_clk``
     - write response handshake
   * - ``axi_bresp``
     - out
     - 2
     - ``axi_clk``
     - OKAY (0) or SLVERR (2)
   * - ``axi_arvalid``, ``axi_arready``
     - in, out
     - 1, 1
     - ``axi_clk``
     - read address handshake
   * - ``axi_araddr``, ``axi_arprot``
     - in
     - 12, 3
     - ``axi_clk``
     - byte address; protection is ignored
   * - ``axi_rvalid``, ``axi_rready``
     - out, in
     - 1, 1
     - ``axi_clk``
     - read data handshake
   * - ``axi_rdata``, ``axi_rresp``
     - out
     - 32, 2
     - ``axi_clk``
     - read data; OKAY (0) or SLVERR (2)
   * - ``irq``
     - out
     - 1
     - ``axi_clk``
     - level interrupt, high while an enabled IRQ_STATUS bit is set
   * - ``clk``
     - in
     - 1
     -
     - core clock, 941.18 ps
   * - ``axi_clk``
     - in
     - 1
     -
     - AXI4-Lite clock, ``clk`` divided by two, rising edges aligned with ``clk``
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - ``axi_clk``
     - AXI4-Lite reset, active low
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional use
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs

Every output is driven by a register, through at most one gate that forces a
ready or valid output low during its domain's reset.

Contributions
-------------

A beat is taken at a rising edge of ``clk`` where ``up_valid`` and ``up_ready``
are both high. Upstream must hold a beat stable while ``up_valid`` is high and
``up_ready`` is low. ``up_valid`` may fall before the beat is taken, and a beat
withdrawn that way is never taken.

For every lane l whose mask bit is 1, the block computes four products, one per
channel k:

* ``f`` is the signed feature of channel k (-128 to 127) and ``w`` the lane's
  weight as an integer (0 to 255).
* ``p = round_half_even(f * w / 16)``, a signed Q7.4 value from -2040 to 2024.
* ``p`` is added, modulo 2^16, to channel k of cell ``up_index`` of lane l.

Lanes whose mask bit is 0 change nothing. Several lanes of one beat may name the
same cell, and every one of them is added. Because every sum wraps, the order in
which contributions reach a cell does not change the result.

A pass is the run of beats up to and including the one that carries
``up_last``. ``up_ready`` is low from the cycle after that beat is taken until
the last row of the pass has been read from the tile and its checksum has been
compared. Up to five drain beats of the old pass can then still wait at the
drain port while beats of the next pass are taken, because the tile is already
clear. A beat whose
mask is 0 is still taken and still counts as the end of a pass if it carries
``up_last``.

Drain
-----

When every contribution of the pass has reached its cell, the block sends the
tile as 128 drain beats, row r = 0 to 127 in order. Row r holds cells 8r to
8r+7. Cell 8r+b, channel k, is in ``dr_data[32b+8k+7:32b+8k]``. ``dr_last`` is
high on row 127 only.

Each byte is ``saturate_int8(round_half_even(a / 2^s))``, where ``a`` is the
cell's accumulator read as a signed 16-bit number and ``s`` is CTRL.SHIFT as it
was when the drain started. Saturation returns 127 or -128 when the rounded
value is out of range. Every cell is cleared to zero as it is read, so the next
pass starts from an empty tile.

The first beat of a pass is offered (``dr_valid`` rises) at most 73 ``clk``
edges after the edge that takes the pass's last beat, when no drain beat of
the previous pass is still waiting. At six lanes the bound is 59 edges, and in
release 1.6 it is 69 at eight lanes and 55 at six. ``dr_valid`` can be high
in consecutive cycles, and with ``dr_ready`` held high a whole tile leaves in
128 consecutive cycles after the first beat. ``dr_ready`` can fall in any
cycle. No beat is lost or repeated, and a beat is held stable
while ``dr_valid`` is high and ``dr_ready`` is low.

Checksum
--------

For every accepted beat, the products of its masked-in lanes are added per
channel, modulo 2^16, into the sum of the beat's camera (``up_camera``). At the
end of each drain the per-channel sum over the eight cameras (the check total)
is compared with the per-channel sum of all drained accumulators before
shifting (the drain sum). If any channel differs, STATUS.MISMATCH and
IRQ_STATUS.MISMATCH are set. In both cases IRQ_STATUS.PASS_DONE is set and
PASS_COUNT is incremented. Both MISMATCH bits are set at the same ``axi_clk``
edge as PASS_DONE.

The check total, the drain sum and the eight camera sums are copied into
registers at the compare and held until the next compare. The running sums are
then cleared for the next pass. PASS_COUNT and the copied registers change no
later than the ``axi_clk`` edge that sets PASS_DONE, so a read whose AR is
taken after that edge returns the new values.

Clipped bytes
~~~~~~~~~~~~~

Release 1.1 counts the drained bytes of each pass that are clipped. A byte is
clipped when its rounded value ``round_half_even(a / 2^s)`` lies outside -128 to
127. A rounded value of exactly -128 or 127 is not clipped. Note that a shifted
value of -129 that rounds up to -128 (``a / 2^s`` from -128.5 up to but not
including -128) is not counted, even though the drain takes its saturation
decision on the shifted value.

Bank b of the tile holds cells 8r+b (from release 1.6, drain slot b holds them
for its two banks). Each of the eight banks counts the clipped
bytes of its own cells as they are drained, next to its bank sum, up to 512 (128
cells of four channels). The drain adds the eight bank counts in the same two
steps as the drain sum, first two halves of four banks and then the total, which
is at most 4,096. The count adds no cycle to the drain and does not change the
throughput.

At the compare the total is copied into SAT_COUNT together with the check total
and the drain sum, and it is held until the next compare. The running counts
are then cleared for the next pass, as the running sums are. When the total is
not 0, IRQ_STATUS.SATURATED is set at the same ``axi_clk`` edge as PASS_DONE of
that compare. The count and SATURATED do not depend on the outcome of the
compare and are set whether or not MISMATCH is.

Error injection
---------------

Writing 1 to CTRL.INJECT requests one corruption. The request is held in the
core domain and reads back as CTRL.INJECT = 1 until it is applied. It is applied
to the next accepted beat whose mask is not 0, in the lowest lane whose mask bit
is 1: bit 0 of that lane's channel 0 product is inverted after the product has
been added into the camera sum. The cell therefore differs from the reference by
+1 or -1 in channel 0. A pass in which exactly one request is applied ends with
a mismatch. The corruptions of two or more requests applied in one pass can
cancel in the drain sum, so such a pass may end without one. A request written
at ``axi_clk`` edge A while another is pending is merged with it when the
pending one is applied at ``clk`` edge A+1 or later, and is kept as a new
request when the pending one is applied at A. Writing 0 to CTRL.INJECT changes
nothing. A core reset drops a pending request, and an AXI reset leaves it in
place.

Registers
---------

Addresses are byte addresses on 32-bit words. Bits not listed read 0 and ignore
writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0xBE5A0100 + LANES
     - [31:8] block code 0xBE5A01, [7:0] LANES
   * - 0x004
     - CTRL
     - RW
     - 0
     - [3:0] SHIFT, drain shift 0 to 15; [8] INJECT, write 1 to request a corruption, reads 1 while pending
   * - 0x008
     - STATUS
     - RO, W1C on [3]
     - 0
     - [0] BUSY, from the edge that takes a pass's first beat until its compare, flush and drain included; [1] DRAINING, from the drain start until one ``clk`` edge before the compare, which can come while up to five drain beats still wait; [2] CLEARING, the tile is being zeroed after a core reset, while BUSY and DRAINING read 0; [3] MISMATCH, sticky
   * - 0x00C
     - IRQ_STATUS
     - W1C
     - 0
     - [0] MISMATCH, [1] PASS_DONE, [2] SATURATED (release 1.1), [3] BUS_ERROR (release 1.4)
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0
     - [0] MISMATCH, [1] PASS_DONE, [2] SATURATED (release 1.1), [3] BUS_ERROR (release 1.4)
   * - 0x014
     - PASS_COUNT
     - RO
     - 0
     - [31:0] passes compared since the core reset, wrapping
   * - 0x018
     - CHECK_TOTAL_LO
     - RO
     - 0
     - [15:0] channel 0, [31:16] channel 1 of the last check total
   * - 0x01C
     - CHECK_TOTAL_HI
     - RO
     - 0
     - [15:0] channel 2, [31:16] channel 3
   * - 0x020
     - DRAIN_SUM_LO
     - RO
     - 0
     - [15:0] channel 0, [31:16] channel 1 of the last drain sum
   * - 0x024
     - DRAIN_SUM_HI
     - RO
     - 0
     - [15:0] channel 2, [31:16] channel 3
   * - 0x028
     - SAT_COUNT
     - RO
     - 0
     - [12:0] bytes clipped in the last compared pass, 0 to 4,096 (release 1.1)
   * - 0x02C
     - REVISION
     - RO
     - 1
     - [3:0] revision of the function and register map, 1 in releases 1.4 and 1.5 (release 1.4)
   * - 0x040 + 8c
     - CAMERA_SUM_LO(c)
     - RO
     - 0
     - camera c (0 to 7), [15:0] channel 0, [31:16] channel 1 of the last pass
   * - 0x044 + 8c
     - CAMERA_SUM_HI(c)
     - RO
     - 0
     - [15:0] channel 2, [31:16] channel 3

In release 1.0, IRQ_STATUS and IRQ_ENABLE have only bits [1:0], and in releases
1.1 to 1.3 bits [2:0]. The missing bits read 0 and ignore writes. ``irq`` is
high while ``IRQ_STATUS & IRQ_ENABLE`` is not 0, over bits [3:0] in release 1.4,
one ``axi_clk`` cycle after the registers change.

Address bits 1 and 0 are ignored, so an access goes to the word that holds its
byte address. Every other word address in 0x000 to 0xFFC is unmapped. A read
from it returns SLVERR with data 0. A read of a listed register returns OKAY.

In release 1.4 a write to CTRL, STATUS, IRQ_STATUS or IRQ_ENABLE returns OKAY,
and a write to any other word, read-only or unmapped, returns SLVERR and changes
nothing. In releases 1.0 to 1.3 a write to a read-only register returns OKAY and
a write to an unmapped word SLVERR, and neither changes anything. Release 1.0
leaves 0x028 unmapped. In release 1.1 it holds the read-only SAT_COUNT, and the
unmapped words below the camera sums are 0x02C to 0x03C. Release 1.4 maps
REVISION at 0x02C, so they are 0x030 to 0x03C. Byte strobes apply to CTRL,
STATUS, IRQ_STATUS and IRQ_ENABLE, so a field changes only where its byte's
strobe is 1. A write with no strobe set to one of these words returns OKAY.

Bus errors (release 1.4)
~~~~~~~~~~~~~~~~~~~~~~~~

IRQ_STATUS.BUS_ERROR is set at the ``axi_clk`` edge at which the block loads a
response with SLVERR, for a read (at the edge that takes AR) or a write (at the
edge that takes the later of AW and W). A read error and a write error at one
edge set it once. It stays set until software writes 1 to bit 3 of IRQ_STATUS
with strobe 0 set. A W1C of bit 3 and a new bus error at the same edge leave the
bit set, as for the other bits. A read of IRQ_STATUS taken at the edge of a new
error returns the value from before that edge, and the next read shows the bit.
A read or write that returns OKAY never sets it. IRQ_ENABLE.BUS_ERROR gates it
onto ``irq`` as the other enable bits do.

REVISION reads the revision of the function and register map that software
sees in [3:0] and 0 in [31:4]. It is not a revision of the layout: release 1.5,
laid out anew with the function of release 1.4, also reads 1, and a later fix
that changes the function takes the next value on either layout. Each of its
four bits is taken from a tie cell of its own with its own read term, so that a
metal-only release can set any value from 0 to 15 by moving tie connections
alone. No reset changes it.

AXI4-Lite behaviour
-------------------

* One write and one read can be outstanding. AW and W can arrive in either
  order or together. The write takes effect at the ``axi_clk`` edge at which
  the later of the two is taken, and ``axi_bvalid`` rises at that edge.
  ``axi_awready`` and ``axi_wready`` rise again at the edge that takes the
  response.
* A read returns the register as it was just before the edge at which AR is
  taken. ``axi_rvalid`` rises at that edge, and ``axi_arready`` rises again at
  the edge that takes the response.
* A read and a write taken at the same edge: the read returns the value from
  before the write.
* A write and a hardware update of the same register at the same edge: a W1C
  write and a new event on the same IRQ_STATUS or STATUS bit leave the bit set.
  Any other hardware-updated register is read-only, so its update wins.
* A write to IRQ_ENABLE and a SATURATED event at the same edge both take effect
  (release 1.1), and ``irq`` follows one ``axi_clk`` cycle after the registers
  change.
* A W1C of IRQ_STATUS.BUS_ERROR and an SLVERR response loaded at the same edge
  leave the bit set, and a read of IRQ_STATUS at that edge returns the old value
  (release 1.4).
* A read of SAT_COUNT whose AR is taken at the ``clk`` edge that copies the
  count returns the count of the previous pass, by the read rule above
  (release 1.1).
* Writing CTRL.SHIFT while a drain runs does not change that drain, which
  uses the value copied when it started.
* A request on CTRL.INJECT written at ``axi_clk`` edge A applies to the first
  beat with a non-zero mask taken at a core edge after A+1, where A+1 is the
  next ``clk`` edge. A beat taken at A or A+1 may or may not be the one, and
  the testbench must accept either.
* A request on CTRL.INJECT written while the core is in reset may be dropped
  or kept. One written at or before the edge at which the core enters reset
  is dropped, and one written after the reset has ended is kept.

Clocks
------

``axi_clk`` is ``clk`` divided by two outside the block, with rising edges
aligned at the pins. Transfers between the domains are timed in one core period
and use no synchronizer. An event from the core domain (pass done, mismatch and,
from release 1.1, saturated) is held for two core cycles, so exactly one
``axi_clk`` edge sees it.

Resets
------

Each reset pin is sampled by a two-flop synchronizer on its own clock. The
domain's logic is in reset from the second rising edge after the pin falls
until the second rising edge after it rises. Both clocks must run during reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it does alone
   * - ``rst_n``
     - 4 ``clk`` cycles
     - Clears the core: the input buffer, pipelines, queues, checksums, drain,
       PASS_COUNT, the copied totals and camera sums, and a pending INJECT
       request. Release 1.1 also clears the clipped-byte counts and SAT_COUNT,
       so a reset during a drain loses the count of that pass and SAT_COUNT
       reads 0 after it. After release the tile is written to zero (128
       cycles, STATUS.CLEARING), and ``up_ready`` rises at the 130th ``clk``
       edge after the edge at which the reset ends. AXI registers keep
       their values, IRQ_STATUS.BUS_ERROR and IRQ_ENABLE.BUS_ERROR included
       (release 1.4). An event on its way to the AXI domain in the cycles of the
       reset may be lost.
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles
     - Clears CTRL.SHIFT, STATUS.MISMATCH, IRQ_STATUS, IRQ_ENABLE (with their
       BUS_ERROR bits in release 1.4) and any AXI transfer in progress, and
       drives ``irq`` low. An access refused during the reset sets no bus
       error. A pending INJECT request is kept. The core keeps running. SAT_COUNT and the count of a pass
       being drained are kept (release 1.1).
       An event that reaches the AXI domain while it is in reset is lost.

While a domain's logic is in reset, every ready and valid output of that domain
is low, so no port accepts or offers a transfer. A transfer completed at an
edge before the logic enters reset is accepted and then discarded by the reset.
A CTRL.INJECT write taken at the edge at which the AXI domain enters reset
keeps its request, and its write response is dropped with the reset. After
``axi_rst_n``, ``axi_awready``, ``axi_wready`` and ``axi_arready`` rise at the
first ``axi_clk`` edge after the reset ends, so an access offered at once is
taken at the second edge and then served normally.

Throughput
----------

With ``up_valid`` held high, full masks and uniformly random cells, the block
must average at least 0.55 contributions per lane per cycle over whole passes of
2,048 beats, with the flush, the drain and the restart counted. A pass is
counted from the edge at which its first beat is taken to the edge at which the
first beat of the next pass is taken. The workload run prints
``FIGURE lane_throughput`` with that figure. Release 1.6 must average at least
0.75 on the same workload.

The number of beats taken in a given cycle depends on the cells of the beats
before it, so software and testbenches must not expect a beat to be taken in a
particular cycle. Register values that count or sum accepted beats are exact at
the compare of each pass, whatever the cycles in which the beats were taken.

Liberty views from each corner's extraction
===========================================

``flow/views.tcl`` wrote both Liberty views of the hand-off from the one
routed extraction of the flow, while sign-off times each corner on its own
extraction. Each view is now written, in a session of its own, from the
sign-off command's SPEF of that corner. The script refuses a SPEF that is
missing, names another design, has a net count outside the layout's, or
leaves a driver partly annotated, and we saw it refuse the SPEF of an
earlier layout, the flow's own extraction and a copy with one instance
renamed. The FF SPEF is handed off beside the SS one.

On ASAP7 the two SPEF files are the same: sign-off notes that one set of RC
rules serves the slow and the fast corner. So the change is one of source
rather than of figures. The views of run 22 were written from the first
sign-off run of that layout (``make handoff-views``, 14 s for both corners).

``make view-hold-compare`` times the FF view in a one-cell wrapper under the
functional SDC and puts its worst hold slack per port group beside
sign-off's FF slack at the same ports:

.. code-block:: text

   group  side   ports | timed     view   origin port             | timed sign-off port             | view-so
   up_*   input    189 |   189   -166.1     22.6 up_index[72]     |   186     10.8 up_feature[8]    |    11.8
   up_*   output     1 |     1    280.0     91.4 up_ready         |     1    105.0 up_ready         |   -13.6
   dr_*   input      1 |     1   -137.1     51.5 dr_ready         |     1     38.0 dr_ready         |    13.5
   dr_*   output   258 |   258    232.1     43.5 dr_data[200]     |   258     56.7 dr_data[200]     |   -13.2
   axi_*  input     73 |    32   -165.4     19.4 axi_arvalid      |    22     10.8 axi_awaddr[6]    |     8.6
   axi_*  output    41 |    41    228.5     43.7 axi_rresp[0]     |    41     54.9 axi_rresp[0]     |   -11.2
   irq    output     1 |     1    231.9     47.1 irq              |     1     58.3 irq              |   -11.2

On the six-lane layout of run 11, before and after the change, the FF view
read (hold slack in ps, budgets from sign-off's mean clock arrival):

.. list-table::
   :header-rows: 1

   * - Ports
     - FF view from the flow's one extraction
     - FF view from sign-off's FF SPEF
     - sign-off, FF
   * - ``up_*`` inputs
     - 24.4
     - 23.0
     - 10.1
   * - ``dr_*`` outputs
     - 36.8
     - 38.3
     - 51.2
   * - ``axi_*`` inputs
     - 17.6
     - 17.6
     - 7.0
   * - ``axi_*`` outputs
     - 44.5
     - 43.7
     - 54.6

A view has no registers, so its port budgets count from the clock edge at
the block's pins; the ``origin`` column moves them to sign-off's mean clock
arrival at the port registers (clk 188.6 ps, axi_clk 184.8 ps at FF). The
view then reads 9 to 14 ps more hold slack than sign-off at inputs, and 11 to
14 ps less at outputs. On the six-lane layout the same comparison gave the
same pattern, and the old single-SPEF FF view was within 2 ps of the new one.
Most of the gap is the reference point: sign-off's hold budgets count from
the early arrival at the reference register, which at FF lies about 10 ps
before the mean. The rest we take to be the derates, which the timing model
sets aside; that part was read from the timer's source, not measured.

An integrator should therefore read hold at the ports from the FF view with
about 14 ps of margin, or time the block flat with the hand-off SPEF. This is
written in *Integration notes for bev_splat*.

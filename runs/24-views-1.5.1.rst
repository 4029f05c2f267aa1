Release 1.5.1: input setup in the SS view
=========================================

Release 1.5's SS view read 18 to 23 ps more setup slack at the inputs than
sign-off. Release 1.5 had corrected the same kind of gap for hold in the FF
view, so we looked for the mirror case first.

Cause
-----

Sign-off starts an input's setup path at the late clock arrival of its
budget's reference register. Its own SS report of release 1.5 shows it::

    0.3174 ^ u_csr.irq_status_q[1]$_DFF_P_/CLK
    0.8500 1.1674 ^ input external delay

The view's budgets are read against the mean clock arrival. On release 1.5's
layout at SS the reference registers lie 23.6 ps (``clk``) and 18.6 ps
(``axi_clk``) after the earlier of the mean and their own midpoint, which is
the view's excess at the inputs. Sign-off also counts output setup from the
late arrival, with no credit for the shared clock path, so the view is
pessimistic at the outputs by about the same distance.

Fix
---

The ``early-reference`` model of ``flow/views.tcl``, which only release 1.5
uses, now also raises every budgeted input setup arc by the late arrival less
the earlier of the mean and the midpoint. From the log of ``make
lowpower-handoff-views``::

    views: clk budgets from u_scatter.g_arbiter[1].u_queue.g_entry[7].stored_q[30]$_DFF_P_/CLK, early at 273.64 ps, late at 320.74 ps, midpoint 297.19 ps, mean 297.19 ps
    views: axi_clk budgets from u_csr.irq_status_q[1]$_DFF_P_/CLK, early at 280.16 ps, late at 317.34 ps, midpoint 298.75 ps, mean 298.87 ps
    views: 230 input setup arcs of SS raised by clk 23.55 ps, axi_clk 18.59 ps

The reset inputs are bounded by a maximum delay, not a budget, and keep their
arcs. Output arcs are unchanged. ``make lowpower-final`` rebuilt release 1.5
after the SRAM derate in the SDC was widened to every register file, and its
final DEF came out byte for byte (sha256 beginning 5036726a). ``make
lowpower-handoff-update`` then changed only the two Liberty files of
``views/1.5``.

Results
-------

View minus sign-off, worst slack for each port group, in ps. A positive figure
means that the view reads more slack than sign-off.

.. list-table::
   :header-rows: 1

   * - Port group
     - SS setup, 1.5
     - SS setup, 1.5.1
     - FF hold, 1.5 and 1.5.1
   * - ``up_`` inputs
     - +23.0
     - -0.5
     - -0.7
   * - ``dr_`` inputs
     - +23.2
     - -0.3
     - -4.3
   * - AXI4-Lite inputs
     - +18.1
     - -0.5
     - -0.3
   * - outputs
     - -18.9 to -23.8
     - -18.9 to -23.8
     - -10.7 to -12.6

``make lowpower-view-setup-compare`` and ``make lowpower-view-hold-compare``
give these figures and fail the release at more than 2 ps. ``make
kind-view-check`` builds release 1.5's views with the writer's own arcs (the
``pin`` model) and passes only when both checks fail on them::

    view hold: up_* input: FAILED, view +12.5 ps against sign-off at up_index[41]
    view hold: 4 passed, 3 failed (at most 2.0 ps more slack than sign-off)
    kind views: the hold check failed, as it must
    view setup: up_* input: FAILED, view +23.0 ps against sign-off at up_mask[4]
    view setup: 4 passed, 3 failed (at most 2.0 ps more slack than sign-off)
    kind views: the setup check failed, as it must

Run 46 is ``signoff run signoff/bev_splat_lowpower.toml --release`` with the
new views::

    PASS  faults       9 of 9 items passed, 214 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bev_splat_lowpower: 32 passed; not applicable: antenna, levels

Its first attempt failed the gate-level simulation, because another make run
rewrote the release's source copy while it ran. The repeat, with nothing else
running on the sources, passed.

Releases 1.0 to 1.4 keep their views, which rebuilt byte for byte. ``make
release-view-compare`` reads their SS inputs 21.0 to 25.0 ps kinder than
sign-off at the ``up_`` and ``dr_`` inputs (*Integration notes for bev_splat*,
section Release 1.5.1), so they are read with 26 ps of margin.

Not checked
-----------

* The AXI4-Lite rows rest on the inputs that sign-off lists as an endpoint's
  worst path, 9 at SS and 22 at FF. A one-off probe that timed every input
  flat at SS from sign-off's reference registers put every input of 1.5.1
  within -0.4 to +0.1 ps of the view, and the AXI4-Lite inputs of releases 1.0
  to 1.4 at +16.3 to +19.6 ps. Its scripts were scratch files and are not part
  of the project.
* The output arcs of both views remain pessimistic.

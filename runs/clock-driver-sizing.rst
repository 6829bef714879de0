Clock driver sizing in the tree step
====================================

The ninth pass showed that the ECO is the wrong place to size clock gates. Of the 17 pending-table gates that
``eco_clock.tcl`` sized up there, whose nets were then routed again through the congested table, 11 came out slower
than before and 6 faster, and the worst load slew went from 66.6 to 173.1 ps at TT (runs/tenth-pass.rst). The tree
step now sizes its own drivers instead, while nothing is routed yet.

Cause
-----

Every gated cluster had an ICGx4, whatever its load. On the ninth pass's routed database (``route.odb`` with the
ECO's extraction, TT) the loads of 19 gates were over 54 ps, the ECO's target, and those of 7 gates and 3 spine taps
over the 60 ps limit. 17 of the 19 were pending-line table clusters of 12 to 14 address registers spread over about
20 um. The same drivers measured on the clock-tree database, with the placement estimate at SS, read:

.. list-table::
   :header-rows: 1

   * - Drivers over the estimate at SS
     - Marked
     - Of the 19 gates over 54 ps at TT on routes
     - Of the 3 spine taps over 60 ps at TT on routes
   * - 55 ps
     - 104 gates
     - 18
     - 3
   * - 60 ps
     - 62 gates
     - 18
     - 3
   * - 65 ps
     - 34 gates
     - 12
     - 3

The pending-table clusters read 0.9 to 1.0 times their estimate at SS on the routes, against 0.76 over all gates,
because their wires detour through the table. The one gate that the 60 ps rule misses
(``u_pending/g_entry[14].u_gate.u_icg``, six registers) read 38.5 ps on the estimate and 56.3 ps routed.

Change
------

``flow/cts.tcl`` now steps every gate (ICGx4 to ICGx8DC) and buffer (up to BUFx24) of the tree whose loads are over
``CLOCK_DRIVER_SLEW`` (60 ps) at SS on the placement estimate, before the trim and the balance level measure
arrivals. The ladders and the load slew moved to ``flow/clock_tree.tcl``, where ``eco_clock.tcl`` reads them too.

.. code-block:: text

   cts: driver sizing round 1, worst load slew 72.9 ps at SS, 70 stepped up
   cts: driver sizing round 2, worst load slew 64.0 ps at SS, 7 stepped up
   cts: driver sizing round 3, worst load slew 64.0 ps at SS, 1 stepped up
   cts: driver sizing round 4, worst load slew 64.0 ps at SS, 0 stepped up

The 64.0 ps that remains is on a driver already at the top of its ladder.

Trial
-----

Run ``driver-sizing-grt`` took the ninth pass's placement (commit efbd21e's inputs) through the tree step and the
global route with its two repair rounds at commit 77cb82f, at 6 threads. The clock slews were read at TT on the
global routes with a short session of their own (``global_route`` again, then ``estimate_parasitics
-global_routing``), on the ninth pass's global-route database and on the trial's:

.. list-table::
   :header-rows: 1

   * - Global route
     - Ninth pass (reset-corner-grt)
     - Driver sizing
   * - clock pins over 60 ps at TT: buffers, gates and registers
     - 2, 29 and 7
     - 2, 13 and 1
   * - worst slew at TT at a buffer, a gate and a register
     - 67.1, 96.7 and 78.2 ps
     - 63.7, 70.1 and 79.0 ps
   * - delay buffers of the balance level, hold buffers of the tree step
     - 2,590 and 3,567
     - 2,573 and 3,558
   * - setup WNS and TNS at SS
     - -135.9 ps, -2.54 ns
     - -158.7 ps, -2.55 ns
   * - worst hold
     - +8.5 ps
     - +9.1 ps
   * - pins over the slew limit
     - 44
     - 87
   * - total overflow
     - 739
     - 765
   * - standard-cell area
     - 17,589 um2
     - 17,600 um2

The worst register stays ``u_pending/g_entry[47].fold[1]``, whose clock wire detours on the global route whatever
its gate's size. The trial's worst setup path runs from the ring exit (``u_ring/u_stage4/out_state[88]``) through
the tag check into the upper line buffer's write data, with 480 ps on one wire from a placement buffer. That class
is not new (runs/reset-tree.rst), and its wire changes from one global route to the next. The higher count of
slew pins was not traced. Neither figure was measured after a detailed route.

The change is on main. It has not been through a detailed route or a sign-off pass.

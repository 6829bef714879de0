Eighth sign-off pass
====================

The eighth ``make signoff`` is the first routed measure of the RTL changes of runs/setup-classes.rst. It ran on a
clone of main at commit 6d2f8ed whose build folder took the synthesis, floorplan, grid, placement, clock-tree and
global-route stages, with their stamps, from that record's second trial (daa76e7). The flow's inputs are the same
on both commits, which differ only in the bench, ``scripts/scan_shift`` and the documents, so the pass started at
the detailed route. Both routes ran at the configured 8 threads. It does not hold the reset tree and the corner
blockage of runs/reset-tree.rst, which came later.

Routes
------

The detailed route ended with no marker. It needed 32 optimization passes and its stubborn-tile passes, and took
2 h 49 min, against 1 h 17 min and three markers left in the seventh pass:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 07:50:54, elapsed time = 02:49:05, memory = 16912.76 (MB), peak = 20432.62 (MB)

On the routed and extracted database, ahead of the ECO:

.. code-block:: text

   eco: before the repair, with the clock drivers sized
   worst slack max -175.00
   worst slack min -4.03
   tns max -19360.34
   eco: 569 slew and 0 capacitance violations

.. list-table::
   :header-rows: 1

   * - Routed database before the ECO
     - Seventh pass
     - Eighth pass
   * - setup WNS and TNS at SS
     - -218.3 ps, -71.5 ns
     - -175.0 ps, -19.4 ns
   * - worst hold
     - -0.01 ps
     - -4.03 ps
   * - pins over the slew limit
     - 710
     - 569
   * - detailed-route markers
     - 3
     - 0

The ECO's repair, judged on estimates for the nets it changed, reached -42.2 ps and -0.1 ns. Its route stopped
once on DRT-1231 at the SE pin of ``u_pending/g_entry[33].fold[14]``, which the next attempt routes again.

Not run
-------

The pass was still in the ECO's second route attempt when this record was written, so there are no final or
sign-off figures from it. They belong to the next record.

First pass to GDS
=================

This pass was meant to take the netlist of commit 2ef0079 (the RTL before the table rewrite of
runs/table-size.rst) through the clock tree, global and detailed routing to GDS, and to run the whole sign-off on
it, to find every remaining problem. It is a dirty pass by design: it does not stop at the gates that a clean run
would respect (zero overflow and nearly met timing before detailed routing). It reached the end of one
detailed-route pass and then stopped at filler insertion, before a routed database was written, so this pass made
no GDS, hand-off view, netlist simulation of a final netlist or sign-off run on a routed layout. The pass that did
is in runs/signoff-pass.rst.

The flow scripts are those of commit 47cd072 (cherry-picked onto 2ef0079, with no RTL change), run stage by stage
with the settings of ``flow/config.mk`` and three overrides given on the command line: ``GRT_REPAIR=0``,
``ROUTE_END_ITERATION=0`` (one pass) and ``ROUTE_THREADS=10``.

Global route
------------

The first global route after the clock tree ran with the platform's settings and no cap on the router's overflow
passes. It was stopped after more than two hours. The router's log shows why: each time its passes stalled, it
dropped the double-spacing rule of a few clock nets and started another 50 passes.

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_pending\/g_entry\[23\].entry_clk
   ...
   [INFO GRT-0102] Start extra iteration 1/50

Rules were dropped in rounds of 9, 7, 7, 6, 4, 3 and 3, and the route was still in its passes when it was stopped.
With the passes capped at 10 the same happened in shorter rounds (36 rules dropped by the time it was stopped).
``flow/grt.tcl`` now takes the rules off every clock net before routing and caps the passes at 10. The route then
ended in 11 minutes, with overflow left:

.. code-block:: text

   M2              914115        533903           58.41%             5 /  0 / 3532
   M4              963948        500416           51.91%             6 /  0 / 10786
   M6              789357        404152           51.20%             7 /  0 / 14324
   Total          5757250       2793143           48.52%            21 / 10 / 28776
   [INFO GRT-0303] Global routing runtime = 00:11:16
   worst slack max -973.77
   worst slack min -415.76

The repair on the routed wires (``repair_design``, then setup and hold) had not finished its first step after ten
minutes, so this pass skips it (``GRT_REPAIR=0``) and routes the design as it stands.

Detailed route
--------------

The first detailed route ran two passes on 14 threads. Its first pass ended with 106,304 markers at a peak of
43.3 GB, and the second was stopped by the kernel at 50%:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 106304.
   [INFO DRT-0267] cpu time = 03:42:29, elapsed time = 00:17:16, memory = 40589.24 (MB), peak = 43296.54 (MB)
       Completing 50% with 84911 violations.
       elapsed time = 00:10:13, memory = 44397.80 (MB).
   Out of memory: Killed process 2364 (openroad.bin) total-vm:49930816kB, anon-rss:48982048kB

The router's memory grows with its thread count, and the machine has 48 GB. A second route on 10 threads with
``ROUTE_END_ITERATION=1`` started a second pass, because the router counts its passes from 0, and was stopped. A
third route ran one pass on 10 threads:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 106304.
   [INFO DRT-0267] cpu time = 03:40:32, elapsed time = 00:23:22, memory = 40176.49 (MB), peak = 41930.07 (MB)
   [INFO ANT-0002] Found 0 net violations.
   [ERROR DPL-0050] No fillers found for SLVTN.

The stage gave the filler step only LVT fillers, and the rows also hold SLVT and RVT cells, so it stopped before
it wrote its database, and the route was lost. ``flow/route.tcl`` now saves ``droute.odb`` right after the
detailed route and gives fillers of all three flavours, which placed 511,008 fillers on the same placement in a
separate check. The antenna check found nothing, as expected, since the kit's technology LEF has no antenna rules.

What was not run
----------------

Because no routed database was written, the final database, the GDS and its check, the hand-off views, the clock
report, the netlist simulations of the final netlist and every sign-off check on a routed layout (timing with
extracted parasitics, clocks, electrical, placement, macros, grid, routing, power, IR drop, DRC and LVS) were not
run in this state. Their rows in signoff/pending say so. The figures above are therefore the last ones of the pass:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Overflow or markers
   * - Clock tree (SS, FF, estimated wires)
     - -56.8
     - -10.9
     -
   * - Global route, before repair
     - -973.8
     - -415.8
     - 28,776 overflow
   * - One detailed-route pass
     -
     -
     - 106,304 markers

The rewritten tables
--------------------

The table rewrite (commit 1db668c) took the same flow, through placement, the clock tree and the capped global
route, on the netlist of commit 1aa7cdf. It placed 107,120 cells (SLVT 21.8%) in an outline of 260.82 x 173.88 um
with setup WNS +3.4 ps. The clock tree, with leaf clusters held to 24 um, needed 1,303 hold buffers and left setup at
-31.0 ps (``u_hash/word[1]`` to the hash's clock-gate enable). The global route did not improve:

.. code-block:: text

   M4              877474        464817           52.97%             7 /  1 / 15983
   M6              736360        394271           53.54%             6 /  0 / 15844
   Total          5282268       2664200           50.44%            21 / 13 / 35897
   [INFO GRT-0303] Global routing runtime = 00:11:05
   worst slack max -1152.62
   worst slack min -360.15

.. list-table::
   :header-rows: 1

   * - Netlist
     - Placed cells
     - Outline (um)
     - Total overflow
     - Setup WNS, routed wires (ps)
     - Hold WNS (ps)
   * - 2ef0079
     - 127,413
     - 270.16 x 180.09
     - 28,776
     - -973.8
     - -415.8
   * - 1aa7cdf
     - 107,120
     - 260.82 x 173.88
     - 35,897
     - -1,152.6
     - -360.2

Fewer cells at the same 48% utilization give a smaller core with the same wire demand per gcell, so the rewrite cut
the size but not the congestion. Most of the overflow is on the horizontal layers M4 and M6. Where it lies was not mapped
in this pass (the earlier routes in runs/grt-congestion.rst put it at the pin faces of the macro stacks). Both routes are capped at 10
overflow passes, so neither figure is the router's best.

Layout
------

.. image:: first-pass.png

The picture (``scripts/layout_picture.py`` on the global-routed database) shows where the placer put the units. The
pending-line table (green) fills the north edge, the active-line table (yellow) the west and second channels, and
the ring (red) lies mostly along the south edge and up the east side rather than in the channels that the plan
gives each stage. The ring's stage-to-stage links then share the south ends of the macro stacks with the memory
port (dark green along the south edge), which is one likely cause of the overflow there. No route map of this pass
was read to confirm it. The floorplan does not fence any unit yet.

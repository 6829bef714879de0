ECO and sign-off of the second pass
===================================

This run takes the second pass (runs/closure-pass.rst) from its routed database to a ``make signoff`` verdict. The
clone of the second pass was brought to main at commit 4e95c33 and later b33545c. Those commits changed only the ECO
scripts and comments in the RTL, so ``make`` ran synthesis again, which wrote a netlist identical to the pass's
(MD5 2466a560...), and redid nothing before the ECO.

ECO changes
-----------

The second pass's ECO stopped in its router (DRT-1231), and a reading of ``flow/eco.tcl`` found that it routed again
only the nets of cells whose master or place had changed. Pin swaps (908 cells), gate clones (147) and new buffers
change the connections of cells that stay where they are, so their old wires would have stayed on the new nets. The
ECO is now two sessions, with four changes:

- ``flow/eco.tcl`` notes each cell's master, place, orientation and connections. A cell that moved or changed its
  outline gets every net routed again, a cell that changed only its threshold voltage keeps its routes (the LEF
  views of the L, SL and R cells differ only in their implant layers), and a cell with new connections in place gets
  only the nets of those pins routed again. The first version rerouted every net of such a cell, which took the
  clock, scan-enable and output nets of each cell behind a new hold buffer along, 15,071 nets in all. It was stopped
  in its global route, and the second routes 4,950.
- ``flow/eco_clock.tcl``, a session with only the TT views loaded, steps up each clock driver whose loads are over
  54 ps at TT (10% under the 60 ps limit) through the ICG and buffer sizes, and the ECO applies the sizes before its
  repair.
- ``flow/eco_route.tcl`` runs the detailed route from the repaired database. When the router stops with DRT-1231,
  the make recipe lists the cell of the named pin and starts the route again with all that cell's nets cleared.
- The recipe keeps the list with its repair and keeps the escaped cell name that the router prints. Its first form
  stripped the backslashes, so the second attempt stopped on ``eco: no cell u_hash_feed/line_q[473]$_DFF_P_ to
  route again``. The list was written again with the escaped name for the next attempt.

Clock drivers
-------------

.. code-block:: text

   eco: 2033 clock drivers
   eco: clock sizing round 1, worst load slew 200.0 ps, 52 drivers over 54.0 ps, 49 stepped up
   eco: clock sizing round 4, worst load slew 200.0 ps, 11 drivers over 54.0 ps, 0 stepped up
   eco: 49 clock drivers to resize

Eleven drivers stay over 54 ps at TT: the trunk buffers, already the largest BUFx24, and spine buffers whose loads
are the clock pins of gate clones. The 200 ps figure is the input of ``clock_trunk_east``, which no sizing moves and
which the sign-off clock check did not report. The slowest leaf nets are the tweak registers of the active-line
table (82.6 ps at ``u_active/g_secret[10].tweak[85]``), whose clusters the spread of the table stretches
(runs/channel-density.rst).

Repair
------

.. code-block:: text

   eco: before the ECO
   worst slack max -490.28
   worst slack min -61.87
   eco: 6489 slew and 1 capacitance violations
   [INFO RSZ-0034] Found 557 slew violations.
   [INFO RSZ-0038] Inserted 416 buffers in 553 nets.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -322.713 |   -13707.3 |  -268266.0 |   3364 | u_line_buffer/u_line_hi/u_macro/wd_in[134]
       final |       0 |    2281 |        0 |    148 |   911 |    +0.2% | -185.899 |    -5451.3 |   -56806.9 |    993 | u_line_buffer/u_line_hi/u_macro/wd_in[229]
   [INFO RSZ-0032] Inserted 939 hold buffers.
   eco: 512 cells swapped to another threshold voltage in place, 5103 connected anew in place
   eco: 2140 cells added, resized or moved, 0 removed, 4950 nets to route again
   eco: after the repair, new routes estimated
   worst slack max -705.99
   worst slack min -108.79

The repair's figures come from the session's timing on the extracted parasitics that it read at the start. The last
lines estimate every net from its global route instead, which gave -425 ps on this design before its detailed
route against -490 ps extracted after it, so they are not comparable with the others and were not used.

Detailed route
--------------

The first attempt stopped in the router's third pass on the same pin as in the second pass:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 56742.
   [INFO DRT-0199]   Number of violations = 6227.
   [ERROR DRT-1231] Pin u_hash_feed/line_q\[473\]$_DFF_P_/SI does not have access point

With the four nets of that flip-flop cleared, the next attempt ran on:

.. code-block:: text

   eco: 4 more nets cleared for pin access
   [INFO DRT-0199]   Number of violations = 56753.
   [INFO DRT-0199]   Number of violations = 6202.
   [INFO DRT-0199]   Number of violations = 4172.
   [INFO DRT-0199]   Number of violations = 1222.
   [INFO DRT-0199]   Number of violations = 265.

The router ended after its last pass with the same three M4 spacing markers as the second pass's route, one in each
stack, where the first data pin at the lower corner of the top macro meets the top edge of the key macro below it:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: net:u_line_buffer/u_line_lo/macro_data\[0\] inst:u_ring/u_key_stage0.u_sram/u_macro
   	bbox = (81.8960, 105.6000) - (81.9320, 105.6480) on Layer M4

``flow/floorplan.tcl`` now stands each top macro 2.16 um above its key pair (``STACK_GAP``), one common step of the
rows and the M4 tracks, and ``scripts/check_floorplan.py`` holds the stacks to that gap (it fails the abutted stacks
of this pass, three of 32 checks). Placed with the flattened tweak generator (runs/tweak-flatten.rst) and given the
capped global route, the floorplan with the gap gave 1,427 overflow, -421 ps and -273 ns, against 591, -791 ps and
-382 ns without it. The added overflow lies at the north end of the second channel beside the line buffers, which
the gap does not move, and its cause was not traced. Whether the gap clears the markers needs a detailed route, which
was not run.

Twelfth sign-off pass
=====================

The twelfth ``make signoff`` is the first routed measure of the clock driver sizing of runs/clock-driver-sizing.rst.
It ran on a clone of main at commit 3608751, whose build folder took the synthesis, floorplan, grid and placement
stages of the ninth pass and the clock-tree and global-route stages of that record's trial (run
``driver-sizing-grt``, 77cb82f), with their stamps. The tree step ran again because comments of its scripts had
changed, and wrote a clock-tree database byte-identical to the trial's, so the global route was kept. The detailed
route ran at the configured 8 threads.

Routes
------

The detailed route ended with no marker after 57 min 55 s:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 06:07:02, elapsed time = 00:57:55, memory = 17498.71 (MB), peak = 20242.18 (MB)

The same session as in runs/tenth-pass.rst read the worst load slew of every clock net at TT on the routed
database with the ECO's extraction:

.. list-table::
   :header-rows: 1

   * - Routed database before the ECO
     - Ninth pass
     - Twelfth pass
   * - clock nets with a load over 60 ps at TT
     - 10 (7 gates, 3 spine taps)
     - 3 (the 3 spine taps)
   * - clock nets with a load over 54 ps at TT
     - 22
     - 4
   * - worst load slew behind a clock gate at TT
     - 66.6 ps
     - 53.1 ps
   * - worst load slew behind a spine tap at TT
     - 68.0 ps (BUFx16f)
     - 65.4 ps (BUFx24)
   * - setup WNS and TNS at SS
     - -131.4 ps, -22.5 ns
     - -157.7 ps, -15.9 ns
   * - worst hold
     - +4.38 ps
     - +3.84 ps
   * - pins over the slew limit
     - 182
     - 270

Every gate's registers are now under 54 ps at TT on routed wires. The three nets still over 60 ps are spine taps
(``clock_spine_east_1_1_1_0``, ``clock_spine_third_1_0_0_0`` and ``clock_spine_third_1_0_0_1``), each driving 15 to
19 clock inputs of gates and leaf buffers spread over up to 37 by 61 um. They are already at BUFx24, so their slew
is set by the tap's wire. No register clock pin is behind them directly. A smaller tap fanout in those channels would split them, at one more spine level there.
The setup figure moved with the global route (runs/clock-driver-sizing.rst), and the ECO's repair read -25.7 ps on
its estimates afterwards.

.. code-block:: text

   eco: before the repair, with the clock drivers sized
   worst slack max -157.74
   worst slack min 3.84
   tns max -15895.94
   eco: 270 slew and 0 capacitance violations
   eco: slew sizing round 1, 60 slow drivers, 59 stepped up, 129 slew violations
   eco: after the repair, changed nets estimated from placement
   worst slack max -25.69
   eco: 167 cells added, resized or moved, 0 removed, 422 nets to route again

Not finished
------------

The ECO's route stopped on pins without access in its first two attempts and its third was running when this
record was written. The final database, its sign-off run and the project's own checks had not been reached, so
this pass has no final figures.

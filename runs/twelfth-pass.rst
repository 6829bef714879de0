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

ECO and sign-off
----------------

The session that ran the pass was stopped during the ECO's third route attempt, and ``make signoff`` was run again
in the same clone at commit 6369091, whose flow files are those of 3608751. The ECO's repair was kept by its stamps,
and the route, with the two cells of the earlier pin-access stops already cleared, ended with no marker in one
attempt of 17 min:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 01:51:27, elapsed time = 00:16:55, memory = 18839.90 (MB), peak = 20674.46 (MB)

The sign-off command gave SIGNOFF FAIL with 23 checks passed. ``clocks`` passed in full, and failed only because
its pending row had nothing left under it:

.. code-block:: text

   SIGNOFF FAIL kintampo_mee (not signed off): 23 passed; failed: clocks; open: slack, electrical, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   pending/* fail nothing fails under the pending row kintampo_mee:clocks: remove the row

.. list-table::
   :header-rows: 1

   * - Final database
     - Eleventh pass
     - Twelfth pass
   * - clock-pin slew at TT (sign-off)
     - 66.5 ps at 39 pins
     - 53.1 ps, none over
   * - port-register skew, SS
     - 39.8 ps
     - 42.7 ps
   * - setup at SS
     - -55.7 ps, 118 endpoints, -1.75 ns
     - -143.7 ps, 89 endpoints, -2.28 ns
   * - hold, worst of both modes at FF
     - -0.74 ps (shift, ``mem_rsp_tag[26]``)
     - +5.9 ps (shift, ``mem_rsp_tag[20]``)
   * - pins over the slew limit at SS
     - 70
     - 144
   * - clock report figures over budget
     - 12
     - 12
   * - register insertion at SS, TT and FF
     - 508.8, 380.0 and 315.8 ps
     - 503.8, 384.2 and 320.4 ps
   * - register skew at FF
     - 61.6 ps
     - 67.0 ps
   * - worst tree-pin slew at TT (clock report)
     - 66.6 ps at a gate
     - 65.0 ps at a leaf buffer behind a spine tap
   * - standard cells
     - 123,477
     - 123,534
   * - IR drop, worst rail, offsets 0 to 15 um
     - 1.01% at 0 um, at most 1.09%
     - 1.02% at 0 um, at most 1.10%
   * - power in the sustained workload
     - 108.7 mW
     - 108.7 mW

The driver sizing does what it was for: no register clock pin is over the limit. The tree pins still over 60 ps at
TT in the clock report are the clock inputs behind the three resistive spine taps. Setup is worse than in the
eleventh pass, and its worst path shows why. The scheduler's logic lies along the south strip from x = 25 to 247 um,
and one net of the path, driven by a BUFx16f that the global-route repair put at x = 93 um, runs to an AO21x1 at
x = 246 um with 47 fF and 435 ps of slew at its load, which costs 232 ps in that one stage:

.. code-block:: text

     2   47.3855    0.0134    0.0248    0.9543 v u_scheduler/wire24776/Y (BUFx16f_ASAP7_75t_SL)
     2    1.6433    0.0344    0.2322    1.1865 v u_scheduler/_5173_/Y (AO21x1_ASAP7_75t_SL)

The same long wires behind fast drivers make up most of the 144 slew pins (the worst 0.93 ns at
``u_tag_check/_4099_/B``). The ECO sized only the slow drivers and added no buffer on them.

The ECO's repair read -25.7 ps, and sign-off -143.7 ps. The ECO did not route the worst path's nets again: the
long net carries 46.5 fF in the extraction of the routed database and 46.4 fF in sign-off's, and the path's other
nets differ as little. The repair itself is at fault. It estimates the nets of every cell that it swaps from
placement, so it judges its later swaps on wires shorter than the routed ones. With the ECO's wire buffers in, the
same repair on this routed database reported +0.70 ps at its end, and -59.5 ps once the extracted parasitics were
read again (run ``eco-rounds-test``). The ECO now reads them again after each round of setup repair, and in the
same run three rounds gave -59.5, -27.1 and -8.3 ps on the extracted wires (TNS -3.69, -0.50 and -0.08 ns), with
hold repaired to +10.0 ps on the estimate.

IR at the 15 um offset
----------------------

The IR run at the 15 um offset of ``make ir-offsets`` stopped when the disk filled during the pass (its activity
simulation failed to compile). It was run again alone in the same clone (``make ir-offsets IR_OFFSETS=15``) and
passed with VDD at 1.09% and VSS at 0.91%. At the 5 and 10 um offsets the worst rail read 1.06% and 1.10%, and at
0 um 1.02% (VDD) and 0.84% (VSS).

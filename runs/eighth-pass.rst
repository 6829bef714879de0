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
once on DRT-1231 at the SE pin of ``u_pending/g_entry[33].fold[14]``, routed that cell's nets again in its second
attempt and ended with no marker.

Final database
--------------

The sign-off command's own timing of the final database (its SS, TT and FF extractions, func mode) gives:

.. list-table::
   :header-rows: 1

   * - Final database
     - Seventh pass
     - Eighth pass
   * - setup at SS, TT and FF
     - -160.2 ps, +18.4 ps, +102.2 ps
     - -170.2 ps, -26.6 ps, +47.1 ps
   * - worst hold
     - +8.6 ps
     - +9.3 ps (FF)
   * - pins over the slew limit at SS
     - 661
     - 533
   * - routing markers after the ECO
     - 1
     - 0

The worst path at SS and at TT is the one that runs from the hash-key macro's read data into the multiplier's
middle product (``u_hash/u_hash_key/g_macro.u_macro`` to ``u_hash/product_middle[40]``), whose cells global
placement had put in the corner on the far side of the macro's pins. That is the class that the corner blockage of
runs/reset-tree.rst removes on global routes, and it was at -150.1 ps on this pass's own global route. The six
classes of runs/setup-classes.rst do not lead. The picture (runs/eighth-pass.png) is of the routed database before
the ECO, drawn by ``scripts/layout_picture.py``.

.. image:: eighth-pass.png

Sign-off
--------

The sign-off command gave SIGNOFF FAIL: 22 checks pass, and ``routing`` fails only because its pending row had
nothing left under it (the row is now dropped). ``clocks`` fails on the clock-pin slew at TT, 68.2 ps against 60 at
9 of 16,502 clock pins (worst ``u_pending/g_entry[27].address_high[23]``), which now has a pending row. ``slack``,
``electrical`` and the line-rate goal are open.

.. code-block:: text

   SIGNOFF FAIL kintampo_mee (not signed off): 22 passed; failed: routing, clocks; open: slack, electrical, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Rest of the report
------------------

The rest of the sign-off report was read after the verdict. These figures are the command's own, from the same
run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - setup TNS at SS and TT (func)
     - -1.7 ns over 53 of 36,202 endpoints, -0.085 ns over 4
   * - worst hold
     - +26.6 ps at SS, +17.3 ps at TT, +9.3 ps at FF
   * - port-register skew (func, limit 50 ps)
     - 34.5 ps at SS, 28.7 ps at TT, 25.1 ps at FF
   * - static IR drop (limit 2%)
     - VDD 0.84% (5.89 mV), VSS 0.87% (6.11 mV)
   * - DRC
     - 0 violations beyond the stock block's classes, 258 rules run
   * - LVS
     - no short and no open over 119,758 nets, every port labelled
   * - power on test=workload at TT
     - 109.8 mW, of which 53.6 mW in the macros and 13.5 mW in the clock network
   * - placed cells
     - 117,270 standard cells

The command counts only the register clock pins for the clock-pin slew. The project's clock report
(``make clock-report``) also reads the clock gates and buffers, and gives 91.0 ps at TT at the clock input of
``u_active/g_secret[8].u_tweak_gate.u_icg_cluster12``. That gate and 15 others hang on one spine tap
(``clock_spine_third_0_1_1_1``, a BUFx24) whose loads spread over 30 by 56 um. Its routed net has 18.7 fF and
3.5 kOhm in all, so the slew at the far gates is set by the wire's resistance and not by the buffer's drive.
The clock report fails on 12 figures: register insertion 527.7, 407.8 and 339.0 ps at SS, TT and FF against 480,
370 and 300, register skew 73.3 ps at FF against 60, and at TT the gate slew above and a sink slew of 68.2 ps, each
once for both modes.

Own checks
----------

The project's own checks for scan shift, scan capture, reset-x, views, power sources and floorplan passed. Size
failed on 123,148 standard cells against the planned 115,000 (the command counts 117,270 without the physical-only
cells). Congestion failed on the global route with region overflow 14 (M2 5, M4 9) and 11,618 of 26,692 ring and
multiplier gcells (43.5%) over 90% on M2 to M5. The line rate failed at 12.001 cycles a line by ring slots, and the
clock report on the 12 figures above.

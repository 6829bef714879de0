Ninth sign-off pass
===================

The ninth ``make signoff`` is the first routed measure of main with the reset tree and the corner blockage of
runs/reset-tree.rst. It ran on a clone of main at commit efbd21e whose build folder took the synthesis,
floorplan, grid, placement, clock-tree and global-route stages, with their stamps, from that record's last trial
(4f245b3, run reset-corner-grt). The flow's inputs of the two commits differ only in a comment of
``rtl/mee_mesh_port.sv``, so synthesis ran again, wrote the same netlist and the pass went on at the detailed
route. The routes ran at the configured 8 threads.

Routes
------

The detailed route ended with no marker after 22 passes and 1 h 01 min, against 2 h 49 min in the eighth pass:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 06:03:00, elapsed time = 01:01:30, memory = 18008.19 (MB), peak = 20505.48 (MB)

On the routed and extracted database, ahead of the ECO:

.. code-block:: text

   eco: before the repair, with the clock drivers sized
   worst slack max -131.40
   worst slack min 4.38
   tns max -22502.89
   eco: 182 slew and 0 capacitance violations

.. list-table::
   :header-rows: 1

   * - Routed database before the ECO
     - Eighth pass
     - Ninth pass
   * - setup WNS and TNS at SS
     - -175.0 ps, -19.4 ns
     - -131.4 ps, -22.5 ns
   * - worst hold
     - -4.03 ps
     - +4.38 ps
   * - pins over the slew limit
     - 569
     - 182
   * - worst clock-driver load slew at TT, before and after sizing
     - 108.4 and 105.9 ps
     - 68.0 and 64.7 ps
   * - detailed-route markers
     - 0
     - 0

The worst endpoint is now the scheduler's entry register (``u_scheduler/entry_state[41]``), the class that led
main's global route. The hash-key macro's read path, which led the eighth pass, is off the top of the list.

ECO
---

The ECO's repair ended at -34.2 ps on its estimates, which time every net that it changes on placement
parasitics and so read better than the routed wires (the eighth pass's repair read -42.2 ps and its final database
gave -170.2 ps). Its legalization then stopped, because two clock gates that ``eco_clock.tcl`` had sized up found
no legal site among the locked routed cells:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 2 instances:
   [INFO DPL-0035]  u_pending/g_entry\[9\].u_gate.u_icg_cluster4
   [INFO DPL-0035]  u_pending/g_entry\[13\].u_gate.u_icg_cluster4
   [ERROR DPL-0036] Detailed placement failed.

``flow/eco.tcl`` now frees every cell and legalizes again when that happens, and the nets of every cell that then
moves are routed again. The pass was brought to that commit (d5b7873) and resumed at the ECO, whose stamps were
unchanged up to it. The repair moved or changed 173 cells and sent 492 nets to the ECO's route. That route stopped
on a pin without access points (DRT-1231) in each of its first five attempts, naming six pins in all, while the
flow named one pin per attempt, so the flow now lists every pin that a stop names and allows ten attempts
(303279b, afe5829).

The sixth attempt of the ECO's route ended with no marker after 17 min, with 23 nets of the five listed cells
routed again.

Final database
--------------

The sign-off command's own timing of the final database (its SS, TT and FF extractions) and the project's checks
give:

.. list-table::
   :header-rows: 1

   * - Final database
     - Eighth pass
     - Ninth pass
   * - setup at SS (func)
     - -170.2 ps, 53 endpoints, -1.7 ns
     - -78.2 ps, 105 endpoints, -2.9 ns
   * - worst hold at SS, TT and FF (func)
     - +26.6, +17.3 and +9.3 ps
     - -53.1, -55.0 and -59.1 ps (32, 50 and 74 endpoints)
   * - pins over the slew limit at SS, TT and FF
     - 533, 264, 252
     - 203, 82, 84
   * - standard cells (``check_floorplan.py --size``)
     - 123,148
     - 123,478
   * - ring and multiplier region on the global route
     - overflow 14, 43.5% of gcells over 90%
     - overflow 4, 41.6% of gcells over 90%
   * - clock report at TT: worst slew at sinks, gates and buffers
     - 68.2, 91.0 and 45.8 ps
     - 209.0, 99.2 and 127.5 ps
   * - clock report: register skew at SS, TT and FF
     - 83.0, 77.6 and 73.3 ps
     - 154.0, 121.0 and 106.4 ps

The worst setup path runs from ``u_scheduler/form_valid_q`` to ``u_active/key_q[4]``, a class of main's global
route at -47.6 ps. Hold now fails in both modes on paths from ``u_mesh_port/request_address`` into the address
registers of pending-line entries (worst ``u_pending/g_entry[18].address_high[12]``), and the clock report's worst
sink is in the same table (``u_pending/g_entry[48].address_high[10]``, 209.0 ps at TT) behind a gate clone whose
output reads 99.2 ps. The eighth pass had neither. The ECO's fallback freed every cell for legalization, and the
two clock gates that had no site were pending-entry gates, so the tree of that table was most likely moved and
routed again by the ECO. That is not yet traced. ``make clock-report`` on the ECO's routed database against the
routed database before it would show it.

The picture (runs/ninth-pass.png) is of the final database, drawn by ``scripts/layout_picture.py``.

.. image:: ninth-pass.png

Own checks
----------

Scan shift, scan capture, reset-x, views, power sources and floorplan passed. Size failed on 123,478 standard
cells against 115,000, congestion on region overflow 4 (M2 2, M4 2) and 10,695 of 25,709 gcells (41.6%) over 90%
on M2 to M5, the line rate at 12.001 cycles a line by ring slots, and the clock report on 18 figures. Of the sign-off
command's checks, IR, LVS, DRC, equivalence, the gate-level bench, the bench, coverage, mutants, power and the
placement, grid and macro checks passed, and slack and electrical rules are open. The command gave SIGNOFF OPEN, with
``routing`` passing and ``clocks`` open on a clock-pin slew of 209.0 ps at TT at 176 of 16,502 clock pins, all
under pending rows:

.. code-block:: text

   SIGNOFF OPEN kintampo_mee (not signed off): 23 passed; open: slack, clocks, electrical, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The port-register skew is met at 40.2, 29.2 and 24.7 ps at SS, TT and FF.

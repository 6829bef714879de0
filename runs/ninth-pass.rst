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

Fifteenth sign-off pass
=======================

The fifteenth ``make signoff`` is the first layout of the RTL with the port mend of runs/port-priority.rst (commit
67c43c9). It ran from an empty build folder with the flow files of the thirteenth pass. It was stopped in its
detailed route, which had not converged after three of its iterations, so it has no final database and no sign-off
figures.

Synthesis to global route
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Thirteenth pass
     - Fifteenth pass
   * - synthesized standard cells
     - 100,348 (frozen netlist)
     - 102,430
   * - standard-cell utilization at the floorplan
     - 50.1%
     - 49.3%
   * - delay buffers of the balance level, hold buffers of the tree step
     - 2,489 and 3,548
     - 1,671 and 3,330
   * - setup WNS and TNS at SS after the global-route repair rounds
     - -69.8 ps, -3.82 ns
     - -91.2 ps, -32.3 ns
   * - worst hold after the global-route repair rounds
     - +1.36 ps
     - -3.08 ps
   * - pins over the slew limit after the repair rounds
     - 76
     - 86
   * - total global-route overflow after the repair rounds
     - 707
     - 1,513 (274 before them)
   * - ring and multiplier region (``scripts/congestion.py``)
     - overflow 6, 39.7% of gcells over 90%
     - overflow 10, 40.67% of gcells over 90%

The tree step sized its drivers in four rounds and split no spine buffer::

   cts: driver sizing round 1, worst load slew 78.7 ps at SS, 87 stepped up, 0 split
   cts: driver sizing round 2, worst load slew 65.9 ps at SS, 48 stepped up, 0 split
   cts: driver sizing round 3, worst load slew 71.3 ps at SS, 1 stepped up, 0 split
   cts: driver sizing round 4, worst load slew 60.0 ps at SS, 0 stepped up, 0 split

The worst setup paths after the repair rounds start at the active-line table's valid bits (the flow's own report
of the worst path of each unit pair)::

   paths:    -91.2 ps  21 levels  u_active -> u_mem_port  (u_active/valid_q[5]$_SDFFE_PN0P_/QN to u_mem_port/mem_rsp_ready$_SDFF_PN0_/D)
   paths:    -86.8 ps  22 levels  u_active -> u_active  (u_active/valid_q[5]$_SDFFE_PN0P_/QN to u_active/tag_started_q[2]$_SDFFE_PP0P_/D)
   paths:    -67.9 ps  22 levels  u_active -> u_pending  (u_active/valid_q[5]$_SDFFE_PN0P_/QN to u_pending/read_count_q[5]$_SDFF_PN0_/D)

In the thirteenth pass's final database the worst path ran from the scheduler's ``loading_entry_q`` to its ``entry_state``
(runs/thirteenth-pass.rst). Whether the mend deepened the valid bits' cone or the new placement lengthened it has not
been checked.

Detailed route
--------------

The thirteenth pass's detailed route ended with no marker after 52 min 34 s at 8 threads. This one started from
four times the global-route overflow and converged slowly::

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 80233.
   [INFO DRT-0267] cpu time = 04:24:52, elapsed time = 00:34:29, memory = 18924.41 (MB), peak = 19550.01 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 24858.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [INFO DRT-0199]   Number of violations = 22193.

Each iteration took 31 to 37 minutes, and the third had reached 40% after 8 minutes when the run was stopped. At
that rate the route, the ECO and sign-off would have needed several more hours.

Diagnosis and next step
-----------------------

The netlist differs from the frozen one by the mend, which takes out the urgent bits and shortens the write age
line from 254 to 158 stages, and by a synthesis 2,082 cells larger. The global-route overflow grew from 274 before
the repair rounds to 1,513 after them, so the rounds themselves added most of it.

The rounds added 3,252 instances (121,107 in the tree step's database, 124,359 after them), and 3,125 of them are
hold buffers (1,966 at the top level, 541 inside ``u_mem_port``, 499 inside ``u_mesh_port``, 119 in ``u_config`` and
the hash-key wrapper): the worst hold at SS and FF was -27.7 ps before the rounds. Of the hold buffers, 842 stand within
14 um of the north edge and 882 within 40 um of the south edge, between x = 0 and 160 um, beside the port
registers. The congestion report puts 1,016 of its
1,035 overflowing gcells on horizontal tracks, most of them in the strip north of the macro stacks between x = 40
and 80 um (553 of the 1,466 overflow that the report lists) and in the south strip between x = 60 and 100 um (519). The north strip holds
the mesh port's input registers, and the rounds added 612 buffers there (BUFx2 from 847 to 1,459 between x = 30 and
90 um). The hold repair of the global route at the mesh inputs is therefore the first suspect. The next pass starts
from this run's tree step (``build/flow/cts.odb`` of a clone at commit 67c43c9), finds which paths miss hold
by up to 28 ps after the tree and why the port registers' paths need 3,125 buffers, and judges the fix at global route before it routes
again.

Not checked
-----------

No final database was made, so none of the sign-off checks, the layout picture or the views ran on the mended RTL.
The README keeps the figures of the thirteenth pass, which is the unmended RTL.

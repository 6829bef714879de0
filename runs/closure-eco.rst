ECO and sign-off of the second pass
===================================

This run takes the second pass (runs/closure-pass.rst) from its routed database to a ``make signoff`` verdict. The
clone of the second pass was brought to main at commit 4e95c33 and later b33545c. Besides the ECO scripts, those
commits changed no input of the earlier stages but comments in the RTL, so ``make`` ran synthesis again, which wrote
a netlist identical to the pass's (MD5 2466a560...), and redid nothing before the ECO.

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

``repair_design`` and ``repair_timing`` both printed ``EST-0027 no estimated parasitics. Using wire load models``,
so every net that they changed was timed without its wire. Their figures (-186 ps at the end) were therefore far too
good. The estimate from the global routes after the repair (-706 ps) came much nearer the sign-off figure below
(-848 ps).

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

Sign-off
--------

``make signoff`` then wrote the final database, the GDS and the views and ran the sign-off command and the project's
own checks side by side. The lock check was not applicable, because the clone has no locked copy beside it.

.. code-block:: text

   SIGNOFF OPEN kintampo_mee (not signed off): 22 passed; open: routing, slack, clocks, electrical, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   fail setup/func/SS: -0.84807 ns (at least 0), u_ring/u_stage4/out_meta[3]$_SDFF_PN0_/QN to u_line_buffer/u_line_hi/u_macro/wd_in[171]; 3996 of 34860 endpoints miss
   fail output_setup/func/SS: -0.12844 ns (at least 0), u_active/g_secret[4].tweak[116]$_DFF_P_/QN to scan_out[10]; 1 of 1140 endpoints miss
   fail hold/func/FF: -0.000279 ns (at least 0), u_mem_port/arrival_line[427]$_SDFF_PN0_/QN to u_mem_port/work_line_q[427]$_SDFF_PN0_/D; 1 of 34860 endpoints miss
   fail hold/shift/SS: -0.032426 ns (at least 0), scan_en to u_pending/g_entry[46].address_high[16]$_DFF_P_/SE; 11 of 50531 endpoints miss
   fail slew/func/SS: 4759 pins over; worst u_tweak_exit/_1680_/B 6.349 ns (at most 0.32)
   fail capacitance/func/SS: 5 pins over; worst u_ring/u_stage2/hold25263/Y 48.14 fF (at most 23.04)
   fail port_skew/func/SS/clk: 0.094196 ns (at most 0.05), u_hash/out_hash[60]$_SDFF_PN0_/CLK at 0.5077, mean 0.4135; 723 of 2425 port registers over
   fail slew/func/TT: 82.886 ps (at most 60), u_active/g_secret[7].tweak[86]$_DFF_P_/CLK; 82 of 15893 pins over
   fail rules/Metal_Spacing/M4: 3 in .../routing/violations.txt
   fail bench_line_interval_cycles: 12.04 (at most 12)
   signoff: FAIL: size congestion line_rate clock_report

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed, before the ECO (runs/closure-pass.rst)
     - Final database, after the ECO
   * - setup WNS at SS, func
     - -490.3 ps (4,294 endpoints)
     - -848.1 ps (3,996 endpoints)
   * - hold WNS, worst corner and mode
     - -61.9 ps at FF, func (311 endpoints)
     - -32.4 ps at SS, shift (11 endpoints), -0.3 ps at FF, func (1)
   * - pins over the slew limit at SS
     - 6,447
     - 4,759
   * - clock-pin slew at TT
     - 82.6 ps (231 pins over)
     - 82.9 ps (82 pins over)
   * - port-register skew at SS
     - 100 ps (649 registers over)
     - 94 ps (723 registers over)
   * - router markers
     - 3
     - 3, the same
   * - DRC beyond a stock block's classes, LVS
     - clean, clean
     - clean, clean
   * - static IR drop, 0 um offset and worst of 5, 10, 15 um
     - 0.69%
     - VDD 0.67%, VSS 0.66%, and 0.68% (VSS at 15 um)
   * - power in the sustained workload
     - 101.0 mW
     - 101.7 mW, 53.7 mW in the macros
   * - standard cells
     - 116,944
     - 118,447
   * - gatesim, equiv, size (sign-off), coverage, mutants
     - pass
     - pass: 24 of 24, 6 of 6, 2 of 2, 100% and 100%, 29 of 30 and 19 of 20

The project's own checks: the floorplan, scan shift and capture, reset-x, view, feed-point and IR-offset checks
passed. The size check failed at 118,447 cells against the planned 115,000 (the ECO added 416 repair and 939 hold
buffers and 148 clones), the congestion check kept the global route's figures (region overflow 24, 47.4% of gcells
over 90%), ``make line-rate`` gave 12.001, and the clock report failed 24 figures, among them a 182.4 ps slew at TT on
the input of ``clock_trunk_east`` and 107.4 ps on the clock pins of ``u_mesh_port``'s gate clones, which the sign-off
clock check does not count as tree pins.

Cause
-----

The ECO made setup worse. Its repair timed every changed net without wire, inserted long-wire buffers and moved
resized cells, and the routed result of those nets carries most of the new worst path: a 357 ps wire after
``u_active/wire24609`` and a 551 ps stage at ``u_tweak_exit/_2371_`` behind an 87 fF wire, both on nets between the
two clumps of the active-line table and the tweak logic (runs/channel-density.rst). The repair on global routes,
which would time those nets with their wires, had been dropped because it stalled with 1,436 overflow.

The hold, slew and clock-slew figures improved. Two thirds of the slew misses left (3,124 of 4,760 pins at SS) are
inside the two copies of the tweak generator, whose unused halves synthesis now removes (runs/tweak-flatten.rst).
The clock-pin slew misses are leaf nets of the spread tweak registers, which a larger gate did not speed up.

Not done in this run: the setup repair on wires that the next pass needs (a repair that sees the routed or
global-routed parasitics of changed nets), and a second ECO round. The database before the ECO remains the better one
for setup.

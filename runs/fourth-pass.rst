Fourth sign-off pass
====================

The fourth ``make signoff`` ran on a clean clone of main at commit 46bd164, from synthesis to the sign-off
command, in 3 h 56 min. It carries the changes of runs/next-pass-trial.rst, which had been judged only on global
routes: every scan chain starts in the westernmost clock groups, every tie pin has its own tie cell, placement
repairs slew 40% and load 20% under their limits, and the clock trunk is built from buffers beside each stack with
no piece longer than 45 um. Synthesis wrote the netlist of the third pass again (MD5 650d093d...). Every stage ran
at the configured 6 threads and the detailed routes at 8. The clone was not brought forward, so every figure below
comes from the inputs of 46bd164.

Main has changed since that commit. The three SRAM wrappers are now one ``mee_sram`` (same cells, new instance
paths), and the ring exit reads its active-line entry one cycle early (runs/exit-lookahead.rst), which was judged
on global routes only. A ``make signoff`` from main therefore builds neither this database nor release 1.0.

Clock tree and routes
---------------------

Placement, the tree and the global route gave exactly the figures of run 2 of runs/next-pass-trial.rst, so those
stages repeat at a fixed thread count. The detailed route took 1 h 08 min and ended clean:

.. code-block:: text

   cts: 2952 delay buffers in front of leaf drivers
   cts: 3387 hold buffers
   cts: 0 hold buffers in front of macro inputs
   Total          5274028       2657114           50.38%            13 / 12 / 671
   congestion: region overflow 7
   congestion: gcells over 90% on M2 to M5: 13065 of 26871 (48.62%)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 07:20:48, elapsed time = 01:07:38, memory = 17725.90 (MB), peak = 20707.58 (MB)

On the routed and extracted database, ahead of the ECO:

.. code-block:: text

   eco: before the repair, with the clock drivers sized
   worst slack max -426.66
   worst slack min -13.60
   tns max -348197.06
   eco: 2511 slew and 0 capacitance violations

The ECO swapped 1,991 cells to another threshold voltage, connected 339 anew in place, added, resized or moved 314
and routed 689 nets again. Its detailed route stopped twice on DRT-1231, at a pin of an unchanged flop in
``u_pending`` each time (``g_entry[22].mesh_id[7]`` D, then ``g_entry[52].fold[9]`` SE). The recipe listed each
cell, cleared its nets, and the third attempt routed clean in 25 min. The three attempts took 51 min in all.

The ECO's own report after its incremental global route read +99.7 ps of setup slack and no slew violation. That
estimate leaves every unchanged net without wire, so it meant nothing, and the ECO no longer prints it (commit
7f51327).

Sign-off
--------

The sign-off command gave SIGNOFF FAIL: 23 checks pass, ``clocks`` fails only because its pending row has nothing
left under it, and ``slack``, ``electrical`` and the line-rate goal are open. The project's own checks passed for
the scan shift, scan capture, reset-x, views, IR offsets and floorplan, and failed for the size, the congestion
figures, the line rate and the clock report.

.. code-block:: text

   pass port_skew/func/SS/clk 0.046032 ns (at most 0.05), u_mesh_port/request_data[188]$_SDFF_PN0_/CLK at 0.4067, mean 0.4528; 0 of 2429 port registers over
   pass slew/func/TT 52.348 ps (at most 60), u_mesh_port/mesh_rsp_id[1]$_SDFF_PN0_/CLK; 0 of 15893 pins over
   fail setup/func/SS: -0.41788 ns (at least 0), u_ring/u_stage4/out_meta[3]$_SDFF_PN0_/QN to u_line_buffer/u_line_hi/u_macro/wd_in[138]; 1739 of 35385 endpoints miss, by 194.7 ns in all
   fail setup/func/FF: -0.074299 ns (at least 0), u_ring/u_stage4/out_meta[3]$_SDFF_PN0_/QN to u_line_buffer/u_line_hi/u_macro/wd_in[138]; 6 of 35385 endpoints miss, by 0.2661 ns in all
   fail slew/func/SS: 2405 pins over; worst u_active/g_secret[4].u_tweak_gate.u_icg_cluster19/SE 1.319 ns (at most 0.32)
   SIGNOFF FAIL kintampo_mee (not signed off): 23 passed; failed: clocks; open: slack, electrical, goals

.. list-table::
   :header-rows: 1

   * - Figure on the final database
     - Third pass, release 1.0 (runs/third-pass.rst)
     - Fourth pass
   * - setup WNS at SS, TT and FF in func
     - -325.3, -88.1 ps, met
     - -417.9, -201.8, -74.3 ps
   * - setup endpoints over and TNS at SS
     - 3,119, -257.4 ns
     - 1,739, -194.7 ns
   * - worst hold, every corner and mode
     - +1.6 ps
     - +8.9 ps
   * - port-register skew at SS, TT and FF (limit 50 ps)
     - 59.0, 62.9, 63.3 ps
     - 46.0, 36.9, 31.9 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 53.7 ps
     - 52.3 ps
   * - pins over the slew limit at SS, TT and FF
     - 3,238, 2,262, 2,173
     - 2,405, 1,796, 1,766
   * - pins over the capacitance limit
     - 2
     - 0
   * - clock report figures over budget
     - 20
     - 14
   * - register insertion at SS, register skew at SS
     - 568.9, 157.5 ps
     - 551.0, 116.9 ps
   * - worst trunk input slew at TT
     - 118.8 ps at ``clock_trunk_second/A``
     - 74.5 ps at ``clock_trunk_5/A``
   * - overflow after the tree, region overflow, region gcells over 90%
     - 659, 8, 47.6%
     - 671, 7, 48.6%
   * - standard cells
     - 120,326
     - 122,193
   * - static IR drop, worst rail and offset
     - 0.80% (VSS at 5 um)
     - 0.86% (VDD at 0 um)
   * - power in the sustained workload at TT
     - 106.5 mW
     - 107.2 mW
   * - routing markers, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean
   * - line rate from ring slots, mixed
     - 12.001
     - 12.001

Diagnosis
---------

The chain heads in the west closed the port-register skew. The port register farthest from the mean is now a data
register of the mesh port, 46 ps early at SS, where the third pass's was the head of chain 15 in stage 2, 59 ps
late.

The slew misses fell by a quarter and the capacitance misses to none. Of the 2,406 pins in the SS report, 896 are
scan-enable pins, 457 of them in ``u_pending`` and 250 in ``u_active``, and the worst are clock-gate SE pins of
``u_active`` at 1.32 ns. The ``scan_en`` tree that placement's repair builds is now the largest class. It needs a
distribution of its own, like the clock's, with a limited fanout for each buffer. This was not tried.

Setup got worse by 93 ps at SS and now misses at FF, while its TNS improved by a quarter. The worst path is the
same as the third pass's, from the ring exit's metadata through the active-line table to the write data of
``u_line_hi``. The placement margin added buffers on the table's nets (runs/next-pass-trial.rst), and on the routed
database the path lost more than it had on global routes. The exit look-up of runs/exit-lookahead.rst takes the
table out of that cycle and was landed after this pass for that reason.

The six-stage trunk brought the register insertion down by 18 ps and the register skew by 41 ps at SS, but both
still miss the clock report's budgets, and the trunk piece across the east stack reads 74.5 ps at TT.

What was not done
-----------------

- No release run was made on this database. Release 1.0 stays the third pass, whose setup is better, and
  runs/signoff.csv keeps the release's recorded figures.
- ``make port-slack`` was not run on this database.
- The ``scan_en`` distribution and a higher layer for the trunk piece across the east stack were not tried. One
  placement trial set a fanout limit of 24 for placement's ``repair_design`` on the netlist of main with the exit
  look-up (a copy of the clone of runs/exit-lookahead.rst, from its grid, at 4 threads). The repair found 679
  fanout violations and inserted 7,102 buffers against 4,083 without the limit, and setup after placement fell
  from met to -9.8 ps at SS. A blanket limit therefore costs about 3,000 cells on a design that is already over its
  planned size, and the ``scan_en`` net (16,342 terminals after the port buffer) needs a tree of its own instead.
  Nothing of that trial was landed.

The layout of the final database is in runs/fourth-pass.png, drawn by ``scripts/layout_picture.py``.

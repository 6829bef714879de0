Second sign-off pass
====================

This pass runs ``make signoff`` on a clean clone of main with every closure change of the floorplan, the RTL and the
clock tree in: the link pins over the second channel, the hash feed, the three feeder and line-buffer changes, the
thinned line-buffer pin faces, the grid that feeds the VSS rail under each stack, and the tree built for the
floorplan. The clone was made at commit f63082c and placed, brought to 9e5d9a6 for the clock tree, and to 180801a
for the global route and what follows. The commits between change no input of synthesis, floorplan, grid or
placement, so those stages were not run again.

Clock tree
----------

.. code-block:: text

   cts: 256 clock gates, 1606 ungated registers, 9 macro clock pins
   cts: 1392 clock gates cloned, 1648 gated clusters
   cts: 2643 hold buffers
   worst slack max -47.51
   worst slack min 6.52
   cts: 0 hold buffers in front of macro inputs

The tree step added 2,643 hold buffers, against 4,601 in the first pass, none of them at a macro input (96 in the
first pass). The database holds 116,944 standard cells: 111,594 were placed, and the tree adds its buffers, the
1,392 gate clones and the hold buffers. That is over the planned 115,000, because the plan did not count gate
clones and the RTL changes after freeze add about 950 placed cells.

Global route
------------

.. code-block:: text

   Total          5283816       2652470           50.20%            16 / 14 / 1436
   worst slack max -425.18
   worst slack min -53.19
   tns max -252002.56

   congestion: region overflow 24
   congestion: gcells over 90% on M2 to M5: 12610 of 26590 (47.42%)

The overflow after the tree fell from 17,539 in the first pass to 1,436, and in the ring and multiplier region from
192 to 24, with 47.4% of its gcells over 90% on M2 to M5 (61.1% in the first pass). The region target is still
missed.

The worst path on the global routes runs from the ring exit metadata (``u_ring/u_stage4/out_meta[9]``) through the
active-line table's choice of entry to the enable of ``u_active/g_secret[3].u_tweak_gate``. That enable now drives
the gate's clones in every cluster of its registers, which the table spreads over the west and east channels, and a
50 fF wire on it takes 410 ps. The clones move the gating checks to where the registers are, so the enable net of a
gate whose registers span the die grows with them.

The first attempt repaired on the global routes (``GRT_REPAIR`` 1). ``repair_design`` printed its first line and no
other in 25 minutes, and the run was stopped:

.. code-block:: text

   grt: timing repair
   Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
   ---------------------------------------------------------------------
           0 |     +0.0% |       0 |       0 |             0 |    113558

The repair was then left to the ECO on the routed database (``GRT_REPAIR`` 0), whose ``repair_design`` on extracted
parasitics took about a minute on the first pass's routed database, and the ECO's setup repair was bounded to four
passes (``ECO_PASSES``).

Detailed route
--------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 68199.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0   3101      0   1348      0    837      0     64      0     28      0      1
   Metal Spacing      880   1672      0   3740      0   1089      0     86      0     78      0      7
   Recheck             14   7322      0   6304      0   2350      0    836      0    171      0     10
   Short                0   6615    336   2549     86   1741     73    320     70    518      8     25
   eolKeepOut           0  15153      0   4458      0   4152      0    293      0    125      0      3
   [INFO DRT-0267] cpu time = 02:22:32, elapsed time = 00:18:41, memory = 18623.70 (MB), peak = 19202.20 (MB)

The router's first pass left 68,199 markers, most of them on M2 and M3, against 86,187 in the first pass. The
later passes brought them down quickly, then slowly:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13 to 15
   * - Markers
     - 68,199
     - 16,816
     - 14,292
     - 1,272
     - 442
     - 295
     - 278
     - 275
     - 136
     - 128
     - 120
     - 81
     - 27
     - 20

From pass 21 on, 5 markers were left, and from pass 46 on, 3. The router ended after its last pass with 3 M4
spacing markers, in 1 h 46 min on 8 threads with a peak of 20.3 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 3.
   Viol/Layer          M4
   Metal Spacing        3
   [INFO DRT-0267] cpu time = 10:17:45, elapsed time = 01:45:49, memory = 17324.34 (MB), peak = 20261.70 (MB)

Timing on the routed database
-----------------------------

The ECO's first session reads the parasitics that its extraction session wrote from the routed database, and
reports before any repair:

.. code-block:: text

   eco: before the ECO
   worst slack max -490.28
   worst slack min -61.87
   tns max -391543.38
   eco: 6489 slew and 1 capacitance violations

Sign-off of the routed database
-------------------------------

The ECO's repair found 558 slew nets and 3,296 setup endpoints. Its four setup passes took the worst setup slack on
the extracted parasitics from -322 ps (after ``repair_design``) to -199 ps, and in all it changed 2,683 cells and left
5,258 nets to route again. Its router stopped in its third pass, on a pin of a cell that the ECO had not touched:

.. code-block:: text

          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -322.048 |   -13689.0 |  -261142.1 |   3296 | u_line_buffer/u_line_hi
       4100* |       0 |    1883 |        0 |    147 |   861 |    +0.2% | -198.781 |    -5637.8 |   -61837.5 |   3296 | u_line_buffer/u_line_hi
   eco: 2683 cells added, resized or moved, 0 removed, 5258 nets to route again
   [ERROR DRT-1231] Pin u_hash_feed/line_q\[473\]$_DFF_P_/SI does not have access point

The ECO was taken up again in the next run (runs/closure-eco.rst). The routed database before the ECO was
therefore judged on its own: ``final.tcl`` and the GDS step were run on a copy of ``route.odb`` in a development
folder, and ``signoff run signoff/kintampo_mee.toml -D flow=FOLDER -j 6`` on it. That folder first lacked
``synth.v``, so gatesim, size and equiv could not run (``error run: files.synth: there is no file``), and they were
run again with ``--only`` once it was copied in: size passed (2 of 2), equiv passed (6 of 6), compared with
``scan_en`` and ``scan_mode`` at 0, and gatesim passed (24 of 24) on the routed netlist. The record check compares against the first pass's recorded figures,
since this run was not recorded.

.. code-block:: text

   SIGNOFF FAIL kintampo_mee (not signed off): 17 passed; failed: gatesim, size, equiv, drc, lvs, record; open: routing, slack, clocks, electrical, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   FAIL  lvs          7 of 8 items passed, 342 s
           fail pending/*: nothing fails under the pending row kintampo_mee:lvs: remove the row
   FAIL  drc          3 of 4 items passed, 1312 s
           fail pending/*: nothing fails under the pending row kintampo_mee:drc: remove the row
           note: 64027 markers lie in 15 rules that stock blocks break too, and are not judged
   OPEN  routing      4 of 5 items passed, 2456 s
           fail rules/Metal_Spacing/M4: 3 in .../routing/violations.txt: inst:u_ring/u_key_stage0.u_sram/u_macro and u_line_buffer/u_line_lo/macro_data[0] at 81.914 105.624 um, ...
   OPEN  clocks       5 of 10 items passed, 1978 s
           fail port_skew/func/SS/clk: 0.1004 ns (at most 0.05), u_hash/out_hash[60]$_SDFF_PN0_/CLK at 0.5139, mean 0.4135; 649 of 2425 port registers over
           fail slew/func/TT: 82.564 ps (at most 60), u_active/g_secret[10].tweak[85]$_DFF_P_/CLK; 231 of 15893 pins over
   OPEN  slack        24 of 36 items passed, 676 s
           fail setup/func/SS: -0.49028 ns (at least 0), u_ring/u_stage4/out_meta[9]$_SDFF_PN0_/QN to u_active/g_secret[3].u_tweak_gate.u_icg_cluster19/ENA; 4294 of 34860 endpoints miss
           fail hold/func/FF: -0.061869 ns (at least 0), u_mesh_port/mesh_rsp_data[502]$_SDFF_PN0_/QN to u_mesh_port/mesh_rsp_data[313]$_SDFF_PN0_/SI; 311 of 34860 endpoints miss
   OPEN  electrical   0 of 13 items passed, 675 s
           fail slew/func/SS: 6447 pins over; worst u_tweak_exit/_1680_/B 6.349 ns (at most 0.32)
   PASS  ir           2 of 2 items passed, 1134 s

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (final database)
     - Second pass (routed, before its ECO)
   * - router markers
     - 86,187 after one pass
     - 3 after 64 passes
   * - DRC beyond a stock block's classes
     - 2,587
     - 0 (64,027 markers in stock classes)
   * - LVS
     - 3,135 shorts
     - clean
   * - setup WNS at SS, func
     - -589.3 ps
     - -490.3 ps (4,294 endpoints)
   * - hold WNS, worst corner and mode
     - -183.3 ps
     - -61.9 ps (311 endpoints at FF)
   * - port-register skew at SS
     - 141 ps
     - 100 ps
   * - clock-pin slew at TT
     - 480 ps
     - 82.6 ps (231 of 15,893 pins)
   * - pins over the slew limit at SS
     - 6,214
     - 6,447
   * - static IR drop at the 0 um offset
     - VSS 2.18%
     - 0.69% (4.8 mV)
   * - power in the sustained workload
     - 102.5 mW
     - 101.0 mW, 53.7 mW in the macros
   * - wire length
     - 1,683,400 um
     - 1,540,609 um
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 29 of 30, 19 of 20
   * - coverage, lines and branches
     - 100% and 100%
     - 100% and 100%

Routing, DRC and LVS now pass but for three M4 spacing markers between a round-key macro and the line buffer above
it, where the two macros of the first stack meet. The setup miss is the cloned clock gate's enable (see Global
route). The hold misses are scan links of the mesh response register, whose neighbouring flops sit on clusters of
different depth. The slew misses are long nets that the flow repaired only at placement, since the repair on global
routes was dropped; the ECO repairs them on the routed wires.

Not run in this pass: the ECO to its end, ``final``, the views and the project's own checks of ``make signoff``. The
size check on the routed database gave ``check: FAIL placed cells: 116944 standard cells (17040 um2), planned at
most 115000``, and the floorplan checks passed (32 of 32).

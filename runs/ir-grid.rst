Power grid at every alignment
=============================

The sign-off pass (runs/signoff-pass.rst) read a static drop of 2.18% on VSS against the 2% limit, with VDD at
1.24%. Its feed file holds one alignment of the block to the chip's M8 grid, and the die height of 173.88 um is not
a multiple of the 20 um strap pitch, so other copies of the block see the crossings elsewhere. This record finds
the cause of the VSS drop, fixes it in ``flow/pdn.tcl`` and judges both rails at the offsets 0, 5, 10 and 15 um.

Method
------

Every run used the cells, routes and activity of the sign-off pass (commit baa0231), so that only the grid
changed. The supply nets' wires and pins were removed from a copy of that pass's ``final.odb``, and
``flow/pdn.tcl`` was run on the copy as its floorplan database, with the settings of ``flow/config.mk``. With the
grid script of the pass this gave the pass's grid back shape for shape (53,670 VDD and 53,103 VSS shapes, the same
checksum), so the method adds nothing of its own. The new ``flow/pdn.tcl`` gives the same shapes on the pass's own
``floorplan.odb`` as on the stripped copy, so the grid judged here is the one that the flow will build.

Each figure is from ``signoff run signoff/kintampo_mee.toml --only ir -j 2`` on the rebuilt database, at offset 0
with ``signoff/power_sources.toml`` and at the other offsets through ``make ir-offsets`` with the feed files of
``scripts/power_sources.py``. A run takes 12 to 14 minutes, most of it the workload simulation for the power.

Cause
-----

The sign-off command put the worst point on the top rail of the last row under the first stack:

.. code-block:: text

   OPEN  ir           1 of 2 items passed, 790 s
           fail drop/VSS: 2.1821 % (at most 2), 15.3 mV at place19181 (65.34, 20.52)

   Worstcase IR drop: 1.53e-02 V
   Percentage drop  : 2.18 %

A map of the run's ``VSS.voltage.csv`` in 10 um squares showed one band at y = 20 to 30 um: 14 to 15 mV under the
first stack, 8 to 10 mV under the second and 6 mV under the third, against 1 to 7 mV everywhere else. The strips at
the core edges, where the crossings are farthest apart, read only 1 to 4 mV, so neither the M7 pitch nor the unfed
distance to the core edge was the cause.

The macros stand on y = 21.6 um, and the rows are cut 1.08 um (four rows) below them, so the last row's top rail
lies on the halo's edge at y = 20.52 um and belongs to VSS. The macro grid had the same 1.08 um halo, and pdngen
cut the core M5 straps at it. Their last via on VSS was the rail at 19.98 um, and on VDD the rail at 20.25 um, as
the two straps below the first stack show in the pass's ``pdn.odb`` (net, layer, corners in um):

.. code-block:: text

   VSS M5 61.8 2.137 61.92 20.003
   VDD M5 61.992 2.407 62.112 20.273

The VSS rail at 20.52 um therefore had no via from x = 47.3 to 85.1 um under the first stack, and was fed along
38 um of bare M1 and M2 from the channels at its ends. Clock buffers of the active-line table and the scheduler
stand on that row under the stack. The north faces have no such rail, because the rows there begin just above the
halo with a VDD rail that the straps reach.

Fix
---

The macro grid's halo is now one row (0.27 um) shorter in y than the rows' halo, 0.81 um, and stays 2.16 um in x.
The core M5 straps then run past the edge rail into the empty halo, and pdngen trims them back to their last via,
which is now on that rail. The grid gains 22 short M3 pieces and 105 vias on VSS and nothing on VDD. No M6 strap
changed: over each of the first two stacks the grid takes 288 of the 2,044 M6 tracks, and over the third 276 of
1,969, before and after. The M7 pitch (``M7_STRAP_PITCH``, 10.8 um) was left as it was.

Results
-------

.. list-table:: Worst static drop from the sign-off command's ir check, mV (% of 0.7 V)
   :header-rows: 1

   * - Offset (um)
     - VDD before
     - VDD after
     - VSS before
     - VSS after
   * - 0
     - 8.69 (1.24)
     - 8.69 (1.24)
     - 15.3 (2.18)
     - 7.32 (1.05)
   * - 5
     - 9.10 (1.30)
     - 9.10 (1.30)
     - 15.1 (2.15)
     - 7.53 (1.08)
   * - 10
     - 9.14 (1.31)
     - 9.14 (1.31)
     - 15.1 (2.15)
     - 7.47 (1.07)
   * - 15
     - 8.91 (1.27)
     - 8.91 (1.27)
     - 15.3 (2.19)
     - 7.43 (1.06)

Before the fix VSS failed at every offset, always at the same cell, and VDD passed at every offset, 10 um
included, where the two rails' crossing patterns trade places. The offset moved neither rail by more than 0.45 mV,
because the drop was set by the unfed rail under the stacks and not by the distance to a crossing. The VDD figures
did not change with the fix, since no VDD shape changed.

After the fix the worst point of each run is a clock buffer at a row end beside a macro halo, for example
``clkbuf_3_3_0_clk`` at (85.70, 82.35) on VDD and ``delaybuf_44_clk`` at (164.97, 61.56) on VSS. There the
nearest M5 strap of the rail can be 3.8 um away, so the buffer's current runs through bare rail. The offset moves
the worst figure by at most 0.45 mV on VDD and 0.21 mV on VSS, so the block needs no particular alignment to the
chip grid.

The fixed grid at offset 0 first failed only on the pending list's row, which was then removed. The run repeated
without the row, and the runs at 5, 10 and 15 um, passed:

.. code-block:: text

   FAIL  ir           2 of 3 items passed, 859 s
           fail pending/*: nothing fails under the pending row kintampo_mee:ir: remove the row

   PASS  ir           2 of 2 items passed, 745 s
   drop/VDD pass 1.241 % (at most 2), 8.69 mV at clkbuf_3_3_0_clk (85.698, 82.35)
   drop/VSS pass 1.0463 % (at most 2), 7.32 mV at delaybuf_44_clk (164.97, 61.56)

   ir_offsets: offset 5 um
   PASS  ir           2 of 2 items passed, 693 s
   ir_offsets: offset 10 um
   PASS  ir           2 of 2 items passed, 762 s
   ir_offsets: offset 15 um
   PASS  ir           2 of 2 items passed, 693 s
   ir_offsets: both rails pass at offsets 5 10 15 um

The two ``drop/`` lines are the items of the run's ``report.json``.

Not run, or not judged
----------------------

The fix was judged on the sign-off pass's placement and routes with a rebuilt grid, not on a new run of the flow.
A new ``make signoff`` will place and route against the new grid, whose VSS M5 straps now reach the south halo
edges, so its cells, clock tree and worst points will differ. No DRC or LVS ran on the rebuilt grid. The IR
run uses the typical corner and the typical-only SRAM views, so the figures are estimates. Current density is not
judged. Offsets between the four were not run. The four differ by at most 0.45 mV, so the worst figure between them
is not expected to differ by more.

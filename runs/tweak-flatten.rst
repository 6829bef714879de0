Unused halves of the tweak generator
====================================

``mee_tweak`` computes both the ring entry's and the ring exit's multiples of ``T``, and the top instantiates it
twice: ``u_tweak_entry`` uses the entry half and ties the exit inputs to zero, ``u_tweak_exit`` the other way round.
Synthesis kept each instance as a module of its own (``keep_hierarchy -min_cost 100``), so neither copy saw its
constant inputs or its open outputs, and both kept their unused half:

.. code-block:: text

   Keeping mee_tweak$kintampo_mee.u_tweak_exit (estimated size above threshold: 1812 > 100).
   Keeping mee_tweak$kintampo_mee.u_tweak_entry (estimated size above threshold: 1812 > 100).

In the second pass's placement the unused halves had nothing to hold them and lay at the east edge (537 cells of
``u_tweak_entry`` and 444 of ``u_tweak_exit`` east of 240 um), and the unbuffered constant nets inside them were the
worst slew pins of the routed database (``u_tweak_exit/_1680_/B``, 6.3 ns at SS).

Fix
---

``flow/synth.tcl`` clears the keep-hierarchy mark of both copies after ``keep_hierarchy``, so that they are
flattened into the top, where the constants propagate and the open outputs are removed. The RTL is unchanged. The
flattened cells carry no unit name, so ``flow/floorplan.tcl`` no longer lists ``u_tweak_entry`` in the west channel
and ``u_tweak_exit`` in the second, and counts their cells among those that every channel shares.

The new netlist was placed with the development driver (4 threads) on the current floorplan and given a global route
capped at 10 overflow passes without a clock tree, as in runs/channel-density.rst:

.. list-table::
   :header-rows: 1

   * - Figure
     - Second pass netlist (``base-3``)
     - Tweak generator flattened
   * - cells at synthesis
     - 102,826
     - 101,046
   * - standard-cell area at placement
     - 28,363 um2
     - 28,196 um2
   * - capped global-route overflow
     - 731
     - 591
   * - WNS, TNS on global routes
     - -402 ps, -417 ns
     - -791 ps, -382 ns

The worst path of the new run is the synchronous reset's buffer tree from ``reset_q`` into the clock gates of stage 2,
with two 300 to 390 ps wires that placement repair left. It is a different path from ``base-3``'s (the active-line
table's tweak registers), and the flow repairs it again after the tree. The active-line table is still spread over
the die (runs/channel-density.rst), since its cause is the second channel's density.

Placement and tree
------------------

A clean clone of main at commit 00a9897, with this netlist and the 2.16 um gap under each top macro
(runs/closure-eco.rst), was taken through ``make grt``:

.. code-block:: text

   check: PASS placed cells: 110729 standard cells (15978 um2), planned at most 115000
   cts: 1303 clock gates cloned, 1559 gated clusters
   cts: 2554 hold buffers
   worst slack max -84.74
   worst slack min 7.58
   cts: 0 hold buffers in front of macro inputs
   check: FAIL placed cells: 115420 standard cells (16857 um2), planned at most 115000

.. list-table::
   :header-rows: 1

   * - Figure
     - Second pass
     - Flattened tweak generator
   * - cells placed
     - 111,594
     - 110,729
   * - gate clones of the tree
     - 1,392
     - 1,303
   * - hold buffers of the tree step
     - 2,643
     - 2,554
   * - cells after the tree
     - 116,944
     - 115,420
   * - WNS after the tree (estimated parasitics)
     - -47.5 ps
     - -84.7 ps

The tree step's worst slack is 37 ps worse, and the count after the tree is still 420 cells over the planned
115,000, before any repair on routed wires.

The global route after the tree (``flow/grt.tcl``, without repair) and ``scripts/congestion.py`` gave:

.. code-block:: text

   Total          5279432       2642180           50.05%            18 / 12 / 2970
   worst slack max -318.09
   worst slack min -37.93
   tns max -153110.20
   congestion: region overflow 44
   congestion: gcells over 90% on M2 to M5: 12468 of 26549 (46.96%)

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - Second pass
     - Main at 00a9897
   * - total overflow
     - 1,436
     - 2,970
   * - ring and multiplier region overflow
     - 24
     - 44
   * - region gcells over 90% on M2 to M5
     - 47.4%
     - 47.0%
   * - WNS, TNS, hold WNS
     - -425 ps, -252 ns, -53 ps
     - -318 ps, -153 ns, -38 ps

Timing is better on every figure, and the overflow doubled, most of it on M6 and M4. At placement the gap alone
raised the capped overflow of the same netlist from 591 to 1,427 (runs/closure-eco.rst), so the gap is the likely
cause, though no route of the flattened netlist without the gap was run after a tree.

Not run: the detailed route and the sign-off of this netlist, and the equivalence check, which ``make signoff`` runs
on the next full pass.

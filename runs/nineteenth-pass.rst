Nineteenth pass
===============

The nineteenth pass lays out the current RTL (commit d7bf1d6) with ``make`` from an empty build folder, in a clone of
main at commit 5dff91a, whose flow files are those of commit 1b05f55. It ran on a new machine of the same kind, at 6
threads for every stage but the detailed route (8 threads). It is the first pass of the current RTL since the
seventeenth to start from synthesis, and it replaces the eighteenth pass, whose ECO route was ended unfinished.

Synthesis to the tree step
--------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 4 min
     - 102,989 standard cells, 16,458 flops, 259 clock gates, 25.0% SLVT
   * - floorplan and power grid
     - 2 min
     - 9 macros legal
   * - placement
     - 7 min
     - worst setup -3.95 ps, total -10.9 ps, 28,488 um2
   * - tree step
     - 22 min
     - 2,293 delay buffers, 3,329 hold buffers (none in front of macro inputs), worst setup -11.82 ps, total
       -88.6 ps, worst hold +4.82 ps, 29,846 um2

The tree step gives the figures of the eighteenth pass's tree step (``eighteenth-cts``) to the last digit, with the
same scan_en tree (691 drivers, 129.6 ps) and reset tree (515 drivers). That pass started from the seventeenth pass's
placement on the earlier machine, so synthesis, placement and the tree step repeat exactly on the new machine at the
same thread count.

Global route
------------

The global route took 52 minutes and gave the eighteenth pass's figures at every step:

.. list-table::
   :header-rows: 1

   * - Step
     - Worst setup at SS
     - Total setup miss
     - Worst hold
   * - first route, after the channel trim (3 buffers)
     - -293.8 ps
     - -176.1 ns
     - -10.7 ps
   * - repair round 1
     - -152.7 ps
     - -72.6 ns
     - -10.7 ps
   * - repair round 2
     - -115.4 ps
     - -48.8 ns
     - +5.08 ps
   * - full route, channel trim (1 buffer) and last repair round
     - -178.2 ps
     - -31.6 ns
     - +4.23 ps

The channel sink medians at SS were 490.1 to 512.0 ps after the first route and its trim, and 573.7 to 589.9 ps after
the full route and its trim. The stage ends at 441 overflow, with 252 pins over the slew limit on the global routes
and 29,947 um2 of standard cells.

``scripts/congestion.py`` on the stage's database gives the ring and multiplier region 1 overflow (M4) and 45.60% of
its gcells over 90% on M2 to M5 (11,712 of 25,686), as in the eighteenth pass.

Detailed route
--------------

The detailed route at 8 threads reached no marker after its 16th iteration, with the eighteenth pass's marker counts
(70,665, 19,366, 16,751, 1,573, 237, 76, 35, 33 and 33, then 1 until the last). On the new machine it took 59
minutes, against 2 h 18 min, with a peak of 20.6 GB. The routed design has 1,649,564 vias, as in the eighteenth pass.
On the ECO's extraction, before its repair, setup misses by 228.0 ps and 90.9 ns in all at SS, hold is met (+3.36
ps), and 428 pins are over the slew limit, again the eighteenth pass's figures.

ECO
---

The ECO of main took 20 minutes to its route and repeated the eighteenth pass's repair: no clock driver over its
slew limit, 66 slow drivers sized up, 55 buffers on long wires, and three setup rounds on the extraction read again:

.. list-table::
   :header-rows: 1

   * - ECO step
     - Worst setup at SS
     - Total setup miss
   * - before the repair
     - -228.0 ps
     - -90.9 ns
   * - setup round 1
     - -97.1 ps
     - -19.5 ns
   * - setup round 2
     - -74.5 ps
     - -11.4 ns
   * - setup round 3
     - -59.5 ps
     - -7.2 ns

Hold ended at +10.0 ps in func and +7.3 ps in shift on the ECO's own estimate. It changed 323 cells, swapped 678 to
another threshold voltage in place, and routed 691 nets again. The route stopped on pins without an access point in
its first three attempts, each after 14 to 17 minutes, on the first two cells of the eighteenth pass and then on a
third:

.. code-block:: text

   eco: u_pending/g_entry\[5\].key\[2\]$_DFF_P_/SI has no access point; its cell is routed again
   eco: u_mem_port/arrival_line\[213\]$_SDFF_PN0_/SE has no access point; its cell is routed again
   eco: u_pending/g_entry\[53\].fold\[11\]$_DFF_P_/SE has no access point; its cell is routed again
   eco: u_pending/g_entry\[31\].fold\[15\]$_DFF_P_/D has no access point; its cell is routed again

The fourth attempt passed pin access and stopped in its routing iterations, at 403 markers, after 37 minutes. A probe
of the routed database and the ECO's repaired database shows all four cells unchanged by the ECO (the same SDFHx1
master, place and orientation, with every net still wired), so the stops come from the router's pin access beside
the nets that the ECO cleared, not from a change of the cells themselves.

The fifth attempt cleared 20 more nets for the four cells and routed clean after 12 iterations in 23 minutes
(25,576, 3,691, 2,387, 356, 62, 15, 10, 10, then 1 until the last, at a peak of 20.8 GB). The ECO took 2 h 5 min in
all, 1 h 45 min of it in the five route attempts. ``make final`` then placed 519,086 instances with fill, and the GDS
check passed.

The final database, drawn by ``scripts/layout_picture.py``:

.. image:: nineteenth-pass.png

Sign-off
--------

``make signoff`` then ran the sign-off command and the project's own checks on the final database, at commit
c5c1485 with ``SIGNOFF_THREADS=10``, in 48 minutes with the final database and GDS. The command gave::

   SIGNOFF OPEN kintampo_mee (not signed off): 23 passed; open: slack, clocks, electrical, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - Nineteenth pass
     - Thirteenth pass (RTL before the mend)
   * - setup at SS, TT and FF
     - -118.6 ps (560 endpoints, 9.36 ns), +51.3 ps, +128.5 ps
     - -48.0 ps (80 endpoints, 0.99 ns), +116.5 ps, met
   * - worst hold, both modes
     - +9.7 ps at FF
     - -1.8 ps at FF
   * - clock-pin slew at TT
     - 67.9 ps at 2 pins
     - 90.1 ps at 4 pins
   * - port-register skew at SS, TT and FF
     - 47.9, 36.0 and 33.1 ps
     - 42.3, 38.5 and 37.4 ps
   * - pins over the slew limit at SS
     - 7 (worst 0.36 ns)
     - 4 (worst 0.41 ns)
   * - static IR drop at 0 um, worst of 5 to 15 um
     - VDD 1.01%, VSS 1.02%, 1.09%
     - VDD 1.04%, VSS 0.85%, 1.12%
   * - power in the workload
     - 111.3 mW
     - 108.7 mW
   * - standard cells (own check)
     - 124,151
     - 123,854
   * - DRC markers in stock classes
     - 69,826
     - 69,115
   * - clock report figures over budget
     - 14
     - 18

The benches pass on RTL and on both netlists (15 of 15, 24 of 24 gate-level items), with the line rate at 12.01
cycles and the read release at 38. Coverage is 100% of lines and branches, and 29 of 30 mutants and 19 of 20 in
control are caught. Routing, DRC, LVS, IR, power, equivalence and crossings pass. Of the project's own checks, the
scan shift, reset, scan capture, floorplan, view and IR-offset checks pass, and the size (124,151 cells against
115,000), congestion, line-rate (12.001 from ring slots) and clock-report checks fail. The run wrote its figures to
runs/signoff.csv.

The worst setup path runs from ``mem_rsp_id[4]`` through ``hold25706`` (HB4xp67, 156 ps), which the ECO put at the
port for the input-port hold margin, and through the pending-line table's match logic to ``u_mem_port/match_q``. Its
input delay is taken from the mean port-register clock arrival (575 ps at SS) and the capture register is clocked at
506 ps. The ECO's own estimate after its repair was -59.5 ps, so the extraction of the routed ECO differs from it by
59 ps at the worst endpoint. Neither was traced further.

Not checked
-----------

The 560 setup endpoints were not grouped by cause, and the hold buffers of the tree step, the global route and the
ECO were not traced to their pins. No release run was made of this database.

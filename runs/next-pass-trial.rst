Slew and skew fixes to global route
===================================

The third pass missed sign-off on port-register skew (59.0 ps at SS against 50), on 3,238 pins over the 320 ps slew
limit at SS and on the clock report's trunk slew (118.8 ps at TT at the input of ``clock_trunk_second`` against 60)
(runs/third-pass.rst). This trial changed the scan stitch, the placement repair and the clock trunk for those
causes and took the third pass's netlist through global route. Nothing was routed in detail or extracted.

The third pass's netlist, floorplan, grid and stage stamps were copied into an empty build folder, so ``make grt``
started at the floorplan, because ``flow/scan.tcl`` is one of its inputs. Synthesis did not run, and the floorplan
and grid came out byte for byte as the third pass's (equal MD5). The floorplan, grid and placement ran at 3 threads
and the tree and global route at 4. The first tree step of that ``make`` stopped on a setting that the running
``make`` did not yet export (``CLOCK_TRUNK_SPAN``), so the tree was started again from the same placement.

Baseline
--------

The third pass's ``grt.odb`` was loaded as ``flow/grt.tcl`` loads it, with the functional constraints and
global-route parasitics at SS. Its pins over the limits were then read once more on the placement estimate of the
same database:

.. code-block:: text

   electrical: slew 2225 pins over on 386 nets
   electrical: capacitance 1 pins over on 1 nets
   margin: routed over estimated slew  p10 1.295  p25 1.550  p50 2.057  p75 2.785  p90 3.579  p95 4.248  p100 8.973
   margin: nets over 60% of the limit on the estimate carry 1295 violator pins on 190 nets

The global routes took a median violating pin to twice its estimated slew. The trunk showed the same effect, more
strongly, because its wire crosses the macro stacks. The global route of the net from ``clock_trunk_west`` to the
second channel carried 26.8 fF of wire over a 78 um span, about twice its length:

.. list-table::
   :header-rows: 1

   * - Trunk input at SS
     - placement estimate
     - global routes
   * - ``clock_trunk_west/A``
     - 35.5 ps
     - 38.9 ps
   * - ``clock_trunk_second/A``
     - 41.8 ps
     - 118.7 ps
   * - ``clock_trunk_third/A``
     - 42.6 ps
     - 87.2 ps
   * - ``clock_trunk_east/A``
     - 29.8 ps
     - 105.4 ps

Changes
-------

Scan chains now start, as they already ended, in the westernmost clock groups. Each chain takes as its head the flop
nearest its ``scan_in`` port from the first sixteen flops per chain of the stitch order, so no scan input reaches
its head across the die. The third pass's chain 15 began at a flop of ``u_ring/u_stage2``, which was the latest port
register.

Placement gives every tie pin its own tie cell (``repair_tie_fanout`` after the stitch). Synthesis maps one tie cell
per module, and the top level's tie-low drove ``scan_tie_0`` with 66 loads. The placed design now has 112 TIELOx1
cells where it had 4.

Placement repairs slew 40% and load 20% under their limits (``PLACE_SLEW_MARGIN`` and ``PLACE_CAP_MARGIN``). A 40%
margin covers a routed slew of up to 1.67 times the estimate, between the 25th percentile and the median of the
baseline ratio, and reaches the 190 nets that carried 1,295 of the 2,225 pins. A 50% margin would have reached 1,633
of them, but a trial of ``repair_design`` on the third pass's placed database showed that 40% already adds 1,106
buffers on 583 nets, and the design is over its planned size. The load margin is small because the baseline had a
single capacitance violation, on a hold buffer.

The clock trunk is now cut so that no piece is longer than 45 um (``CLOCK_TRUNK_SPAN``). A repeater decision on
estimated slew would have added nothing, since every trunk input was under 43 ps on the estimate. The first version
kept one trunk buffer per channel and added a repeater beside each side of every stack, with one more stage in front
of each channel root ahead of a repeater. That gave ten stages in front of every root, and the latest register came
out 140 ps later on the tree estimate (run 1 below). The second version builds the trunk from the stack-side buffers
alone and feeds each channel root from the trunk buffer nearest it, so every root sits behind six stages:

.. code-block:: text

   cts: trunk of 6 buffers at 44.3 85.3 129.3 170.3 192.6 233.6 um
   cts: channel west fed from clock_trunk_0, behind 6 stages
   cts: channel second fed from clock_trunk_1, behind 6 stages
   cts: channel third fed from clock_trunk_4, behind 6 stages
   cts: channel east fed from clock_trunk_5, behind 6 stages

Runs
----

Both runs placed the third pass's netlist with commits 120d240 to 968075e. Run 1 built the tree with the trunk of
commit 786ddea (one buffer per channel, repeaters beside the stacks, ten stages) and routed it globally. Run 2 kept
run 1's placement and built the tree with commit d7bef82 (six stages). The third pass's clock figures on the tree
estimate were measured here with ``scripts/clock_report.py --spef ''`` on its ``cts.odb``, as
``make clock-report-cts`` measures the new one. Slew, load and trunk slew on global routes were read by a short
script of the same kind as the baseline's. Cell counts are those of ``scripts/check_floorplan.py --size`` on each
``grt.odb``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Third pass
     - Run 1
     - Run 2
   * - setup WNS and TNS at SS after placement
     - +0.4 ps, 0
     - -0.3 ps, -0.3 ps
     - as run 1
   * - buffers from placement's ``repair_design``
     - 1,517 on 425 nets
     - 3,601 on 1,013 nets
     - as run 1
   * - tie cells
     - 4
     - 112
     - 112
   * - farthest scan chain head from its ``scan_in``
     - 319.0 um (x = 242.5 um)
     - 129.0 um (x = 6.3 um)
     - as run 1
   * - stages in front of each channel root
     - 4
     - 10
     - 6
   * - delay buffers and hold buffers of the tree step
     - 2,684 and 3,305
     - 3,203 and 3,587
     - 2,952 and 3,387
   * - latest register on the tree estimate at SS, TT, FF (budget 480, 370, 300)
     - 445.4, 338.8, 282.3 ps
     - 585.0, 435.8, 360.4 ps
     - 501.4, 370.2, 301.2 ps
   * - register skew on the tree estimate at SS, TT, FF
     - 63.3, 49.6, 47.1 ps
     - 75.6, 50.2, 47.9 ps
     - 82.6, 53.6, 45.4 ps
   * - worst port register from the mean on the tree estimate at SS, TT
     - -32.9, -23.5 ps
     - -34.6, -23.2 ps
     - -35.5, -24.0 ps
   * - worst clock buffer slew at TT on the tree estimate
     - 39.9 ps
     - 36.3 ps
     - 36.3 ps
   * - worst trunk input slew at TT on global routes
     - 116.5 ps
     - 92.3 ps
     - 70.8 ps
   * - global-route overflow after the tree
     - 659
     - 735
     - 671
   * - ring and multiplier region overflow
     - 8
     - 9
     - 7
   * - region gcells over 90% on M2 to M5
     - 47.58%
     - 48.82%
     - 48.62%
   * - setup WNS and TNS at SS on global routes
     - -318.7 ps, -261.9 ns
     - -397.6 ps, -229.0 ns
     - -381.9 ps, -212.5 ns
   * - hold WNS on global routes
     - -42.2 ps
     - -44.3 ps
     - -13.2 ps
   * - pins over the slew limit at SS on global routes
     - 2,225 on 386 nets
     - 1,481 on 257 nets
     - 1,610 on 291 nets
   * - pins over the capacitance limit at SS on global routes
     - 1
     - 0
     - 0
   * - standard cells after global route
     - 119,350 (17,317 um2)
     - 122,352 (17,647 um2)
     - 121,890 (17,605 um2)

The slew pins fell by 28% in run 2 (33% in run 1), and the tie net no longer appears among them. The nets with
the most pins left belong to the ``scan_en`` tree, which placement's repair built from BUFx24 buffers with over a
hundred loads each (``net23100``, 60 pins over, driven by ``wire23101`` with 166 SE loads, and ``net23098``, 59
pins over, by ``load_slew23099`` with 134). A slew margin does not limit such a fanout on the estimate. ``make ci-flow`` passes on the new placement (32 checks, chains of 993 to 994 flops, each ending on its own
``scan_out``).

Run 1 failed the insertion budget at every corner on the tree estimate, because a repeater in the trunk adds a stage
to every channel, including those ahead of it. Run 2 brought the latest register back to within 1.2 ps of the budget
at TT and FF and 21.4 ps over it at SS. On global routes its trunk is within the 60 ps budget except for the piece
across the east stack:

.. code-block:: text

   trunk: global_routing  clock_trunk_0/A              slew 38.9 ps at TT  net clk
   trunk: global_routing  clock_trunk_3/A              slew 37.7 ps at TT  net clock_trunk_2_net
   trunk: global_routing  clock_trunk_5/A              slew 70.8 ps at TT  net clock_trunk_4_net

Setup WNS on global routes got worse, while TNS improved by 19%. The ring's own paths improved from -318.7 to
-83.4 ps, and the worst path is now the one that the third pass found worst after its detailed route, from the ring
exit through the active-line table to the write data of ``u_line_hi``. Its clocks are within 5 ps of the third
pass's (launch 480.1 against 475.1 ps, capture 348.8 against 348.0 ps), and its data path is 75 ps longer (1,201
against 1,127 ps), through buffers that placement's repair put on the active-line table's nets:

.. code-block:: text

    25   46.02   59.23   50.62  810.70 ^ u_active/place15183/Y (BUFx10_ASAP7_75t_SL)
    23   40.23   79.81   64.59  875.29 ^ u_active/place15182/Y (BUFx6f_ASAP7_75t_SL)
                              1681.31   data arrival time
                              -381.93   slack (VIOLATED)

What is open
------------

- The trunk piece across the east stack (``clock_trunk_4`` to ``clock_trunk_5``, 41 um) reads 70.8 ps at TT on
  global routes, so the trunk still misses the clock budget there. A shorter span cannot help, because the piece
  only crosses the stack. Routing the trunk nets above the crowded layers or at another height is the next step.
- The six-stage trunk leaves the latest register 21.4 ps over the insertion budget at SS on the tree estimate.
- Placement's margin costs setup. Run 3 placed the same netlist with the flow of run 2 but both margins at 0
  (``make grt THREADS=8 PLACE_SLEW_MARGIN=0 PLACE_CAP_MARGIN=0`` on a clone of commit 7a253d5). Against run 2 it
  gave setup -330.0 ps and -178.0 ns at SS on global routes (run 2: -381.9 ps and -212.5 ns), hold -26.7 ps (-13.2),
  2,294 slew pins on 432 nets (1,610 on 291), overflow 681 (671), region overflow 11 and 46.1% of region gcells over
  90% (7 and 48.6%), and 119,907 cells (121,890), with 2,947 delay and 3,391 hold buffers from the tree step. The
  margin therefore trades about 52 ps of setup for 684 slew pins, and neither figure meets its target either way.
  The flow keeps the margin of run 2 until a routed pass decides it.
- The standard-cell count grew by 2,540 over the third pass, further above the planned 115,000.
- Nothing was routed in detail or extracted, so the sign-off figures (port-register skew, slew pins, clock-pin slew)
  were not measured. The port-register skew is known only from the tree estimate, where it stays inside 50 ps as it
  was before.
- The ``scan_en`` tree keeps nets of 134 and 166 loads. A fanout limit for placement's ``repair_design`` was not
  tried.
- Run 1's own tree log was overwritten by run 2. Its tree figures above come from the progress lines of ``make``.

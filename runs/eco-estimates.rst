ECO repair with estimated wires
===============================

The ECO of the second pass made setup worse, from -490 ps on the routed database to -848 ps on the final one,
because its repair timed every net that it changed with wire-load models and no wire (runs/closure-eco.rst). This
record follows two changes to ``flow/eco.tcl`` through the second pass's routed database again.

Both runs started from the second pass's ``route.odb`` and ``eco.spef`` (clone of 180801a), with the ECO script of
main at 4 threads and the detailed route at 8 threads, in a build folder of their own. Each result was extracted and
timed by a development script with the extraction rules of ``flow/eco_extract.tcl`` and the functional and shift
constraints. On the second pass's own final database that script gives the sign-off figures again: -848.07 ps of
setup at SS against sign-off's -848.07 ps, -0.28 ps of hold at FF against -0.279 ps, and -30.7 ps of hold in shift
against -32.4 ps.

Estimated wires and shift hold
------------------------------

The ECO now makes a placement estimate of every net before it reads the SPEF, so that the SPEF stands for every
routed net and a net that the repair changes keeps an estimated wire. The first attempt stopped in ``repair_design``:

.. code-block:: text

   eco: 49 clock drivers sized up
   [ERROR EST-0104] inconsistent parasitics state

The clock drivers had been sized after the estimate, which left their nets marked as changed. The sizing now comes
first. The ECO also repairs hold in shift mode, where ``scan_en`` is not held by case analysis, by reading the
shift constraints over the functional ones and the functional ones back afterwards. Both orders write the same SDC
as a fresh read (``write_sdc``, 6,869 and 6,870 lines, no difference), so no constraint is left over from the other
mode.

.. code-block:: text

   eco: before the repair, with the clock drivers sized
   worst slack max -492.62
   [INFO RSZ-0038] Inserted 427 buffers in 553 nets.
       final |       5 |    1495 |      198 |     72 |   542 |    +0.2% |  -89.004 |    -3234.1 |   -32990.0 |    634 | u_line_buffer/u_line_lo/u_macro/wd_in[232]
   [INFO RSZ-0032] Inserted 837 hold buffers.
   eco: hold in shift mode
   worst slack min -20.45
   [INFO RSZ-0032] Inserted 1 hold buffers.
   worst slack min 10.00
   eco: after the repair, changed nets estimated from placement
   worst slack max -89.00

The detailed route stopped once with DRT-1231 on ``u_hash_feed/line_q[473]/SI``, as in the second pass, and the
second attempt ended with 4 markers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed, before the ECO
     - Second pass's ECO
     - ECO with estimated wires
   * - setup WNS at SS, func
     - -490.3 ps
     - -848.1 ps
     - -708.8 ps
   * - setup TNS at SS, func
     - -391.5 ns
     - -573.3 ns
     - -483.4 ns
   * - hold WNS, func
     - -61.9 ps
     - -0.3 ps
     - -8.2 ps
   * - hold WNS at SS, shift
     - not timed
     - -30.7 ps
     - -8.2 ps
   * - pins over the slew limit at SS
     - 6,489
     - 4,777
     - 4,735

The repair's own view (-89 ps) was again far from the routed result. The worst path of the result runs from
``u_scheduler/loading_entry_q[0]`` through the active-line table back to ``u_scheduler/entry_state[99]``, and two
wires of it carry 603 ps. Before the ECO the first of them was a 57.5 fF net with 71 ps of wire delay. The repair
put a long-wire buffer (``u_active/wire24565``, BUFx16f) in front of it, and the new net was routed again among the
congested routes with 88.7 fF and 339 ps, arriving with a slew of 1,023 ps:

.. code-block:: text

   before  4   57.5  118.2   39.7  730.4 ^ u_active/place15331/Y (BUFx6f_ASAP7_75t_L)
                     247.8   71.4  801.8 ^ u_active/place15324/A (BUFx12f_ASAP7_75t_SL)
   after   3   88.7   18.9   28.3  751.3 ^ u_active/wire24565/Y (BUFx16f_ASAP7_75t_L)
                    1022.7  339.4 1090.6 ^ u_active/place15324/A (BUFx12f_ASAP7_75t_SL)

A placement estimate takes the shortest tree of a net, while the router takes a changed net around the routes that
stay, so every buffer that the repair adds on a long net in this congested design is a risk of its own.

Threshold-voltage swaps alone
-----------------------------

A swap between the L and SL cells of one function keeps the cell's outline and pins, so the ECO keeps its routes and
the repaired path keeps its extracted wires. A repair limited to swaps (``-sequence vt_swap``) was run on the same
routed database and its SPEF at SS, in a session of its own. The first try stopped with a segmentation fault in
``grt::GlobalRouter::addDirtyNet`` under ``dbInst::swapMaster``, because the global router's incremental mode had not
been started, and the second started it as the ECO does:

.. code-block:: text

   vt: before
   worst slack max -490.28
   tns max -391543.38
   [INFO RSZ-0100] Repair move sequence: VTSwapSpeed
       final |       0 |    1851 |        0 |      0 |    17 |    +0.0% | -433.100 |   -35055.2 |  -209461.2 |   2030 | u_active/g_secret\[3\].u_tweak_gate.u_icg_cluster19/ENA
   [INFO RSZ-0051] Resized 1851 instances: 28 up, 1 up match, 0 down, 1822 VT
   [INFO RSZ-0043] Swapped pins on 17 instances.
   vt: after
   worst slack max -433.10

Setup improved from -490.3 to -433.1 ps and the TNS from -391.5 to -209.5 ns, with 2,030 endpoints left of 4,289.
Only the 28 sized and 17 pin-swapped cells get new routes, so the routed result should stay near this figure. It was
not routed and extracted here.

Fix
---

``flow/eco.tcl`` now repairs setup by swaps only and leaves out ``repair_design``. The clock-driver sizing, the hold
repair in both modes and the routing of changed nets stay. The slew misses that ``repair_design`` had reduced
(6,489 to 4,735 pins in the run above) stay open with the electrical check; most of them lay in the unused halves of
the tweak generator, which synthesis now removes (runs/tweak-flatten.rst).

Not checked: the swap-only ECO has not yet run through its detailed route and extraction, and the hold buffers of the
ECO with estimated wires left -8.2 ps of hold after their route, which the flow's 10 ps margin did not cover.

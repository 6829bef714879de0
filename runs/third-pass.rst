Third sign-off pass
===================

The third ``make signoff`` runs on a clean clone of main with the changes that the second pass's records called for:
the flattened tweak generator (runs/tweak-flatten.rst), the 0.48 um gap under each top macro (runs/stack-gap.rst),
every scan chain ending beside its scan output, the balance level of the clock tree (runs/clock-balance.rst) and the
ECO that repairs setup by threshold-voltage swaps only (runs/eco-estimates.rst).

The clone was taken at commit 1743aca and placed with ``make place``, brought to acbdee7 for ``make grt``, to 3902b2b
for ``make signoff`` and to afe22bc during its detailed route. The commits between change no input of synthesis,
floorplan, grid or placement, only the clock tree (acbdee7) before it ran and the ECO script (afe22bc) before it
ran, so every stage ran as it would on a clean checkout of afe22bc. Synthesis wrote the netlist of commit 00a9897
again (MD5 650d093d...). Every stage ran at the configured 6 threads and the detailed route at 8.

Results so far
--------------

.. code-block:: text

   cts: 2684 delay buffers in front of leaf drivers
   cts: 3305 hold buffers
   cts: 0 hold buffers in front of macro inputs
   Total          5273974       2633414           49.93%            12 / 11 / 659
   congestion: region overflow 8
   [INFO DRT-0267] cpu time = 08:15:50, elapsed time = 01:15:40, memory = 17126.85 (MB), peak = 20786.79 (MB)
   eco: before the repair, with the clock drivers sized
   worst slack max -362.95
   worst slack min -36.83
   tns max -426086.06
   eco: 3418 slew and 2 capacitance violations

The detailed route ended after its last pass with one marker, and none at the stack abutments, where both earlier
passes had one M4 marker in each stack:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: inst:u_line_buffer/u_line_hi/u_macro net:u_tag_check/net13998
   	bbox = (133.0430, 148.6080) - (133.0560, 148.6260) on Layer M2

.. list-table::
   :header-rows: 1

   * - Figure
     - Second pass (runs/closure-pass.rst)
     - Third pass
   * - global-route overflow after the tree
     - 1,436
     - 659
   * - ring and multiplier region overflow
     - 24
     - 8
   * - region gcells over 90% on M2 to M5
     - 47.4%
     - 47.6%
   * - setup WNS on global routes at SS
     - -425 ps
     - -318.7 ps
   * - router markers after the detailed route
     - 3 (M4, stack abutments)
     - 1 (M2, west edge of ``u_line_hi``)
   * - detailed route time
     - 1 h 46 min
     - 1 h 16 min
   * - setup WNS at SS on the routed database, extracted
     - -490.3 ps
     - -363.0 ps
   * - setup TNS at SS on the routed database, extracted
     - -391.5 ns
     - -426.1 ns
   * - hold WNS on the routed database, extracted
     - -61.9 ps
     - -36.8 ps
   * - pins over the slew and capacitance limits at SS
     - 6,489 and 1
     - 3,418 and 2

ECO
---

The ECO's repair (threshold-voltage swaps for setup, hold in both modes) took setup from -363.0 to -321.7 ps and the
TNS from -426.1 to -238.3 ns in its own view, which keeps the extracted wires of every swapped cell. The hold repair
in shift mode then added 412 buffers, on scan inputs such as the one below:

.. code-block:: text

       final |       0 |    2098 |        0 |      0 |    28 |    +0.0% | -321.749 |   -11950.7 |  -238279.1 |   2642 | u_line_buffer/u_line_hi/u_macro/wd_in[206]
   eco: hold in shift mode
   worst slack min -14.75
       final |       0 |     412 |            0 |    +0.1% |  10.018 |   0.000 | u_hash_feed/line_q[305]$_DFF_P_/SI
   eco: 2081 cells swapped to another threshold voltage in place, 1008 connected anew in place
   eco: 986 cells added, resized or moved, 0 removed, 2012 nets to route again

Its first attempt stopped in the incremental global route of the changed nets with ``[ERROR GRT-0116] Global routing
finished with congestion``, since that call did not allow overflow as the main global route does. With
``-allow_congestion`` the repair ran again with the same figures. The estimate that the script prints after the
incremental global route (+98.6 ps, no slew violation) is not a timing figure: it counted only the nets that the
incremental route had routed, and is left out of this record's results.

The ECO's detailed route, the final database, the views and the sign-off run had not finished when this record was
written.

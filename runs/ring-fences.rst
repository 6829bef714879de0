Round-stage fences
==================

The global route of the current netlist (commit 1aa7cdf) overflows almost only on the horizontal layers, and only
over the first and second macro stacks. A map of the router's congestion report, summed in 10 um squares, showed
two columns of overflow at x = 50 to 100 um and x = 130 to 170 um, from y = 40 um to the north edge. The third
stack had almost none. Over a stack the round-key and line-buffer macros block M1 to M4, so east-west wires there
have M6 alone.

The placement explained the columns. With no fence, the placer put the round stages far from their key macros:

.. list-table::
   :header-rows: 1

   * - Stage
     - Key macro pins face
     - Where the placer put most of the stage
   * - 0
     - second channel
     - west channel (77% of its cells at x under 60 um)
   * - 1
     - third channel
     - spread from x = 40 to 180 um, across two stacks
   * - 2
     - east channel
     - third and east channels
   * - 3
     - third channel
     - east channel (90%)
   * - 4
     - second channel
     - third channel (90%)

Every 128-bit key bus and most stage links therefore crossed a stack. ``flow/floorplan.tcl`` now fences each stage
in a column from its key macro's pin face to the middle of the channel, sized for the stage's cell area at
``FENCE_DENSITY`` and centered on the macro. The fences hold during global placement only and are then taken
off (``remove_fences`` in ``flow/setup.tcl``).

Fences through legalization
---------------------------

The first trial kept the fences to the end of placement. Repair buffers join no group, and the legalizer keeps every
cell without one out of the fences, so it failed:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 679 instances:
   [ERROR DPL-0036] Detailed placement failed.

Adding each new cell to the fence that it stood in left 113 failures, on long-wire buffers over the stacks, whose
nearest free rows lay inside fences. The fences are now removed right after global placement.

Results
-------

Each case was placed from the same synthesized netlist and routed globally with the router's overflow passes capped
at 10, with no clock tree, so the figures compare placements rather than give the final route. Placement slack is
on estimated wires and global-route slack on routed wires, both at SS. The region figures are from
``scripts/congestion.py``.

.. list-table::
   :header-rows: 1

   * - Case
     - Placed setup WNS (ps)
     - Total overflow
     - Setup WNS, routed (ps)
     - Setup TNS, routed (ns)
     - Ring and multiplier gcells over 90%
   * - No fence
     - +3.4
     - 25,400
     - -1,036.4
     - -1,080.2
     - 51.1%
   * - Stage fences at 55%
     - -5.7
     - 24,377
     - -624.4
     - -112.4
     - 63.6%
   * - Stage fences at 40%
     - -45.8
     - 10,172
     - -395.4
     - -175.3
     - 58.5%
   * - Stage fences and a pending-table fence
     - -443.1
     - 98,214
     - -1,616.7
     - -1,101.6
     - 84.7%

.. code-block:: text

   no fence       Total          5283061       2532907           47.94%            20 /  9 / 25400
   stage fences   Total          5282832       2558892           48.44%            22 / 12 / 24377
   fences at 40%  Total          5282991       2758954           52.22%            18 / 12 / 10172
   with pending   Total          5283277       3502381           66.29%            27 / 21 / 98214

The stage fences at 55% cut the routed setup TNS by a factor of ten and moved the overflow off the first stack. The
total overflow fell only 4%, because it moved to the second stack, and the ring region got denser, so more of its
gcells passed 90%. At 40% the fences spread each stage over most of its channel's height, and the total overflow
fell to 10,172, 60% below the unfenced placement. The placed slack lost 40 ps to the longer stage links, and the
routed slack gained 230 ps. The flow now fences at 40%. The region figure (region overflow 85) takes in more
gcells of the second stack at 40%, because the stages reach along it.

The third case also fenced the pending-line table into the west channel under the mesh request pins, as the plan's
channel table has it. The table's outputs then had to reach the scheduler, the memory port and the hash across the
whole die, and both timing and overflow got much worse. That fence was dropped.

What crosses the second stack
-----------------------------

With the stage fences, 2,157 nets have pins on both sides of the second stack (x = 128.7 to 162.2 um). The largest
groups, by the unit that drives them:

.. list-table::
   :header-rows: 1

   * - Driver
     - Nets
   * - line buffer
     - 279
   * - tag check
     - 249
   * - hash
     - 189
   * - memory port
     - 177
   * - stage 4 and stage 1
     - 266
   * - active-line table
     - 134
   * - top-level buffers and ports
     - 461

Across that stack the horizontal capacity is about 2,700 tracks: M6 over the 131 um of macros and M2, M4 and M6 in
the strips above and below them. The 512-bit line buses between the line buffer on the second channel and the hash
and tag check on the east channel take most of the demand. The plan puts the multiplier beside the hash-key macro
on the third stack, two stacks away from the line-buffer macros, so every line crosses the second stack at full
width, and the tag check's plaintext crosses it again on its way to the mesh response. Carrying the line east in
narrower words, or placing the hash and tag check on the line buffer's side of the second stack, is the next
change to weigh. Neither was tried here.

Not run
-------

No case went through the clock tree or a detailed route, and none was timed with extracted parasitics. The
comparison rests on one capped global route each.

Second channel density and the spread of the active-line table
================================================================

The worst setup paths of the second pass (runs/closure-pass.rst) run from the ring exit's metadata through the
active-line table. On the routed database before the ECO, with its extracted parasitics at SS, the endpoint classes
among the 3,000 worst endpoints were led by the table and the 512-bit line registers:

.. code-block:: text

   class: {u_active/g_secret[*].u_tweak_gate.u_icg_cluster*/ENA} 60 -490.280914
   class: {u_mem_port/arrival_line[*]$_SDFF_PN0_/D} 260 -340.454437
   class: {u_line_buffer/u_line_hi/u_macro/wd_in[*]} 256 -331.882294
   class: {u_tag_check/collected_q[*]$_SDFFE_PN0P_/D} 280 -308.885040
   class: {u_hash_feed/line_q[*]$_DFF_P_/D} 189 -308.312042
   class: {u_active/g_secret[*].tweak[*]$_DFF_P_/D} 597 -162.600372

The worst path to the line buffer (-332 ps) looks up T in the table, adds it at the exit and writes the collected
line, and 180, 153 and 125 ps of it are single wires. The table's cells lie in two clumps, one in the west channel
and one at the east edge, two stacks from the ring exit that writes them:

.. code-block:: text

   active     n=12405: 0:2797 20:2974 40:828 60:448 80:242 100:486 120:41 140:204 160:275 180:62 200:742 220:433 240:2873
   tweakregs  n= 1548: 0:308 20:465 40:55 80:1 100:71 140:2 160:34 180:15 200:45 220:21 240:531

(cells by x in 20 um bins, on the second pass's placed database)

Cause
-----

The global placer keeps every cell that is not in a fence out of the fences. A trial fence for the table and the
tweak units west of the second stack stopped placement at once, because the top-level region had lost the fenced
area:

.. code-block:: text

   [INFO GPL-0017] Fixed instances area:        37268.565 um^2
   [INFO GPL-0019] Utilization:                   144.064 %
   [ERROR GPL-0301] Utilization 144.064 % exceeds 100%.

The five round-stage fences at 40% therefore take about 10,900 um2 of the 31,250 um2 of core outside the macros
for 4,350 um2 of stage cells. In the second channel the fences of stages 0 and 4 cover the channel's full width
from y = 18 to 109 um, and leave about 3,750 um2 for the 3,400 um2 of the channel's other units (the active-line
table 2,190, tag check 540, hash feed 320, line buffer 210, tweak exit 160) and its share of the port cells, over
90% against the placement density of 60%. About 1,100 um2 of them spill to the west channel and the east edge.

Trials
------

Three trial edits of ``flow/floorplan.tcl`` were placed with the development driver (3 threads each) on the netlist
of the second pass, and each was given a global route capped at 10 overflow passes without a clock tree, as in
runs/floorplan-crossings.rst. None was kept.

- ``density-1``: each channel is given the width that its cells need, the stage cells at the fence density and the
  rest at the placement density, instead of a share by plain cell area. The widths moved by at most 4.3 um (west
  44.2 to 39.9, third 25.3 to 28.7), because the four channels together get only about 80% of what they need.
- ``density-2``: as ``density-1`` with the stage fences at 50%.
- ``density-3``: as ``density-1`` with the active-line table and the tweak exit fenced in the second channel above
  and below the fences of stages 0 and 4 (63% for their cells).

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ns)
     - Overflow
     - Active-line cells east of 200 um
   * - second pass floorplan (``base-3``)
     - -402
     - -417
     - 731
     - 4,048
   * - ``density-1``
     - -281
     - -252
     - 2,639
     - 4,099
   * - ``density-2``
     - -577
     - -333
     - 10,550
     - not counted
   * - ``density-3``
     - -389
     - -548
     - 189,734
     - 64

``density-3`` kept the table beside the ring exit, and pushed the tag check and the hash feed to the west channel and
the east edge instead, so the 512-bit lines crossed the stacks again. ``density-2`` confirmed runs/ring-fences.rst:
a denser ring overflows. ``density-1`` gained 121 ps of WNS but overflowed 1,900 more, and moved no table cells.

Conclusion
----------

On the frozen outline the ring at 40% and every other unit at 60% need about 178 um of channel width, against the
143 um between the stacks, so the strips above and below the stacks must take the rest. Any unit fence moves the
spill to another unit. The next floorplan has to be planned whole, as the plan requires for a change of the macro
arrangement: a fence for every unit group sized at its density, the strips over and under the stacks used by name,
and the crossing budget of ``scripts/crossings.py`` for the result, before it is run. This was not done here.

Not checked: the trials were judged at global route only, without a clock tree, and the development driver reused
the netlist of the second pass.

Eighteenth pass
===============

The eighteenth pass lays out the current RTL (commit d7bf1d6) from the seventeenth pass's placement
(runs/sixteenth-pass.rst), after the tree step's scan_en stop was traced to its cause. It ran in two clones side by
side, 6 threads each: one with the tree step of main, and one whose tree step also clocks the output-port registers
one delay buffer late. Both went through the tree step and the global route, and the global route then gained a trim
of the four clock channels on the global routes.

Stale slews in the tree step
----------------------------

The seventeenth pass stopped at the scan_en check with ``scan_enable_leaf_372`` read at 133.2 ps at every size. A
probe at the stop, in the live session, read the leaf's output at 131.6 ps as a BUFx24 with ``get_property``, while
``report_dcalc`` on the same arc in the same session gave 32.1 ps. So the timing graph held the slew of the leaf's
first size after its master was swapped through OpenDB. Freeing the test controls for the sizing, and
``sta::delays_invalid`` before every read (commit c7fbc89), did not change the reading. Telling the timer that the
network changed does: ``fresh_timing`` in ``flow/buffer_tree.tcl`` calls ``sta::network_changed_non_sdc`` and
estimates the placement parasitics again at the start of every sizing pass of the scan_en and reset trees and before
the scan_en check (commit 63f2532).

With it, the tree step of the seventeenth pass's placement passes the check: the scan_en tree ends at 129.6 ps after
3 sizing passes, with 691 drivers (BUFx4 615, BUFx6f 9, BUFx8 58, BUFx16f 9), and the reset tree at 78.8 ps with 515
drivers.

Output-port registers clocked late
----------------------------------

In the sixteenth pass about 2,400 of the global route's 3,142 hold buffers stood on the output paths of
``mesh_rsp_data`` and ``mem_req_data``. On ideal clocks every output path has 30 to 50 ps of hold slack at FF (a
register's QN, an inverter and the port buffer), which the derates on the clock paths that the register does not
share with the reference nearly take up. The second clone's tree step finds the registers that launch to an output
port with under 60 ps of hold slack on ideal clocks (1,140 registers) and marks a cluster whose registers are mostly
such launches as an output-port cluster. Its leaf driver is balanced one delay buffer (24.6 ps at SS, 10.9 ps at FF)
after the other clusters, as the input-port clusters are balanced one ahead, and it is left out of the channel trim.
The output budgets leave 500 to 600 ps of the period, so the late clock costs the output paths no setup.

The two tree steps, on the same placement:

.. list-table::
   :header-rows: 1

   * - Tree step
     - Main
     - Output-port clusters late
   * - delay buffers
     - 2,158
     - 2,293
   * - leaf drivers at SS, other clusters
     - 
     - 427.9 to 474.7 ps
   * - leaf drivers at SS and FF, output-port clusters (88)
     - 
     - 456.8 to 483.1 ps, 240.0 to 255.4 ps
   * - hold buffers (endpoints)
     - 3,254 (3,246)
     - 3,329 (3,321)
   * - worst setup, total setup miss, worst hold
     - -11.82 ps, -90.8 ps, +4.82 ps
     - -11.82 ps, -88.6 ps, +4.82 ps
   * - standard-cell area
     - 29,830 um2
     - 29,846 um2

At the tree step the hold buffers stand on scan inputs and on the AND2 gates of the scan paths, and none on output
ports in either clone, since the placement estimate gives the port paths their slack. The difference shows on the
global routes (below).

Global route as before
----------------------

The global-route stage of main (two repair rounds, then a full route) ran on both tree steps:

.. list-table::
   :header-rows: 1

   * - Global route
     - Main
     - Output-port clusters late
   * - first route: overflow, worst setup, total setup miss, worst hold
     - 239, -317.6 ps, -177.9 ns, -35.1 ps
     - 228, -293.8 ps, -174.9 ns, -17.8 ps
   * - hold buffers of the second round (endpoints)
     - 995 (867)
     - 375 (300)
   * - after the second round's incremental route
     - 539, -127.3 ps, -67.7 ns, +7.77 ps
     - 286, -198.8 ps, -67.3 ns, +8.83 ps
   * - full route: overflow, worst setup, total setup miss, worst hold
     - 284, -155.0 ps, -77.8 ns, -2.12 ps
     - 272, -239.7 ps, -245.5 ns, -16.3 ps

Late output-port clusters take the hold buffers of the second round from 995 to 375. The setup figures of the full
route differ by more than any change in the tree step could give, and the cause is in the clock routes. On the
placement estimate the tree step trims its four channel roots to within 18 ps (384 to 402 ps at SS in the second
clone). On the full global routes the channel roots arrive at SS at:

.. list-table::
   :header-rows: 1

   * - Channel root
     - west
     - second
     - third
     - east
   * - main (SS, FF)
     - 300.3, 162.5 ps
     - 318.2, 175.1 ps
     - 351.9, 195.0 ps
     - 393.9, 229.2 ps
   * - output-port clusters late (SS, FF)
     - 307.3, 168.1 ps
     - 331.4, 185.5 ps
     - 380.8, 217.3 ps
     - 422.7, 251.4 ps

So the channels spread over 94 and 115 ps. The trunk nets detour round the crowded M6, the only horizontal layer over
the macro stacks, while M7 is 17% used: the guides of ``clock_trunk_0``, ``_2`` and ``_4`` have 38, 18 and 45 boxes
in the first clone and 74, 54 and 76 in the second. The worst path of the second clone runs from
``u_active/line_hit_q[10]`` in the third channel (clock at 592 ps) to ``g_secret[7].tweak[47]`` in the west channel
(463 ps), through two long-wire buffers of 208 and 222 ps; that of the first runs from the second channel to
``u_scheduler/entry_state[86]``.

A probe of the first clone's full route (``get_property`` arrivals at every clock sink and leaf driver behind the
channel roots) shows the channels apart and each channel tight. The median sink arrivals at SS are 534.7, 543.6,
544.1 and 580.1 ps. Taking each leaf driver's mean sink arrival, most sinks of a channel sit behind drivers within 40
to 60 ps of each other: west 510 to 550 ps (7,544 of 7,795 sinks), second 500 to 560 ps (4,667 of 4,900), third 520 to
560 ps (1,791 of 1,853) and east 560 to 600 ps (1,833 of 1,919).

Neither clone's global route had timing near met, so no detailed route was started on them.

Channel trim on the global routes
---------------------------------

The global-route stage now trims the channels again on its own routes (``trim_channels`` in ``flow/grt.tcl``). It
walks each channel from its root ``clock_spine_<channel>`` through every buffer and clock gate to the clock pins,
takes the median late arrival at SS, and puts one BUFx4 in front of the root of each early channel for every
``CLOCK_TRIM_STEP`` (28 ps) that it is behind the latest, with a remainder of 0.6 step counted as a whole one, as the
tree step does. The trim buffers are placed at the root and routed incrementally. It runs after the first route and
again after the full route. A trial on the first clone's full route gave 2, 1, 1 and 0 buffers, took the medians
from 534.7 to 580.1 ps to 566.3 to 587.2 ps, and the worst setup slack from -155.0 to -137.3 ps with no repair.

The full route also undoes much of the repair rounds: on the second clone it took the worst setup slack from -115.4
to -204.4 ps and the worst hold slack from +5.1 to -22.9 ps. The worst path then had a ring register's output
through three long-wire buffers of 96 to 185 ps to a ``u_tag_check/exit_mask_q`` register, with a 427 ps slew at its
D pin. So the stage now repairs setup and hold once more on the full route and routes the changed nets incrementally
(``repair_round`` in ``flow/grt.tcl``). Both clones ran the stage with the trim (6 threads each), and the second clone
then with the last round as well:

.. list-table::
   :header-rows: 1

   * - Global route
     - Main tree step, trim
     - Output-port clusters late, trim
     - Output-port clusters late, trim and last round
   * - channel medians at SS after the first route, before and after the trim
     - 532.2 to 570.2 ps, 558.0 to 570.2 ps (3 buffers)
     - 464.0 to 507.7 ps, 490.1 to 512.0 ps (3 buffers)
     - the same
   * - hold buffers of the second round
     - 1,118
     - 362
     - 362
   * - after the second round: overflow, worst setup, total setup miss, worst hold
     - 560, -140.6 ps, -72.5 ns, +7.58 ps
     - 385, -115.4 ps, -48.8 ns, +5.08 ps
     - the same
   * - full route: overflow, channel medians at SS after the trim
     - 348, 520.1 to 530.4 ps (2 buffers)
     - 271, 573.7 to 589.9 ps (1 buffer)
     - the same
   * - hold buffers of the last round
     - 
     - 
     - 491
   * - end of the stage: overflow, worst setup, total setup miss, worst hold
     - 348, -282.9 ps, -127.9 ns, -1.73 ps
     - 271, -204.4 ps, -78.0 ns, -22.9 ps
     - 441, -178.2 ps, -31.6 ns, +4.23 ps
   * - standard-cell area
     - 29,938 um2
     - 29,899 um2
     - 29,947 um2

The stage repeats exactly at a fixed thread count: the third column's run gave the second column's figures up to its
last round. The channel medians move by up to 90 ps from one route to the next (464.0 ps for the west channel after
the first route and 558.9 ps after the full route, on one netlist), so the clock routes follow the congestion, and the
second trim corrects each route's spread to within a trim step. The worst path at the end of the stage runs from ``u_ring/u_stage4/sbox_meta[1]`` to
``u_tag_check/exit_mask_q[56]`` across the die: two placement buffers have 185 and 154 ps of wire behind them, and
the last long-wire buffer drives 54.2 fF to the AND2 in front of the register, 243 ps. A trial of the last round in a
separate session, after a new full route of the same database, ended at -186.0 ps, -42.5 ns and 363 overflow, on a
path from ``u_ring/u_stage4/out_state[87]`` to an S-box register of ``u_ring/u_stage0``, where the ring's last
stage feeds its first. The last of the misses are left to the ECO on the extracted parasitics.

The 128 ``u_tag_check/exit_mask_q`` registers are placed across the whole width of the die (x from 37 to 252 um for
80% of them, y from 61 to 120 um), near the loads that they serve, while the ring's last stage that feeds them lies
at x = 108 to 130 um. ``scripts/congestion.py`` on the stage's database gives the ring and multiplier region 1
overflow and 45.60% of its gcells over 90% on M2 to M5 (41.08% in the sixteenth pass).
The overflow is 441 (M4 176, M6 161, M2 68), 170 more than the full route's, from the 491 hold buffers of the last
round.

Detailed route
--------------

The detailed route started from the global route of commit 1b05f55, at 441 overflow and -178.2 ps, in the second
clone at 8 threads. The earlier passes of the current RTL's port mend had not finished a route, and this one was
started to see whether fewer hold buffers on the port paths let it converge. It did, in 2 h 18 min with 15 min of pin
access, much faster than the sixteenth pass from its 542 overflow:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Eighteenth pass
     - Sixteenth pass
   * - 0
     - 70,665
     - 73,400
   * - 1
     - 19,366
     - 18,593
   * - 2
     - 16,751
     - 16,831
   * - 3
     - 1,573
     - 2,076 (stopped)
   * - 4
     - 237
     - 
   * - 5
     - 76
     - 
   * - 6 to 8
     - 35, 33, 33
     - 
   * - 9 to 15
     - 1
     - 
   * - 16
     - 0
     - 3 after the 35th

The first three iterations took 34, 36 and 29 minutes and the rest under 12 minutes each. The routed design has
1,491,663 um of wire and 1,649,564 vias. On the ECO's extraction, before its repair, setup misses by 228.0 ps and
90.9 ns in all at SS, hold is met (+3.36 ps), and 428 pins are over the slew limit.

ECO
---

The ECO of main ran on the routed database as the first step of ``make signoff`` in the second clone. No clock
driver was over its slew limit. It sized up 66 slow drivers and put 55 buffers on long wires, and its three setup
rounds, each on the extraction read again, gave:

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

Hold ended at +10.0 ps in both modes on the ECO's own estimate. The ECO changed 323 cells, swapped 678 to another
threshold voltage in place, and routed 691 nets again. Its first route stopped on a scan input without an access
point (``u_pending/g_entry[5].key[2]``) and its second on a scan enable (``u_mem_port/arrival_line[213]``), and each
cell was routed again in the next attempt, as in the thirteenth pass. The third attempt was still running when the
session's runs were stopped, so the ECO has no routed figures, and ``make signoff`` did not reach the sign-off
command.

Not checked
-----------

No final database was made, so none of the sign-off checks, the layout picture, the clock report or the views ran on
the current RTL. The hold buffers of the tree step and the global route were not traced to their pins.

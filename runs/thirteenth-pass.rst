Thirteenth and fourteenth sign-off passes
=========================================

The thirteenth ``make signoff`` is the first pass with the spine split of the tree step and the reworked ECO. It ran
on a clone of main whose build folder took the synthesis, floorplan, grid and placement stages of the twelfth pass,
so it started at the tree step (commit a1a1edc to the detailed route, the ECO and sign-off from main at be3af4d).
The fourteenth ``make signoff`` took the twelfth pass's routed database through the same ECO, on a branch of
6369091 with main's ECO files, so that the two changes can be told apart.

Spine split
-----------

In the twelfth pass three spine taps at BUFx24 read 63.5 to 65.4 ps at TT on routed wires (runs/twelfth-pass.rst).
The tree step now splits a spine buffer that is still over ``CLOCK_DRIVER_SLEW`` at the largest size into two
halves on the same parent net. Two of the three taps were over 60 ps at SS on the placement estimate and were split.
The third read 60.0 ps, which the rule lets stand:

.. code-block:: text

   cts: driver sizing round 1, worst load slew 72.9 ps at SS, 70 stepped up, 0 split
   cts: clock_spine_east_1_1_1_0 split, 9 and 10 loads
   cts: clock_spine_third_1_0_0_1 split, 7 and 8 loads
   cts: driver sizing round 2, worst load slew 64.0 ps at SS, 7 stepped up, 2 split
   cts: driver sizing round 3, worst load slew 60.0 ps at SS, 1 stepped up, 0 split

The balance level then needed 2,489 delay buffers (2,573 in the twelfth pass) and hold repair 3,548 buffers
(3,558). The global route and its repair rounds ran from the new tree:

.. list-table::
   :header-rows: 1

   * - Global route after the repair rounds
     - Twelfth pass
     - Thirteenth pass
   * - setup WNS and TNS at SS
     - -158.7 ps, -2.55 ns
     - -69.8 ps, -3.82 ns
   * - worst hold
     - +9.11 ps
     - +1.36 ps
   * - pins over the slew limit
     - 87
     - 76
   * - total overflow
     - 765
     - 707

The detailed route ended with no marker after 52 min 34 s at 8 threads.

ECO changes
-----------

Input-port hold
   In the eleventh pass the ECO's repair read at least +10.0 ps of hold everywhere, and sign-off then read -0.74 ps
   at ``mem_rsp_tag[26]`` in the shift mode at FF. The routed database before the ECO, timed in the ECO's own
   two-corner session, gives +10.6 ps on that path, and the final database -0.9 ps in the same session. The port's
   net was not routed again, but a neighbour was: in the extraction before the ECO the port net carries 22.1 fF, of
   which 10.7 fF couple to that neighbour, and in sign-off's extraction 14.8 fF. The input's wire and buffer came
   out 11 ps faster. The ECO now times the minimum delay of every input 10 ps under the constraints while it
   repairs hold (``PORT_HOLD_MARGIN``), which sign-off reads unchanged. On the eleventh pass's final database
   141 input-port endpoints in func and 170 in shift are under the 20 ps at FF that the repair then asks for.

Wire buffers
   The slew pins left after the ECO's driver sizing are loads of long wires behind fast drivers, for example three
   loads of a BUFx5 (103 ps of its own slew) over 56 by 82 um, which read 0.83 ns. The ECO puts one BUFx6f midway
   between the driver and the loads over the limit and gives them to it. On the twelfth pass's routed database 30
   such buffers took the pins over the limit from 129 to 1 on the placement estimate of their nets.

Setup rounds
   The repair estimates the nets of every cell that it swaps from placement, so it judges later swaps on wires
   shorter than the routed ones (runs/twelfth-pass.rst). It now runs in three rounds, and the extracted parasitics
   are read again after each. On the twelfth pass's routed database the rounds gave -59.5, -27.1 and -8.3 ps
   (run ``eco-rounds-test``), where one pass had reported +0.70 ps on its own estimate.

Pin-access list
   The twelfth pass's routed database stopped the ECO's route on the same two cells, in the same order, under two
   different repairs. The list of such cells is now kept while the routed database is unchanged.

First run: open nets
--------------------

The first ECO with wire buffers put them in before it started the incremental global route. The router gave guides
only to nets changed after that point, and 9 of the 30 buffer output nets got none. The detailed route then ended
with no marker, and sign-off found the nets open in the fourteenth pass's first run:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 644 s
           fail SS: 9 of 120397 loaded nets have no or partial parasitics (unrouted or open?): u_pending/eco_wire_net_25023, ...
   FAIL  lvs          6 of 7 items passed, 776 s
           fail opens: 9 of 120399 nets open: u_active/eco_wire_net_25048 (u_active/eco_wire_25049/Y on M1 at 174.782 107.154 um does not reach u_active/_12112_/A), ...

The fourteenth pass was stopped there, and the thirteenth, whose ECO had the same fault, during its ECO route. The
first run's timing, which treats the open nets as ideal, is not used. The ECO now
starts the incremental route before the wire buffers, and stops when a net that it routes again has no guides.
That check, run on the failed repair's database, names the same 9 nets.

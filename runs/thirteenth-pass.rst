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

Thirteenth pass: results
------------------------

The ECO ran again from the thirteenth pass's routed database with the fixed order (be3af4d). Its setup rounds
gave -79.4, -39.7 and -37.6 ps on the extracted wires (TNS -0.71 ns at the end), hold was repaired with 62 buffers
in func and 65 in shift, and 232 cells were added, resized or moved. The route stopped twice on pins without access
(``u_pending/g_entry[43].address_high[15]``, ``u_mem_port/work_line_q[234]``) and ended with no marker at its third
attempt, after 18 min 39 s. Parasitics and LVS pass, so no net is open.

.. list-table::
   :header-rows: 1

   * - Final database
     - Eleventh pass
     - Twelfth pass
     - Thirteenth pass
   * - setup at SS
     - -55.7 ps, 118 endpoints, -1.75 ns
     - -143.7 ps, 89 endpoints, -2.28 ns
     - -48.0 ps, 80 endpoints, -0.99 ns
   * - hold, worst at FF
     - -0.74 ps (shift, input port)
     - +5.9 ps
     - -1.8 ps (func and shift, an S-box scan link)
   * - pins over the slew limit at SS
     - 70
     - 144
     - 4 (worst 0.41 ns)
   * - clock-pin slew at TT (sign-off)
     - 66.5 ps at 39 pins
     - 53.1 ps, none over
     - 90.1 ps at 4 pins
   * - register insertion at SS (clock report)
     - 508.8 ps
     - 503.8 ps
     - 532.8 ps
   * - register skew at SS, TT and FF (clock report)
     - 88.4, 64.3 and 61.6 ps
     - 90.6, 72.9 and 67.0 ps
     - 108.9, 99.3 and 93.0 ps
   * - standard cells
     - 123,477
     - 123,534
     - 123,854
   * - ring and multiplier region, global route
     - overflow 4, 41.6% over 90%
     - overflow 7, 39.5%
     - overflow 6, 39.7%

.. code-block:: text

   fail setup/func/SS: -0.047977 ns (at least 0), u_scheduler/loading_entry_q[2]$_SDFFE_PN0P_/QN to u_scheduler/entry_state[51]$_SDFF_PN0_/D; 80 of 36232 endpoints miss, by 0.9922 ns in all
   fail hold/func/FF: -0.001814 ns (at least 0), u_ring/u_stage0/g_column[2].g_row[3].u_sbox/sum_q[3]$_DFF_P_/QN to u_ring/u_stage0/g_column[2].g_row[3].u_sbox/sum_q[2]$_DFF_P_/SI; 1 of 36232 endpoints miss
   fail slew/func/TT: 90.12 ps (at most 60), u_pending/g_entry[47].fold[1]$_DFF_P_/CLK; 4 of 16502 pins over

The ECO's changes did what they were for. The wire buffers took the slew pins from 126 after the driver sizing to 4
at SS on routed wires, and the setup rounds brought the setup miss to the smallest of any pass, with a third of the
eleventh pass's TNS. No input port misses hold.

The clock tree is worse than in the twelfth pass, and most of it was already so before the ECO. On the routed
database with the ECO's extraction, 6 clock nets are over 60 ps at TT (3 in the twelfth pass). The worst is a
pending-line gate (``u_pending/g_entry[47].u_gate.u_icg_cluster2``) whose three registers within 19 by 15 um read
92.2 ps, so its route, not its load, is slow. Two are spine taps at 70.4 ps (``clock_spine_second_0_1_0_0_1``, 13
loads over 36 by 53 um) and 70.1 ps (the twin of the split ``clock_spine_third_1_0_0_1``, 8 loads over 26 by 60 um),
and the unsplit third tap reads 68.0 ps. The ECO then sized ``clock_spine_second_0_1_0_0_1`` up to BUFx24, which moved
it and routed its nets again, and its gates read 102.0 ps at TT in the clock report. A buffer that the ECO sizes is
routed again through the congestion, as its gates were in the ninth pass (runs/tenth-pass.rst), so sizing spine
buffers in the ECO costs more than it gains. Why the twin of a split tap still spans 60 um was not traced.

Fourteenth pass
---------------

The fourteenth pass's ECO repair on the twelfth pass's routed database gave -59.5, -27.1 and -8.3 ps in its three
rounds, as in the test. Its route was started while the thirteenth pass's sign-off ran, and the kernel stopped it
for lack of memory after 5 min 23 s:

.. code-block:: text

   Out of memory: Killed process 5269 (openroad.bin) total-vm:22109224kB, anon-rss:21521084kB

It was not run again in this session, so the fourteenth pass has no final figures.

Not checked
-----------

The hold miss at the S-box scan link was not traced. No pass has run with the ECO's wire buffers and setup rounds on
a clock tree that meets the slew limit, so the combination of the twelfth pass's clocks and the thirteenth pass's
setup and slew figures is not shown.

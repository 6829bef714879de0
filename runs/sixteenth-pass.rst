Sixteenth and seventeenth passes
================================

The sixteenth pass lays out the mended RTL of runs/port-priority.rst (commit 67c43c9) again. Its synthesis,
floorplan, placement and tree step are those of the fifteenth pass, which stopped in a detailed route that did not
converge (runs/fifteenth-pass.rst). The global route was changed after the diagnosis below, and the pass went on from
there.

Hold buffers of the global-route repair
---------------------------------------

The fifteenth pass's global route ended its first route at 274 overflow and its first repair round, which repairs
setup only, at 291. The second round repaired hold as well, to the 10 ps margin (``HOLD_MARGIN``)::

   [INFO RSZ-0046] Found 1320 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -28.099 | -8981.922 | mem_req_data[1]
    final |       0 |    3142 |            0 |    +0.8% |  10.007 |   0.000 | u_active/g_secret[8].hash[4]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 3142 hold buffers.
   Total          5283183       2552629           48.32%            14 / 11 / 1513

The buffers that the round added were traced from the tree step's database to the round's (a short OpenDB script,
not kept). They form 2,995 chains, 2,886 of them a single buffer. The chains end at these pins:

.. list-table::
   :header-rows: 1

   * - Chain end
     - Chains
   * - an output port, or the output buffer in front of it
     - 1,570
   * - an inverter behind the QN output of a ``mesh_rsp_data`` or ``mem_req_data`` register (448 and 368), off the
       port path
     - 816
   * - other logic
     - 319
   * - a scan input
     - 279
   * - a register's D input
     - 11

So 2,386 of the chains serve the output registers of the two links. Of the 3,142 buffers, 1,404 stand within 14 um
of the north edge and 1,444 within 40 um of the south edge. Port budgets count from the mean clock arrival with a
minimum delay of 0, so an output path's hold slack is its register's clock arrival against the reference register,
plus its clock-to-output and wire delay, less the 10 ps uncertainty and the OCV of the clock paths that the two
registers do not share. On the tree step's database with a new global route and no repair, 79 endpoints miss hold
(worst -24.5 ps, ``mem_rsp_tag[6]`` into ``u_mem_port/arrival_tag[6]``, whose clock arrives at 315 ps at FF against
254 ps at the reference register). The round found 1,320 endpoints under its margin after two setup repairs, so
most of them were under the 10 ps margin but not under zero.

The round's incremental route then fits the 3,142 new nets around the routes that are already there. A full global
route of the round's own database, with the same layers and ten overflow passes, gives 542 overflow instead of 1,513:

.. list-table::
   :header-rows: 1

   * - Overflow of the fifteenth pass's final netlist
     - Incremental route of the round
     - Full route
   * - M2
     - 460
     - 91
   * - M4
     - 614
     - 187
   * - M6
     - 383
     - 223
   * - total
     - 1,513
     - 542

Fix
---

The global-route stage now routes the whole design again after its repair rounds (``flow/grt.tcl``), and the
detailed route follows those guides. The margin and the repair stay as they were, since the same buffers are needed
at sign-off, where the extraction differs from the global routes at the ports by up to about 11 ps
(runs/thirteenth-pass.rst).

Global route
------------

The stage ran again from the fifteenth pass's tree step (commit 65b7c0c, 6 threads). The repair rounds repeated the
fifteenth pass exactly, to 1,513 overflow and 3,142 hold buffers, and the full route then gave::

   grt: full route after the repair rounds
   Total          5283182       2530614           47.90%            13 / 12 / 542

.. list-table::
   :header-rows: 1

   * - Global route after the repair rounds
     - Fifteenth pass
     - Sixteenth pass
   * - total overflow
     - 1,513
     - 542
   * - setup WNS and TNS at SS
     - -91.2 ps, -32.3 ns
     - -121.8 ps, -18.7 ns
   * - worst hold
     - -3.08 ps
     - -6.39 ps

``scripts/congestion.py`` on the new database gives 1 overflow in the ring and multiplier region (on M6) and 41.08% of
its gcells over 90% on M2 to M5, against 10 and 40.67% in the fifteenth pass. On the full route the worst setup path is 30.6 ps worse and the total miss 13.6 ns smaller. Setup and hold are left
to the ECO on the extracted parasitics.

Detailed route
--------------

The detailed route ran at 8 threads from the new guides. Its first three iterations took as long as the fifteenth
pass's, from somewhat fewer violations, and from the fourth the count fell quickly:

.. list-table::
   :header-rows: 1

   * - Violations after
     - Fifteenth pass
     - Sixteenth pass
   * - iteration 0
     - 80,233
     - 73,400
   * - iteration 1
     - 24,858
     - 18,593
   * - iteration 2
     - 22,193
     - 16,831
   * - iteration 3
     - stopped
     - 2,076
   * - iteration 6
     -
     - 477
   * - iteration 10
     -
     - 270
   * - iteration 13
     -
     - 64
   * - iteration 20
     -
     - 13
   * - iteration 24
     -
     - 6
   * - iteration 35
     -
     - 3

Pin access took 18 minutes, the first three iterations 30 to 37 minutes each, and the later ones 2 to 10 minutes each. The
route was still running, at 3 violations after its 35th iteration, when the runs of this pass were ended, so the
ECO and sign-off did not run.

The full route removed the overflow that the incremental route had added, and the detailed route then came close
to converging. The hold buffers themselves stay: about 2,400 on the output paths of the two links, in the strips
beside the port pins. An output path needs hold delay where its register's clock arrives early against the mean
arrival that the port budgets count from, and the register arrivals were not measured one by one. Clocking the output
registers of ``mesh_rsp_data`` and ``mem_req_data`` later at the tree step, with their setup checked, is the next
change to try.

Seventeenth pass
----------------

The seventeenth pass is the current RTL (commit d7bf1d6, with the memory send change of runs/port-priority.rst) from
an empty build folder. Synthesis gave 102,989 standard cells (102,430 in the fifteenth pass), and the floorplan 49.5%
standard-cell utilization. The tree step cloned its clock gates into 1,945 gated clusters (1,608) and split three
spine taps. It then stopped at its own check of the scan_en tree::

   cts: scan_en sizing pass 6, worst load slew 133.2 ps, 0 drivers sized up
   cts: scan_en scan_enable_leaf_372 (BUFx24_ASAP7_75t_L) loads at 133.2 ps
   Error: cts.tcl, 770 cts: scan_en has 1 drivers over the target of 130 ps

The leaf drives 30 scan-enable pins of ``u_hash``, ``u_pending`` and ``u_ring`` registers within 17 by 15 um near
the north-east corner, and its input slew is 40 ps. Its load slew stayed at 133.2 ps while it was sized from BUFx6f
to BUFx24. A trial that split its loads between two BUFx24 on the same input left both halves at 132.3 and 133.2 ps,
so the trial was taken out again.

The reading is stale. A database written just before the check and read into a new session gives the leaf these
figures on the same placement estimate:

.. list-table::
   :header-rows: 1

   * - Session
     - Size
     - Load slew (ps)
   * - tree step, every sizing pass
     - BUFx6f to BUFx24
     - 133.2
   * - new session
     - BUFx24
     - 40.4
   * - new session, leaf set back
     - BUFx4
     - 133.3
   * - new session, leaf set back
     - BUFx6f
     - 92.5

So the tree step kept reading the slews of the leaf's first size. The new session also reads a second leaf
(``scan_enable_leaf_444``, BUFx4) at 130.1 ps, over the target, which the tree step had read under it. A run that
called ``sta::delays_invalid`` once after the check read 40.4 ps for the first leaf. A run that called it before
every read in the sizing loop and the check (commit c7fbc89, taken out in 08d7f66) still read 133.2 ps, so a full
delay update alone is not the cure, and the cause in the live session was not found. The scan_en tree is held
constant by the functional case analysis while it is sized, and the next trial is to size it with the test
controls freed. Until then ``make`` stops at the tree step on the current RTL, and the current RTL has no layout
past placement.

Not checked
-----------

No final database was made in either pass, so none of the sign-off checks, the layout picture or the views ran on
the changed RTL. The timing of the full route was not repaired on the global routes, and the ECO did not run.

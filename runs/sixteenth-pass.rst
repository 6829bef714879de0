Sixteenth sign-off pass
=======================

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

On the full route the worst setup path is 30.6 ps worse and the total miss 13.6 ns smaller. Setup and hold are left
to the ECO on the extracted parasitics.

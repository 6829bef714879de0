Twentieth pass
==============

The twentieth pass lays out the current RTL again with the ECO changed for the setup miss of the nineteenth pass
(-118.6 ps at SS, against -48.0 ps in the thirteenth pass before the port mend). It ran ``make route`` from an empty
build folder in a clone of main at commit 0040d18, at 6 threads for every stage but the detailed route (8 threads), on
a new machine of the same kind with 15 cores at 2.0 GHz. The changed ECO then ran on its routed database in three
forms, the last that of commit d9d91b8, and the tree step of commit 9db16c1 ran on its placement. The pass did not
reach a final database in its session, so it has no sign-off run.

Synthesis to the detailed route
-------------------------------

Every stage repeats the nineteenth pass to the last digit: 3,329 hold buffers and -11.82 ps after the tree step,
-178.2 ps, -31.6 ns and 441 overflow after the global route, and the detailed route's marker counts (70,665, 19,366,
16,751, 1,573, 237, 76, 35, 33, then 1 until no marker after the 16th iteration) with 1,649,564 vias. On this machine
the stages took longer:

.. list-table::
   :header-rows: 1

   * - Stage
     - Twentieth pass
     - Nineteenth pass
   * - synthesis, floorplan, power grid and placement
     - 18 min
     - 13 min
   * - tree step
     - 36 min
     - 22 min
   * - global route
     - 62 min
     - 52 min
   * - detailed route
     - 2 h 39 min (2 h 17 min in the router)
     - 59 min

On the ECO's extraction of the routed database, before its repair, setup misses by 228.0 ps and 90.9 ns in all at SS,
hold is met (+3.36 ps) and 428 pins are over the slew limit, again the nineteenth pass's figures.

Failing endpoints by cause
--------------------------

``make setup-causes`` (``scripts/setup_causes.tcl``) takes the worst path to every endpoint that misses setup and
puts the endpoint under the first cause that alone accounts for its miss: the kit's hold buffers on the path, the
capture clock arriving earlier than the launch clock (late arrivals at both clock pins), or the buffers and the net
delay over 10 ps on each net. On the routed database with the ECO's extraction, before the repair:

.. list-table::
   :header-rows: 1

   * - Cause
     - Endpoints
     - Worst
     - Total
   * - hold buffers
     - 0
     -
     -
   * - clock skew
     - 767
     - -88.7 ps
     - -22.0 ns
   * - wires and buffers
     - 1,446
     - -228.0 ps
     - -68.8 ns
   * - other cells
     - 0
     -
     -

The worst endpoints under clock skew are the write data of the line-buffer macros, which the tree clocks from the
spine two levels above the taps (483 ps at SS, against 574 ps at ``u_active/tweak_hit_q``), and clock-gate enables. The
worst under wires run from ``u_ring/u_stage4/sbox_meta[1]`` to ``u_tag_check/exit_mask_q``, 9.7 ps of skew and 720 ps
of buffers and wire. By unit pair, 904 endpoints lie in ``u_active``, 319 run from ``u_config`` to ``u_active`` and 261
from ``u_active`` to the line buffer.

The skew at the line-buffer macros comes from the tree step, which clocks every macro from the spine node two levels
above the taps (``CLOCK_MACRO_LEVEL``) so that their read data start early. On the routed database the two line-buffer
macros have far more read slack than write slack, and the seven others have plenty of both:

.. list-table::
   :header-rows: 1

   * - Macro
     - Clock at SS
     - Worst read path
     - Worst write path
   * - ``u_line_buffer/u_line_hi``
     - 487.1 ps
     - +311.9 ps
     - -99.1 ps
   * - ``u_line_buffer/u_line_lo``
     - 482.5 ps
     - +203.8 ps
     - -93.3 ps
   * - ``u_hash/u_hash_key``
     - 502.0 ps
     - +188.9 ps
     - +411.5 ps
   * - six round-key macros of ``u_ring``
     - 503.4 to 515.4 ps
     - +528.8 ps or more
     - +296.6 ps or more

Clocking the line-buffer macros at the registers' arrival, about 90 ps later, leaves their reads at least 100 ps of
slack. The tree step of commit 9db16c1 does so (below).

The nineteenth pass's final database was not rebuilt, so its 560 endpoints were not grouped. Two causes of its miss
lie in the ECO and were read from the ECO itself and from OpenROAD's ``repair_timing`` source (``RepairHold``):

Hold buffers on setup-critical loads
   The hold repair weighs a buffer against the best setup slack among the hold-failing loads that it moves behind
   the buffer, and it takes the buffer back only when the design's worst setup slack gets worse. After the setup
   rounds the design's worst slack is already negative, so a buffer can turn a path with some slack into a miss
   no worse than the worst one. On a net whose load has a short and a long path behind it, the buffer then delays
   both. That is how ``hold25706`` (HB4xp67, 156 ps at SS) came to stand in front of the pending-line match.

Estimates that miss the routed wires
   The repair drops the parasitics of every net on a cell that it swaps and times that net on its placement
   estimate, which is shorter than the routed wire. A test of the new swap stage on this pass's global routes read
   +0.2 ps on the repair's own estimate after one run, and -116.1 ps when the routes' parasitics were read again.
   The ECO reads the extraction again after each setup round, but its hold buffers and the nets that it routes again
   come after its last round, and nothing timed the routed ECO before sign-off.

ECO changes
-----------

Hold guard
   Before the hold repairs, every net whose worst setup slack in the functional mode is under 160 ps
   (``HOLD_SETUP_GUARD``, the delay of HB4xp67 at SS) is held untouched, in both modes, so the repair moves on along
   the path and puts its buffer behind the point where the short and the long paths part. A second repair without
   the guard takes only what the first could not. The ECO reports its hold buffers and how many stand on paths that
   miss setup.

Setup rounds
   Six rounds of threshold-voltage swaps instead of three.

Swaps on the routed ECO
   A new stage (``flow/eco_swap_extract.tcl``, ``flow/eco_swap.tcl``) extracts the routed ECO, times it at SS and FF,
   and swaps threshold voltages in rounds on that extraction until a round gains less than 1 ps of worst and 3% of
   total slack. A swap keeps the cell's outline, pins and routes, so nothing is routed again. Any path that then
   ends under the hold slack that its mode had before, or under 10 ps, takes back the swaps on its cells. The stage
   stops if a cell changed other than in threshold voltage or was connected anew. ``final.tcl`` reads its database.

Line-buffer macro clock
   The tree step puts delay buffers in front of the clock buffer of each macro that ``CLOCK_LATE_MACROS`` names
   (``u_line_buffer/*``), up to the registers' target arrival, so those macros are no longer clocked ahead of the
   registers that write them.

Pin-access list
   The ECO route's list of cells whose nets are routed again for pin access starts from the four cells on which the
   nineteenth pass's route stopped (``flow/eco_access.txt``), since that routed database is rebuilt exactly.

The nineteenth pass's ECO, rebuilt
---------------------------------

Main's ECO before the change (commit 0040d18) was run again on this routed database at 6 threads, up to the
database that its detailed route starts from. It repeats the nineteenth pass's repair (678 swaps, 323 cells added,
resized or moved, 691 nets to route again), and its log gives the figure that the nineteenth pass's record left out:

.. code-block:: text

   eco: setup round 3, with the extracted parasitics read again
   worst slack max -59.54
   tns max -7212.30
   [INFO RSZ-0032] Inserted 53 hold buffers.
   eco: hold in shift mode
   [INFO RSZ-0032] Inserted 114 hold buffers.
   eco: after the repair, changed nets estimated from placement
   worst slack max -99.86
   tns max -8500.54

So the hold repair, not the routes, took 40 ps of the 59 ps between the ECO's setup rounds and sign-off. All 167 hold
buffers are HB4xp67. Two stand on paths that miss setup, each at an input port with a single load:
``hold25706`` at ``mem_rsp_id[4]`` and ``hold25639`` at ``mesh_req_valid``. ``scripts/setup_causes.tcl`` on that
database, with the routed database's extraction and placement estimates for the ECO's new nets (a reading of
-131.8 ps, 32 ps under the ECO's own), gives 431 failing endpoints:

.. list-table::
   :header-rows: 1

   * - Cause
     - Endpoints
     - Worst
     - Worst endpoint
   * - hold buffers
     - 30
     - -131.8 ps
     - ``mem_rsp_id[4]`` to ``u_mem_port/match_q`` through ``hold25706`` (162.9 ps)
   * - clock skew
     - 338
     - -59.5 ps
     - ``u_active/tweak_hit_q`` (574 ps) to the write data of ``u_line_buffer/u_line_lo`` (483 ps)
   * - wires and buffers
     - 63
     - -90.0 ps
     - ``mesh_req_valid`` to a clock-gate enable of ``u_mesh_port`` through ``hold25639`` (88.6 ps)

The 30 endpoints under hold buffers are ``match_q`` and ``parked_q`` behind ``mem_rsp_id[4]`` and 28 clock-gate enables
of the mesh port's request gate behind ``mesh_req_valid``.

The changed ECO
---------------

The changed ECO, in its first form, ran on the same routed database at 6 threads. Its setup rounds gave:

.. list-table::
   :header-rows: 1

   * - Round
     - Worst setup at SS
     - Total setup miss
   * - 1
     - -97.1 ps
     - -19.5 ns
   * - 2
     - -74.5 ps
     - -11.4 ns
   * - 3
     - -59.5 ps
     - -7.2 ns
   * - 4
     - -58.4 ps
     - -5.9 ns
   * - 5
     - -50.2 ps
     - -4.3 ns
   * - 6
     - -50.3 ps
     - -3.5 ns

It then stopped at the hold guard, which asked OpenSTA for the net of an input port (STA-0100, unsupported object
type Port). The guard of commit 11a0d76 takes the nets of ports and pins through OpenDB, and a test of it on this pass's
global routes held 37,412 nets, 77 of them port nets, in 62 s. The ECO of that commit ran again at 12 threads and
repeated the six rounds to the last digit. Its hold repairs gave:

.. code-block:: text

   eco: 37981 nets under 160 ps of setup slack held from the hold repair
   [INFO RSZ-0032] Inserted 51 hold buffers.
   eco: with the guard: 51 hold buffers added, 0 of them on paths that miss setup (worst 115.9 ps)
   [INFO RSZ-0032] Inserted 2 hold buffers.
   eco: without the guard: 53 hold buffers added, 0 of them on paths that miss setup (worst 115.9 ps)
   eco: hold in shift mode
   eco: 0 nets under 160 ps of setup slack held from the hold repair
   [INFO RSZ-0032] Inserted 114 hold buffers.
   eco: after the repair, changed nets estimated from placement
   worst slack max -99.86
   tns max -4625.32

The functional repair kept every buffer off the failing paths, but in the shift mode, whose shift clock is slow, no
net was under the guard, and the shift repair put ``hold25706`` and ``hold25639`` at ``mem_rsp_id[4]`` and
``mesh_req_valid`` again. A listing of the new hold buffers on that database with their functional setup slack reads
-130.5 and -82.9 ps for those two and at least +112.0 ps for the other 165. The total miss after the repair fell from
8.5 to 4.6 ns. Commit d9d91b8 takes the guard in the functional mode and keeps it for the shift repair. Its ECO on the same routed
database, at 12 threads, repeated the six rounds and gave:

.. code-block:: text

   eco: 37983 nets under 160 ps of setup slack
   eco: functional mode: 53 hold buffers added, 0 of them on paths that miss setup (worst 115.9 ps)
   eco: both modes: 167 hold buffers added, 0 of them on paths that miss setup (worst 111.2 ps)
   eco: after the repair, changed nets estimated from placement
   worst slack max -50.26
   worst slack min 10.00
   tns max -3496.58

So on the ECO's own estimate the hold repair now costs no setup, against 40 ps before, and the repair ends at -50.3 ps
where the nineteenth pass's ECO ended at -99.9 ps. It swapped 782 cells, added, resized or moved 333, and leaves 725
nets to route again. Its route was not started in the session.

Line-buffer macro clock
-----------------------

The tree step of commit 9db16c1 ran on this pass's placement at 6 threads:

.. list-table::
   :header-rows: 1

   * - Tree step
     - Main before (this pass)
     - Commit 9db16c1
   * - ``u_line_lo`` and ``u_line_hi`` clock at SS
     - 374.9 and 378.4 ps
     - 3 delay buffers later each, about 74 ps
   * - worst setup at SS, total
     - -11.82 ps, -88.6 ps
     - -11.82 ps, -59.5 ps
   * - worst hold
     - +4.82 ps
     - +4.96 ps
   * - hold buffers, in front of macro inputs
     - 3,329, none
     - 3,365, none

The global route and later stages were not run on it.


Not checked
-----------

The ECO route of commit d9d91b8, the swap stage on routed wires, the final database, sign-off and the views
were not run or read to their end in the session, and the tree step of commit 9db16c1 was not taken through the global
route. The next layout therefore runs the whole flow with all these changes. The nineteenth pass's final database was
not rebuilt, and its 560 failing endpoints were not grouped. The groups above come from the routed database and from
the nineteenth pass's ECO before its route. The long wires, which account for most of the failing endpoints before the
ECO, are not mended by this pass, and the clock skew at clock-gate enables is not traced.

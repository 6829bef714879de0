Exit look-up a cycle early
==========================

The ring exit now reads the leaving block's active-line entry in the cycle before the exit, from stage 4's first
rank. It registers the mask ``T`` times alpha to the ``j`` with the entry's tag, key ID, write bit and flags beside
the exit, and the table registers a leaving tweak's match to its entry. The exit cycle only XORs the block with the
registered mask and writes it. Latency, line rate and read release are unchanged. Section Global route gives the
figures of the change on global routes.

Cause
-----

The global route of main's flow, taken from a sign-off pass, misses setup by 382 ps at SS. The five worst unit
pairs all start at the ring exit's metadata register:

.. code-block:: text

   paths:   -381.9 ps  17 levels  u_ring -> u_line_buffer  (u_ring/u_stage4/out_meta[3]$_SDFF_PN0_/QN to u_line_buffer/u_line_hi/u_macro/wd_in[138])
   paths:   -305.0 ps  19 levels  u_ring -> u_hash_feed  (u_ring/u_stage4/out_meta[3]$_SDFF_PN0_/QN to u_hash_feed/line_q[392]$_DFF_P_/D)
   paths:   -282.7 ps  17 levels  u_ring -> u_tag_check  (u_ring/u_stage4/out_meta[3]$_SDFF_PN0_/QN to u_tag_check/collected_q[138]$_SDFFE_PN0P_/D)
   paths:   -239.5 ps  23 levels  u_ring -> u_mem_port  (u_ring/u_stage4/out_meta[8]$_SDFF_PN0_/QN to u_mem_port/u_work_gate.u_icg_cluster6/ENA)
   paths:   -235.6 ps  18 levels  u_ring -> u_active  (u_ring/u_stage4/out_meta[8]$_SDFF_PN0_/QN to u_active/g_secret[10].tweak[96]$_DFF_P_/D)

Bit 3 of the metadata is bit 1 of the active-line index. The worst path decodes that index in the exit cycle,
selects the entry's ``T`` in ``u_active`` (OAI22, OR4 and OR3 of the 12-way select) and then crosses the die on
one wire into an AND2 (457.6 ps of its 1,201 ps) before the exit XOR and the write data of ``u_line_hi``. Bit 8 is
bit 2 of the pending-line index, which a leaving tweak compares with the line of every entry to find where ``T``
goes and whether it parks. The table's cells lie in two clumps at the west and east edges, two stacks from the
exit, because the second channel is full (runs/channel-density.rst).

Change
------

The change landed in three commits.

* a88be1f: ``mee_round_stage`` shows its first rank's valid bit, lap bit and metadata, and ``mee_ring`` names the
  block of stage 4's first rank on lap 1 as ``lookahead_valid`` and ``lookahead_meta``. That block reaches the end
  rank at the next edge and leaves in that cycle. ``mee_active`` selects the named entry in the look-up cycle,
  ``u_tweak_exit`` forms the mask from its ``T`` and the block number, and ``mee_tag_check`` registers the mask,
  tag, key ID, write bit and collected, checked and matched flags behind a clock gate that opens only for a look-up
  or in reset. The hash key of a write's collected line now comes from the registered key ID.
* 30b85bf: ``mee_active`` matches a leaving tweak's pending-line index with the entries in the look-up cycle and
  registers the match (12 bits) and its OR. The tweak load, the feeder's tweak-ready term and the park decision
  start from these registers. ``tweak_line`` is gone, so ``make review-probes`` now reads the tweak's line from
  ``exit_meta``.
* 031afac: the match is registered only for a leaving tweak and drives the tweak load directly, so the exit's pass
  decode no longer reaches the table's tweak multiplexer.

``make exit-lookahead`` was added to compare every registered value with the table in every exit cycle.

Hazards
-------

The registered copy can differ from the table only when an entry changes at the edge between the look-up and the
exit. doc/spec.rst (Pipeline detail, Ring exit) gives the argument in full.

.. list-table::
   :header-rows: 1

   * - Case
     - Handling
   * - ``T`` written in the look-up cycle (ring tweak, parked tweak through the holding register, shared bus)
     - cannot happen, because ``T`` is written once, before its line's data blocks are fed, and a data block then needs more than 20 cycles to reach the exit
   * - tag or key ID written between the two cycles
     - cannot happen, because both are stored when the entry is taken and a write's tag when its last block leaves
   * - collected, checked or matched flag set by the block that leaves in the look-up cycle
     - happens when a read's block 3 and its tag leave back to back, in either order, and is bypassed from that exit
   * - a read takes the entry of the leaving tweak's line in the look-up cycle
     - happens, and the match uses the arriving read's line for that entry
   * - a write takes its entry, or an entry is freed, between the two cycles
     - cannot happen for the line in question, because a write takes its entry at least 24 cycles before its tweak leaves and an entry is freed only after its line's last block has left
   * - a read's tweak names an entry that is taken or freed between the two cycles
     - happens, because the tweak carries the entry index of the block formed before it, and is harmless because a tweak exit uses none of the registered fields
   * - reset in either cycle
     - registers cleared with the table, and a reset in the look-up cycle also clears the end rank
   * - scan
     - ordinary scan flip-flops, cleared by the reset that follows scan

Across the twelve bench tests ``make exit-lookahead`` compared 42,459 data exits, 10,622 tag exits and 10,903 tweak
exits with the table and found no difference. A tag right after its own block 3 came 68 times, a block 3 right
after its own tag 70 times, and a read took the entry of the leaving tweak's line in the look-up cycle 18 times (14
in ``read_latency``). With the flag bypass forced off (``PLUSARGS=+probe_no_bypass``) the monitor failed on
``read_latency`` at cycle 3,563, and the bench hung on a read that was never answered. With the arriving read's
line left out of the match (``PLUSARGS=+probe_no_arrival_match``) the monitor failed at cycle 5,141 and the bench
again left a read unanswered. The monitor also checks that ``answer_valid``, ``plain_read``, ``collector_request``
and ``tagged_valid`` are low in every tweak exit. They were, and 37 tweak exits named an entry taken or freed in
the look-up cycle (17 of 4,600 in ``workload``). The 15 that named a taken entry had a registered copy that differs
from the table. With ``tagged_valid`` decoded from the registered write bit for any pass (``make exit-lookahead
LOOKAHEAD_TESTS=workload PLUSARGS=+probe_tweak_tagged``) the monitor failed at cycle 1,787 and the bench failed on
a write's ciphertext and tag. The ring unit test now also checks that every exit was named a cycle ahead with the
same metadata. It gave 713 errors on a trial copy that named every block of stage 4's first rank, on either lap.

To check the outputs cycle for cycle, a trace monitor kept outside the repository wrote every output port of the
engine in every cycle of the twelve bench tests, on main and after each commit. Every trace equals main's in all
200,978 cycles.

Results
-------

Before is main at commit e71e8f3, run from a clean clone in the build folder. The bench, coverage and mutants
come from ``signoff run signoff/kintampo_mee.toml --only lock,design,bench,coverage,mutants -j 3``, each with its
own ``--out``. The lock check was not applicable in the clone, which has no reference lock beside it, and passed
on the branch.

.. list-table::
   :header-rows: 1

   * - Figure
     - e71e8f3 (main)
     - a88be1f (entry)
     - 031afac (and tweak match)
   * - Bench items
     - 15 of 15
     - 15 of 15
     - 15 of 15
   * - Coverage, lines and branches
     - 100% (1,070), 100% (413)
     - 100% (1,088), 100% (417)
     - 100% (1,098), 100% (421)
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Mixed line rate from ring slots (``make line-rate``)
     - 12.001 (1 of 13,663 window cycles empty)
     - 12.001 (1 of 13,663 window cycles empty)
     - 12.001 (1 of 13,663 window cycles empty)
   * - Reads alone, writes alone
     - 12.000, 12.000
     - 12.000, 12.000
     - 12.000, 12.000
   * - ``FIGURE line_interval_cycles``
     - 12.04
     - 12.04
     - 12.04
   * - ``FIGURE read_release_cycles``
     - 38
     - 38
     - 38
   * - ``make unit``
     - 4 passed
     - 4 passed
     - 4 passed
   * - ``make review-probes``
     - 2 passed
     - 2 passed
     - 2 passed
   * - Standard cells at synthesis (``make synth THREADS=3``)
     - 101,037
     - 101,696
     - 101,762
   * - Flip-flops, clock gates
     - 15,893, 256
     - 16,062, 257
     - 16,075, 257
   * - ``u_active``, ``u_tag_check``, ``u_ring``
     - 12,384, 4,694, 35,219
     - 12,529, 5,069, 35,358
     - 12,551, 5,064, 35,379
   * - Area at synthesis, macros included
     - 25,995 um2
     - 26,079 um2
     - 26,085 um2

The same two mutants survive in every column, a round-key macro enable stuck high (``rtl/mee_key_store.sv``, line
20) and a line-buffer enable term stuck high (``rtl/mee_line_buffer.sv``, line 108). Neither lies in the changed
logic. One mutant hit the new look-up (``lookahead_matched`` stuck at 1) and ``test=poison`` caught it. ``make
line-rate`` still fails on the mixed phase at 12.001, as on main, with the same log line for line, and ``make
review-probes`` prints the same counts as on main. The intermediate commit 30b85bf passed the same sign-off run
(15 of 15, 100% of 1,098 lines and 422 branches, the same mutants) and synthesized to 101,569 cells.

The final netlist has 725 more cells than main's (0.7%). The new registers are 182 flip-flops (the 128-bit mask,
the 32-bit tag, the 5-bit key ID, four flags and the 13-bit tweak match) and one clock gate. ``u_ring`` gained 160
cells although only its first-rank signals were brought out, which was not analysed.

Timing of the synthesized netlists at SS with an ideal clock and no wires (OpenROAD, ``report_checks`` from
``u_ring/u_stage4/out_meta``), arrival in ps:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - e71e8f3
     - a88be1f
     - 30b85bf
     - 031afac
   * - ``u_line_hi`` write data
     - 694.0
     - 704.9
     - 487.4
     - 498.4
   * - ``u_hash_feed/line_q``
     - 641.1
     - no path
     - no path
     - no path
   * - ``u_tag_check/collected_q``
     - 584.7
     - 233.8
     - 233.6
     - 233.6
   * - ``T`` of an active entry
     - 467.0
     - 469.6
     - 479.0
     - no path
   * - ``u_tag_check/exit_mask_q``, from stage 4's first rank
     - none
     - 500.6
     - 497.7
     - 503.3

After a88be1f the worst path to the line buffer ran through the tweak's line match in the exit cycle, and after
30b85bf the worst path to ``T`` ran from the exit's pass decode through the tweak load. The last two commits removed
them. The remaining exit-cycle paths from the metadata no longer reach the table, but the one to the write data of
``u_line_hi`` still leaves the exit logic and runs through ``u_mem_port``'s line-buffer grant. The look-up cycle has
about 450 ps of slack before wires. The old exit paths had 226 to 369 ps at synthesis and -282 to -382 ps on global
routes, and the look-up cycle crosses to the same table cells, so a miss of about 150 to 350 ps was to be
expected once wires are added (design review R5-1).

Global route
------------

The change was taken through ``make grt THREADS=4`` on a clean clone of main at c1d6561, merged with this branch at
031afac (merge commit 42ef008 of that clone). The comparison is the same flow on main's netlist in the fourth sign-off
pass. Both columns are at SS on global routes before repair. The change is judged on global routes only, since no
repair, detailed route or extraction followed.

.. code-block:: text

   grt: before repair
   worst slack max -329.65
   worst slack min -51.63
   tns max -48871.55
   Total          5279563       2684957           50.86%            15 / 14 / 933

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth pass, without the change
     - 42ef008, with the change
   * - Setup WNS
     - -381.9 ps
     - -329.7 ps
   * - Setup TNS
     - -212.5 ns
     - -48.9 ns
   * - Hold WNS
     - -13.2 ps
     - -51.6 ps
   * - Total overflow
     - 671
     - 933
   * - Ring and multiplier region, overflow
     - 7
     - 21
   * - Ring and multiplier region, gcells over 90% on M2 to M5
     - 13,065 of 26,871 (48.62%)
     - 13,006 of 26,914 (48.32%)
   * - Placed standard cells
     - not measured
     - 122,150 (17,613 um2)

The setup figures improve, but the hold miss and the overflow are worse. The worst hold paths run from
``mem_rsp_tag`` and ``mem_rsp_data`` inputs to ``u_mem_port``'s arrival registers, which the change does not
touch, and the extra overflow was not located. The size check on the trial's database fails
(``check: FAIL placed cells: 122150 standard cells (17613 um2), planned at most 115000``). It was not run on the
fourth pass at this stage, so the change's own share of the placed cells is not measured here.

The unit-pair tables of both logs (``paths:`` lines, the worst path of each unit pair among the 2,000 worst
endpoints) change in these classes, in ps:

.. list-table::
   :header-rows: 1

   * - Unit pair
     - Without the change
     - With the change
   * - Ring exit to ``u_line_buffer``
     - -381.9
     - -71.4
   * - Ring exit to ``u_hash_feed``
     - -305.0
     - not listed
   * - Ring to ``u_tag_check``
     - -282.7 (exit cycle, to ``collected_q``)
     - -244.7 (look-up cycle, ``sbox_meta`` to ``exit_mask_q``)
   * - Ring exit to ``u_mem_port``
     - -239.5
     - -1.7
   * - Ring exit to ``u_active``
     - -235.6
     - -102.1
   * - ``u_hash_feed`` to ``u_hash_feed`` (``index_q`` to ``address_term``)
     - -97.1
     - -329.7

.. code-block:: text

   paths:   -329.7 ps  12 levels  u_hash_feed -> u_hash_feed  (u_hash_feed/index_q[1]$_DFF_P_/QN to u_hash_feed/address_term[15]$_DFF_P_/D)
   paths:   -244.7 ps  16 levels  u_ring -> u_tag_check  (u_ring/u_stage4/sbox_meta[3]$_SDFF_PN0_/QN to u_tag_check/exit_mask_q[91]$_SDFF_PN0_/D)
   paths:   -102.1 ps  13 levels  u_ring -> u_active  (u_ring/u_stage4/out_state[100]$_SDFF_PN0_/QN to u_active/matched_q[0]$_SDFFE_PP0P_/D)
   paths:    -71.4 ps  17 levels  u_ring -> u_line_buffer  (u_ring/u_stage4/out_lap$_SDFF_PN0_/QN to u_line_buffer/u_line_hi/g_macro.u_macro/wd_in[174])
   paths:     -1.7 ps  21 levels  u_ring -> u_mem_port  (u_ring/u_stage4/out_lap$_SDFF_PN0_/QN to u_mem_port/u_work_gate.u_icg_cluster45/ENA)

The exit-cycle paths now start at the exit's lap bit or state instead of the active-line index, and the worst path
into the table is the tag compare into ``matched_q``. Neither log prints the exit-cycle path to ``u_line_hi`` in
detail, so its course through ``u_mem_port``'s line-buffer grant was not traced here. The look-up cycle misses by
244.7 ps, inside the range that R5-1 predicted. Its path leaves stage 4 at x = 130 um, decodes the index in
``u_active``'s cells at the south edge (y = 14 um), selects the entry at the east edge (x = 251 um) and comes back
130 um west to ``exit_mask_q[91]`` at x = 118 um. The return alone takes 298 ps in ``place12001`` (BUFx24) and the
NOR2 behind it. Cell positions here and below were read from the trial's ``grt.odb`` with OpenROAD.

The new worst path is a different placement of logic that the change does not touch. ``index_q`` lies at the west
edge (x = 2.3 um) beside the pending-line table, and the address is selected in ``u_pending``'s cells there, but the
45 ``address_term`` registers lie at x = 200 to 252 um. The selected address crosses the die on two small
buffers, ``place11841`` (BUFx2) and ``place11840`` (BUFx3 at x = 109 um), which with the XNOR in front of the
register take 700 ps of the path's 1,266 ps. In the fourth pass the same registers lay at x = 23 to 29 um and
245 to 254 um, and its log does not print that path in detail, so why it was buffered better there was not
analysed.

Next step
---------

The look-up cycle still crosses to the table's cells at the die edges and back, as the exit cycle did before. The
look-up can start from stage 3's end rank on lap 1, two cycles before the exit, with the selected fields registered
on the table's side and a bypass of the second earlier exit. Otherwise the table's select logic must be placed near
the exit. Neither was tried.

Scan shift
----------

``make scan-shift`` ran with ``SCAN_DATABASE`` set to a copy of the trial's ``place.odb`` in the build folder and
passed in 8.4 minutes. The 16,075 flip-flops form 16 chains of 1,004 to 1,005, every chain shifts, and every secret
register reads zero after reset, the exit's new registers included.

.. code-block:: text

   16075 flops traced in 16 chains of 1004 to 1005
   scan_shift: u_tag_check/exit_mask_q[*                       128     0        0  exit mask of the leaving block
   scan_shift: u_tag_check/exit_tag_q[*                         32     0        0  tag of the leaving line
   scan_shift: PASS

Gate level
----------

The sign-off command's ``equiv`` and ``gatesim`` checks ran on the trial clone with ``files.odb`` pointed at its
``grt.odb``, because the clone has no final database (``signoff run ... -D flow=DIR --only equiv`` and
``--only gatesim``, each with its own ``--out``). A first run against the clone's own flow folder stopped with
``error run: files.odb: there is no file .../final.odb``, as it must.

.. code-block:: text

   pass outputs 1124 of 1124 outputs proved equal to the synthesised netlist
   pass registers 16075 of 16075 registers' next states proved equal to the synthesised netlist
   pass macros 1439 of 1439 macro inputs proved equal to the synthesised netlist
   gatesim pass 24 of 24 items (12 bench tests on the synthesized netlist and 12 on the netlist of grt.odb)

Not run
-------

Repair, detailed route and sign-off timing were not run on the change, so every timing figure above rests on
global routes. The port trace comparison is not part of the repository and was not run against a faulty build.
The gate-level runs and the equivalence check above used the globally routed netlist, not a final one.

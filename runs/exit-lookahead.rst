Exit look-up a cycle early
==========================

The ring exit now reads the leaving block's active-line entry in the cycle before the exit, from stage 4's first
rank. It registers the mask ``T`` times alpha to the ``j`` with the entry's tag, key ID, write bit and flags beside
the exit, and the table registers a leaving tweak's match to its entry. The exit cycle only XORs the block with the
registered mask and writes it. Latency, line rate and read release are unchanged. The change is judged on global
routes separately, since this record goes no further than synthesis.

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
   * - reset in either cycle
     - registers cleared with the table, and a reset in the look-up cycle also clears the end rank
   * - scan
     - ordinary scan flip-flops, cleared by the reset that follows scan

Across the twelve bench tests ``make exit-lookahead`` compared 42,459 data exits, 10,622 tag exits and 10,903
tweak exits with the table and found no difference. A tag right after its own block 3 came 68 times, a block 3
right after its own tag 70 times, and a read took the entry of the leaving tweak's line in the look-up cycle 18
times (14 in ``read_latency``). With the flag bypass forced off (``PLUSARGS=+probe_no_bypass``) the monitor failed
on ``read_latency`` at cycle 3,563, and the bench hung on a read that was never answered. With the arriving read's
line left out of the match (``PLUSARGS=+probe_no_arrival_match``) the monitor failed at cycle 5,141 and the bench
again left a read unanswered. The ring unit test now also checks that every exit was named a cycle ahead with the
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
them. The remaining exit-cycle paths from the metadata stay inside the exit logic and the line buffer and no longer
reach the table. The look-up cycle has about 450 ps of slack before wires, about as much as the wire to the table
cost the old exit path, so it is expected near zero slack unless the table is placed nearer the exit.

Not run
-------

Nothing past synthesis was run, so the routed effect on the five paths above is not measured. The new look-up cycle
crosses to the table's cells at the die edges and back, as the exit cycle did before, so it will need its own
placement before it can be judged. The port trace comparison is not part of the repository and was not run
against a faulty build. The gate-level bench, the equivalence check and ``make scan-shift``, which now also
expects the exit's mask and tag registers to read zero after reset, were not run on the new netlist.

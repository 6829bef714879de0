Setup classes of main's global route
====================================

Three RTL changes were made to take the two worst setup classes of main's global route, and one smaller class, off
paths that crossed the die with logic at both ends. None changes a cycle at the ports, the line rate or the read
release, and a fresh review found no fault in them. Their own global route stopped in its second repair round on a
router error, with setup far worse than main's after the first round, so the changes are not on main. This record
describes them so that they can be made again.

Cause
-----

Main's global route (run reset-corner-grt, SS corner, func constraints, global-route parasitics) misses setup by 135.9 ps with a
TNS of -2.5 ns. The flow's own report gives these classes:

.. list-table::
   :header-rows: 1

   * - Start to end
     - Worst (ps)
   * - ``u_scheduler/loading_entry_q[3]`` to ``u_scheduler/entry_state[41]`` (also bits 42, 124 and 44)
     - -135.9
   * - ``u_ring/u_stage4/out_state[93]`` to the write data of ``u_line_hi`` (``wd_in[221]``)
     - -107.2
   * - stage 4's exit state to ``u_tag_check/release_poison``
     - -53.1
   * - ``u_scheduler/form_valid_q`` to ``u_active/key_q``
     - -47.6

The worst path starts at the feeder's registered entry number and ends at the ring entry register. Arrival times
in ps, with the clock at the start register at 452:

.. code-block:: text

   530 loading_entry_q[3] QN, INV, two fanout buffers                                      621
   u_active/_12655_ OR4 (index decode), three fanout buffers of 16, 14 and 19 loads        845
   u_active OAI22 / OR4 / OR3 (the select of T from the active-line table)                 950
   two buffers in u_scheduler, then a long wire into u_scheduler AO21x1 (204 ps, wire)    1204
   top-level INV, OA211 (24 fF load, another long wire), NOR2                             1360
   u_scheduler XOR2, OA22, OA211, AO21                                1486 at entry_state[41]/D (required 1350)

In the cycle after a feeder load, ``mee_scheduler`` sent the loaded entry number (``feed_tweak_entry``) to the
active-line table, which decoded it and selected that entry's ``T`` (``feed_tweak``). When block 0 of the line was
formed in that same cycle (``form_fresh_q``), ``T`` went on as the entry mask, was XORed with the line buffer's
output and passed the state select into ``entry_state``. The table is placed far from the scheduler, so the index
went out and 128 bits of ``T`` came back inside one cycle.

The second path ends at the upper line-buffer macro:

.. code-block:: text

   552 out_state[93] QN, INVx1 (130 ps slew), BUFx5 driving 68 fF to three loads far apart          701
   u_tag_check XNOR2 (block_value = exit_state ^ exit_mask_q), 554 ps of it the wire into it       1255
   u_tag_check AND2 (buffer_data select), u_line_buffer OA211 (high_write_data select)  1387 at wd_in/D (required 1280)

Block 3 of a leaving line was unmasked in ``mee_tag_check`` and sent back as ``buffer_data``. Stage 4 and the upper
macro both belong to the second channel, but the tag check's XOR was placed among its other loads, so the exit
state crossed the die to it and came back.

Changes
-------

* Offered ``T``. The active-line table selects ``T`` by its own registered feeder choice (``feed_entry``) in every
  cycle in which it offers a line, and the scheduler registers it (``offer_tweak_q``). Block 0 formed at once and
  ``feed_tweak_q`` take ``T`` from that register, one cycle after the read, and the port ``feed_tweak_entry`` goes.
  The path into ``entry_state`` then starts at a register beside the scheduler, and the table's select ends at a
  register.
* Upper write data. ``mee_line_buffer`` keeps its own copy of the exit mask (``high_mask_q``), loaded with
  ``exit_mask_q`` from ``lookahead_mask``, and XORs it with the exit state for block 3 of the upper write data.
  The tag check keeps its XOR for the collector, the hash and the lower macro.
* Write key store. The active-line table stores a write's key ID on a flag of its own (``form_write_q``),
  registered from the same pick as ``form_valid_q``, instead of ``form_valid_q`` and the class compare.

The release-poison class was left alone. Its compare can move beside stage 4 only with a copy of the exit's tag
register, and its one-bit result would still cross to the tag check.

``T`` of the offered line is read one cycle earlier than before, so it must not change between the two reads. It
is written once in an entry's life, at the edge that sets the entry's tweak-ready flag, and the table offers a line
only from the registered choice of the cycle before, which needs that flag or the ring tweak's write in that cycle.
That includes a read whose tweak was parked. The offer is cleared by the take and the entry stays taken until its
last block has left the ring. Reset clears the new registers.

Verification
------------

``make exit-lookahead`` now also compares, out of reset, ``offer_tweak_q`` with the table in every load cycle,
``high_mask_q`` with ``exit_mask_q`` in every cycle, the upper write data with ``buffer_data`` in every exit of
block 3, and the key store's flag with the formed block's class in every cycle. It counts the offers that meet a
write of their entry's ``T`` and fails on one.

.. list-table::
   :header-rows: 1

   * - Check
     - Before (efbd21e)
     - After
   * - bench, coverage, mutants (``make bench``)
     - 15 of 15, lines and branches 100% (1,134 and 431), 29 of 30 and 19 of 20
     - 15 of 15, lines and branches 100% (1,140 and 435), 29 of 30 and 20 of 20
   * - ``make exit-lookahead``
     - 12 of 12
     - 12 of 12, with 10,662 feeder loads (1,185 of them forming block 0 at once), 2,779 lines offered in the cycle after their tweak's write and 5,974 write key stores compared, and the upper write data in 10,646 exits of block 3
   * - ``make unit``
     - 4 of 4, 708 of 708 look-ups named two edges ahead
     - 4 of 4, 708 of 708 look-ups named two edges ahead
   * - ``make review-probes``
     - 2 of 2, 156 tweak-race reads (105 parked), 164 parked tweaks behind writes, longest hold 10 cycles
     - the same, every probe line identical
   * - read release, ``test=read_latency``
     - 38 cycles
     - 38 cycles
   * - mixed line rate from ring slots, default seed
     - 12.001 (1 empty slot in 13,663 cycles)
     - 12.001 (1 empty slot in 13,663 cycles)
   * - mixed line rate, seeds 1 to 3 (``SEEDS="1 2 3"``)
     - 0, 1 and 1 empty slots
     - 0, 1 and 1 empty slots, every line of the three logs identical
   * - reads alone and writes alone
     - 12.000 and 12.000
     - 12.000 and 12.000
   * - ``make reset-x`` on the synthesized netlist
     - not run here
     - pass, no unknown control output in 559 cycles after reset
   * - cells at synthesis (``make synth``)
     - 103,424
     - 103,827 (16,759 flops, 261 clock gates)

The before figures of ``make review-probes`` and the three seeds of ``make line-rate`` were taken from an export of
efbd21e, the others from runs/setup-classes.rst and the README. The mixed line rate misses its
goal by one empty slot in the default run, as it did before, so ``make line-rate`` fails on both. Synthesis ran
with 3 threads instead of the configured 6. It adds 403 cells, most of them the two 128-bit registers and the
line buffer's XOR.

The mutant draw comes from the text of each expression, so the new and changed lines moved the draw. The one
survivor over all modules is a round-key macro's write enable stuck high in its enable term, which no port can
show. The control draw has no survivor now, against one before.

Each new check was seen to fail on a bad input, and the bench failed with it on wrong ciphertext and tags in
``test=read_burst`` or ``test=write_starvation``. ``T`` selected from the table's unregistered choice, a cycle
early (``PLUSARGS=+probe_early_offer``), read the old ``T`` of a line chosen in the cycle of its tweak's exit (87
such lines in ``test=read_burst``). ``offer_tweak_q`` loaded in the load cycle, a cycle late
(``+probe_late_offer``), held the line before's ``T``. The mask copy loaded from ``exit_mask_q``, a cycle late
(``+probe_late_high_mask``), and a key stored only for promoted writes (``+probe_promoted_key_only``) both failed
from their first use.

Review
------

A fresh review, given only the specification and the change, worked the early read of ``T`` through parked
tweaks, offers not taken, switched offers, loads chosen in a tweak's exit cycle, the configuration drain and
reset, with a monitor of its own over every bench test and random seeds 1 to 12, and found no mismatch. It proved
the write key flag equal to the old expression by induction with Yosys ``sat -tempinduct`` and saw the proof fail
on a wrong flag. It found two sentences of the changed specification wrong (the feeder "takes" a line where it
chooses it, and the line is offered in the load cycle), counts in the specification left out of date (reset sinks,
scan flops, ``scan_en`` pins), a probe counter that sees only ring writes of ``T``, and no bench case with a reset
in the load cycle or in the cycle that forms block 0 at once.

Global route
------------

The changes were synthesized, placed and routed globally on their own, at 4 threads, from main's flow settings.
The clock tree step gave -4.0 ps on placement parasitics, and the global route then went wrong:

.. code-block:: text

   grt: before repair
   worst slack max -536.68
   grt: after repair round 1
   worst slack max -476.20
   tns max -54719.00
   grt: 259 slew and 0 capacitance violations
   [ERROR GRT-0013] Net net25360 is not present in FastRouteCore structures when trying to merge with net net25256

.. list-table::
   :header-rows: 1

   * - Global route at SS
     - Main (4f245b3)
     - These changes
   * - setup WNS and TNS
     - -99.9 ps, -2.7 ns after round 1; -135.9 ps, -2.5 ns at the end
     - -476.2 ps, -54.7 ns after round 1; no end
   * - pins over the slew limit after round 1
     - 50
     - 259
   * - routing demand, overflow of the first route
     - 2,477,268, 739
     - 2,586,565, 628

The worst endpoint after round 1 was ``u_scheduler/entry_state[63]`` (-474.2 ps), reached from
``u_scheduler/form_class_q`` through the pending-line table's read of a tweak's line address. That path is not one
of the changed ones and had +41.8 ps on the clock-tree database with placement parasitics and ideal clocks, so its
wires grew by hundreds of picoseconds on the global routes. The cause was not traced. The routing demand grew by
4.4%, more than the 403 added cells explain. GRT-0013 comes from the merge of two nets' routes after the repair
removes a buffer between them, a step of the incremental global route with a history of such faults in the router.
A repeat would need the repair's buffer removal turned off.

Not run
-------

No detailed route, gate-level bench, equivalence check or power run was made. ``make scan-shift`` needs a placed
database and was not run on these changes.

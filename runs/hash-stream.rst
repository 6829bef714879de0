Hash word stream
================

The hash is now split into a feed, which registers the line and sends one 64-bit word a cycle, and the multiplier
beside the hash-key macro. It costs one cycle of read release (37 to 38 of 40) and takes the pending-line look-up
out of the hash's cycle. The 512-bit line leaves the second stack only if the feed and the tag check are placed in
the second channel, which the current floorplan does not do (section Placement).

Cause
-----

The sign-off pass (runs/signoff-pass.rst) overflowed the global route over the second stack. ``mee_hash``
registered the whole line (``line_q``) beside the hash-key macro in the east channel, while every source of that
line (the collector, the memory port's arrival register and the line buffer) sits in the second channel. The pass's
placed database is the same file as the fence-3 placement (runs/ring-fences.rst), and
``openroad -python -exit scripts/crossings.py`` on that placed database gave,
among the eight largest groups over the second stack:

.. code-block:: text

   crossings: stack 2 over the macros: x 126.6 to 164.3, y 21.6 to 152.4 um: 1215 nets on 1827 tracks (M2 0, M4 0, M6 1827), 67%
   crossings:       109  u_hash to u_hash: u_hash/*
   crossings:       109  u_tag_check to u_tag_check: u_tag_check/*
   crossings:        62  u_tag_check to u_line_buffer: buffer_data
   crossings: FAIL: 1 of 9 regions over 60% of their tracks

The same script on the pass's own clock-tree database counts 1,611 nets over the second stack (89%), 180 of them
inside ``u_hash``. That database also holds the clock tree and 4,601 hold buffers, and the difference was not
analysed further.

The worst setup path of the pass was -589.3 ps at SS, from ``u_ring/u_stage4/out_meta[11]`` to
``u_hash/address_term[30]``. In one cycle it ran from the ring exit metadata through the tag check's choice of
``hash_index``, the pending-line table's 64-entry address look-up in the west channel, and a 93 fF wire to the
address register in the east channel.

Change
------

``rtl/mee_hash.sv`` is split in two (commit dfad8e6):

* ``mee_hash_feed`` holds the 512-bit line register, the key ID, line index and active-entry registers, the word
  counter and a 64-bit word register. It looks up the line address from its registered index in the cycle after it
  takes the line and registers ``A``.
* ``mee_hash`` keeps the hash-key macro (``u_hash.u_hash_key``), the three-product multiplier, the reduction and the
  accumulator. It receives the word, the counter with its valid bit, the registered key ID and ``A``. The power
  read address is formed from the feed's key and counter registers only.

The word register adds one cycle, so ``HASH_LATENCY`` is 11 and a line still starts every 8 cycles. The ring, the
scheduler and the line-rate logic are unchanged. The line, word, key ID, index and address registers hold only
ciphertext and public values and keep no reset, and ``scripts/scan_shift`` exempts the feed's line, word, key ID
and address registers in place of the old ``u_hash`` ones. The products and the accumulator are still zeroed in
reset. ``tests/unit/hash_tb.sv`` now drives the feed and the multiplier together and answers the address look-up
only in the cycle after an accept. With the look-up moved one cycle later in a trial edit of the feed, the test
failed on the fixed vector and on every later line.

Results
-------

The bench figures come from ``signoff run signoff/kintampo_mee.toml --only lock,design,bench,coverage,mutants -j 2``
on commit 572e66c (before, from an exported copy of the tree) and on commit dfad8e6 (after). The cell counts come
from ``make synth``: before, the synthesis of commit 1aa7cdf, which has the frozen logic (runs/table-size.rst),
and after, that of dfad8e6.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Read release, ``test=read_latency``
     - 37 cycles
     - 38 cycles
   * - Line interval, mixed, reads alone, writes alone (``test=workload``)
     - 12.02, 12.00, 12.00
     - 12.02, 12.00, 12.00
   * - Uncontended write to memory, ``test=write_starvation``
     - 93 cycles
     - 94 cycles
   * - Bench items
     - 15 of 15
     - 15 of 15
   * - Coverage, lines and branches
     - 100% (1,044), 100% (405)
     - 100% (1,053), 100% (403)
   * - Mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - ``make unit``
     - 4 passed
     - 4 passed
   * - Standard cells at synthesis
     - 100,348
     - 101,512
   * - ``u_hash`` and ``u_hash_feed``
     - 7,988
     - 7,518 and 1,746
   * - ``u_pending``, ``u_tag_check``
     - 19,542, 4,732
     - 19,468, 4,694
   * - Flip-flops, clock gates
     - 15,669, 253
     - 15,747, 255
   * - Standard-cell area at synthesis
     - 13,858 um2
     - 14,061 um2

The netlist grew by 1,164 cells (1.2%). It has 78 more flip-flops, most of them the 64-bit word register, and the
feed and multiplier together are 1,276 cells larger than the old unit. The same
two mutants survive as before, a round-key macro enable stuck high (``rtl/mee_key_store.sv``, line 19) and the line
buffer's early feed grant stuck low (``rtl/mee_line_buffer.sv``, line 78). Neither is in the hash.

An uncontended read, traced with a probe bound into a local build of the bench (kept outside the repository),
shows the extra cycle where it is expected. The data blocks enter the ring in cycles 6 to 9 in both builds, the
hash finishes in cycle 12 instead of 11, the tag enters in cycle 14 instead of 13, and the response is transferred
at edge 38. The data blocks' second laps (cycles 16 to 19) still leave the tag its slot. The same probe on the old
RTL showed the data blocks entering in cycles 6 to 9, not 5 to 8 as the specification said, so that text is
corrected as well.

The other figures that the specification quotes moved within their run-to-run spread and were rerun with the new
bench: the offered-response wait of ``test=backpressure`` is 104 to 113 cycles over seeds 1 to 5 (105 to 118
before), the longest wait in ``test=workload`` is 870 cycles (953 over seeds 2 to 7, against 793 and 927), and the
write rate with ``mem_req_ready`` low 48 of every 240 cycles is 12.53 cycles a line (12.76).

Timing of the synthesized netlist at SS, with an ideal clock and no wires, in OpenROAD:

.. code-block:: text

   before  u_hash/address_term[0]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)  954.4  763.5  191.0 (MET)
   after   u_hash_feed/address_term[7]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)  954.26  468.03  486.23 (MET)
   after   Startpoint: u_hash_feed/index_q[4]$_DFF_P_

On the new netlist ``report_checks -unconstrained`` finds no path from any ``u_ring`` cell to the feed's address
register or to any ``u_hash`` cell. On the old netlist the same query finds the path from the ring into
``u_hash/address_term``.

Placement
---------

``make ci-flow FLOW_BUILD=build/flow THREADS=2`` placed the new netlist in the frozen outline, and
``scripts/check_floorplan.py`` passed its 32 checks. Utilization at floorplan is 49.2% against the target of 48%,
up from 48.5% on the frozen netlist because of the extra cells. ``scripts/crossings.py`` on this placement shows
that the split alone does not relieve the second stack:

.. code-block:: text

   crossings: stack 2 over the macros: x 126.6 to 164.3, y 21.6 to 152.4 um: 1239 nets on 1827 tracks (M2 0, M4 0, M6 1827), 68%
   crossings:       175  u_mem_port to u_line_buffer: arrival_buffer_line
   crossings:       143  u_tag_check to u_tag_check: u_tag_check/*
   crossings:        87  u_hash_feed to u_hash_feed: u_hash_feed/*
   crossings:        64  u_hash to u_active: u_hash/*

The placer left only 28% of the feed's cells in the second channel and put 59% in the north strip over the third
stack. The tag check was split in the same way (43% and 43%), and only ``u_hash`` stayed in the east channel
(91%). The floorplan gives neither unit a place: ``flow/floorplan.tcl`` counts the tag check in the east channel
and the feed as shared, and fences only the round stages.

A trial fence, not kept, held the feed in a 20 um column beside the pin face of ``u_line_hi`` (x 106.6 to
126.6 um, y 105.6 to 146.1 um) during global placement. It overlaps the stage 4 fence by 10.8 um in height.

.. code-block:: text

   crossings: stack 2 over the macros: x 126.6 to 164.3, y 21.6 to 152.4 um: 1191 nets on 1827 tracks (M2 0, M4 0, M6 1827), 65%
   crossings:       122  u_tag_check to u_tag_check: u_tag_check/*
   crossings:       119  u_tag_check to u_hash_feed: hash_line
   crossings:        99  u_mem_port to u_tag_check: u_mem_port/*
   crossings:        97  u_hash_feed to u_hash: u_hash_feed/*

The feed then sat wholly in the second channel and its 97 nets to the multiplier replaced its internal crossings,
but the tag check's choice of the hash line still sat partly east of the stack, so the line crossed between the
tag check and the feed instead.

.. list-table::
   :header-rows: 1

   * - Placement
     - Nets over stack 2
     - Share of 1,827 tracks
     - Setup WNS, TNS at SS (ps)
     - Hold WNS (ps)
   * - fence-3, frozen RTL
     - 1,215
     - 67%
     - -45.8, -64.5
     - -8.9
   * - split hash, no new fence
     - 1,239
     - 68%
     - -20.6, -309.6
     - +1.5
   * - split hash, trial fence on the feed
     - 1,191
     - 65%
     - -4.4, -4.9
     - +6.1

The timing figures use estimated wires. In neither new placement is the address-term path among the worst unit
pairs (it was -1.0 ps in fence-3). The 60% budget needs the tag check's collector and hash-line choice in the
second channel as well, which is a floorplan change and is left open.

Not run
-------

The new design was not taken through the clock tree or the global route, so the congestion and the routed timing
are not measured. The gate-level bench and the equivalence check were not run on the new netlist. ``make
reset-x`` on the new synthesized netlist passed, and ``signoff run --early`` on it passed its lock, sdc,
constrained and exceptions checks. ``make scan-shift`` on the new placement passed: all 16 chains of 984 to 985
flops shift, every key, tweak and plaintext register reads zero after reset, and the feed's line, word, key ID and
address patterns each match their flops (512, 64, 5 and 45). ``make scan-capture`` on the same placement passed
with 31,494 captured bits checked and none unknown. The 104-cycle write hold under load, which sizes the active-line
table, was measured on the old RTL with eight entries and was not measured again.

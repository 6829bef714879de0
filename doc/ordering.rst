Ordering and scheduling models
==============================

The engine keeps order between requests to one line, keeps keys stable under lines in flight, survives a reset with stale memory responses outstanding, and shares one ring among six passes per line. These rules were checked with two explicit-state models in Murphi before ``mee_pending`` and ``mee_scheduler`` were written. The message model (``model/murphi/mee_messages.m``) follows requests, pending lines, key valid bits, the active-line tables and the memory controller message by message. The pipeline model (``model/murphi/mee_pipeline.m``) follows the scheduler cycle by cycle, with the ring as a ten-slot rotating array, the pending and active-line tables, the hash unit and the places where T is parked.

Running the models
------------------

You need ``rumur`` (Debian package ``rumur``), ``gcc`` and Python 3. The verifiers are compiled with ``-O2 -mcx16`` and run with two threads. Outputs, logs and counterexample traces go to ``build/murphi/``.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
     - Passes when
   * - ``make -C model/murphi``
     - checks both models at the sizes below
     - every run ends with no error within 300 s (prints ``MODELS PASS``)
   * - ``make -C model/murphi bugs``
     - checks each model with one seeded fault at a time
     - every run fails with its expected message (prints ``BUGS CAUGHT``)

A run that cannot start, does not finish within 300 s, or fails for a reason other than the expected one counts as a failure. The top-level ``make model`` calls the first command, and ``make model-bugs`` the second.

Rules the models fix
--------------------

The plan leaves the following choices open. The models were written with them, and the RTL must follow them.

1. A request is sent to memory only when no older request with an equal 16-bit fold is still unsent, whatever the operations of the two are.
2. The key valid bit is read when a request is accepted. A read or write under a key ID that is not loaded is answered with poison and never reaches memory.
3. A round-key or hash-key packet clears the key ID's valid bit and commit sets it, when the packet is applied. A configuration packet is applied only when every earlier read has been answered and every earlier write has been transferred to memory. No request is accepted from the acceptance of a configuration packet until its answer.
4. Writes take active-line entries in the order in which they were accepted. A write waiting for an entry holds back every younger write, because a younger write that holds the last general entry can wait forever behind the older one in the fold order.
5. A write uses only the general active-line entries. It holds its entry from the start of its tweak until its memory request is transferred. A read takes a read-only entry if one is free and a general entry otherwise. It holds the entry from the acceptance of its memory response until its tag check ends, and not while it waits for ``mesh_rsp_ready``.
6. ``mem_rsp_ready`` is high when a read-only or general entry is free. A response that is then found to match no waiting read is dropped and frees the entry at once.
7. After a reset, a line holds the last write transferred to memory before the reset. A write accepted but not transferred is lost with the other lines in flight.
8. A memory response matches a read only with the read's pending-line index and the current generation. The controller must answer or drop every read of the previous generation before the next reset, since one generation bit tells only two generations apart.
9. When a read's tweak leaves the ring in the cycle in which its memory response is accepted, the exit is handled first. T goes to the line-buffer entry, and the response acceptance then moves it to the active-line entry together with the line.
10. A write's tweak may enter the ring only once the write holds an active-line entry.
11. A read's tag slot is reserved at the acceptance of its memory response only when no other line has work. A line has no work when it is free or when it is a read at memory with T parked. The reserved slot is the one that reaches stage 0 thirteen cycles later. No block enters a reserved slot, and any block in it at the time of the reservation leaves by then. Under load the tag takes the next free slot in its priority class. The RTL keeps this rule without a reservation register. In an uncontended read the second laps of the data blocks never meet the slot in which the tag enters (doc/spec.rst, sections Scheduler and Pipeline detail).
12. Once the first data block of a line has entered, no other line's data block enters until its fourth has. Tweaks and tags may enter in between.
13. The hash unit starts the oldest waiting line, one every eight cycles. A read's hash starts in the cycle after its response is accepted.
14. A write's tweak that has waited the promotion bound (160 cycles in the RTL) takes the next free slot that is not reserved, ahead of every class.

Message model
-------------

The engine side holds the pending lines with their states, an age matrix for the fold order, the active-line entries, the generation bit, one key ID's valid bit and the configuration packet. The memory controller keeps a request queue and a read-return buffer. It executes a request only when no older request to the same line is in its queue, may execute requests to different lines in any order, and accepts no request while its read-return buffer is full. Reset is allowed at any time, except while the controller holds a read of the previous generation (rule 8).

Three lines are modelled. Lines A and B have an equal fold and line C a different one. Each write carries a version number. The reference keeps, per line, the version of the last write accepted under a loaded key, and every read is given the version that it must return when it is accepted. Version numbers are compared only for equality, so each rule ends by renumbering them per line in order of first use.

.. list-table::
   :header-rows: 1

   * - Check
     - How it is stated
   * - ownership
     - a memory response is taken only by the read that issued it and never by a read after a reset or a read of another line, and a response that matches nothing must be from before a reset
   * - data
     - a read returns the version that was latest when it was accepted, and the result of every poisoned answer is as the key state requires
   * - order
     - when no write to a line is in the engine or the controller, memory holds the last write accepted to it (write after write)
   * - keys
     - no request under an unloaded key reaches memory
   * - deadlock
     - a state with every request answered can be reached from every state once resets stop (a liveness property)
   * - bookkeeping
     - the counts of busy active-line entries agree with the entries held

.. list-table::
   :header-rows: 1

   * - Size
     - Pending lines
     - Controller queue
     - Read-return buffer
     - Active-line entries
     - States
     - Time
   * - ``messages_e3_q1``
     - 3
     - 1
     - 1
     - 1 general, 1 read-only
     - 939,858
     - 91 s
   * - ``messages_e2_q2``
     - 2
     - 2
     - 1
     - 1 general, 1 read-only
     - 1,091,864
     - 89 s

Three pending lines are needed for a read held behind an equal-fold write with a younger write to its own line, and for two writes that hold both active-line entries. Two queue entries are needed for the controller to reorder lines and for a stale read to sit ahead of a new one. Three pending lines with two queue entries had explored more than 9 million states after 270 s without finishing, so that size is left out.

Pipeline model
--------------

One rule is one clock cycle. In each cycle the ring rotates, the block leaving stage 4 after its second lap is handled, a memory response may be accepted, finished lines are released, the hash unit may start a line, the scheduler fills the stage 0 slot, the counters advance and a new request may be accepted. The environment chooses in every cycle whether a read or write arrives and which read at memory, if any, gets its response.

The ring timing follows the plan. A block holds one rank per cycle for 20 cycles. A read's data blocks may enter four cycles after its response, and its tag is ready twelve cycles after it (eleven for the hash and one for the whitening read). A read is released three cycles after its tag leaves, for the compare and the mesh response register.

.. list-table::
   :header-rows: 1

   * - Check
     - How it is stated
   * - T found
     - T is in the active-line entry whenever a data block enters
   * - slots
     - no block enters a busy or reserved slot, two reservations never fall on one slot, and a reserved tag is ready when its slot arrives
   * - data order
     - a line's data blocks enter and leave in block order, with no other line's data block between its first and fourth
   * - no line waits forever
     - a promoted write's tweak is never passed over for a free slot, and no write's tweak waits 24 cycles or more
   * - read release
     - a read whose tag slot was reserved and whose T was parked is released within 40 cycles of its response
   * - bookkeeping
     - the ring holds exactly the tweak, tag and data blocks that each line records, and the active-line counts agree

.. list-table::
   :header-rows: 1

   * - Size
     - Pending lines
     - Active-line entries
     - Promotion bound
     - States
     - Time
   * - ``pipeline_l3``
     - 3
     - 1 general, 1 read-only
     - 4 cycles
     - 7,281,257
     - 230 s

With three lines a write's tweak never waits eight cycles, so the promotion bound is scaled down to four cycles to be reached at all. Reads starve a write only when about three reads are processed at once. Four lines with two general and two read-only entries had explored 12.8 million states after 300 s without finishing, so that size is left out, and the bound on the wait is checked through the promotion rule.

What the models leave out
-------------------------

* Tag mismatches, key contents and the cryptography. A key ID is only a valid bit, and one key ID is modelled.
* Revoke (its effect on the valid bit is that of a key packet), round-key group 3, the reserved op, and ``mesh_req_id``.
* The reset length and the memory clear. A reset is one atomic step, and the request taken at its first edge is lost with the others.
* ``mem_req_ready`` and the fold order in the pipeline model, where a write leaves when its tag does. The message model covers them.
* Line-buffer port conflicts, the collector and the mesh response link in the pipeline model. Low ``mesh_rsp_ready`` appears in the message model only as delay.
* Fairness. Liveness is checked as possible progress, which finds deadlocks but not starvation. Starvation is covered by the pipeline model's promotion check.

Counterexamples
---------------

Each counterexample below is a directed test for the testbench, with the outcome that the specification requires. The first was found in the model as first written and led to rule 4. The others come from the seeded faults of ``make model-bugs``, each of which the models catch.

.. list-table::
   :header-rows: 1

   * - Test
     - Sequence
     - Required outcome
   * - ``write_entry_order``
     - Load a key. Write line A, then write A again so that both wait for a general active-line entry (hold ``mem_req_ready`` low with eight earlier writes to lines of the same fold in the entries). Release ``mem_req_ready``.
     - Both writes reach memory in order and are answered, and the later write's line stays in memory.
   * - ``read_after_unsent_write``
     - Load a key. Write line A and read line A at once, with ``mem_req_ready`` low for 100 cycles.
     - The read's memory request follows the write's, and the read returns the written line. Seeded fault: a read passes an older unsent write with an equal fold.
   * - ``stale_response_after_reset``
     - Load a key. Read line A, let the memory model hold the response, reset, load the key again, read line A so that it gets the same pending-line index, then return the old response before the new one.
     - The old response is dropped, and the new read returns the line from memory. Seeded fault: the generation bit is not compared.
   * - ``writes_fill_active_entries``
     - Load a key. Read line A and hold its response in the memory model, reset, load the key, then send writes to lines of one fold until every general active-line entry is taken, with the memory model accepting no request while its one-entry read-return buffer holds the old response.
     - The old response is accepted and dropped, the writes reach memory and every write is answered. Seeded fault: writes may take read-only entries.
   * - ``key_load_under_traffic``
     - Load a key. Read line A with ``mem_req_ready`` low, then send a round-key packet for the same key ID.
     - The packet is answered only after the read, and the read is sent to memory and returns data. Seeded fault: a packet is applied without waiting.
   * - ``write_unloaded_key``
     - After reset, write line A under a key ID that was never loaded, then send a round-key packet for it.
     - The write is answered with ``mesh_rsp_poison`` set and no memory request is seen. Seeded fault: writes do not test the key valid bit.
   * - ``write_under_read_stream``
     - Load a key. Send one write among a continuous stream of reads to distinct lines, with a memory latency of about 20 cycles, for 2,000 cycles.
     - The write reaches memory within the write bound of doc/interface.rst, 400 cycles of its acceptance. Seeded fault: no promotion.
   * - ``response_at_tweak_exit``
     - Load a key. Send single reads with the memory latency swept from 2 to 30 cycles, so that one response arrives in the cycle its tweak leaves the ring.
     - Every read returns correct plaintext. Seeded fault: the exit picks the line buffer from the state at the start of the cycle while the response is taken first, so T is lost.
   * - ``responses_ten_apart``
     - Load a key. Send two reads whose responses arrive exactly ten cycles apart, and repeat with 9 and 11 cycles.
     - Both return correct plaintext, and the first is released within 40 cycles of its response. Seeded fault: tag slots are reserved under load, so both reservations fall on one slot, or a reserved tag is not ready because the hash unit is busy with another line.
   * - ``interleaved_data``
     - Load a key. Send a write and, a few cycles later, a read whose response arrives while the write's data blocks are entering.
     - Both lines are correct. Seeded fault: an older line's data block enters between a younger line's blocks.

Design review
=============

The plan was reviewed independently before design work, with only the requirements and the plan to hand. Concrete cases were worked through it and its budgets recomputed, and only faults that could be shown were reported. Rows DR-1 to DR-14 come from that review of the plan, rows R2-1 to R2-5 from a second reading of the plan and the requirements, rows R3-1 to R3-7 from a review of two later changes (ten general and two read-only active-line entries, and the active-line table's shared tweak bus with the unreset write age line), rows C-1 to C-4 from a review of the closure plan after the first full pass, rows R4-1 to R4-6 from a review of the hash feed and of the pins placed by data flow, rows R5-1 to R5-3 from a review of the ring exit's early look-up, which found no fault visible at the ports, rows R6-1 to R6-3 from a review of the look-up registers of the hash feed and the exit, which found none either, rows R7-1 to R7-3 from a review of the registered key write port, which found none at the ports, and rows R8-1 to R8-5 and R9-1 to R9-4 from reviews of the timing changes of runs/setup-classes.rst (the exit's early tweak select, the stage 0 entry select copies, the memory port's gate enables, the upper line buffer's write select and a registered entry free), which found no functional fault, and row R10-1 from the reset probe of row R9-3. Every fault of the first two reviews was fixed except DR-13 and DR-14, which give the reason for no change. Rows R3-1 to R3-7 are closed. In each of them the RTL already behaved correctly, the specification now states the rule as built, and a bench case or a recorded run covers it.

Bench runs are named by their plusargs (``test=...``). The Murphi models are model/murphi/mee_messages.m and model/murphi/mee_pipeline.m, run by ``make model``. Flow figures are recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 30 25

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - A write's address is needed for the hash about 57 cycles after acceptance, and its tag and mesh ID about 80 cycles after, but the pending table kept only state, op, key ID and fold.
     - medium
     - The pending table keeps state, op, key ID, line address and mesh ID of all 64 lines in flip-flops, and the active-line table keeps ``T`` and the tag.
     - Every bench run, which checks address, key, ID and tag of each memory request and mesh response against the model.
   * - DR-2
     - Stage 4 skipped the whole linear layer in round 10, so ShiftRows was lost and the FIPS 197 Appendix C.1 vector would fail, as would every line.
     - high
     - Every round applies ShiftRows or InvShiftRows, and round 10 skips only MixColumns or InvMixColumns.
     - ``make model-test`` (FIPS 197 Appendix C.1 both ways, IEEE 1619 vectors), ``test=known_answer``.
   * - DR-3
     - An uncontended read's tag waited behind its own data blocks' second lap, entered in cycle 16 and was released in cycle 39, or 41 with an extra rank on the loop-back.
     - medium
     - The ring is exactly ten ranks, and the data blocks of an uncontended read enter in cycles 6 to 9, so their second laps never meet the tag, which enters in cycle 14. No slot needs to be reserved.
     - ``test=read_latency`` (``FIGURE read_release_cycles``).
   * - DR-4
     - In a burst of 64 reads with 60 cycles of memory latency, data and tag blocks outranked tweaks, so later reads' ciphertext arrived long before their tweaks and ``T`` had nowhere to go.
     - medium
     - A read's tweak has first priority, ``T`` is written to the line-buffer entry or the active-line entry, wherever the line lives, and ``mem_rsp_ready`` is low while no entry is free.
     - ``test=read_burst``, mee_pipeline.m.
   * - DR-5
     - Two S-box columns give a line every 24 cycles and a read in about 46, yet the sizing rule chose them whenever four columns placed slightly over 50,000 cells.
     - medium
     - Four columns are kept. The first full pass synthesized 100,348 cells, about twice the estimate, because the line tables are held in flip-flops and each S-box maps to about 290 cells. Two columns would save about 11,700 cells, leave the design at about 1.8 times the estimate and miss the line rate and the read bound. The planned size is corrected to the frozen netlist (115,000 cells in the final database, doc/spec.rst, Size and timing), and any value but 4 stops elaboration.
     - Cell counts in runs/synth-cell-count.rst and runs/signoff-pass.rst, and ``scripts/check_floorplan.py --size`` on the final database of ``make signoff``.
   * - DR-6
     - Read A of a line is at memory as index 5, the engine is reset, and a new read B of the line reuses index 5 and takes A's old response, whose tag is valid.
     - high
     - The memory id carries a generation bit that every reset inverts, and a response that matches no waiting read of the current generation is dropped.
     - ``test=reset_stale``, mee_messages.m.
   * - DR-7
     - Keys survived reset, so shifting a chosen state into a stage and capturing twice loaded a value XOR a round key, which was then shifted out. A poisoned line's plaintext could be read out the same way.
     - high
     - While reset is low every word of the key, hash-key and line-buffer memories and every register that can hold a key, a tweak or plaintext is zeroed, and a reset must come before scan.
     - ``test=reset_traffic`` (no key in use after reset), and ``make scan-shift`` on the final netlist, which finds every key, tweak and plaintext register zero after reset (runs/signoff-pass.rst).
   * - DR-8
     - ``mesh_req_ready`` was still high at the first edge of reset, so a request transferred there was lost with no response.
     - medium
     - The ready registers take the raw reset and all else the reset registered once, and doc/interface.rst lists that request among the lines a reset loses.
     - ``test=reset_traffic``.
   * - DR-9
     - Read R of line X is held behind write W1 of line Y with an equal fold, write W2 of X arrives, both become eligible together, W2 goes first and R returns W2's data.
     - medium
     - Requests with equal folds go to memory in acceptance order, writes included.
     - ``test=ordering``, mee_messages.m.
   * - DR-10
     - ``scan_en`` was held constant in both modes, so its paths to the scan multiplexers, clock-gate SE pins and macro enables were timed in neither.
     - low
     - The shift mode leaves ``scan_en`` free and times it against the scan port budget.
     - Shift-mode sign-off timing of the routed design, in which ``scan_en`` meets setup with 4.6 ns to spare at SS (runs/signoff-pass.rst). Hold in that mode is still open with the clock tree.
   * - DR-11
     - About 1,430 macro inputs with 50 ps of hold need 3,000 to 7,000 hold cells, and scan hold about 2,500 more, so four columns place at 55,000 to 62,000 cells.
     - high
     - The size estimate includes the hold allowance, and the rule of DR-5 keeps four columns.
     - Cell count after the clock tree and hold repair, 118,650 in runs/signoff-pass.rst, of which 4,601 are hold buffers from the tree step. The tree for the floorplan needs 2,532 on the same placement, with estimated parasitics (runs/clock-tree.rst). The count stays open.
   * - DR-12
     - With the S-box register at the inversion input, the second rank held 18 to 19 levels, 850 to 900 ps at SS, against about 850 ps of budget.
     - medium
     - The register sits at the inversion output, which gives about 13 and 15 levels.
     - Placed timing at SS in runs/, then sign-off timing of the routed design (runs/signoff-pass.rst), whose worst setup path is a routed wire into the hash, not a round stage.
   * - DR-13
     - Sign-off's utilization counts the macros, so a 48% standard-cell density reads about 70% there.
     - medium
     - No change. A start that is high because area is die cost can only mean a density of standard cells when macros fill 45% of the core. The specification defines it over the core less the macro footprints.
     - scripts/check_floorplan.py in CI.
   * - DR-14
     - The locked cells setting allows 150,000 synthesized cells, three times the plan.
     - low
     - No change. The setting is a ceiling on synthesis at twice the estimate, because synthesis settings alone move the count by half. The placed count is held to the plan by the rule of DR-5.
     - Cell count in runs/ and the README's targets table.
   * - R2-1
     - A write accepted while its key ID was unloaded or half loaded could reach memory encrypted with zero keys or a mix of keys.
     - high
     - Key packets clear the key ID's valid bit and a commit sets it. A read or write under a key ID that is not loaded is answered with poison and never reaches memory. Configuration waits until no line is in flight.
     - ``test=poison``, ``test=config_traffic``, mee_messages.m.
   * - R2-2
     - Writes hold all eight active-line entries while ``mem_req_ready`` is low, and the controller takes no request until its full read-return buffer drains, which needs a free entry. Neither side moves.
     - high
     - Two entries only read responses can take, so the acceptance of a memory response never depends on ``mem_req_ready``.
     - ``test=backpressure`` with the coupled controller, mee_messages.m with the same controller.
   * - R2-3
     - A continuous stream of reads starves a write, because a write's tweak is the last class.
     - medium
     - A write whose tweak has waited 160 cycles is promoted above every class, and the active-line table then serves every line in entry order.
     - ``test=write_starvation``, mee_pipeline.m.
   * - R2-4
     - At capture after shift, ``scan_en`` had just forced the macro enables low and their read data was unknown, so the end ranks captured X and half of every round stage was untestable. The scanned state could also write the macros.
     - medium
     - A static ``scan_mode`` input holds the macro enables low through shift and capture and forces the macro read data to zero.
     - ``make scan-shift`` and ``make scan-capture`` on the final netlist, which found no unknown captured bit and no macro enabled in scan mode (runs/signoff-pass.rst).
   * - R2-5
     - Reserving the tag slot under load costs 130 rank-cycles for a line that needs 120, a line every 13 cycles instead of 12.
     - medium
     - No slot is ever reserved. The tag takes the next free slot by priority, and the read-release timing of DR-3 needs no reservation.
     - ``test=workload`` (``FIGURE line_interval_cycles``) and its ring slot count in ``make line-rate``, ``test=read_latency``.
   * - R3-1
     - A read's tweak leaves the ring in the cycle its data is accepted, or the next. The response's look-up of the parked flag has no bypass of a park in the same cycle, so the park write, the read-back of the parked tweak and the ciphertext write can meet on one line-buffer word in an order that the specification does not give. If the read-back follows the ciphertext write, ``T`` and so the plaintext are wrong while the tag matches. If nothing reads ``T`` back, the read never completes. It was not shown to fail, because the memory port's handling of these cycles was not read.
     - medium (high if the memory port does not cover it)
     - Closed, no RTL change. The memory port does cover these cycles, because it sees a park from the pending-line table's parked bit, from its own register of the park in the response cycle and from a park in the take cycle. A tweak that leaves after the take cycle loads the entry directly, and one that leaves in it or earlier is parked. The park write, the read-back and the ciphertext write always come in that order, in three different cycles. doc/spec.rst, section Pipeline detail, gives the cycles.
     - Case ``tweak_race`` of ``test=read_latency`` sends 156 reads in groups of four at memory latencies 14 to 26, with 0, 9 and 30 reads held at memory so that other line-buffer and active-line entries are used, and checks every plaintext and tag verdict against the model. ``make review-probes`` binds a monitor into the RTL while the bench runs the case. It found every exit offset from 3 cycles before to 3 after the memory response 10 to 13 times, over pending-line indices 0 to 7, 9 to 12 and 30 to 33 and active entries 0 to 4, 10 and 11, and the park write, read-back and ciphertext write of each of the 105 parked reads in that order. It fails when an offset of that range is never reached, and it failed with every response of the case 4 cycles later (``PLUSARGS=+probe_response_delay=4``), which never reaches 3 cycles after. Each read is answered within 80 cycles of its memory response (measured 73), and every run fails on a read not answered 2,000 cycles after its memory response while ``mesh_rsp_ready`` stays high. With reads 0 cycles apart the case waits for the answers of a group before any of its reads is accepted, so the groups overlap in pairs and the 80-cycle bound misses the last group of that sweep. With the memory port's register of a park in the response cycle forced low during the case, in a copy of the probe, the bench failed on a read not answered within 80 cycles and the monitor on a park with no read-back before the ciphertext write.
   * - R3-2
     - The specification frees a read's active-line entry at its mesh response in one place and at its registered release in another. Under the first rule, 12 reads held by a low ``mesh_rsp_ready`` take every entry and a newer write gets none, against the interface's 400-cycle write bound.
     - medium
     - Closed, no RTL change. The specification now states once that a read frees its active entry at its release, and gives the deadlock argument with that rule.
     - Case ``responses_held_write`` of ``test=backpressure`` holds 16 answered reads with a low ``mesh_rsp_ready`` and then sends a write, which reached memory 93 cycles after acceptance against the 400-cycle bound, measured before the hash feed (runs/hash-stream.rst).
   * - R3-3
     - The reason given for ten general entries does not follow: a 93-cycle write hold over eight entries allows a line every 11.6 cycles, not 13, and no run with eight entries is recorded.
     - low
     - Closed, no RTL change. The count is derived from the hold measured under load, about 104 cycles (eight entries give writes alone 13.0 cycles a line), not the uncontended latency. Nine entries are the fewest that keep 12.00, and the tenth keeps it through 24-cycle stretches of low ``mem_req_ready``. The specification gives the derivation in section Line tables.
     - ``make active-entries`` elaborates the unchanged RTL with ``GENERAL_ENTRIES`` 8, 9 and 10, set by a ``defparam`` in slang, and runs ``test=workload`` on each with the ring slot count of ``make line-rate``. Writes alone gave 13.005, 12.000 and 12.000 cycles a line from ring slots. With ``mem_req_ready`` low 24 of every 120 and 24 of every 240 cycles they gave 13.93 and 13.46, 13.30 and 12.34, and 12.02 and 12.00 (bench figures). The 8 and 9 runs fail the stall check, and 10 passes. The target fails unless 10 entries keep the write rate and 8 miss it, and it failed when 10 was named as the count that must miss (``MISS=10``). The 10-entry elaboration gave the same log as ``make line-rate`` on the RTL.
   * - R3-4
     - The specification gives an uncontended write about 80 cycles in one section and 93 in another. The recomputed figure is 93.
     - low
     - Closed. The specification states the figure once, in section Data flow. The hash feed's word register has since made it 94 cycles (runs/hash-stream.rst).
     - ``test=write_starvation`` prints the uncontended write latency (94 cycles, 93 before the hash feed), and ``test=backpressure`` prints the same figure behind held reads.
   * - R3-5
     - The rule for ``mem_rsp_ready`` (low only while no read entry and no general entry is free) is not what the table does. Near a write's promotion arrivals get the read entries only, the output is registered, and a write's same-cycle allocation counts against the read entries.
     - low
     - Closed, no RTL change. The specification restates the rule as built, and doc/interface.rst replaces "never depends on ``mem_req_ready``" with a bound of 200 cycles on an offered memory response while ``mem_req_ready`` is low, against an estimate of about 160. The bench cannot see the table, so the rule is checked through that bound at the port.
     - Case ``stall_behind_writes`` of ``test=backpressure`` lowers ``mem_req_ready`` just after six reads reach memory behind ten writes still in the ring. Before the hash feed the longest wait of an offered response was 105 to 118 cycles over seeds 1 to 5, and every run failed on an offered response that waited 1,500 cycles, against 793 measured in ``test=workload``. doc/spec.rst, section Line tables, gives the figures of the current bench.
   * - R3-6
     - The argument that the tweak holding register never overflows assumes parked-tweak reads at least three cycles apart, which nothing in the line buffer enforces, and depends on the read-to-load latency, which is not stated. With that latency at 3 or more, a second parked tweak can meet a full register while ten write tweaks leave the ring in a row.
     - low
     - Closed, no RTL change. The read-to-load latency is one cycle, and parked-tweak reads are at least two cycles apart, not three, because the memory port's work register takes the next arrival only after writing the last one's ciphertext. The holding register shows full from the cycle after a collision, and the line buffer refuses a parked-tweak read while it is full, so a second parked tweak cannot meet it. The bench cannot reach inside the design, so the assertion is made at the port, where a lost tweak gives a wrong plaintext or a read that is never answered.
     - Case ``parked_tweaks_behind_writes`` of ``test=read_burst`` releases four parked reads on consecutive cycles at offsets 0 to 40 from ten writes. ``make review-probes`` binds a monitor into the RTL while the bench runs the case. Of 164 parked tweaks it counted 11 that met a ring tweak, held 2 to 10 cycles (10 behind ten write tweaks), and none that arrived at a full register. The parked-tweak reads of one release came 2 to 74 cycles apart, 27 of 123 gaps at 2. The probe fails on an arrival at a full register, on reads less than two cycles apart and when no parked tweak meets a ring tweak. With the line buffer's full input forced low (``PLUSARGS=+probe_ignore_full``) a parked tweak reached the full register, its read was never answered, and both the monitor and the bench failed.
   * - R3-7
     - The specification does not say how much memory back-pressure the 12-cycle line rate tolerates. With ten entries, writes alone keep the rate only while the mean hold stays under 120 cycles (an estimate).
     - low
     - Closed. The specification states beside the line rate that the rate holds while the table keeps a general entry free, from the 104-cycle hold under load against the 120 cycles that ten entries cover, with the measured cost of each stretch of low ``mem_req_ready``.
     - Case ``write_rate_under_stalls`` of ``test=workload``, which fails on the limit of doc/spec.rst, section Throughput. Before the hash feed it gave writes alone 11.95 to 12.02 cycles a line with stretches of 12 and 24 cycles, 12.76 with 48 and 16.26 with 96 in every 240. The specification gives the figures of the current bench.
   * - C-1
     - The IR result held for one alignment of the block to the chip's M8 grid only. The feed file put VDD crossings at y = 5, 25, ... um and VSS at 15, 35, ... um, and the die (173.88 um) is not a multiple of 20 um, so a copy placed 10 um lower swaps the rails' patterns and a 5 um shift leaves 17.8 um unfed at the core edge.
     - high
     - The grid is fixed at its cause and the IR run is repeated at offsets of 0, 5, 10 and 15 um of the 20 um grid, so no alignment is required.
     - ``make signoff``, sign-off's ``ir`` check at each offset (runs/ir-grid.rst).
   * - C-2
     - The line-rate figure counted completions at the ports with a window error of about 0.04, so an engine with no empty ring slot could read over 12.0 and one that lost a slot every 2,400 cycles could pass.
     - medium
     - The figure is taken from the empty entry slots of stage 0 in the steady window, as 12 W / (W - E), with the port completions as a cross-check that must agree within its stated error. Sign-off's bench may not reach inside the design, so this count runs in a top of its own, and the bench figure stays the goal's input.
     - ``make line-rate`` (tests/line_rate), runs/line-rate.rst.
   * - C-3
     - Skew reduction alone cannot remove the macro-input hold cells. Each of the 1,430 macro inputs needs about 60 ps of hold (50 ps of the macro and 10 ps of uncertainty) against 25 to 30 ps of register clock-to-output at FF, so at zero skew every input still takes one to three hold cells, at the macro pin faces inside the ring region.
     - high
     - The tree feeds the nine macro clock pins two spine levels above the register taps, so they are clocked before the mean register (27 ps at FF in runs/clock-tree.rst, 33 ps at FF and 63 ps at SS with the balance level of runs/clock-balance.rst), and the macro pins are kept out of the register skew figure. The cost is setup slack on the paths into the macros (418 of 1,430 inputs negative at the clock-tree step, worst -62.7 ps, before routing).
     - ``make clock-report-cts`` and the hold-buffer count at macro inputs, 0 against 96 with the stock tree on the same placement (runs/clock-tree.rst), and ``make clock-report`` in ``make signoff``.
   * - C-4
     - Taking the short macros off the stacks does not open the strips, because a line buffer (46.8 um) is taller than the 42.8 um strip that a centered key pair leaves, and both line buffers in the second channel would put it above 100% density.
     - medium
     - No change of the macro arrangement. The buses were narrowed instead (hash feed, pins by data flow), which brings every stack and strip inside 60% of its tracks, so the arrangement was kept.
     - Crossing budget in doc/spec.rst, from ``scripts/crossings.py`` on the pins-e2 placement (runs/floorplan-crossings.rst).
   * - R4-1
     - After the pins were placed by data flow, the specification and the integration notes still described requests on the west part of each edge and responses on the east part, spread over the whole edge, so an abutting controller would be built to the wrong pin map.
     - medium
     - Both documents describe the packed, alternating data pins over the second channel and the control pins west of them.
     - The pin spans printed by ``flow/floorplan.tcl`` (``floorplan: N pins on the EDGE edge from A to B um``). No check compares them with the documents.
   * - R4-2
     - The read-release table added up to 37 and named the ring's entry register as the reason for the 38th cycle, while the RTL takes 38 and the extra cycle is the hash feed's word register, so two cycles of the bound remain, not three.
     - low
     - The table is the RTL's cycle list, 38 cycles, with the cause of the added cycle.
     - ``test=read_latency`` (``FIGURE read_release_cycles`` 38).
   * - R4-3
     - Nothing holds the hash feed in the second channel. In one placement 153 of its 512 line-register bits, its word register and its address term lay east of it, and 81 of its nets crossed the second stack.
     - low
     - The specification says that the feed is placed by its connections. A fence was tried and dropped, because the 512-bit line then crossed between the tag check and the feed (runs/hash-stream.rst). Every stack stays inside its budget.
     - ``scripts/crossings.py`` on each placement (runs/floorplan-crossings.rst).
   * - R4-4
     - ``mem_rsp_id`` enters at the south edge near x = 54 um, while the pending-line table's arrival match spans the west channel up to y = 159 um, so the memory input budget of 400 ps leaves this path at -90 ps after global placement and +0.6 ps after repair.
     - medium
     - Open. The path is repaired in placement and is held to the port budget by sign-off's timing of the routed design. Registering ``mem_rsp_id`` before the match would cost a cycle of read release (39 of 40).
     - Sign-off's ``slack`` check of the next ``make signoff``.
   * - R4-5
     - With memory answering sooner than 13 cycles after the request, the read's tweak is not finished when its data arrives, and the release takes 40 cycles at 12 and 50 at 2.
     - low
     - The specification states the bound for reads whose memory response is transferred 14 cycles or more after the memory request. A DDR5 channel at 1.0 GHz answers far later.
     - Case ``response_at_tweak_exit`` of ``test=read_latency`` reads a good and a poisoned line alone at every memory latency from 2 to 30 cycles, checks each plaintext and tag verdict against the model, and fails a release over 40 cycles from latency 13 on. In ``signoff run --only bench`` every read was released in 38 cycles at latencies 13 to 30, in at most 40 at 12 and in at most 50 at 2. A copy of the bench that applied the limit from latency 11 failed on a release of 41 cycles.
   * - R4-6
     - The channel widths still counted the ring exit's tweak logic (``u_tweak_exit``) in the west channel, though every connection of it is in the second.
     - low
     - ``u_tweak_exit`` counted in the second channel. Since the tweak generator is flattened in synthesis (runs/tweak-flatten.rst), its cells carry no unit name and count among the cells shared by all channels.
     - The channel widths in the floorplan log.
   * - R5-1
     - The exit look-up's run record expected the look-up cycle near zero slack after wires. The old exit paths went from 226 to 369 ps of slack at synthesis to -282 to -382 ps on global routes, and the look-up cycle crosses to the same table cells, so a miss of about 150 to 350 ps was to be expected. The record also said that the remaining exit-cycle paths stay inside the exit logic and the line buffer, while the one to the write data of ``u_line_hi`` runs through ``u_mem_port``'s line-buffer grant.
     - medium
     - Both sentences of runs/exit-lookahead.rst corrected. The table now decodes the look-up's entry at the edge before, from stage 3's end rank, so only the select and the wire back to the exit remain in the look-up cycle (runs/lookup-registers.rst).
     - The global route of the change in runs/exit-lookahead.rst, section Global route (look-up cycle at -244.7 ps, ``sbox_meta`` to ``exit_mask_q``), and that of the decode register in runs/lookup-registers.rst (no path from ``u_ring`` to ``u_tag_check`` worse than -34.9 ps).
   * - R5-2
     - The specification said that no block in the ring can name an entry that is freed or taken between the look-up and the exit. A read's tweak block carries the entry index that ``form_entry_q`` in ``mee_scheduler`` still holds from the block formed before it, and in ``test=workload`` 17 of 4,600 tweak exits named such an entry. The ports are unaffected, because a tweak exit reads none of the registered fields.
     - low
     - doc/spec.rst, section Pipeline detail, Ring exit, states the case and names the exit outputs that are decoded only for a data or tag block.
     - ``make exit-lookahead`` checks that ``answer_valid``, ``plain_read``, ``collector_request`` and ``tagged_valid`` are low in every tweak exit of the twelve bench tests, where 37 tweak exits named such an entry and 15 had a stale registered copy. It failed at cycle 1,787 of ``test=workload`` with ``tagged_valid`` forced to follow the registered write bit (``PLUSARGS=+probe_tweak_tagged``).
   * - R5-3
     - doc/spec.rst, section Reset, listed the exit's mask register among the registers cleared in reset but not ``exit_tag_q``, which ``scripts/scan_shift`` treats as a secret register that must read zero after reset.
     - low
     - The exit's tag register is added to the list.
     - ``make scan-shift`` on the placed database of the change's global-route trial passed, with all 128 bits of ``exit_mask_q`` and 32 of ``exit_tag_q`` at zero after reset (runs/exit-lookahead.rst, section Scan shift).
   * - R6-1
     - doc/spec.rst did not describe the look-up's one-hot select register, its missing reset, or why it always equals the decode of stage 4's first rank in a look-up cycle.
     - low
     - doc/spec.rst, section Pipeline detail, Ring exit, describes ``next_lookahead_meta``, the register and the reason it needs no reset.
     - The ring unit test checks in every look-up cycle that stage 3's end rank named the block at the edge before (708 of 708 in ``make unit``). It failed 20 times with stage 2's rank named instead.
   * - R6-2
     - The two changes had no run record and no figure after the change. Moving the decode leaves the table's select and the wire back to the exit in the look-up cycle, so it was not shown that the look-up cycle closes.
     - low
     - runs/lookup-registers.rst gives the global route of the change against main's.
     - On the change's global route the worst path from ``u_ring`` to ``u_tag_check`` has -34.9 ps of slack (to ``collected_q``), against -244.7 ps for the look-up cycle on main, and the feed's look-up misses by 143.7 ps (runs/lookup-registers.rst).
   * - R6-3
     - The hash unit test reset the feed only once, four cycles after an accept, and never in the look-up or load cycle of ``A``.
     - low
     - The test now resets the feed in each of the twelve cycles after an accept and then checks the fixed vector and every later result.
     - ``make unit``, case ``reset in each cycle of a line`` (215 results, no error).
   * - R7-1
     - No bench case showed a key word left in a macro after a reset. Every reset case reloaded every key before new traffic, so with the clear's write enables held low in reset all twelve tests still passed.
     - medium
     - After every reset of ``test=reset_traffic`` the bench commits a key ID without its key packets and writes and reads a line under it, which the model expects under zero round keys and powers.
     - ``test=reset_traffic``. With the write enables held low in reset it failed on a wrong ciphertext (runs/key-write-port.rst).
   * - R7-2
     - doc/spec.rst, section Reset, did not list the key write data registers among the registers cleared in reset, said that the clear ends when ``rst_n`` rises although its last write now comes in the first cycle after the registered reset rises, and derived the 260-cycle minimum from registers in front of the macro pins that did not exist.
     - low
     - The section lists the registers, gives the clear's last write, and derives the minimum from one write a reset cycle.
     - ``make scan-shift`` on the change's placed database reads both data registers at zero after reset (runs/key-write-port.rst).
   * - R7-3
     - The comments on the write port in ``mee_config`` and ``mee_key_store`` placed the packet's last write and the clear's writes one cycle early.
     - low
     - Both comments corrected.
     - Reading of the two files.
   * - R8-1
     - The ring unit test left the two new outputs of ``mee_ring`` (``early_lookahead_valid``, ``early_lookahead_meta``) unconnected, and Verilator stopped its build on the missing pins, so ``make unit`` and ``make test`` failed.
     - high
     - The test connects both and checks that stage 3's first rank names every look-up two edges ahead.
     - ``make unit`` (708 of 708 look-ups named two edges ahead). With stage 2's first rank named instead the check gave 1,041 errors.
   * - R8-2
     - Nothing checked that the registered ``T`` of the next exit (``u_active/lookahead_tweak``) is cleared in reset. With the reset term taken off its clock gate's enable, the last look-up's ``T`` survived every reset and the twelve bench tests and ``make exit-lookahead`` still passed.
     - medium
     - ``scripts/scan_shift`` lists the register, and the older holding register of a parked tweak (``held_tweak_q``), among the registers that must read zero after reset, and doc/spec.rst names both in section Reset.
     - ``make scan-shift`` on the placed database of runs/setup-classes.rst (128 bits of each at zero after reset). The variant without the reset term was not built and run through it.
   * - R8-3
     - The bench held the last response's id, data and tag on the memory response link after the transfer, so a response register that loads in idle cycles read the same value again. A variant that also loads while ``mem_rsp_ready`` is low and no response is offered, and so overwrites a held response, passed five tests.
     - medium
     - The bench drives junk derived from the cycle count on the payload while ``mem_rsp_valid`` is low, which leaves every run's stimulus unchanged.
     - ``test=workload``, ``read_latency``, ``read_burst``, ``random`` and ``backpressure`` all fail on that variant, and the twelve tests pass on the design.
   * - R8-4
     - The memory response register's clock gate now opens whenever ``mem_rsp_ready`` is high, in 37,148 of 59,727 cycles of ``test=workload`` against 1,286 loads before.
     - low
     - Accepted. The clock pins of the 551 flip-flops cost an estimated few tenths of a milliwatt at TT, more if the controller's idle payload toggles. The eighth pass, which holds this and the four other changes of runs/setup-classes.rst, gave 109.8 mW in ``test=workload`` at TT against 106.8 mW in the seventh (sequential 10.7 against 9.5 mW). This change's own share was not separated.
     - The power check of the next ``make signoff``.
   * - R8-5
     - doc/spec.rst said that the exit's registered copy can differ from the table only at the edge between the look-up and the exit, which no longer holds for ``T``, read two edges before the exit.
     - low
     - The sentence now gives one edge for the tag, the key ID and the flags and two for ``T``.
     - Reading of section Pipeline detail, Ring exit.
   * - R9-1
     - doc/spec.rst did not say that the four copies of the upper line buffer's write select have no reset. A reset that starts in the prediction cycle clears the end rank behind the prediction, so the copies then name an exit that does not happen.
     - low
     - The specification states it and why it is safe: in that cycle the registered reset is low and the memory clear, first in the upper chain, owns the port.
     - ``make exit-lookahead`` compares the copies with the exit in every cycle out of reset, and fails with the select forced off (``PLUSARGS=+probe_high_select_off``).
   * - R9-2
     - The comment above ``register_free`` in ``mee_mesh_port`` said that ``mesh_rsp_ready`` reaches only the response register and the entry release, but it also reaches the configuration packet's state, ``request_valid`` and ``mesh_req_ready`` through ``config_answer_sent`` and ``packet_done``.
     - low
     - The comment names those paths.
     - Reading of the file.
   * - R9-3
     - No test resets the engine in the cycle that predicts a block 3 or in that block's exit cycle, the only cycles in which the upper write select can differ from the exit.
     - low
     - No change to the RTL. The case reads the ring's internal ranks, so it is a review probe beside the bench, which is written from the specification alone, and it uses the bench's models to check the results.
     - ``make reset-block3`` passes with the default seed. Each of its two runs holds 32 resets for 260 cycles, landed in the prediction cycle and in the exit cycle, and after each reset sends a write and a stale memory response at the third edge, the first that can take them. The two runs checked 1,661 and 1,658 responses, 1,100 and 1,091 mesh writes and 485 and 483 ciphertext arrivals at the line buffer ports, and the prediction run saw the select name a missing exit in 32 cycles, each under the clear. The probe fails with the select held at 1 over each reset (``PLUSARGS=+probe_hold_high_select``), with the exit ranked above the clear (``+probe_exit_over_clear``, exit run only) and with 40-cycle resets (``+probe_short_reset``).
   * - R9-4
     - The review also found no fault in freeing a pending entry one cycle after its mesh response, which was tried for the ``mesh_rsp_ready`` setup paths.
     - none
     - Withdrawn for line rate, not for a fault: it left 14 empty ring slots over the default seed and seeds 1 to 3 against 3 before (runs/setup-classes.rst). The free count now selects its increment by the late release instead.
     - ``make line-rate`` (12.001, 1 empty slot, as before the change).
   * - R10-1
     - The bench's reset tests load key IDs 1, 2 and 12, whose key words are among the first that the memory clear writes, so a clear that stopped early could pass them. With key IDs 1 and 2, 40-cycle resets passed every port check of the reset probe.
     - low
     - Open in the bench, which is written from the specification alone. The reset probe loads key IDs 6 and 29 instead.
     - ``make reset-block3`` fails with 40-cycle resets (``PLUSARGS=+probe_short_reset``); no bench test covers it.

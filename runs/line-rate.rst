Mixed line rate
===============

The sustained workload run (``test=workload``) gives 12.02 cycles a line for mixed reads and writes, against the
specification's limit of 12.0. Reads alone and writes alone give 12.00. The ring finishes one block every two
cycles, so the mixed rate meets the limit only if no stage-0 slot stays empty while the slot rule allows a block.
The bench printed::

   [18660] workload: line interval over completions 200 to 1335
   FIGURE line_interval_cycles 12.02
   [25889] workload: line interval 12.00 cycles over completions 100 to 535
   FIGURE read_line_interval_cycles 12.00
   [33205] workload: line interval 12.00 cycles over completions 100 to 535
   FIGURE write_line_interval_cycles 12.00

The design does leave a few slots empty, but the figure cannot tell 12.00 from 12.02 in one run. The changes that
followed are in section Removing the empty slots.

Slot use
--------

A monitor bound to ``mee_scheduler``, ``mee_active`` and ``mee_line_buffer`` (kept outside the repository) logged
every cycle: whether the slot two cycles ahead was open, which class was picked, which classes had a block ready,
and who held the line-buffer port. Over the measured window (completions 200 to 1335, 13,639 cycles) 6,816 blocks
entered the ring and 9 open slots stayed empty.

.. list-table::
   :header-rows: 1

   * - Empty slot
     - Slots
   * - next line's load refused by the line buffer
     - 8
   * - no line in the active-line table with a block ready
     - 1

In all 9 cycles write tweaks were waiting, but the active-line table had no general entry free, so no other class
could take the slot.

Feeder load. The feeder asks for the next line in the cycle that picks the last data block of the current one, at
the lowest line-buffer priority. That request lost the port to a hash read (4 of 8), an arriving read (2), a
memory-request read (1) or a ring exit (1). The feeder then asks again in the next cycle at its own priority, but
in that cycle a ring exit wrote the line buffer (6), a mesh write did (1), or the scheduler's exit history
predicted an exit that did not come (1). Block 0 of the next line could not be formed, and the slot went empty. At
cycle 5,156 of the run, for example, the last block of one line was picked while the hash read the line buffer,
and at cycle 5,157 a ring exit wrote it.

Active-line table. The other losses come in bursts after several read responses arrive close together. A read's
data may enter the ring only after the hash has read its ciphertext, because the collector writes the plaintext
over it, and the hash starts a line at most every 8 cycles. With the table full of reads waiting for the hash and
of writes still in the ring or waiting to be sent, no entry has a block ready, and the waiting write tweaks have no
entry to take.

Measurement
-----------

The figure divides the time between two completions by the lines completed between them. Lines are partly
processed at both ends of that window (a read's tweak, for example, is done at acceptance, long before the read
completes), so the ring's work in the window is not the completed count. In the run above one sixth of the blocks
entered is 1,136.0 lines against 1,135 completed.

The bench's ``+seed`` gives the spread. With the RTL unchanged, seeds 11 to 40 give 11.98 to 12.03, and 13 of the
30 runs read 12.00 or less. A sustained rate under 12.00 is not possible, since six blocks a line need twelve entry
slots. Against the rate taken from blocks entered (window cycles over one sixth of the blocks), the figure is off by
-0.035 to +0.025 cycles a line, with a standard deviation of 0.016. The design's own loss is 14.2 empty slots a run
on average, or 0.012 cycles a line, which is below the resolution of one run.

Trial of an earlier feeder claim
--------------------------------

The feeder's early request was made from registered state alone (the last block waiting and the slot open) and
ranked after the mesh reply in the line-buffer priority, and the load was kept only if the last block was picked
in that cycle. The pick therefore stays off the other grants, which is why the request had the lowest priority
before. A second variant, ranked just above the hash read, removed almost none of the feeder losses.

.. list-table:: Default seed
   :header-rows: 1

   * - Figure
     - Before
     - Trial
   * - ``line_interval_cycles``
     - 12.02
     - 12.03
   * - ``read_line_interval_cycles``
     - 12.00
     - 12.00
   * - ``write_line_interval_cycles``
     - 12.00
     - 12.00
   * - ``read_release_cycles``
     - 37
     - 37
   * - bench runs passing
     - 12 of 12
     - 12 of 12
   * - window cycles
     - 13,639
     - 13,656
   * - blocks entered, in lines
     - 1,136.0
     - 1,137.7
   * - empty slots (feeder, table)
     - 9 (8, 1)
     - 5 (3, 2)

.. list-table:: Seeds 11 to 40
   :header-rows: 1

   * - Figure
     - Before
     - Trial
   * - ``line_interval_cycles``, mean
     - 12.008
     - 12.005
   * - ``line_interval_cycles``, range
     - 11.98 to 12.03
     - 11.97 to 12.04
   * - runs at 12.00 or less
     - 13
     - 16
   * - empty slots a run (feeder, table)
     - 14.2 (9.0, 5.2)
     - 9.1 (3.3, 5.8)
   * - cycles a line from blocks entered
     - 12.012
     - 12.007

The trial removes about two thirds of the feeder losses and none of the table losses, and the default seed reads
12.03 because of the window error. It was not kept.

Not run
-------

Sign-off coverage and mutants were not run, because no RTL change is kept. The trial was not synthesized, so its
timing is unchecked. The table losses were not fixed, since a read's data blocks cannot enter before its hash
without another place to keep the ciphertext.

Ring slot count
---------------

The bench figure cannot be made exact at the ports, so the exact figure now comes from the ring itself. ``make line-rate`` runs ``test=workload`` in ``tests/line_rate/line_rate_tb.sv``, which contains the bench and counts the cycles in which ``u_ring.u_stage0.in_valid`` is low. Every block holds that input in exactly two cycles, so a window of ``W`` cycles with ``E`` empty gives ``12 W / (W - E)`` cycles a line. doc/spec.rst, section Throughput, gives the window, the saturation rules and the cross-checks.

The slot count was first written into the bench itself, as a hierarchical reference. Sign-off's design check refused it::

   FAIL  design       13 of 14 items passed, 4 s
           fail bench/inside: 1 places where the bench reaches inside the design: tb/kintampo_mee_tb.sv:83 dut.u_ring

The gate-level runs would also fail, since the final netlist is flat. The count therefore lives in a separate top that instantiates the bench, and sign-off still reads the port figure. The bench now marks each phase and its steady window, and fails a window that opens before the engine has refused a request with 64 lines in flight, or in which the bench held back a request, ``mesh_rsp_ready`` or ``mem_req_ready``. The three figures that sign-off reads are unchanged.

.. list-table:: Default seed
   :header-rows: 1

   * - Phase
     - Bench figure
     - Window cycles
     - Empty slots
     - From ring slots
     - From window completions
     - Allowed difference
   * - mixed
     - 12.02
     - 13,641
     - 9
     - 12.008
     - 12.019 (1,135 lines)
     - 0.042
   * - reads alone
     - 12.00
     - 5,222
     - 0
     - 12.000
     - 12.005 (435 lines)
     - 0.110
   * - writes alone
     - 12.00
     - 5,222
     - 0
     - 12.000
     - 12.005 (435 lines)
     - 0.110

The 9 empty slots agree with the slot trace above. Over each whole phase the ring counted exactly 12 busy slots a line (16,800 for 1,400 mixed lines, 7,200 for 600 reads and 7,200 for 600 writes). The mixed rate of 12.008 is over the limit, so ``make line-rate`` fails, and the goal stays open.

.. list-table:: Default seed and seeds 1 to 70
   :header-rows: 1

   * - Figure
     - Range
     - Mean
   * - mixed, bench figure
     - 11.97 to 12.04 (28 of 71 at 12.00 or less)
     - 12.009
   * - mixed, from ring slots
     - 12.000 to 12.035 (1 of 71 at 12.000)
     - 12.013
   * - mixed, empty slots
     - 0 to 40
     - 14.9
   * - mixed, window ends apart
     - -38 to +28 slots
     -
   * - reads alone and writes alone, empty slots
     - 0 in every run
     - 0

The only run without an empty slot (seed 32) reads 12.02 on the bench figure. The bench figure reads 12.00 or less in 28 runs, none of which is free of empty slots. The check of the window completions allows four lines (48 slots) between the two ends of the window, against the 38 seen here. A derived bound would be far wider, because up to 12 active lines and every read whose tweak is done but whose data has not been taken count as partly done. The allowance is therefore a measured one. The sweep ran before the limit check was added to ``make line-rate``, and with it every run but seed 32 would fail.

Checks seen to fail
-------------------

Each switch below was run by hand on the default seed, and each run ended in ``BENCH FAIL``. No committed run uses them.

.. list-table::
   :header-rows: 1

   * - Switch
     - What failed
   * - ``+drop_completions=1``
     - the whole-phase count in all three phases: ``mixed line rate: 16800 busy ring slots for 1399 lines over the phase, expected 16788``
   * - ``+drop_completions=5``
     - the whole-phase count, and the window check: ``completions give 12.072 cycles a line and ring slots 12.008, more than 0.043 apart``
   * - ``+request_gap_pct=5``
     - the bench's saturation rule: ``steady window not saturated by the bench (mesh_req_valid 0, mesh_rsp_ready 1, mem_req_ready 1)``
   * - ``+request_gap_pct=95``
     - the bench's saturation rule, and the rule that the window opens only after a refusal with 64 lines in flight: ``the engine never refused a request with 64 lines in flight before completion 200, so it is not saturated``

Dropping one completion is within the window check's allowance of four lines, so only the whole-phase count catches it.

Sign-off and the surviving feeder mutant
----------------------------------------

``signoff run signoff/kintampo_mee.toml --only lock,design,bench,coverage,mutants -j 2`` on the changed bench passed every check: 12 of 12 runs, 100% of lines (1,044) and branches (405), and mutants 28 of 30 and 20 of 20. The figures were 12.02, 12.00, 12.00 and 37 cycles, as before. The two survivors are the ones listed in the README, a stuck write enable of ``u_key_stage3`` and ``feed_early_grant`` stuck at 0 in ``mee_line_buffer``.

The slot count sees the second one. With ``feed_early_grant`` tied low in a copy of the RTL, ``make line-rate`` gave:

.. list-table::
   :header-rows: 1

   * - Mixed phase, default seed
     - RTL
     - ``feed_early_grant`` low
   * - bench figure
     - 12.02
     - 12.08
   * - empty slots in the window
     - 9 of 13,641
     - 46 of 13,710
   * - from ring slots
     - 12.008
     - 12.040
   * - from window completions
     - 12.019
     - 12.079

The sign-off bench does not fail on a figure, so the mutant survives there. ``make line-rate`` fails on both, because the RTL is already over the limit.

Not run
-------

The gate-level runs were not repeated, since the bench change adds only markers and port checks. ``make line-rate`` is not in CI, because it fails on the design's own loss. It runs in ``make signoff``, which was not run.

Removing the empty slots
------------------------

A second slot trace (``tests/slot_trace``, run with ``make -C tests/slot_trace trace``) logs every open entry slot
of ``test=workload``, taken or empty, with what the scheduler had ready, who held the line-buffer port in that cycle
and the one before, and the step each active-line entry waits for. It counts the slots between completions 200
and 1,335, the window of the bench figure, so each run's exact interval is 12 x W / (W - empty) for a window of W
cycles. The committed monitor reads the kept-block register of 393209e, so the figures of the earlier commits come
from a version of it without that signal, kept outside the repository, which logged the same events. Over seeds 11
to 40 the design left 14.2 slots a run empty, as in the first trace. Three changes removed most of them.

Hash read behind arrivals. The table losses came from the hash standing idle, not from its rate. With seed 23 the
hash was ready for a new line at cycle 4,687 and started one at 4,705. In each of the 17 cycles from 4,687 to
4,703 a promoted write's line waited for the hash, and its read of the line buffer was refused because the memory port's work
register held the port for a run of arriving reads. The tag check keeps arriving reads off the hash while a
promoted write's read is waiting, so neither could start, and the reads that arrived meanwhile filled the table.
The line buffer now ranks the hash read above arrivals (37dde09). The table losses fell from 5.2 to 0.5 a run.

Feeder load. The feeder asked for the next line in the cycle that picked the last block of the current line, at
the lowest priority, and again in the next cycle. In the 8.9 feeder losses a run that were left, the first request
lost the port to another read, since it ranked last, or to a ring exit, and a ring exit, a mesh write or a predicted
exit took the second cycle. The request was then made from registered state and ranked with the normal load, and
the load was dropped when a promoted write took the slot (70924ab). That left 1.9 feeder losses a run, in all of
which ring exits, mesh writes or a predicted exit held the port in both cycles. The feeder now asks in every cycle
in which only the last block is left, and a load that lands before that block is picked moves the block, masked, to
a register of its own (393209e). A loss now needs the port taken, or a ring exit predicted, in every cycle from the
one after block 2 is picked to the one after block 3 is picked. That happens when blocks 2 and 3 take adjacent
slots, as at cycle 4,982 with seed 37, where a mesh write and a ring exit took the only two cycles::

   slots: build/slot_trace/workload_37.log cycle 4982 empty: next line's load refused (port held by exit+predicted_exit, and by mesh,early the cycle before), table HDFHHDgFHHFD

In the table, upper case marks reads and lower case writes. ``H`` waits for the hash, ``F`` for the feeder, ``D``
is in the ring and ``g`` waits for its tag.

The 0.13 table losses a run that remain come in bursts of read responses. The hash then has a backlog of four to
seven reads, which it works off at one line every 9 cycles, and the write tweaks that could fill the ring have no
general entry. A rule that left arrivals only the read entries while four reads waited for the hash brought the table
losses of 70924ab from 15 to 6 in 30 runs. The same table logic gave 9 and 15 in two sets of runs that differed only
in the feeder, so the gain was within the spread, and the rule was not kept.

.. list-table:: Empty entry slots and figures
   :header-rows: 1

   * - Figure
     - 572e66c
     - 37dde09
     - 70924ab
     - 393209e
   * - empty slots, default seed (window cycles)
     - 9 (13,639)
     - 10 (13,670)
     - 0 (13,646)
     - 0 (13,658)
   * - cycles a line by exact count, default seed
     - 12.008
     - 12.009
     - 12.000
     - 12.000
   * - empty slots a run, seeds 11 to 40
     - 14.2
     - 9.3
     - 2.4
     - 0.9
   * - of these, feeder and table
     - 9.0 and 5.2
     - 8.9 and 0.5
     - 1.9 and 0.5
     - 0.8 and 0.13
   * - cycles a line by exact count, seeds 11 to 40
     - 12.0125
     - 12.0082
     - 12.0021
     - 12.0008
   * - ``line_interval_cycles``, default seed
     - 12.02
     - 12.04
     - 12.02
     - 12.03
   * - ``line_interval_cycles``, seeds 11 to 40, mean and range
     - 12.008, 11.98 to 12.03
     - 12.005, 11.97 to 12.03
     - 12.003, 11.97 to 12.04
     - 12.000, 11.96 to 12.04
   * - ``read_release_cycles``
     - 37
     - 37
     - 37
     - 37
   * - bench runs passing
     - 12 of 12
     - 12 of 12
     - 12 of 12
     - 12 of 12
   * - coverage, lines and branches
     - 100% and 100%
     - not run
     - 100% and 100%
     - 100% and 100%
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - not run
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - cells at synthesis
     - 100,348
     - not run
     - not run
     - 101,616

The bench figure still moves by its window error, which the exact count does not have. The slot figures of
572e66c come from the same trace. Its coverage and mutants are those of the sign-off pass, which ran the same RTL,
and its cell count is a synthesis made for this comparison. The coverage and mutants of 70924ab and 393209e come from
``signoff run signoff/kintampo_mee.toml --only lock,design,bench,coverage,mutants``, and the bench runs of 37dde09
from the same bench built outside sign-off.

``make synth`` of 393209e gives::

   synth: standard cells 101616, macros 9
   synth: flops 15815, clock gates 254
   synth: unit u_scheduler         5059 cells (5.0%)
   synth: unit u_line_buffer       1981 cells (1.9%)

against 100,348 cells, 15,669 flops, 3,803 in ``u_scheduler`` and 2,004 in ``u_line_buffer`` for 572e66c. The kept
block and its multiplexers cost 1,256 cells and 146 flip-flops, and the arbiter lost 23 cells. Standard-cell area at
synthesis rose from 13,708 to 13,828 um2.

Both sign-off runs ended with SIGNOFF PARTIAL, with lock, design, bench, coverage and mutants passed, and gave
these mutant survivors (the second at line 111 in 70924ab)::

   note: survivor 18 (all): rtl/mee_key_store.sv:19: u_ring.u_key_stage3.u_sram.write stuck at 1 in 'read | write', in the logic of u_ring.u_key_stage3.u_sram.enable
   note: survivor 110 (control): rtl/mee_line_buffer.sv:110: the value after 'end else if (arrival_active) begin' stuck at 1 in 'end else if (hash_request) begin', in the logic of u_line_buffer.u_line_hi.enable

The first is the round-key survivor of the sign-off pass. The second enables the upper line-buffer macro during a
parked-tweak read, whose upper half no request uses, so no port can show it and no test was added.

Not checked
~~~~~~~~~~~

The changed RTL was synthesized but not placed. An OpenSTA run of each synthesized netlist at SS with the func
constraints and no wires, using ``report_unit_paths`` of ``flow/paths.tcl``, gave these worst paths that start or
end in the changed units:

.. list-table:: Zero-wire setup slack at SS
   :header-rows: 1

   * - Unit pair
     - 572e66c
     - 393209e
   * - ``u_ring`` to ``u_line_buffer``
     - 234.7 ps, 23 levels
     - 219.0 ps, 18 levels
   * - ``u_active`` to ``u_line_buffer``
     - 220.2 ps, 20 levels
     - not among the 20,000 worst endpoints
   * - ``u_ring`` to ``u_scheduler``
     - 220.9 ps, 24 levels
     - 254.2 ps, 21 levels
   * - ``u_scheduler`` to ``u_scheduler``
     - 347.4 ps, 16 levels
     - 261.1 ps, 18 levels
   * - ``u_scheduler`` to ``u_active``
     - 293.3 ps, 18 levels
     - 247.1 ps, 18 levels

The design's worst path moved from 148.9 ps (``u_ring`` to ``u_active``) to 90.3 ps, inside ``u_pending``, which
did not change, so mapping noise moves the rest by about as much. Wires, placement and the clock tree were not
timed. Gate-level simulation and equivalence were not rerun. ``make reset-x`` on the synthesized netlist of
393209e passed. The two line tables and the hash were not changed, and the table losses that remain were left as
they are.

With the hash feed
------------------

The hash feed (runs/hash-stream.rst) was merged with the three changes above, which adds a cycle to the hash. On the
merged RTL, ``make line-rate`` gives::

   [18639] workload: mixed line rate: 12.001 cycles a line from ring slots, 1 of 13663 window cycles empty
   [18639] workload: mixed line rate: 12.038 cycles a line from 1135 completions in the window, window error 0.042
   [18639] workload: ERROR mixed line rate: 12.001 cycles a line from ring slots, over the limit of 12.0

and ``make -C tests/slot_trace trace`` names the empty slot and gives the mean over seeds 11 to 40::

   slots:   1.00 a run: next line's load refused (port held by predicted_exit, and by mesh,early,hash,arrival the cycle before)
   slots: 12.0011 cycles a line from empty slots, 12.0010 from blocks entered

Reads alone and writes alone stay at 12.000 with no empty slot. The mixed goal is missed by one slot in the default
run, after three changes, and stays open with this cause: a feeder load that loses the line-buffer port in both
cycles of its window.

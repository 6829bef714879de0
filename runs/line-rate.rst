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

The design does leave a few slots empty, but the figure cannot tell 12.00 from 12.02 in one run. No RTL change is
kept.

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

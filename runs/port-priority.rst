Read starvation, write bound and early memory responses
=======================================================

Four faults were found at the ports of the frozen RTL. Three came from one rule of the active-line table, and one
from the memory port's match. All four are mended in one change of the RTL (commit 67c43c9), which the fifteenth
pass lays out (runs/fifteenth-pass.rst).

Faults
------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Case
     - Seen on the unmended RTL
     - Cause
   * - A read among writes offered in every cycle at the full line rate
     - The read's memory response was taken and hashed, but its data was never fed while the writes went on. In
       ``reads_in_write_stream`` a read was answered 1,494 cycles after its memory response, and a response waited
       825 cycles for ``mem_rsp_ready`` with ``mem_req_ready`` high.
     - At the full rate 64 pending lines take about 768 cycles to pass the ring, so every write is promoted. The
       feeder, hash and tag choices took a promoted line first, and one always asked.
   * - A write whose tweak enters the ring shortly before its promotion
     - It reached memory 419 cycles after acceptance in ``write_before_promotion``, against 400. Longer random streams gave up to 480.
     - The write's urgent bit was set only from the promotion in the cycle in which it took its entry. It then waited
       behind older lines and behind younger writes promoted later.
   * - A memory response offered while ``mem_req_ready`` is low
     - It waited 219 cycles in ``stall_behind_promoted_writes``, against 200. A 400,000-cycle random run gave up to 246.
     - Promoted writes that took general entries after two reads took the read entries went ahead of those reads.
   * - A memory response naming a read that is still in the memory port's registers
     - The response was taken for the read, which was answered with poison. The real response was then dropped.
     - The match used the bit set at the memory port's take of the request, not at its transfer.

Each case has a directed phase in the bench, which fails on the unmended RTL and passes on the mended one::

   [12700] write_starvation: ERROR reads_in_write_stream: 2 of 3 reads answered later than 250 cycles after their memory responses, read seq 930 after 1494 cycles
   [12700] write_starvation: ERROR reads_in_write_stream: a memory response waited 825 cycles for mem_rsp_ready with mem_req_ready high, more than 400
   [9661] ordering: ERROR early_response_offered: read seq 582 of 3c5a5a1234 was answered before its memory request was transferred, after a response naming memory id 40
   [9948] ordering: ERROR early_response_behind_write: read seq 584 of 3c5a5a1234 was answered before its memory request was transferred, after a response naming every index of generation 1
   [36146] write_starvation: ERROR write_before_promotion: 1 of 12 qualifying writes reached memory later than 400 cycles after acceptance, write seq 2309 after 419 cycles
   [23234] backpressure: ERROR stall_behind_promoted_writes: a memory response waited 219 cycles while mem_req_ready was low, more than 200

The case of ``write_before_promotion`` was narrow at first. Each of its twelve writes pauses the read stream over a
fixed window of the write's age so that a ring slot opens just before the promotion, and only one of the twelve went
over the bound on the unmended RTL (the others gave 373 to 387 cycles). In the eleven that passed, the tweak was
taken at an age of 255 to 260 cycles, already promoted, and only the pause ending at 217 opened a slot at 254. Four
drain trials now follow the twelve: the engine is drained from the write's 140th cycle to its 290th to 305th, and reads
then arrive in every cycle. On the unmended RTL the write's tweak enters unpromoted at an age of 225 to 245 in every
one of them, and all four miss the bound (448 to 471 cycles). On the mended RTL the twelve give at most 337 cycles,
the four 275 to 283, and ``stall_behind_promoted_writes`` gives 84.

Results
-------

Bench runs with ``+seed=1``, Verilator, before and after the mend. The line-rate rows come from ``make line-rate``
(default seed) and ``make -C tests/slot_trace trace`` (seeds 11 to 40).

.. list-table::
   :header-rows: 1

   * - Figure
     - Unmended RTL
     - Entry order, promotion at 256
     - Mended RTL
   * - Write in a stream of reads, cycles to memory (``test=write_starvation``)
     - 373 and 373
     - 417 and 413 (missed)
     - 324 and 345
   * - Longest wait of an offered memory response (``test=workload``)
     - 869
     - 132
     - 117
   * - Longest read answer after its memory response (``test=workload``)
     - 1,070
     - 175
     - 175
   * - Longest wait of an offered memory response (``test=backpressure``)
     - 564
     - 115
     - 180, in the stall near a promotion
   * - Read answer in a full-rate write stream (``reads_in_write_stream``)
     - 1,494 (missed)
     - not run
     - 86
   * - Mixed line rate from ring slots, default seed
     - 12.001 (1 empty slot)
     - not run
     - 12.002 (2 empty slots)
   * - Mixed line rate from empty slots, seeds 11 to 40
     - 12.0011
     - not run
     - 12.0010
   * - ``line_interval_cycles``, default seed
     - 12.04
     - not run
     - 12.02
   * - ``read_release_cycles``
     - 38
     - 38
     - 38

The read release is unchanged. The mixed line rate stays at the figure of runs/line-rate.rst over seeds 11 to 40,
and the default seed loses one more slot to the same cause, a feeder load that loses the line-buffer port in both
cycles of its window. Reads alone and writes alone stay at 12.000. A phase with one read in ten, added to
``test=workload`` so that the bench sees a lost early load of the feeder, gives 12.002 by the slot count (5 empty
slots in 34,026 window cycles).

Memory send order
-----------------

The drain trials showed a fifth fault, in the mended RTL. With the engine drained from a write's 150th cycle and
reads then offered in every cycle, a promoted write that was tagged at its 299th cycle reached memory 461 cycles after
its acceptance, in a copy of the bench with the earlier phases left out. The pending-line table chose its memory sends
round-robin by index. The arriving reads took the indices just ahead of the pointer, so the pointer kept to them and
reached the write only when it wrapped, about 150 cycles later. The table now sends a tagged write ahead of every read
(commit d7bf1d6). Ten drain trials from the 150th cycle, with pause ends of 250 to 295, went into the bench::

   [38701] write_starvation: ERROR write_before_promotion: drain 150 to 255, write seq 3134 reached memory 403 cycles after acceptance with mem_req_ready high, later than 400
   [39430] write_starvation: ERROR write_before_promotion: drain 150 to 260, write seq 3191 reached memory 427 cycles after acceptance with mem_req_ready high, later than 400
   [40155] write_starvation: ERROR write_before_promotion: drain 150 to 265, write seq 3249 reached memory 423 cycles after acceptance with mem_req_ready high, later than 400

These are the lines of the RTL before the send change. After it, the ten give 281 to 389 cycles, and the 26 watched
writes of ``write_before_promotion`` reach memory within 389 cycles. The trials depend on everything that the run did
before them, and in the bench the trace's 461 cycles came out as 427. The 389 cycles are left by the write's tag pass:
tweaks of the arriving reads go ahead of it until the 64 places are full. A probe of 168 such trials (drain from the
145th, 150th or 155th cycle, pause ends 245 to 300), not kept in the bench, gave at most 396 cycles, so the write
bound holds there by 4 cycles. In some trials the tagged write also waited 26 to 41 cycles with no memory send at
all. Neither wait was traced further.

The send change moves the line rate by less than one empty slot a run, and the read release stays at 38
cycles (bench with ``+seed=1``, ``make line-rate`` and ``make -C tests/slot_trace trace``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Port mend (67c43c9)
     - Send change (d7bf1d6)
   * - ``line_interval_cycles``, default seed
     - 12.02
     - 12.01
   * - Mixed line rate from ring slots, default seed
     - 12.002 (2 empty slots)
     - 12.001 (1 empty slot)
   * - Mixed line rate from empty slots, seeds 11 to 40
     - 12.0010
     - 12.0015 (1.7 empty slots a run)
   * - Phase with one read in ten, from ring slots
     - 12.002 (5 empty slots)
     - 12.002 (5 empty slots)
   * - Reads alone and writes alone
     - 12.000 and 12.000
     - 12.000 and 12.000
   * - ``read_release_cycles``
     - 38
     - 38

The bench also holds every run, not only ``reads_in_write_stream``, to the two bounds with ``mem_req_ready`` high: an
offered memory response must be taken within 400 cycles where ``mem_req_ready`` was high through the whole wait, and a
read must be answered within 400 cycles of its memory response where ``mem_req_ready`` and ``mesh_rsp_ready`` were
high through the whole wait. On the unmended RTL this fails in ``test=workload`` (a read unanswered 400 cycles after
its memory response, and a response offered for 400 cycles), ``test=backpressure`` and ``test=write_starvation``.
On the current RTL the longest such waits are 126 cycles for a response (``test=config_traffic``) and 235 for an
answer (``test=write_starvation``).

Not checked
-----------

The write bound rests on the bench's trials and the probe, with 11 and 4 cycles to spare, and is not derived
(doc/spec.rst, Line tables). The wait of a tagged write with no memory send, and the hold of its tag pass behind read
tweaks, were not traced. In ``test=random`` both readies run at 70%, so no wait qualifies for the two bounds with
``mem_req_ready`` high and the monitor checks nothing there.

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

The case of ``write_before_promotion`` is narrow. Each of its twelve writes pauses the read stream over a fixed
window of the write's age so that a ring slot opens just before the promotion, and only one of the twelve went over
the bound on the unmended RTL (the others gave 373 to 387 cycles). A change to the bench's timing can therefore hide
the fault again. On the mended RTL the twelve give at most 337 cycles, and ``stall_behind_promoted_writes`` gives 84.

Mend
----

The three choices of the active-line table now take the oldest entry that asks, whatever its kind, and the table
has no urgent bit. A line waiting in the line buffer for the hash goes ahead of an arriving read, because it holds an
older entry. Promotion therefore moves only a write's tweak, and with it the write's entry, ahead of the reads.

Entry order alone broke the write bound. With promotion still at 256 cycles, ``test=write_starvation`` gave::

   [2819] write_starvation: ERROR write took 417 cycles to reach memory, more than 400
   [9546] write_starvation: ERROR write took 413 cycles to reach memory, more than 400

A promoted write waits in the table for up to eleven older lines, about 132 cycles, before it is fed, and then
needs about 72 cycles to reach memory. Trials at 192 and 160 cycles gave 357 and 353, and 324 and 345. The
promotion now comes at 160 cycles, which bounds the write at about 365 cycles (doc/spec.rst, Line tables).

The pending-line table sets a transferred bit at the transfer of each request on the memory link, and the match of
a memory response uses it.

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

Not checked
-----------

The bounds with ``mem_req_ready`` high (400 cycles for an offered memory response and for a read's answer after its
memory response) are derived in doc/spec.rst and checked only in ``reads_in_write_stream``. The other runs print
their longest waits and fail only beyond 1,500 cycles.

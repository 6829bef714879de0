Line table size
===============

The pending-line table (``mee_pending``) and the active-line table (``mee_active``) took 54,400 of the 122,800
cells at synthesis, against about 10,000 in the plan. They now take 31,900 with the same port behaviour, and the
design synthesizes to 100,300 cells.

Where the cells went
--------------------

Most of the excess was in the read ports. Every field was read as an indexed array (``key_q[lookup_index]``), and
the flow's synthesis maps such a read to a tree of binary multiplexers that ABC then duplicates for speed. Small
trials of one read port in the flow's own script showed the cost:

.. list-table::
   :header-rows: 1

   * - Read port
     - Indexed array
     - Decoded one-hot AND-OR
   * - 64 entries, 40 bits
     - 5,452 cells
     - 2,118 cells
   * - 12 entries, 128 bits
     - 3,374 cells
     - 2,034 cells

The pending-line table has about 120 bits of 64-entry read ports (shared look-up, hash address, response fields,
queue and fold links, arrival match), so it spent about 16,000 cells on reads alone. The active-line table reads
``T`` twice, the hash, the tag twice and the small fields, about 420 bits of 12-entry ports.

The second cost was the write side of the active-line table. Each entry chose its ``T`` from the ring exit or from
the line buffer, and its tag from the memory response or the ring exit, and held its value through a feedback
multiplexer under a clock gate shared by hash and tag. A trial with one tweak source saved 5,600 cells, about 3.6
cells for every stored bit.

What changed
------------

Both tables now read every field as an AND-OR tree of a one-hot select, decoded once per port. The round-robin
choices of the pending-line table work on one-hot lowest requests, and the chosen line's op and poison bits are
read from the one-hot choice.

In the active-line table, the tweak, the hash and the tag each have their own clock gate per entry, so no entry
holds a feedback multiplexer. Every tweak is loaded from one shared bus. A tweak from the ring takes the bus
first. A parked tweak moved in from the line buffer in the same cycle waits one cycle in a holding register, and
the line buffer holds back the next parked-tweak read while that register is full. Parked tweaks come at least
three cycles apart, so the register never overflows. The age order keeps one bit for each pair of entries instead
of two, since only valid pairs are compared and their order is antisymmetric.

In the pending-line table, the tweak-queue and fold-chain links are loaded by clock gates. The 254-stage write
age line has no reset, because no write is queued in reset and the 260-cycle minimum reset shifts zeros through
every stage. ``make reset-x`` on the new netlist passed with no unknown control output after reset.

Results
-------

Cells per unit from ``make synth`` (``build/flow/reports/synth_cells.txt``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Before
     - After
   * - ``u_pending``
     - 29,696
     - 19,542
   * - ``u_active``
     - 24,738
     - 12,384
   * - ``u_line_buffer``
     - 2,003
     - 2,004
   * - other units
     - 66,344
     - 66,418
   * - total standard cells
     - 122,781
     - 100,348
   * - flops
     - 15,614
     - 15,669
   * - clock gates
     - 112
     - 253
   * - standard-cell area
     - 15,440 um2
     - 13,860 um2

The other units have unchanged RTL. Between the two runs they moved by up to 2.4% each (the hash unit by -200
cells, the ring by +274) and by 0.1% in sum, which is the spread of ABC's mapping. The SLVT share at synthesis rose from 24.2% to 29.0%, because the ring keeps its SLVT cells while the
total falls.

``make bench`` passed every run, coverage and mutants before and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``line_interval_cycles`` (mixed)
     - 12.04
     - 12.02
   * - ``read_line_interval_cycles``
     - 12.00
     - 12.00
   * - ``write_line_interval_cycles``
     - 12.00
     - 12.00
   * - ``read_release_cycles``
     - 37
     - 37
   * - mutants, all
     - 28 of 30
     - 28 of 30
   * - mutants, control
     - 20 of 20
     - 20 of 20
   * - coverage, lines and branches
     - 100%
     - 100%

The first two steps (one-hot reads and per-field clock gates) kept the port behaviour cycle for cycle: every
transfer on every port of all twelve bench runs was logged and compared with the old RTL, and the logs were
identical. The shared tweak bus changes the timing of a line only where a parked tweak meets a tweak from the ring,
and the same comparison then reported differences in three of the twelve runs (backpressure, ordering and
workload), all of which still passed. The comparison script and its logs are not part of the repository.

Placement
---------

``make place`` placed the final RTL with setup within the placed target of -50 ps at SS:

.. code-block:: text

   worst slack max -6.78
   worst slack min -9.50
   tns max -8.03
   paths:     -6.8 ps  12 levels  mem_rsp_id[2] -> u_mem_port  (mem_rsp_id[2] to u_mem_port/parked_q$_SDFF_PN0_/D)
   paths:     11.3 ps  20 levels  u_ring -> u_line_buffer  (u_ring/u_stage4/out_meta[8]$_SDFF_PN0_/QN to u_line_buffer/u_line_hi/u_macro/wd_in[186])
   check: placed 106994 standard cells, 15409 um2, utilization 49.3%
   check: PASS SLVT share: 23286 of 106994 cells (21.8%), limit 35%

The only failing path is the arrival's parked look-up from the ``mem_rsp_id`` input, which has a 400 ps budget.
An earlier placement of the tables before the shared tweak bus (104,922 cells at synthesis) gave +5.2 ps with
111,091 placed cells. The landing run had placed 127,413 cells in 17,132 um2, so the placed count fell by 16%
and the placed area by 10%. ``make ci-flow`` passed all 32 floorplan and scan checks. Hold is not repaired at this
stage, and the figures rest on typical-only macro views, so they are estimates. The global route and its
congestion were not run.

Open
----

The tables are still far above the plan's 6,500 and 3,500 cells. Their flip-flops alone take 5,300 and 3,200
cells, so the plan's figures cannot be met with the tables held in flip-flops. Two further cuts were measured in
trials and not made, since they change other units:

- The hash unit takes the line address from a second 64-entry port of the pending-line table. Adding the address
  part of ``A`` as the tag block is formed, from the shared look-up, would remove that port (2,083 cells).
- The tag field has two sources, the memory response and the ring exit. A single source would save about 1,340
  cells, but arrivals can follow each other in consecutive cycles, so the memory port would have to hold an
  arrival back from a write tag's exit.

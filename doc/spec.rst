Kintampo-MEE specification
==========================

Kintampo-MEE is a memory encryption engine with integrity protection for many keys. It is one flat hard macro, ``kintampo_mee``, on the ASAP7 kit, and it sits between a mesh stop and one DDR5 channel controller. Every line that the mesh writes is encrypted with XTS-AES-128 under one of 32 key IDs and given a 32-bit tag before it goes to memory. Every line that comes back from memory is decrypted and its tag is checked, and its plaintext is released only when the tag matches. A mismatch is answered with a poisoned response. One clock, ``clk``, runs the whole engine at 1.0 GHz.

What you see at the ports (links, packing of bits and bytes, the cipher and hash definitions, configuration packets, ordering outcomes, reset and scan behaviour) is specified in doc/interface.rst.

Data flow
---------

A write is accepted on the mesh request link and takes a pending-line entry. Its plaintext is written to the line buffer at the entry's index. The write takes an active-line entry, and its tweak input is encrypted under the tweak key in the ring to give ``T``. The four data blocks are then read from the line buffer, XORed with ``T`` times alpha to the ``j`` and sent round the ring under the data-enc key. At the ring exit each block is XORed with the same mask, and a collector assembles the 512-bit ciphertext. The ciphertext is written back to the line buffer and fed to the hash unit. The hash goes round the ring under the mac key, and the upper 32 bits of the result are the tag. The memory request carries the ciphertext and the tag, and the mesh response (write done) follows its transfer. An uncontended write reaches memory 94 cycles after it is accepted, as ``test=write_starvation`` measures and prints.

A read is accepted, takes a pending-line entry and is sent to memory at once, unless an older request with an equal address fold holds it back. Its tweak takes the first free ring slot. ``T`` is parked in the line buffer at the read's index while the data is still at memory. When the memory response arrives, the read takes an active-line entry and ``T`` moves there. The ciphertext goes to the hash unit and, XORed with the tweak masks, round the ring under the data-dec key. The plaintext from the collector is written to the line buffer and held there. The hash then goes round the ring under the mac key, and the tag check compares the result with the stored tag. The plaintext is released on a match, and a mismatch gives poison with zero data.

Every line thus takes six passes through the ring: one tweak, four data blocks and one tag.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Unit
     - Module
     - Content
   * - mesh port
     - ``mee_mesh_port``
     - request and response registers, op decode, configuration packet decode
   * - memory port
     - ``mee_mem_port``
     - request and response registers
   * - pending-line table
     - ``mee_pending``
     - 64 entries in flip-flops, address fold ordering, memory id with its generation bit
   * - active-line table
     - ``mee_active``
     - entries for lines being processed: pending-line index, ``T`` and tag
   * - line buffer
     - ``mee_line_buffer``
     - wrapper of ``u_line_lo`` and ``u_line_hi``, one entry per pending line
   * - tweak generator
     - ``mee_tweak``
     - tweak input from the address, ``T`` times alpha to the ``j`` at ring entry and exit
   * - scheduler
     - ``mee_scheduler``
     - choice of the block for each free ring slot
   * - ring
     - ``mee_ring``
     - entry whitening, five ``mee_round_stage``, exit, six key stores
   * - round stage
     - ``mee_round_stage``
     - ``SBOX_COLUMNS`` x 4 ``mee_sbox``, ShiftRows or InvShiftRows, MixColumns or InvMixColumns, AddRoundKey, two register ranks
   * - S-box
     - ``mee_sbox``
     - composite-field S-box for both directions with a pipeline register inside
   * - key store
     - ``mee_key_store``
     - wrapper of one round-key macro with its read port and configuration write port
   * - hash feed
     - ``mee_hash_feed``
     - line register, word counter and word register, line-address look-up
   * - hash
     - ``mee_hash``
     - 64x64 carry-less multiply-accumulate, reduction, hash-key macro
   * - tag check
     - ``mee_tag_check``
     - tag compare, plaintext hold, poison
   * - configuration
     - ``mee_config``
     - key loading, key valid bits, drain, memory clear during reset
   * - wrappers
     - ``mee_sram``, ``mee_clock_gate``
     - every macro and every clock gate sits behind a wrapper

The ring
--------

Each of the five round stages has two register ranks. The first is inside the S-box at the output of the GF(2^4) inversion, which splits the round into about 13 and 15 gate levels. The second is at the end of the round. The ring is therefore exactly ten ranks deep, and the end rank of stage 4 feeds stage 0 with no rank between them.

A block enters at stage 0 with the whitening key (and, for a data block, its tweak mask) already XORed in. It goes round twice, rounds 1 to 5 on lap 0 and rounds 6 to 10 on lap 1, and leaves after stage 4 on lap 1. Every round applies ShiftRows or InvShiftRows by direction. Round 10 (stage 4, lap 1) skips only MixColumns or InvMixColumns.

Decryption uses the equivalent inverse cipher (FIPS 197, section 5.3.5). Both directions then apply the substitution, the row shift, the column mix and the key addition in the same order, so one stage serves both and AddRoundKey is always last in the round. The direction follows the key kind (data-dec decrypts, the other three kinds encrypt).

Every rank carries its block with a valid bit and the ``ring_meta_t`` fields of ``mee_pkg``: pass (tweak, data or tag), key kind, key ID, pending-line index, active-line index and block number. The lap bit travels beside them. Both directions and all kinds mix freely in the ring.

The ring accepts at most one block a cycle. A block accepted at cycle ``t`` comes round to stage 0 again at ``t + 10`` for its second lap and occupies the entry slot in that cycle. The ring therefore refuses a new block at cycle ``t`` exactly when a block was accepted at ``t - 10``, and at no other time. The scheduler relies on this rule to plan slots ahead. Every block leaves the ring a fixed number of cycles after it entered (``RING_LATENCY`` in ``mee_pkg``, the entry registers and 20 ranks), so blocks leave in the order in which they entered.

Key reads
~~~~~~~~~

Stage ``s`` reads its own round-key macro once for each block on each lap, at the address ``{key ID, kind, lap}``. The address is formed in the first rank. The macro reads synchronously, so the key arrives about 240 ps into the second cycle (218 ps in the kit's typical-only model plus the 10% derate, so an estimate). That is well before AddRoundKey at the end of the second cycle. The whitening macro is read in the cycle before the block enters, so the scheduler decides each entry one cycle ahead.

Memories
~~~~~~~~

Every macro is single-port. The round-key and hash-key macros are written only while the engine is drained, so configuration never competes with ring reads.

.. list-table::
   :header-rows: 1
   :widths: 26 18 22 34

   * - Instance
     - Macro
     - Address
     - Word
   * - ``u_ring.u_key_stage0`` to ``u_key_stage4``
     - fakeram_256x128
     - ``{key[4:0], kind[1:0], lap}``
     - round key ``s+1`` (lap 0) or ``s+6`` (lap 1) of stage ``s``
   * - ``u_ring.u_key_white``
     - fakeram_256x128
     - ``{1'b0, key[4:0], kind[1:0]}``
     - round key 0, with the upper 128 words unused
   * - ``u_hash.u_hash_key``
     - fakeram_256x64
     - ``{key[4:0], power[2:0]}``
     - ``h^(power+1)``
   * - ``u_line_buffer.u_line_lo``
     - fakeram7_64x256
     - pending-line index
     - line bits 255:0, or the parked ``T`` of a read whose data is at memory
   * - ``u_line_buffer.u_line_hi``
     - fakeram7_64x256
     - pending-line index
     - line bits 511:256

Round key ``r`` is numbered as in doc/interface.rst, section Configuration, so round key 0 of kind data-dec is the key that the equivalent inverse cipher adds first. A configuration packet writes round key 0 to the whitening macro, round keys 1 to 5 to stages 0 to 4 at lap 0, and round keys 6 to 10 to stages 0 to 4 at lap 1. The four round keys of one packet always land in four different macros. The ring's key write port has one data bus, so a packet is written one round key a cycle, in four cycles (three for group 2).

The kit ships no working model of fakeram7_64x256, and the kit's fakeram models OR their writes. The project's own model in tb/macros/, in which a write replaces the word, therefore stands under a shell of each macro's name.

Cryptography
------------

The cipher, the hash and the tag are defined bit for bit in doc/interface.rst, section Cryptography, together with the byte and bit orders of section Data layout. The tweak input is the line address (IEEE 1619, section 5.1), and block ``j`` uses ``T`` times alpha to the ``j`` (IEEE 1619, section 5.2). The tweak generator forms that mask from the ``T`` held for the line, once at ring entry and once in the cycle before the exit.

The design follows two reference papers. The round keys are expanded outside the engine and kept in memory, one macro for each stage (Feng, Qi and Han, "General Security Co-processor Implementation for MAC layer of Wireless Communication Systems", section 3.1). One AES datapath serves privacy and authentication, so the tweak, data and tag passes share the ring (same paper, sections 2.1 and 3.3). The S-boxes are built in logic over the composite field GF((2^4)^2), with a pipeline register inside each (Kang, "Design of AES-Based Encryption Chip for IoT Security", section III).

The hash is computed in two units. The hash feed (``u_hash_feed``) takes the 512-bit ciphertext from the line buffer, the memory port's arrival register or the collector, and registers it with the key ID, the pending-line index and the active-line entry. The feed, the collector and the tag check's choice of the hash line must be placed beside the line buffer in the second channel, so that the whole line stays there. From then on the feed's word counter selects one 64-bit word a cycle into a word register, ``c0`` first. In the first of these cycles the feed looks up the line address in the pending-line table from its registered index and registers it, and in the second it registers ``A`` from that copy. The pending-line table's cells lie far from the multiplier, so the look-up and the route to the multiplier each take a cycle of their own. The multiplier (``u_hash``) sits beside the hash-key macro and receives only the word, the word counter with its valid bit, the registered key ID and ``A``.

In the cycle in which the feed selects word ``i``, the multiplier reads ``h^(8-i)`` at ``{key ID, 7-i}``, so the word and its power arrive together in the next cycle. The read address comes from the feed's registers alone. Three 32 x 32 carry-less products (Karatsuba) are registered, then combined, reduced and accumulated in the next cycle, starting from ``A`` on word 0. Counted from the cycle in which the feed takes the line (cycle 0):

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Cycle
     - Hash feed
     - Multiplier
   * - 0
     - line, key ID, index and entry registered
     -
   * - 1 to 8
     - word ``i`` selected in cycle ``i+1``, line address looked up and registered in cycle 1, ``A`` registered in cycle 2
     - power ``h^(8-i)`` read
   * - 2 to 9
     - word register holds word ``i``
     - three products registered
   * - 3 to 10
     -
     - accumulator loaded, from ``A`` in cycle 3
   * - 11
     -
     - ``out_valid``, with the hash in ``out_hash``

``A`` is therefore registered in the cycle before the accumulator first uses it, and no path runs from the ring exit through the pending-line look-up into the multiplier. The feed takes the next line in the cycle in which it selects word 7, so a line can start every 8 cycles, and the latency is 11 cycles (``HASH_LATENCY``). The line, word, key ID and address registers hold only ciphertext and public values and have no reset. The products and the accumulator depend on the hash key and are zeroed in reset.

Throughput
----------

Every block uses the ring entry slot twice, once when it enters and once at the start of its second lap. Six blocks a line therefore take 12 entry-slot cycles, and the ring finishes one line every 12 cycles when the scheduler fills every slot. The ring is the bottleneck at exactly the target. The hash unit is busy 8 cycles of 12, and the line buffer uses fewer than half its port cycles.

The sustained rate is measured in ``test=workload`` for mixed traffic, for reads alone and for writes alone. Its limit is 12.0 cycles a line.

Each of the three phases starts and ends with the engine idle and has one steady window. The window opens at the 201st completion of the phase (the 101st for reads alone and writes alone) and closes in the cycle in which the last request of the phase is accepted, so 64 lines are still in flight when it closes and the drain lies outside it. Before the window opens the engine must have refused a request with all 64 lines in flight. Through the window the bench offers a request in every cycle and holds ``mesh_rsp_ready`` and ``mem_req_ready`` high. The bench fails a run that breaks either rule. A ring slot in the window can then stay empty only because of the engine.

The bench sees only the ports, so ``FIGURE line_interval_cycles`` and the read and write figures divide the cycles between two completions in the window by the lines completed between them. Lines are partly done at both ends of the window, so these figures carry a window error. Over the default seed and seeds 1 to 70 the mixed figure read 11.97 to 12.04, while the ring slots gave 12.000 to 12.035.

A further phase offers one read in ten at full load (3,000 requests, 2,835 lines in its window) and fails above 12.0 cycles a line plus the window error of four partly done lines (0.017). With writes holding every general entry, a feeder load that comes late leaves its slot empty, because no tweak can take it, so this phase shows the loss of the feeder's early load at the ports. The ring slots give 12.002 there (5 empty slots in 34,026 window cycles).

``make line-rate`` gives the exact figure. It runs ``test=workload`` in ``tests/line_rate/line_rate_tb.sv``, which contains the bench and observes ``u_ring.u_stage0.in_valid``, the valid bit at the input of stage 0. That input is the ring's only entry slot. In each cycle it carries the block leaving the whitening register or the first-lap block leaving the end rank of stage 4, and never both, because ``entry_ready`` refuses a new block when a first-lap block will arrive with it. Every block therefore holds the slot in exactly two cycles, and every line that reaches the ring holds it in exactly 12 (the workload sends no request under a key ID that is not loaded). If ``E`` of the ``W`` window cycles are empty, the ring has done ``(W - E) / 12`` lines of work in the window, and the rate is ``12 W / (W - E)`` cycles a line with no window error. The slot count stays outside the sign-off bench, because sign-off does not accept a bench that reaches inside the design, and the flat final netlist of the gate-level runs has no ``u_ring``.

Two cross-checks hold the slot count to the ports, and ``make line-rate`` fails when either fails or when a phase is over 12.0:

- Over each whole phase, from idle to idle, the busy slots must equal exactly 12 times the lines answered.
- Over the steady window, the completions at the mesh port give ``W / N`` cycles a line, which must lie within ``4 F / N`` of the slot figure ``F``. This allows four lines of partly done work to differ between the two ends of the window, or 0.042 cycles a line for the 1,135 mixed completions and 0.110 for the 435 of reads or writes alone. Over the bench's default seed and seeds 1 to 70, the ends differed by at most 38 slots, just over three lines (runs/line-rate.rst).

Because the rate is the ring's exact ceiling, every entry slot that stays empty in steady state costs line rate. A slot may stay empty only when no line has a block ready. Two rules keep blocks ready (section Pipeline detail, Line-buffer port and Feeder). The feeder asks for the next line while the current one still has its last block, at the first rank among the line-buffer requests that can be refused, and the hash read ranks above arriving reads, so that the hash does not wait behind a run of arrivals while reads fill the active-line table. The slot trace of runs/line-rate.rst counts the slots that remain empty in ``test=workload``.

The rate holds under memory back-pressure only while the active-line table keeps a general entry free. At full load a write holds its entry for about 104 cycles (section Line tables), and ten entries at one line every 12 cycles cover 120, so short stretches of low ``mem_req_ready`` cost no line and long ones do. ``test=workload`` measures writes alone with ``mem_req_ready`` low for a fixed part of every period, and fails if stretches of 24 cycles cost more than 0.15 cycles a line (one measurement's window error is about 0.1):

.. list-table::
   :header-rows: 1

   * - ``mem_req_ready`` low
     - Cycles a line
   * - 12 of every 24 cycles
     - 12.03
   * - 24 of every 120 cycles
     - 12.00
   * - 24 of every 240 cycles
     - 12.00
   * - 48 of every 240 cycles
     - 12.53
   * - 96 of every 240 cycles
     - 16.26

Reads and mixed traffic under memory stalls were not measured.

Read release
------------

The read-release time is counted from the edge at which the memory response is transferred to the edge at which the mesh response is transferred, with no other traffic, ``mesh_rsp_ready`` high and the read's tweak already finished. ``test=read_latency`` measures it as ``FIGURE read_release_cycles``, and its limit is 40 cycles. The budget is 38:

.. list-table::
   :header-rows: 1
   :widths: 64 12 12

   * - Step
     - Cycles
     - Total
   * - response register, look-up of the key ID, active-line entry, hash feed takes the line
     - 1
     - 1
   * - hash: eight word selects and power reads, word register, two-stage multiplier, accumulation from ``A`` (``HASH_LATENCY``)
     - 11
     - 12
   * - tag block chosen and formed, whitening and ring entry
     - 2
     - 14
   * - ring, ten rounds of two cycles with the entry and exit registers
     - 22
     - 36
   * - tag compare, release decision, plaintext from the line buffer to the mesh response register
     - 2
     - 38

The data blocks leave the ring by cycle 31, well before the tag. Two cycles of the bound remain. The hash feed's word register is the cycle that the stream added (37 before it).

The tweak starts when the read is accepted and takes 22 cycles in the ring, so the bound holds only when the memory response is transferred 14 cycles or more after the memory request, late enough for the tweak to finish first. The memory model of ``test=read_latency`` gave these release times:

.. list-table::
   :header-rows: 1

   * - Memory request transfer to memory response transfer (edges, cycles)
     - Read release (cycles)
   * - 14 or more
     - at most 38
   * - 13
     - 40
   * - 12
     - 41
   * - 2
     - 51
   * - 1
     - 52

A DDR5 channel answers far later than 13 cycles at 1.0 GHz, so no case of the target is missed in operation, but the bound is stated for that condition.

Scheduler
---------

The scheduler chooses each block two cycles before it enters the ring and forms it in the cycle between. It chooses in this order of priority:

1. a write's tweak that has waited for the promotion of doc/interface.rst, section Capacity and back-pressure,
2. a read's tweak,
3. a tag block,
4. a data block,
5. a write's tweak.

Within each class the oldest line goes first. Tweaks go in acceptance order through links held in the pending-line table. Tags, data and the hash unit's lines go in the age order of the active-line entries, whatever their kind. The promotion moves only a write's tweak, and with it the write's entry, ahead of the reads. Once in the table a promoted write waits for the older lines like any other line, so a stream of promoted writes cannot starve a read that holds an entry. A read's tweak comes first because its ciphertext may otherwise arrive with no ``T`` to decrypt it. A write's tweak is last because writes are posted and have no latency bound, and the promotion keeps a stream of reads from starving it.

The four data blocks of a line enter in order, with no data block of another line between them. Tweak and tag blocks may enter between them. Because blocks leave in entry order, one 512-bit collector at the exit assembles each line.

The scheduler fills every slot that the slot rule leaves open and reserves none. In an uncontended read the second laps of the data blocks (cycles 16 to 19 after the memory response) never meet the tag (section Pipeline detail, Read release). The reservation of the tag slot that DR-3 of doc/design_review.rst first proposed is therefore not needed. A reserved slot under load would also waste ring capacity that the 12-cycle rate needs.

Ordering
--------

The pending-line table keeps order by a 16-bit fold of the line address ``a``::

   fold = a[15:0] ^ a[31:16] ^ {8'b0, a[39:32]}

Requests with equal folds go to memory in the order in which they were accepted, reads and writes alike. A read therefore waits for every older unsent write with the same fold, and a write for every older unsent read or write with the same fold. Two different lines can have equal folds, and a false match then only delays the younger request. Requests with different folds go to memory in any order. Of the requests that may go, the pending-line table sends a tagged write first and the reads after it, each class round-robin by table index. Without the write's precedence, reads arriving in every cycle take the indices just ahead of the round-robin pointer, and a tagged write behind the pointer waited about 150 cycles for it to wrap. The memory controller must keep the order of requests to one line.

A configuration packet waits until no line is in flight, is applied, and is then answered. Nothing is accepted behind it.

The ordering rules and the scheduler pipeline were model-checked with Murphi before ``mee_pending`` and ``mee_scheduler`` were written. doc/ordering.rst gives the models, their sizes, what they leave out and the rules that had to be decided to write them. ``make model`` runs them.

Line tables
-----------

The pending-line table holds every line from acceptance until its mesh response is transferred. Its entries are flip-flops because every entry takes part in the fold compare.

.. list-table:: Pending-line entry
   :header-rows: 1
   :widths: 22 10 68

   * - Field
     - Bits
     - Content
   * - state
     - 3
     - free, or the line's place between acceptance and response
   * - op
     - 1
     - read or write
   * - key ID
     - 5
     - ``mesh_req_key``
   * - address
     - 40
     - line address, also the source of the fold
   * - mesh ID
     - 8
     - ``mesh_req_id``, returned in the response

The memory id of a line is ``{generation, index}``, where the generation bit is one engine-wide register.

The active-line table holds the lines that use the ring. A read holds an entry from the arrival of its data until its release, the registered tag verdict one cycle after its tag block leaves the ring. A write holds one from the start of its processing until its memory request is transferred. A read that waits for ``mesh_rsp_ready`` after its release keeps its pending-line entry but no active-line entry.

.. list-table:: Active-line entry
   :header-rows: 1
   :widths: 22 10 68

   * - Field
     - Bits
     - Content
   * - valid
     - 1
     - entry in use
   * - index
     - 6
     - pending-line index
   * - tweak
     - 128
     - ``T`` of the line
   * - tag
     - 32
     - stored tag of a read, computed tag of a write

The table has ten general entries and two entries that only read responses can take. At full load a write holds its entry for about 104 cycles, longer than an uncontended write (section Data flow) because it waits for ring slots and the hash. The figure comes from writes alone with eight general entries, which fill the table and give 13.0 cycles a line (13.005 in ``make active-entries``), and eight times 13.0 is 104. Nine entries cover 108 cycles and are the fewest that keep writes alone at 12.00 cycles a line. The tenth keeps that rate within 0.02 cycles a line through stretches of 24 cycles of low ``mem_req_ready``, which cost nine entries 0.34 to 1.30 cycles a line (``make active-entries``, with 24 of every 240 and 24 of every 120 cycles low). A write can hold its entry for as long as ``mem_req_ready`` is low. Without the read entries, writes could fill the table while the memory controller stops taking requests until its read data is taken, and neither side would move. With them, an arriving read always has an entry that only reads use, and a read frees its entry at its release, which needs the ring and the hash unit but neither ready input. Reads held by a low ``mesh_rsp_ready`` therefore hold no active-line entry, and a write accepted behind any number of them still finds a general entry and reaches memory within the write bound of doc/interface.rst.

``mem_rsp_ready`` is a register, computed from the state of the cycle before. It is high when the memory clear of the reset has finished, the memory port's response register and work register will not both be full, and the active-line table has enough entries left after that cycle's own allocations, which is two if the response register will be full and one otherwise. From 32 cycles before a write's promotion only the read entries count, so that a general entry stays free for the promoted write. A response held in the response register, and one that may transfer in the current cycle, count as claims, and writes may not take the general entries that the read entries leave the claims short of.

While ``mem_req_ready`` is low no write can leave, so writes hold at most the ten general entries and every arriving read takes a read entry. A read entry then frees within the ring and hash work of the older writes, at most ten lines or about 120 cycles, plus the 38-cycle read release, so an offered memory response waits at most about 160 cycles. ``test=backpressure`` holds this wait to the bound of doc/interface.rst, section Capacity and back-pressure, in a stall that starts just after six reads reach memory behind ten writes still in the ring, and measured 104 to 113 cycles over seeds 1 to 5. The bounds with ``mem_req_ready`` high follow from the age order of the table, which holds at most eleven lines older than any line in it. Each older line needs at most 12 cycles of the ring.

* A write's tweak is promoted 160 cycles after the write's acceptance. From 32 cycles before that, arrivals take only the read entries, so a general entry is free, and the tweak takes the next free slot. In the table the write waits for at most the eleven older lines, about 132 cycles, and then needs about 72 cycles to reach memory (94 cycles uncontended, less the tweak's 22), because a tagged write is sent ahead of every read. It therefore reaches memory within about 365 cycles of its acceptance, against 400. This sum leaves out the tweaks of reads that arrive while the write waits in the table, which go ahead of its tag pass. After the engine drains and reads then arrive in every cycle, they fill the 64 places and their tweaks hold the write's tag pass back. The drain trials of ``test=write_starvation`` measure up to 389 cycles, so the margin to 400 rests on measurement and is small.
* A read takes its entry within two cycles of its memory response's transfer. Its tweak waits at most for the tweaks of the 63 older reads and of the promoted writes that the ten general entries let in, about 150 cycles, and then takes 22 cycles in the ring. In the table the read waits for at most the eleven older lines, about 132 cycles, and then needs the 38 cycles of section Read release. The sum, about 340 cycles, bounds its answer, against 400.
* An offered memory response waits until the memory port's work register hands its line to the table. Both read entries hold reads that took them before the offer, and each frees at its read's release, within the bound above. The offered response is therefore taken within about 340 cycles, against 400.

Over the bench runs the longest wait of an offered memory response was 126 cycles outside the stalls of ``test=backpressure`` (180 within them), and the longest answer came 231 cycles after its memory response. In ``test=write_starvation`` no write took more than 345 cycles to reach memory. Every run also fails on a memory response that waits more than 1,500 cycles, which is a check against a hang and not a derived bound.

Every entry loads ``T`` from one shared bus. A tweak leaving the ring takes the bus first. A parked tweak is read from the line buffer in one cycle and reaches the bus in the next. If a ring tweak takes the bus in that cycle, the parked tweak waits in a holding register, which shows full from the following cycle until the first cycle without a ring tweak, when it loads its entry. The line buffer refuses a parked-tweak read while the register is full. Two parked-tweak reads are at least two cycles apart, because the memory port's work register takes the next arrival only after writing the ciphertext of the last, at the earliest in the cycle after its read. A read that could meet a full register therefore comes no earlier than the cycle in which the register shows full, and is refused, so no parked tweak is lost. In ``test=read_burst`` the parked-tweak reads of one release came 2 to 74 cycles apart, and one parked tweak waited 10 cycles behind ten write tweaks (``make review-probes``). The tweak, the hash and the tag of each entry have their own clock gates, and the age order of the entries is kept as one bit for each pair.

Keys and configuration
----------------------

``mee_config`` keeps one valid bit for each key ID. A round-key or hash-key packet clears the bit, a commit sets it and a revoke clears it. The packet formats are those of doc/interface.rst, section Configuration. The bit is checked when a read or a write is accepted. A request under a key ID that is not loaded never reaches the ring or memory, and it is answered with poison at once.

A configuration packet lowers ``mesh_req_ready`` and waits until no line is in flight. The engine is then drained, so the packet writes the key macros through the ring's and the hash unit's write ports with no ring read to compete. A round-key packet takes four write cycles (three for group 2) and a hash-key packet eight. The write port leaves registers in ``mee_config``, because the key macros stand in all three stacks and are clocked early, so each write reaches its macro one cycle after its step. The last write is made at the edge that registers the answer. The drain is what keeps any line from being encrypted with a mix of old and new keys.

Reset
-----

``rst_n`` is synchronous and active low. The two ready outputs (``mesh_req_ready``, ``mem_rsp_ready``) are registers cleared by the pin itself, so that no port accepts a transfer while the logic behind it is in reset. Every other register takes ``rst_n`` registered once. The port-level behaviour, including which requests a reset loses, is given in doc/interface.rst, section Reset.

While the registered reset is low, ``mee_config`` counts addresses round from wherever its counter stands and writes zeros to every word of the six round-key macros and the hash-key macro, and to every word of the two line buffers (their six address bits see each word four times). Each reset cycle gives one clear write, so 256 cycles clear every word, and the minimum reset length of doc/interface.rst, section Reset (260 cycles), leaves four to spare. The key macros' write port leaves registers in ``mee_config``, so their clear runs one cycle behind the registered reset, and its last write reaches the macros in the first cycle after the registered reset rises, when nothing reads them. The clear ends with the reset, however far the counter has gone, so a shorter reset leaves words uncleared and is not supported. The counter wraps instead of starting from zero, so any 256 consecutive reset cycles reach every word. A counter that had to start from zero, or finish before the ready outputs rise, would stay unknown after a power-up reset, because nothing before the reset gives it a known value.

In the same time every register that can hold a key, a tweak or plaintext is loaded with zeros: the ring ranks, the entry and whitening registers, the collector, the exit's mask and tag registers, the key macros' write data registers, the arrival buffers, ``T`` and the tag in the active-line table, the table's holding register of a parked tweak and its registered ``T`` of the next exit, and the data registers of both ports. Every key ID becomes not loaded, and the pending and active tables become free. No key or plaintext therefore survives a reset. The pending-line table's 254-stage write age line has no reset of its own. No write is queued while reset is low, so a reset of the minimum length shifts zeros through every stage.

The registered reset reaches about 6,900 sinks, nearly all of them the reset gates of registers and the reset terms of clock-gate enables, through one inversion or none. ``flow/reset_tree.tcl`` builds its tree in the clock-tree step, after the ``scan_en`` tree and before that step's repair. It finds the reset register as the one register whose D pin takes ``rst_n`` through buffers alone, removes the buffers and inverters that placement put behind it, and records each sink with its polarity. Each channel then gets a tree for each polarity: leaf buffers (BUFx4) of at most 24 sinks within 20 um, and branches (BUFx8) of at most 8 drivers, up to one root. The root of the inverted sinks is an inverter (INVx8). A single trunk (BUFx16f, no piece longer than 45 um) carries the register's output from a buffer beside the register to the strip under the stacks and east along it, and each root is fed from the nearest trunk stop, with repeaters on a feed longer than 45 um. The buffers are sized up to 80 ps of load slew at SS on the placement estimate. Before the tree, the worst reset path took about 800 ps from the register to a clock gate's enable at the far side of the die.

The generation bit of the memory id is inverted by every reset instead of cleared. A memory response whose generation or index matches no waiting read is accepted and dropped. One bit tells the current generation only from the one before, so every read issued before a reset must be answered or dropped by the controller before the next reset. doc/interface.rst states the interval between resets that this needs.

Scan and test
-------------

Every flip-flop is a scan flip-flop. The flow swaps each for the kit's SDFH cell of the same drive after synthesis and stitches 16 chains of nearly equal length after global placement, from ``scan_in[15:0]`` to ``scan_out[15:0]``. The flops of each clock net (the ungated tree or one clock gate) stay together in a chain, in a serpentine of rows, and the groups follow each other by position. Neighbours in a chain then share a clock branch, so the shift paths need few hold buffers. Each chain starts at the flop nearest its scan input and ends at the flop nearest its scan output, both taken from the first flops of the order, which lie in the westernmost groups. The functional mode times ``scan_in`` and ``scan_out`` against a 500 ps budget, and chains that ended in the east channel missed it by up to 194 ps, while a chain that started there made its first flop the latest port register. The RTL drives ``scan_out`` low until the chains are stitched. The SDFH cells have only an inverted output, so a chain may invert between cells, and the scan-shift simulation follows each chain's inversions. The size table's estimate of about 11,000 flip-flops gave about 700 a chain, and the placed netlist of runs/place-timing.rst has chains of 975 and 976.

Every clock gate is an ICGx1 behind ``mee_clock_gate``, and its SE pin follows ``scan_en``, so that gated registers shift. The clock-tree step upsizes each gate to ICGx4 and clones it for each cluster of its registers (section Clocking).

The macros are not in the chains. ``scan_mode`` is a static input, held high through shift and capture. While it is high, every macro wrapper holds chip enable and write enable low and forces its read data to zero. Capture after shift then sees known values at every macro output, so the ranks behind the key stores are testable, and no scanned state can write a macro. ``scan_en`` also holds the macro enables low.

You must reset the engine with ``scan_mode`` low before ``scan_mode`` first rises. The reset clears every key and all plaintext, so nothing secret can be shifted out.

Scan enable tree
~~~~~~~~~~~~~~~~

Behind its port buffer, ``scan_en`` drives 18,134 pins: the SE pins of the 16,075 scan flops and of the 2,050 clock gates that the clock-tree step leaves, and 9 gates that hold the macro enables low. ``flow/scan_enable.tcl`` builds its tree inside the clock-tree step, once the gates have been cloned and moved to their clusters, and before that step's repair, hold buffers and legalization. A clone takes the SE net of its original gate, so a tree built at placement is left with sinks spread across the die. Placement's repair therefore runs with ``scan_en`` held and leaves the net unbuffered. The script takes as sinks every load behind the port buffer, found by query, and first removes any buffer that it finds on the net.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Level
     - Structure
   * - trunk
     - The port buffer and a chain of BUFx16f that first drops from it along the west edge, in pieces of at most 45 um, to the middle of the strip under the macro stacks, and then runs east along that strip with a stop under each side of every stack (``trunk_points`` in ``flow/cts.tcl``). Each channel root is fed from the stop nearest to it.
   * - branch
     - In each channel the leaf buffers are grouped into branches of at most 16 (``SCAN_ENABLE_BRANCH_FANOUT``) within 48 um, those again within 96 um, and so on until one driver is left, which is the channel root. Every channel of the current floorplan takes three levels. The branches start as BUFx8.
   * - leaf
     - The sinks are split by channel as the clock leaves are and cut until a cluster holds at most 30 sinks within 24 um (``SCAN_ENABLE_LEAF_FANOUT``, ``SCAN_ENABLE_LEAF_SPAN``). Each cut is placed so that the first part fills whole clusters, so a cluster holds about 30 sinks on average. A BUFx4 stands at the centroid of each cluster.

The trunk keeps off the macro stacks. Over a macro only M6 is left for horizontal wire, and on global routes it is nearly full there. A trunk at the height of the pin crossed each stack 13.7 um below the clock trunk, and the router then took the clock port net and two clock trunk pieces, with the ``scan_en`` pieces beside them, to two or three times their length (run ``scanen-grt`` of runs/scan-enable-tree.rst). The strip under the stacks has M2, M4 and M6, and the longer way costs no timing at the shift rate. On the current floorplan the trunk has two stops down the west edge and six in the strip, and the west channel root is fed straight from the port buffer.

Every driver is then sized up one step at a time, from BUFx2 to BUFx24, until the worst slew at its loads is under 130 ps at SS on the placement estimate (``SCAN_ENABLE_SLEW``). The step stops with an error if a driver is still over after six passes. The limit is the kit's 320 ps. On the fourth pass's extracted parasitics the slew of the ``scan_en`` nets was 1.6 times the estimate at the median and 2.3 times at the 90th percentile. The limit divided by 2.3 is 139 ps, which is rounded down to the target. An SE pin takes 1.05 fF on an SDFHx1 and 0.41 fF on an ICGx4, so a full leaf of flops carries about 32 fF of pins, which a BUFx4 drives to about 130 ps on the estimate.

Nothing moves the sinks after the tree is built except legalization. The repair rounds of the global route buffer only nets over the limit, and the ECO only sizes up a driver whose own output is slow or puts one buffer midway along a long wire, so the tree must meet the limit as it is built. ``make scan-enable-report`` walks the tree from the port and gives each level's buffers, their fanout and worst load slew, and the pins over the limit (by default on the global routes of ``build/flow/grt.odb``).

In the shift mode ``scan_en`` counts from the mean clock arrival with a minimum input delay of 0, so each SE pin needs the tree's delay to cover its register's clock lateness, its hold time and the hold uncertainty. The shallowest path has five stages (the port buffer, three west branches and a leaf), and on global routes at FF the worst of these hold checks has 83.9 ps of slack (run ``strip-grt`` of runs/scan-enable-tree.rst).

Clocking
--------

There is one clock, ``clk``, and nothing asynchronous. The engine is timed in two modes:

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - Clock
     - Period
     - Case analysis
   * - func
     - ``clk``
     - 1.0 ns
     - ``scan_en`` = 0, ``scan_mode`` = 0
   * - shift
     - ``clk``
     - 10 ns
     - ``scan_mode`` = 1, with ``scan_en`` left free and timed as an input

Both modes use 30 ps of setup and 10 ps of hold uncertainty and 5% derates on cells and nets, early and late. The macros have only typical views and carry a 10% derate. Timing is closed at SS (0.63 V, 100 C), and hold also at FF.

The port budgets count from the mean clock arrival at the registers, so the insertion delay does not reduce them.

Clock tree
~~~~~~~~~~

``flow/cts.tcl`` builds the tree by script after placement and repair, in five levels. It finds the macro stacks, the clock gates and the sinks by query on the placed database, so it follows any move of units between channels.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Level
     - Structure
   * - trunk
     - A chain of BUFx24 from west to east at the height of the clock pin, one beside each side of every macro stack, so that no piece of the trunk is longer than 45 um (``CLOCK_TRUNK_SPAN``). Each channel root is fed from the trunk buffer nearest it. A channel nearer the pin makes up its missing trunk stages with BUFx16f stages beside that buffer, so every channel root sits behind six stages.
   * - trim
     - BUFx4 stages in front of a channel root, one for each 28 ps (``CLOCK_TRIM_STEP``) by which the mean arrival at the channel's leaf drivers at SS is earlier than the latest channel's, with a remainder of about 17 ps or more counted as one more stage. The stage that drives each root is then sized from BUFx2 to BUFx24 to come closest to the median channel.
   * - spine
     - A binary tree of BUFx16f in each channel. The leaf drivers of the channel are halved across their longer side at every level, and each buffer stands midway between its two children. The depth is the least that keeps a tap to 20 leaf drivers (four to six levels).
   * - balance
     - BUFx2 delay buffers in front of each early leaf driver's clock input, counted from the measured arrival of its registers (see below).
   * - leaf
     - The registers of each clock gate, and the ungated registers, are split by channel and then halved until a cluster holds at most 24 registers within 24 um. Every cluster of a gate has a gate of its own (ICGx4, LVT) at the cluster's centroid, with the original's enable and test enable. The first cluster keeps the original instance, and the others are clones named ``<gate>_clusterN``. An ungated cluster has a BUFx8 leaf buffer.

Once the tree is connected, and before the trim, every gate and buffer of the tree whose loads read more than 60 ps at SS on the placement estimate (``CLOCK_DRIVER_SLEW``) is stepped up one size at a time, a gate up to ICGx8DC and a buffer up to BUFx24. On the ninth pass's routed wires the pending-line table's clusters read 0.9 to 1.0 times their estimate at SS at TT, so this keeps them under the 60 ps limit at TT. The ECO leaves the gates alone, because the nets of a gate that it sizes are routed again through the congested table, and in the ninth pass 11 of the 17 gates that it sized came out slower (runs/clock-driver-sizing.rst). It leaves the trunk and spine buffers alone for the same reason, since in the thirteenth pass a spine tap that it sized read 102.0 ps at TT at its gates, against 70.4 ps before (runs/thirteenth-pass.rst). A spine buffer that is still over at BUFx24 is split instead. Its loads are halved across their longer side, and a second BUFx24 on the same net above takes one half, so both halves keep the tap's depth. In the twelfth pass three taps with 15 to 19 loads over up to 37 by 61 um read 63.5 to 65.4 ps at TT on routed wires (runs/twelfth-pass.rst).

The trim only evens out the channel means. Inside a channel the leaf drivers still differ by their load (an ICGx4 takes about 30 ps at SS with up to five registers and about 50 ps with 18 or more), by the wire from their tap and by the spine depth, which is four to six levels depending on the channel. The balance level removes most of that spread. After the trim the mean late arrival of each driver's registers at SS and their mean early arrival at FF are measured with parasitics estimated from placement. The target at each corner is the arrival that 90% of the drivers reach, counting all but the input-port clusters, so the heaviest clusters (the tweak registers of the active-line table) stay a little late rather than delay every other cluster. One buffer is first put in front of the earliest driver to measure its delay at both corners. Each driver then gets the whole number of buffers whose larger error, taken as a fraction of the skew budget at SS (100 ps) and at FF (60 ps), is least. A second pass against the same targets makes up what the first fell short by.

Note that a BUFx2 with its light load slows down about 2.0 times from FF to SS, while the tree as a whole slows down about 1.6 times. A driver that is early at SS is therefore often on time at FF, and the count that suits FF leaves it early at SS. The channels differ in the same way, since the west channel has more cells and the east channel more trunk wire. This limits how far the balance can close the spread at both corners together.

Each SRAM clock pin has a BUFx8 of its own beside the pin, fed from the nearest spine node two levels above the taps (``CLOCK_MACRO_LEVEL``). It therefore skips two spine stages and the balance level, and in run ``cts-after`` of runs/clock-balance.rst it led the mean register arrival by 63 ps at SS and 33 ps at FF. A macro input needs 50 ps of hold and the 10 ps hold uncertainty, more than the 25 to 30 ps clock-to-output of a register at FF, so the lead spares the hold cells that the inputs with little logic in front of them would need. It costs the same time on the setup paths into the macros at SS. The macro pins are kept out of the register skew figure.

The registers that capture straight from an input port are clocked early for the same reason. The input budgets count from the mean register arrival with a minimum delay of 0, so such a register clocked after the mean misses hold by its lateness plus the uncertainty and margin. Before the tree is built, every register that an input port reaches with less than 30 ps of hold slack on ideal clocks is marked, and a leaf cluster in which most registers are marked is fed from the spine node one level above its tap (``CLOCK_PORT_LEVEL``). The balance level then brings these clusters to one delay buffer ahead of the target (about 25 ps at SS and 11 ps at FF). This keeps them early for hold and inside the window around the mean register arrival that every register on a port path must meet at every corner (see Budgets). Registers behind a deeper input path keep their place, because an early clock would cost them setup.

Clock gates are proved as enables by sign-off's ``equiv`` check, so a clone with the same enable and test enable nets as its original gives the same next-state function to every register. The delay buffers sit on the clock input of a gate or leaf buffer and change no enable. The scan chains are stitched by the original clock nets before the tree is built and are not changed by it.

Budgets
~~~~~~~

Every clock path carries a 5% derate, early and late. A launch and capture pair therefore loses 10% of the part of its clock paths that it does not share, at setup and at hold. Two registers in different channels share only the trunk, so the loss can reach 10% of the insertion below the trunk. At FF the loss must stay within about 30 ps, three times the 10 ps hold margin of the flow. That bounds the insertion delay of the latest register to 300 ps at FF. The tree is built of cells and short wires, which slow down about 1.6 times from FF to SS, so the same tree takes up to 480 ps at SS. There 10% of it is 48 ps, about 5% of the period.

The register skew is bounded by hold at FF. A register-to-register link with no logic between (a scan link or a shift line) has about 31 ps of clock-to-output, against a check of up to 6 ps of hold time, the 10 ps uncertainty and the 10 ps margin. It tolerates about 5 ps of late capture, and each further 12 to 15 ps takes one hold cell (HB1xp67 at FF). A skew of 60 ps between the earliest and the latest register at FF keeps the worst such link to four hold cells. The skew at SS is bounded by the period. A skew of 100 ps is 10% of it, which only a path between the earliest and the latest register can lose, and it matches the span of the port registers (within 50 ps of the mean, sign-off's bar).

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - insertion delay of the latest register (ps)
     - 480
     - 370
     - 300
   * - register skew (ps)
     - 100
     - 80
     - 60
   * - port registers from the mean arrival (ps)
     - 50
     - 50
     - 50
   * - slew at every pin of the tree (ps)
     -
     - 60
     -

The insertion delay is the late arrival of the rising edge at a register clock pin, with the derates, and the skew is the spread of those arrivals. The slew is read at the buffers, the gates and the clock pins, and it is judged at TT only. ``make clock-report`` measures these figures on the final layout at every corner and mode and fails where a figure is over, and ``make clock-report-cts`` measures them on the clock-tree database with parasitics estimated from placement.

Size and timing
---------------

The cell estimate at synthesis, before scan, hold repair and the clock tree:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Cells
   * - 80 S-boxes at about 180 cells
     - 14,400
   * - linear layers, key addition and multiplexers of five stages
     - 4,500
   * - ring registers, about 1,800 bits
     - 2,000
   * - whitening, tweak generator
     - 1,200
   * - carry-less multiplier, reduction, accumulator
     - 9,500
   * - port registers and multiplexers, about 2,300 bits
     - 4,500
   * - collector and arrival buffers
     - 1,500
   * - pending-line table, about 3,800 bits, and the fold compare
     - 6,500
   * - active-line table (about 1,700 bits), scheduler, configuration, tag check
     - 3,900
   * - total
     - about 48,000

The measured counts are about twice this estimate. After the tables were rewritten to read through one-hot selects, synthesis gives 100,348 cells, of which the pending-line table takes 19,542 and the active-line table 12,384 (runs/table-size.rst). Their flip-flops alone take about 5,300 and 3,200 cells, and each S-box maps to about 290 cells instead of 180. The tables are held in flip-flops as the review of the plan required (doc/design_review.rst, DR-1), and the S-boxes are in logic by the plan, so the size follows from the function. The design is neither padded nor cut to meet the estimate.

The planned size is therefore taken from the frozen netlist of the first full pass (runs/signoff-pass.rst) and not from the estimate:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Cells
   * - synthesized netlist
     - 100,348
   * - placed, with taps, port buffers and placement repair (93,112 netlist cells, 9,397 repair buffers, 2,243 port buffers and 5,872 taps and ties, with 69 more cells that the run did not count by kind)
     - 110,693
   * - clock tree, about one buffer for 20 clock pins and the trunk
     - 800
   * - hold cells, one for each of the 1,430 macro inputs and about 2,000 on scan shift paths
     - 3,500
   * - planned final count
     - 115,000

The hold allowance assumes that the macros are clocked early on purpose, so that a macro input needs at most one hold cell (see Clocking). ``scripts/check_floorplan.py --size`` holds the final database of ``make signoff`` to the planned 115,000 standard cells (taps and ties included, fill excluded).

``SBOX_COLUMNS`` sets the S-box columns of each stage and is 4. With two columns a round takes three cycles, because ShiftRows feeds every output column from all four input columns. The ring then takes 30 cycles, a line 24 and an uncontended read about 46, so two columns miss both the line rate and the read bound. They would save about 11,700 of the 100,348 synthesized cells and leave the design at about 1.8 times the estimate, so four columns are kept, and any other value stops elaboration.

Each cycle has a budget of about 18 gate levels at SS:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - period
     - 1,000
   * - setup uncertainty
     - -30
   * - scan flip-flop clock to output
     - -81
   * - setup
     - -22
   * - clock derate, about
     - -20
   * - left for logic and wires, about
     - 850
   * - levels at about 47 ps each with wires
     - 18

The S-box register splits each round into two halves that fit this budget. A whole round has 28 levels or more, which is why each stage has two ranks. LVT cells are used freely, and SLVT on at most 35% of cells.

Every port is registered. An input has what its delay leaves of the period, less setup and uncertainty, for its buffer and wire inside the block, and an output has that time after the clock-to-output of its register:

.. list-table::
   :header-rows: 1

   * - Ports
     - Input and output delay in func (ps)
     - Left inside for an input (ps)
     - Left inside for an output (ps)
   * - mesh links (a distant mesh stop)
     - 500
     - about 450
     - about 390
   * - memory links (an abutting controller)
     - 400
     - about 550
     - about 490
   * - ``rst_n``, ``scan_in``, ``scan_out``
     - 500
     -
     -

In the shift mode the scan ports have 2 ns.


Floorplan
---------

The outline is a 3:2 rectangle with its long edges north and south. The mesh links are on the north edge, the memory links on the south and ``clk``, ``rst_n`` and the scan ports on the west.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Edge
     - Pins
     - Ports
   * - north
     - 1,094
     - ``mesh_req_*`` (569), ``mesh_rsp_*`` (525)
   * - south
     - 1,152
     - ``mem_req_*`` (599), ``mem_rsp_*`` (553)
   * - west
     - 36
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``

The data pins of both links are centered on the second channel, where the line buffers and every 512-bit bus are, at every second M5 track (0.096 um). The request and response bits of each link alternate, in bit order from west to east. On the north edge the 70 control pins lie from about 32 to 58 um and the 1,024 data pins from about 59 to 157 um, and on the south edge the 64 control pins from about 31 to 55 um and the 1,088 data and tag pins from about 56 to 160 um. The spans move by a fraction of a micron with the channel widths, which follow the netlist. The control pins of both directions are spaced at 0.384 um. Every north and south pin is on M5 and every west pin on M4. The reasons are given under Crossing budget.

Macro stacks
~~~~~~~~~~~~

The round-key macros (16.72 x 84 um) stand in three back-to-back pairs, each 33.44 um wide. A line buffer (33.25 x 46.8 um) sits on each of the first two pairs and the hash-key macro (16.72 x 42 um) on the east half of the third, each 0.48 um (ten M4 tracks) above its pair (``STACK_GAP``). Abutted, the first data pin at the lower corner of each top macro met the key macro's top edge within the M4 spacing, and the router left that marker in every stack. A gap of 2.16 um took that height from the strips over and under the stacks, which carry every east-west route past a stack below M6, and quadrupled the global-route overflow. Each stack is therefore at most 33.44 x 131.28 um. The hash-key macro leaves the corner over the west key macro of its pair free (16.72 x 42 um), on the far side of its east-facing pins. Global placement filled it with about 1,500 multiplier cells, whose products then took the macro's read data round the macro, so a soft blockage keeps global placement out of it and only legalization may spill cells into it (runs/reset-tree.rst). The ring is folded across the stacks so that every link between stages crosses at most one stack, and the link from stage 4 to stage 0 stays inside one channel.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Stack
     - West face (R0)
     - East face (MY)
     - Top
   * - first
     - ``u_key_white``
     - ``u_key_stage0``
     - ``u_line_lo`` (MY)
   * - second
     - ``u_key_stage4``
     - ``u_key_stage1``
     - ``u_line_hi`` (R0)
   * - third
     - ``u_key_stage3``
     - ``u_key_stage2``
     - ``u_hash_key`` (MY)

The kit's macros have every signal pin on their west edge in R0. Macros are placed only in R0 or MY, so their pins stay on a vertical edge, and each macro's pins face the channel that uses them. Both line buffers face the second channel, and the hash-key macro faces the multiplier in the east channel.

.. list-table::
   :header-rows: 1
   :widths: 14 52 17 17

   * - Channel
     - Content
     - Cell area (um2)
     - Width (um)
   * - west
     - whitening, ring entry feeder, scheduler, tweak generator, configuration, pending-line table
     - 4,633
     - 44.6
   * - second
     - stages 0 and 4, ring exit, collector and tag check, hash feed, active-line table, line-buffer ports
     - 4,982
     - 46.9
   * - third
     - stages 1 and 3
     - 1,802
     - 25.3
   * - east
     - stage 2, multiplier and accumulator beside the hash-key macro
     - 1,953
     - 26.4

The widths share the room between the stacks in proportion to the synthesized area of each channel's units, with the cells of no listed unit shared evenly. The figures above are those of the netlist with the hash feed (runs/floorplan-crossings.rst). The macros block M1 to M4, so signals cross a stack on M6 and reach the channels from pins over the stacks on M5 to M7.

Each round stage is fenced during global placement in a column from its key macro's pin face to the middle of the channel, sized for the stage's cells at 40% and centered on the macro. The fences are taken off before legalization, so repair and clock-tree buffers can go anywhere. Without them the placer put stages up to two channels away from their key macros (runs/ring-fences.rst).

Crossing budget
~~~~~~~~~~~~~~~

East-west routes cross a stack only on M6 over the macros, or on M2, M4 and M6 in the strips above and below it. Every bus that is wider than its consumer's rate must therefore stay inside one channel, and no stack or strip is planned above 60% of its free tracks. The rules that follow from it are:

* Both line buffers face the second channel, and every 512-bit bus is read or written there: the collector and tag check at the ring exit, the hash feed, the line-buffer write multiplexer and the data registers of both links.
* The hash feed takes its line from sources in the second channel and sends one 64-bit word a cycle to the multiplier, which stays beside the hash-key macro in the east channel. The feed is not fenced, so the placer puts it by its connections. In one placement 153 of its 512 line-register bits and its word register lay east of the second channel, and 81 of its nets crossed the second stack. The feed also looks up the line address from its own registered index, one cycle after it takes the line, so no path runs from the ring exit through the pending-line table to the multiplier.
* The data pins of both links are centered on the second channel at every second M5 track (0.096 um), request and response bits alternating, low bits to the west beside ``u_line_lo`` and high bits to the east beside ``u_line_hi``. The 1,024 data pins of the mesh links span 98 um and the 1,088 of the memory links 104 um. The control pins of both directions sit west of them at 0.384 um, nearer the pending-line table.
* Only the round-stage links (128 bits and their metadata), the ring-key write bus of the configuration, the tweak of the exiting block and the hash word and result cross a stack by design.

``scripts/crossings.py`` counts the nets that cross each stack and strip on a placed database, by their driving unit and bus, against the horizontal tracks there that no macro or supply strap blocks. A net is given to a strip when one of its pins lies in the strip's rows, and otherwise to the macros. The counts below are for the frozen netlist in the first pass's floorplan (runs/floorplan-crossings.rst) and for the placed database of release 1.0, whose floorplan has the 0.48 um gap between each key pair and its top macro (runs/stack-gap.rst, runs/third-pass.rst):

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 14 14 18

   * - Region
     - First pass, free tracks
     - First pass, nets
     - Release 1.0, free tracks
     - Release 1.0, nets
     - Release 1.0, share
   * - first stack, north strip
     - 1,096
     - 349
     - 1,068
     - 57
     - 5%
   * - first stack, over the macros
     - 1,827
     - 866
     - 1,858
     - 744
     - 40%
   * - first stack, south strip
     - 1,110
     - 174
     - 1,110
     - 197
     - 18%
   * - second stack, north strip
     - 1,096
     - 344
     - 1,068
     - 158
     - 15%
   * - second stack, over the macros
     - 1,827
     - 1,215
     - 1,858
     - 863
     - 46%
   * - second stack, south strip
     - 1,110
     - 164
     - 1,110
     - 249
     - 22%
   * - third stack, north strip
     - 1,370
     - 51
     - 1,341
     - 14
     - 1%
   * - third stack, over the macros
     - 1,760
     - 665
     - 1,791
     - 569
     - 32%
   * - third stack, south strip
     - 1,110
     - 164
     - 1,110
     - 204
     - 18%

Over the second stack the release 1.0 placement carries the links of stages 0 to 1 and 3 to 4 (244 nets), outputs of the active-line table (193), the ring-key write bus (62), nets inside the hash feed (63) and the tag check (37), and smaller groups. The active-line table is read at both ends of the ring and spreads into the west and east channels, so its outputs are the largest group that the budget does not plan for.

A change of the macro arrangement was allowed if narrow buses could not meet the budget (doc/design_review.rst, C-4). They do, so the arrangement is kept. Taking the short macros off the stacks would not have opened the strips, because a line buffer (46.8 um) is taller than the 42.8 um strip that a centered key pair leaves, and both line buffers in the second channel would put its cells above 100% density.

Core size and utilization
~~~~~~~~~~~~~~~~~~~~~~~~~

Utilization is standard-cell area (logic, taps and ties, without fill) over the core area less the macro footprints. It starts at 48%, because the outline below was sized for 48% with the frozen netlist, which filled it to 48.5%. The outline has stayed fixed since RTL freeze, so the changes after it (the hash feed and the feeder's kept block, about 2,400 cells) fill it to 49.7%. ``scripts/check_floorplan.py`` measures this figure and holds every floorplan to the frozen outline and to at least 46.5%. The sign-off figure counts the macros as cells and is not this one.

The macro footprints total 12,241 um2 (six round-key macros at 1,404.5, two line buffers at 1,556.1 and the hash-key macro at 702.2). The frozen netlist holds 15,000 um2 of standard cells after the scan swap, so at 48% the core needs 31,250 + 12,241 = 43,491 um2. With a 2.16 um margin on every side and a 3:2 die, the outline is:

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Area (um2)
   * - die
     - 260.82
     - 173.88
     - 45,351
   * - core
     - 256.50
     - 169.56
     - 43,492

The three stacks take 100.3 um of the core width, which leaves 143.2 um for the four channels after the halos. The stacks are 131.28 um tall and centered, which leaves about 19 um above and below them. The macros take 28% of the core, and about 35% with their halos.

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails, M5 and M7 vertical straps and M6 horizontal straps. M5 straps run over each macro to reach its M4 supply pins. The block's supply pins are its M7 straps, which the chip's M8 and M9 grid crosses. Signals use M1 to M7 only. Each rail has these shapes:

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of one rail (um)
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails along the rows
   * - M5
     - vertical
     - 0.12
     - 5.4
     - via stacks from the rails to M6, in the channels and strips
   * - M5
     - vertical
     - 0.12
     - 2.16
     - over each macro, to its M4 supply pins
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - from M5 to the nearest M7 strap, over the macros too
   * - M7
     - vertical
     - 0.544
     - 10.8
     - the block's supply pins, 24 for each rail

The static IR drop must stay within 2% of the supply on each rail. The IR run takes 3 mW for each round-key macro, 2 mW for the hash-key macro and 4 mW for each line buffer (28 mW in all), and the standard cells' power from the activity of ``test=workload``. The chip's M8 straps of each rail are taken to cross the block every 20 um, the two rails 10 um apart, and the run feeds the grid only at those crossings with the block's M7 pins.

The die is 173.88 um tall, which is not a multiple of 20 um, so the crossings fall at different heights in different copies of the block. The block must therefore meet the limit at every alignment to the M8 grid. The offset is how far a copy sits lower against the grid than the one that ``signoff/power_sources.toml`` describes, where VDD crosses at y = 5, 25, ... 165 um and VSS at y = 15, 35, ... 155 um. ``make signoff`` judges the drop at the offsets 0, 5, 10 and 15 um, each with its own feed file from ``scripts/power_sources.py``. Both rails pass at all four, so the block needs no particular alignment to the chip grid.

The macro grid's halo is 2.16 um beside a macro and 0.81 um above and below it, one row less than the 1.08 um halo of the rows. Rows stop at their halo, so the last row under a stack has its VSS rail on the halo's edge. With equal halos pdngen cuts the core M5 straps short of that rail, which then has no via across the stack and is fed only from the channels at its ends.

Strap sizes
^^^^^^^^^^^

The IR run uses the typical corner, whose supply is 0.7 V, so the limit is 14 mV on each rail. The workload draws 102.5 mW, or about 146 mA on each rail. The kit's sheet resistances are 1.268 (M1), 0.832 (M2), 0.463 (M5), 0.38 (M6) and 0.401 (M7) ohm per square, and a via cut is 17.2 (V1 to V3), 11.8 (V4, V5) or 8.2 ohm (V6).

The 24 M7 straps of a rail carry about 6.1 mA each, or 36 uA per um of strap. At 0.544 um a strap has 0.74 ohm/um and loses 1.3 mV between two crossings 20 um apart. The longest stretch beyond the last crossing is 17.8 um to the core edge, at the 5 um offset for VSS and the 15 um offset for VDD. It is fed from one end, which costs 4.2 mV. The M5 straps run in parallel and take some of this current.

Every point lies within 5.4 um of an M7 strap of its rail, or 6.8 um at the east edge of the core. An M6 strap of 0.288 um (1.3 ohm/um) collects about 18 uA per um from its 5.4 um band, which costs less than 0.6 mV. The core M5 straps put a via stack from the rails to M6 every 5.4 um. Each stack (V2 with three cuts, V3 and V4 with two) is about 20 ohm, and it carries about 10 uA in an average region.

The M1 and M2 rails together have about 28 ohm/um, and an average row loses about 0.2 mV between M5 straps 5.4 um apart. The largest local drop is at a row end beside a macro halo, where the nearest M5 strap of a rail can be 3.8 um away. A clock buffer placed there draws its whole current through the bare rail, and such buffers give the worst point of both rails. The straps' 1.3 to 4.2 mV and these local drops together stay under the 14 mV limit at every offset (runs/ir-grid.rst).

The M6 straps take 288 of the 2,044 M6 tracks over each of the first two stacks and 276 of the 1,969 over the third. Over a stack only M6 runs east to west, so the M6 straps are kept at this width and pitch.

Pipeline detail
---------------

Ring. A block offered to ``mee_ring`` passes an entry register and then a whitening register, which adds round key 0 as it arrives from the whitening macro, before stage 0. ``RING_LATENCY`` is therefore 22 cycles from acceptance to exit, one more than the whitening cycle and the 20 ranks alone would take, because the whitening key arrives too late to sit in front of the first S-box half. ``entry_ready`` is low exactly when the end rank of stage 3 holds a block on its first lap, which is the same as a block accepted ten cycles earlier. ShiftRows and InvShiftRows commute with the substitution, so each stage applies them at the S-box inputs, folded into the direction multiplexer. The S-box works in GF(2^4) modulo z^4+z+1 with the extension y^2+y+lambda, lambda = z^3+z, and its inner register holds the high nibble, the sum of both nibbles, the inverse of the norm and the direction. InvMixColumns is formed as MixColumns plus a correction term that is used only when decrypting.

Ring exit. The exit reads the leaving block's active-line entry one cycle early. A block in the first rank of stage 4 on lap 1 always moves to the end rank at the next edge and leaves the ring in that cycle, so ``mee_ring`` shows that rank's metadata as ``lookahead_meta``. In the cycle before the exit the active-line table selects the entry named by its active-line index, ``u_tweak_exit`` forms ``T`` times alpha to the ``j`` from the entry's ``T`` and the block number, and ``mee_tag_check`` registers this mask with the entry's tag, key ID, write bit and collected, checked and matched flags. The table decodes that index into a one-hot register at the edge before, from stage 3's end rank (``next_lookahead_meta``), which moves into stage 4's first rank at every edge, so the select leaves a register and the decode stays out of the look-up cycle. The entry's ``T`` is selected one cycle earlier still. The table decodes the active-line index of stage 3's first rank on lap 1 (``early_lookahead_meta``) at the edge before stage 3's end rank, selects that entry's ``T`` while the block is in the end rank and registers it beside its cells (``lookahead_tweak``), so that the look-up cycle holds only the mask and the wire to the exit. In the exit cycle the block is only XORed with the registered mask and written to the collector or the line buffer, and a tag block is compared with the registered tag. A leaving tweak is matched to its entry by its pending-line index in the same look-up cycle, and the table registers the match for the tweak load and the park decision. The match is kept only when the named block is a tweak, so it is zero in every other exit cycle and loads ``T`` without the exit's own decode of the pass. The table read and the wire from the table's cells therefore take the cycle before the exit. The latency, the line rate and the read release are unchanged, and every output of the exit equals, in every cycle, what a read of the table in the exit cycle gives.

The registered copy differs from the table only if the entry changes at an edge between the read and the exit, one edge for the tag, the key ID and the flags and two for ``T``. These are the cases:

* ``T`` is written once in an entry's life, from the shared bus, which carries a tweak leaving the ring, a parked tweak from the holding register or one read back from the line buffer. The same write sets the entry's tweak-ready flag. The feeder takes a line only after that flag is set, or in the cycle of a ring tweak's write, and a data block spends more than 20 cycles between the feeder and the exit. A write of ``T`` therefore never meets the look-up of its own line's data block, which reads ``T`` two cycles before the exit. Tweak and tag blocks use no mask.
* The tag and the key ID are stored when the entry is taken, a write's key ID one cycle later, and a write's computed tag when its tag block leaves. The first two come before the line's first data block enters, and the last after its final block has left.
* The collected flag is set by the exit of block 3, and the checked and matched flags by the exit of the tag block. A read's block 3 and its tag can leave in adjacent cycles, in either order. When the block leaving in the look-up cycle belongs to the same entry, the register takes its update directly, and the matched flag then comes from that cycle's tag compare.
* An entry is freed only after the last block of its line has left the ring, a read's at its registered release and a write's when its memory request is transferred, which follows its tag. An entry is taken only while it is free. A data or tag block therefore never names an entry that is freed or taken between the two cycles. A read's tweak block can, because it carries no entry of its own and takes the index that ``form_entry_q`` in ``mee_scheduler`` still holds from the block formed before it. Its registered copy can then differ from the table. A tweak exit uses none of the registered fields, because the answer, the plaintext read, the collector's hash request and a write's tag done (``answer_valid``, ``plain_read``, ``collector_request``, ``tagged_valid``) are decoded only for a data or tag block, and a parked tweak is written without the mask.
* The tweak's match compares the pending-line index with the valid bit and line of every entry. A read can take its entry in the look-up cycle, one cycle before its tweak leaves, and the match then uses the arriving read's line for that entry, so the tweak loads the entry directly as it did before. A write takes its entry when its tweak is chosen, at least 24 cycles before the tweak leaves, and the entry of a line whose tweak is in the ring cannot be freed, so neither case needs a bypass. A read that takes its entry in the exit cycle itself still parks its tweak.
* The registers are cleared in reset with their clock gate open, because the mask is derived from ``T``. A reset in the look-up cycle also clears the end rank, so nothing leaves in the next cycle. A reset that starts in the exit cycle finds the registered copy equal to the table, which is cleared only at the end of that cycle. The registered ``T`` is cleared in reset in the same way. The one-hot select registers and the valid bit of the early select have no reset, because they are loaded at every edge and a look-up needs a valid first rank in stage 3 or 4, which a reset clears. Scan shifts these registers like any others, and the reset that must follow scan clears them.

``make exit-lookahead`` runs every test of the bench with a monitor that compares the registered copy with the table in every exit and checks that those four outputs are low in every tweak exit. It fails when the bypass of the adjacent exit is forced off (``PLUSARGS=+probe_no_bypass``), when the tweak's match ignores a read taking its entry in the look-up cycle (``PLUSARGS=+probe_no_arrival_match``), when ``T`` is selected from the look-up cycle's decode, a cycle late (``PLUSARGS=+probe_late_tweak``), and when ``tagged_valid`` is decoded from the registered write bit for any pass (``PLUSARGS=+probe_tweak_tagged``).

Hash. The tag check chooses the hash's line by request, not by grant, and ``mee_hash_feed`` registers that choice with the line. The pending-line look-up is made from the registered index in the next cycle, so the ring exit's metadata reaches only the feed's input registers. Every signal from the feed to the multiplier leaves a register. The word and ``A`` cross the second and third stacks in front of the products and the accumulator, and the key ID and the counter in front of the hash-key macro's address pins. That crossing is 118 nets (64 word bits, 45 bits of ``A`` that are not constant, 5 of the key ID, 3 of the counter and its valid bit) in place of the 512-bit line.

Line tables. The active-line table has ten general entries and two read entries. A write takes a general entry in acceptance order. The table is warned 32 cycles before a write reaches its promotion, so that a general entry is kept for it. The feeder, hash and tag choices take the oldest entry that asks, and a line waiting in the line buffer for the hash goes ahead of an arriving read, because it holds an older entry. The feeder, hash and tag choices are registered, and a finishing hash or tweak counts in the same cycle's choices.

Memory port. An arriving memory response looks up only its match and parked bits from the incoming id. A read matches from the edge at which its memory request is transferred, not from the memory port's take of the request, so a response that names a read still in the port's registers is dropped. The key and address are taken from the registered id a cycle later, so no input port feeds a deep look-up. The response register loads in every cycle in which ``mem_rsp_ready`` is high, whether or not ``mem_rsp_valid`` is, so that the input port does not reach its clock gate's enable. Ready is high only when the register is empty or its held response leaves in that cycle (a held response waits only for the work register, and ready is low while both are full), and a valid bit beside the register marks the loads that hold a response. The work register likewise loads at every take of an arrival, also when the line goes straight to the line buffer, so that the line buffer's grant does not reach its gate either. A write's memory request takes its key and address from the pending-line table's look-up while its ciphertext is read from the line buffer. The ready outputs are computed from registered state only.

Read tweaks. Counted from the edge of the memory response (cycle 0), a read takes its active entry in cycle 1, or later while the memory port's work register is busy. A tweak that leaves the ring after the take cycle finds the entry and loads it directly from the ring exit. A tweak that leaves in the take cycle or earlier is parked, and its exit writes it to the low half of the line-buffer word at the read's index. The memory port learns of a park from the pending-line table's parked bit, which its look-up reads in cycle 0, from a park in cycle 0, which it registers, and from a park in the take cycle itself. The parked word is read back in the take cycle, or in the next cycle when the park is written in the take cycle, because the exit's write has the line-buffer port first. The tweak reaches the shared bus in the cycle after the read-back, and the ciphertext is written over the word in that cycle or later. The park write, the read-back and the ciphertext write of one word therefore come in that order and in three different cycles.

.. list-table:: Read tweak against the take in cycle 1
   :header-rows: 1

   * - Tweak leaves in cycle
     - Park write
     - Read-back
     - ``T`` loaded, ciphertext written
   * - 0 or earlier
     - exit cycle
     - 1
     - 2
   * - 1
     - 1
     - 2
     - 3
   * - 2 or later
     - none
     - none
     - ``T`` in its exit cycle, ciphertext in cycle 1

Read release. A read's answer is recorded, and its active entry freed, from the registered release one cycle after the tag compare. The cycles of the budget in section Read release fall as follows. Cycle ``n`` ends at the ``n``-th edge after the memory response is transferred. The read takes its active entry and the feed takes its line in cycle 1, a work register writes ``T`` and the ciphertext in cycle 2, and the feed selects the words in cycles 2 to 9. Block 0 is chosen in cycle 4 and the data blocks enter in cycles 6 to 9. The hash finishes in cycle 12 and the tag block is chosen in that cycle. It enters in cycle 14 and leaves in cycle 36, the plaintext is read from the line buffer in that cycle, the response register is loaded in cycle 37 and the response is transferred at edge 38.

Line-buffer port. The two line-buffer macros share one address and make one access a cycle. The memory clear, a ring exit and a mesh write are never refused. The mesh port lowers ``mesh_req_ready`` a cycle ahead of every ring exit that may write the buffer, so a mesh write never meets one. The other requests are granted in this order:

1. the feeder's load of the next line,
2. the plaintext read of a mesh response,
3. the hash unit's read of a line waiting for the hash,
4. an arriving read's parked-tweak read or ciphertext write,
5. the ciphertext read of a write's memory request.

The hash read goes ahead of arrivals because, while a line waits for the hash, the tag check also keeps arriving reads off the hash. With arrivals first, a run of arrivals held the hash idle for 17 cycles and reads waiting for it filled the active-line table. The hash reads the buffer at most once in eight cycles, so an arrival loses at most one cycle in eight to it. A refused arrival only waits, which changes none of the parked-tweak rules of section Line tables.

The line buffer selects the upper macro's write data from registers. Only a line's block 3 writes the upper macro at the ring exit, because a parked tweak enables the lower macro alone and a plaintext read writes nothing, and that block is named in stage 4's first rank a cycle ahead. Four kept copies of that select, one for every 64 bits, drive the upper data pins, so the exit's pass decode and the tag check's flags stay off them. The copies load at every edge and have no reset. A reset that starts in the cycle of the prediction clears the end rank behind it, so the copies then name an exit that does not happen, but only in a cycle in which the memory clear, which comes first in the upper chain, owns the port. ``make exit-lookahead`` compares the copies with the exit in every cycle out of reset and fails when the select is forced off (``PLUSARGS=+probe_high_select_off``).

Feeder. The feeder holds one line with its ``T`` and gives the scheduler its four data blocks in order. It asks for the next line in every cycle in which only the last block of the current line is left. A load granted in the cycle that picks the last block replaces the line once that block has been formed. A load granted before the pick moves the last block, with its mask ``T`` times alpha cubed already applied, to a register of its own (``last_data_q`` in ``mee_scheduler``), and that block enters before block 0 of the new line. When the next line becomes ready only after the feeder has emptied, it is loaded at the same rank, and its block 0 can be picked in the cycle of the load straight from the line buffer's output. The load's grant never depends on the scheduler's pick, which keeps the pick off the other grants.

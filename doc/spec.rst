Kintampo-MEE specification
==========================

Kintampo-MEE is a memory encryption engine with integrity protection for many keys. It is one flat hard macro, ``kintampo_mee``, on the ASAP7 kit, and it sits between a mesh stop and one DDR5 channel controller. Every line that the mesh writes is encrypted with XTS-AES-128 under one of 32 key IDs and given a 32-bit tag before it goes to memory. Every line that comes back from memory is decrypted and its tag is checked, and its plaintext is released only when the tag matches. A mismatch is answered with a poisoned response. One clock, ``clk``, runs the whole engine at 1.0 GHz.

What you see at the ports (links, packing of bits and bytes, the cipher and hash definitions, configuration packets, ordering outcomes, reset and scan behaviour) is specified in doc/interface.rst. This document describes how the engine produces that behaviour, and gives its budgets, floorplan and clocking.

Data flow
---------

A write is accepted on the mesh request link and takes a pending-line entry. Its plaintext is written to the line buffer at the entry's index. The write takes an active-line entry, and its tweak input is encrypted under the tweak key in the ring to give ``T``. The four data blocks are then read from the line buffer, XORed with ``T`` times alpha to the ``j`` and sent round the ring under the data-enc key. At the ring exit each block is XORed with the same mask, and a collector assembles the 512-bit ciphertext. The ciphertext is written back to the line buffer and fed to the hash unit. The hash goes round the ring under the mac key, and the upper 32 bits of the result are the tag. The memory request carries the ciphertext and the tag, and the mesh response (write done) follows its transfer. An uncontended write reaches memory 93 cycles after it is accepted, as ``test=write_starvation`` measures and prints.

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
     - ``mee_sram_256x128``, ``mee_sram_256x64``, ``mee_sram_64x256``, ``mee_clock_gate``
     - every macro and every clock gate sits behind a wrapper

The ring
--------

Each of the five round stages has two register ranks. The first is inside the S-box at the output of the GF(2^4) inversion, which splits the round into about 13 and 15 gate levels. The second is at the end of the round. The ring is therefore exactly ten ranks deep, and the end rank of stage 4 feeds stage 0 with no rank between them.

A block enters at stage 0 with the whitening key (and, for a data block, its tweak mask) already XORed in. It goes round twice, rounds 1 to 5 on lap 0 and rounds 6 to 10 on lap 1, and leaves after stage 4 on lap 1. Every round applies ShiftRows or InvShiftRows by direction. Round 10 (stage 4, lap 1) skips only MixColumns or InvMixColumns.

Decryption uses the equivalent inverse cipher (FIPS 197, section 5.3.5). Both directions then apply the substitution, the row shift, the column mix and the key addition in the same order, so one stage serves both and AddRoundKey is always last in the round. The direction follows the key kind (data-dec decrypts, the other three kinds encrypt).

Every rank carries its block with a valid bit and the ``ring_meta_t`` fields of ``mee_pkg``: pass (tweak, data or tag), key kind, key ID, pending-line index, active-line index and block number. The lap bit travels beside them. Both directions and all kinds mix freely in the ring.

The ring accepts at most one block a cycle. A block accepted at cycle ``t`` comes round to stage 0 again at ``t + 10`` for its second lap and occupies the entry slot in that cycle. The ring therefore refuses a new block at cycle ``t`` exactly when a block was accepted at ``t - 10``, and at no other time. The scheduler relies on this rule to plan slots ahead. Every block leaves the ring a fixed number of cycles after it entered (``RING_LATENCY`` in ``mee_ring``, the entry registers and 20 ranks), so blocks leave in the order in which they entered.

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

The kit ships no working model of fakeram7_64x256, and the kit's fakeram models OR their writes. Each wrapper therefore has a simulation model of its own in tb/macros/, in which a write replaces the word.

Cryptography
------------

The cipher, the hash and the tag are defined bit for bit in doc/interface.rst, section Cryptography, together with the byte and bit orders of section Data layout. The tweak input is the line address (IEEE 1619, section 5.1), and block ``j`` uses ``T`` times alpha to the ``j`` (IEEE 1619, section 5.2). The tweak generator forms that mask from the ``T`` held for the line, once at ring entry and once at exit.

The design follows two reference papers. The round keys are expanded outside the engine and kept in memory, one macro for each stage (Feng, Qi and Han, "General Security Co-processor Implementation for MAC layer of Wireless Communication Systems", section 3.1). One AES datapath serves privacy and authentication, so the tweak, data and tag passes share the ring (same paper, sections 2.1 and 3.3). The S-boxes are built in logic over the composite field GF((2^4)^2), with a pipeline register inside each (Kang, "Design of AES-Based Encryption Chip for IoT Security", section III).

The hash unit reads ``h^8`` down to ``h^1`` from the hash-key macro, one power a cycle, and multiplies each by the matching ciphertext word in a two-stage carry-less multiplier. The products are accumulated, reduced and XORed with ``A``. The unit starts a line at most every 8 cycles, and its latency is at most 11 cycles (``HASH_LATENCY``).

Throughput
----------

Every block uses the ring entry slot twice, once when it enters and once at the start of its second lap. Six blocks a line therefore take 12 entry-slot cycles, and the ring finishes one line every 12 cycles when the scheduler fills every slot. The ring is the bottleneck at exactly the target. The hash unit is busy 8 cycles of 12, and the line buffer uses fewer than half its port cycles.

The sustained rate is measured by ``test=workload`` as ``FIGURE line_interval_cycles``, the steady-state cycles per completed line. Its limit is 12.0.

The rate holds under memory back-pressure only while the active-line table keeps a general entry free. At full load a write holds its entry for about 104 cycles (section Line tables), and ten entries at one line every 12 cycles cover 120, so short stretches of low ``mem_req_ready`` cost no line and long ones do. ``test=workload`` measures writes alone with ``mem_req_ready`` low for a fixed part of every period, and fails if stretches of 24 cycles cost more than 0.15 cycles a line (one measurement's window error is about 0.1):

.. list-table::
   :header-rows: 1

   * - ``mem_req_ready`` low
     - Cycles a line
   * - 12 of every 24 cycles
     - 11.95
   * - 24 of every 120 cycles
     - 12.00
   * - 24 of every 240 cycles
     - 12.02
   * - 48 of every 240 cycles
     - 12.76
   * - 96 of every 240 cycles
     - 16.26

Reads and mixed traffic under memory stalls were not measured.

Read release
------------

The read-release time is counted from the edge at which the memory response is transferred to the edge at which the mesh response is transferred, with no other traffic, ``mesh_rsp_ready`` high and the read's tweak already finished. ``test=read_latency`` measures it as ``FIGURE read_release_cycles``, and its limit is 40 cycles. The budget is 36:

.. list-table::
   :header-rows: 1
   :widths: 64 12 12

   * - Step
     - Cycles
     - Total
   * - response register, look-up of the key ID, active-line entry
     - 1
     - 1
   * - hash: power reads, eight products, two-stage multiplier, accumulation, ``A``
     - 11
     - 12
   * - whitening and ring entry of the tag block
     - 1
     - 13
   * - ring, ten rounds of two cycles
     - 20
     - 33
   * - tag compare and release decision
     - 1
     - 34
   * - plaintext from the line buffer to the mesh response register
     - 2
     - 36

The data blocks enter the ring in cycles 4 to 7 and leave by cycle 27, well before the tag. Four cycles of the bound remain for the RTL's exact decisions.

Scheduler
---------

In each cycle the scheduler chooses the block that enters the ring in the next cycle, in this order of priority:

1. a write's tweak that has waited 256 cycles for the ring (the bound of doc/interface.rst, section Capacity and back-pressure),
2. a read's tweak,
3. a tag block,
4. a data block,
5. a write's tweak.

Within each class the oldest line goes first, by acceptance order. A read's tweak comes first because its ciphertext may otherwise arrive with no ``T`` to decrypt it. A write's tweak is last because writes are posted and have no latency bound, and the promotion keeps a stream of reads from starving it.

The four data blocks of a line enter in order, with no data block of another line between them. Tweak and tag blocks may enter between them. Because blocks leave in entry order, one 512-bit collector at the exit assembles each line.

The scheduler fills every slot that the slot rule leaves open and reserves none. In an uncontended read the data blocks enter in cycles 5 to 8 after the memory response, so their second laps (cycles 15 to 18) never meet the tag, which enters in cycle 13. The plan's reservation of the tag slot is therefore not needed. A reserved slot under load would also waste ring capacity that the 12-cycle rate needs.

Ordering
--------

The pending-line table keeps order by a 16-bit fold of the line address ``a``::

   fold = a[15:0] ^ a[31:16] ^ {8'b0, a[39:32]}

Requests with equal folds go to memory in the order in which they were accepted, reads and writes alike. A read therefore waits for every older unsent write with the same fold, and a write for every older unsent read or write with the same fold. Two different lines can have equal folds, and a false match then only delays the younger request. Requests with different folds go to memory in any order. The memory controller must keep the order of requests to one line.

A configuration packet waits until no line is in flight, is applied, and is then answered. Nothing is accepted behind it.

The ordering rules and the scheduler pipeline were model-checked with Murphi before ``mee_pending`` and ``mee_scheduler`` were written. doc/ordering.rst gives the models, their sizes, what they leave out and the rules that their writer had to decide. ``make model`` runs them.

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

The table has ten general entries and two entries that only read responses can take. At full load a write holds its entry for about 104 cycles, longer than an uncontended write's 93 because it waits for ring slots and the hash. The figure comes from writes alone with eight general entries, which fill the table and give 12.98 cycles a line, and eight times 12.98 is 104. Nine entries cover 108 cycles and are the fewest that keep writes alone at 12.00 cycles a line. The tenth keeps that rate through stretches of 24 cycles of low ``mem_req_ready``, which cost nine entries 0.4 to 0.8 cycles a line. A write can hold its entry for as long as ``mem_req_ready`` is low. Without the read entries, writes could fill the table while the memory controller stops taking requests until its read data is taken, and neither side would move. With them, an arriving read always has an entry that only reads use, and a read frees its entry at its release, which needs the ring and the hash unit but neither ready input. Reads held by a low ``mesh_rsp_ready`` therefore hold no active-line entry, and a write accepted behind any number of them still finds a general entry and reaches memory within the write bound of doc/interface.rst.

``mem_rsp_ready`` is a register, computed from the state of the cycle before. It is high when the memory clear of the reset has finished, the memory port's response register and work register will not both be full, and the active-line table has enough entries left after that cycle's own allocations: two if the response register will be full, else one. From 32 cycles before a write's promotion only the read entries count, so that a general entry stays free for the promoted write. A response held in the response register, and one that may transfer in the current cycle, count as claims, and writes may not take the general entries that the read entries leave the claims short of.

While ``mem_req_ready`` is low no write can leave, so writes hold at most the ten general entries and every arriving read takes a read entry. A read entry then frees within the ring and hash work of the older writes, at most ten lines or about 120 cycles, plus the 37-cycle read release, so an offered memory response waits at most about 160 cycles. ``test=backpressure`` holds this wait to 200 cycles in a stall that starts just after six reads reach memory behind ten writes still in the ring, and measured 105 to 118 cycles over seeds 1 to 5. With ``mem_req_ready`` high and the engine saturated, promoted writes go ahead of waiting reads, and a response can wait much longer: ``test=workload`` measured 793 cycles (927 over seeds 2 to 7). Every run fails on a memory response that waits more than 1,500 cycles, which is a check against a hang and not a derived bound.

Every entry loads ``T`` from one shared bus. A tweak leaving the ring takes the bus first. A parked tweak is read from the line buffer in one cycle and reaches the bus in the next. If a ring tweak takes the bus in that cycle, the parked tweak waits in a holding register, which shows full from the following cycle until the first cycle without a ring tweak, when it loads its entry. The line buffer refuses a parked-tweak read while the register is full. Two parked-tweak reads are at least two cycles apart, because the memory port's work register takes the next arrival only after writing the ciphertext of the last, at the earliest in the cycle after its read. A read that could meet a full register therefore comes no earlier than the cycle in which the register shows full, and is refused, so no parked tweak is lost. In ``test=read_burst`` the parked-tweak reads came 2 to 7 cycles apart, and one parked tweak waited 10 cycles behind ten write tweaks. The tweak, the hash and the tag of each entry have their own clock gates, and the age order of the entries is kept as one bit for each pair.

Keys and configuration
----------------------

``mee_config`` keeps one valid bit for each key ID. A round-key or hash-key packet clears the bit, a commit sets it and a revoke clears it. The packet formats are those of doc/interface.rst, section Configuration. The bit is checked when a read or a write is accepted. A request under a key ID that is not loaded never reaches the ring or memory, and it is answered with poison at once.

A configuration packet lowers ``mesh_req_ready`` and waits until no line is in flight. The engine is then drained, so the packet writes the key macros through the ring's and the hash unit's write ports with no ring read to compete. A round-key packet takes four write cycles (three for group 2) and a hash-key packet eight. The answer follows the last write. The drain is what keeps any line from being encrypted with a mix of old and new keys.

Reset
-----

``rst_n`` is synchronous and active low. The two ready outputs (``mesh_req_ready``, ``mem_rsp_ready``) are registers cleared by the pin itself, so that no port accepts a transfer while the logic behind it is in reset. Every other register takes ``rst_n`` registered once. The port-level behaviour, including which requests a reset loses, is given in doc/interface.rst, section Reset.

While the registered reset is low, ``mee_config`` counts addresses round from wherever its counter stands and writes zeros to every word of the six round-key macros and the hash-key macro, and to every word of the two line buffers (their six address bits see each word four times). The 260-cycle minimum of doc/interface.rst, section Reset, covers the cycle in which ``rst_n`` is registered, the 256 writes and the registers in front of the macro pins. The clear ends when ``rst_n`` rises, however far the counter has gone, so a shorter reset leaves words uncleared and is not supported. The counter wraps instead of starting from zero, so any 256 consecutive reset cycles reach every word. A counter that had to start from zero, or finish before the ready outputs rise, would stay unknown after a power-up reset, because nothing before the reset gives it a known value.

In the same time every register that can hold a key, a tweak or plaintext is loaded with zeros: the ring ranks, the entry and whitening registers, the collector, the arrival buffers, ``T`` and the tag in the active-line table, and the data registers of both ports. Every key ID becomes not loaded, and the pending and active tables become free. No key or plaintext therefore survives a reset. The pending-line table's 254-stage write age line has no reset of its own. No write is queued while reset is low, so the 260-cycle minimum reset shifts zeros through every stage.

The generation bit of the memory id is inverted by every reset instead of cleared. A memory response whose generation or index matches no waiting read is accepted and dropped. One bit tells the current generation only from the one before, so every read issued before a reset must be answered or dropped by the controller before the next reset. doc/interface.rst states the interval between resets that this needs.

Scan and test
-------------

Every flip-flop is a scan flip-flop. The flow swaps each for the kit's SDFH cell of the same drive after synthesis and stitches 16 chains of nearly equal length after global placement, from ``scan_in[15:0]`` to ``scan_out[15:0]``. The flops of each clock net (the ungated tree or one clock gate) stay together in a chain, in a serpentine of rows, and the groups follow each other by position. Neighbours in a chain then share a clock branch, so the shift paths need few hold buffers. The RTL drives ``scan_out`` low until then. The SDFH cells have only an inverted output, so a chain may invert between cells, and the scan-shift simulation follows each chain's inversions. With about 11,000 flip-flops (an estimate from the size table), each chain holds about 700.

Every clock gate is an ICGx1 behind ``mee_clock_gate``, and its SE pin follows ``scan_en``, so that gated registers shift. The clock-tree step upsizes each gate to ICGx4 and clones it for each cluster of its registers (section Clocking).

The macros are not in the chains. ``scan_mode`` is a static input, held high through shift and capture. While it is high, every macro wrapper holds chip enable and write enable low and forces its read data to zero. Capture after shift then sees known values at every macro output, so the ranks behind the key stores are testable, and no scanned state can write a macro. ``scan_en`` also holds the macro enables low.

You must reset the engine with ``scan_mode`` low before ``scan_mode`` first rises. The reset clears every key and all plaintext, so nothing secret can be shifted out.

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

``flow/cts.tcl`` builds the tree by script after placement and repair, in four levels. It finds the macro stacks, the clock gates and the sinks by query on the placed database, so it follows any move of units between channels.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Level
     - Structure
   * - trunk
     - One BUFx24 in each channel at the height of the clock pin, each driving the next channel's from west to east. A channel nearer the pin makes up its missing trunk stages with BUFx16f stages beside the trunk, so every channel root sits behind four stages.
   * - trim
     - BUFx4 stages in front of a channel root while the channel's mean arrival at SS is more than half a stage (14 ps) early, and the stage that drives each root sized from BUFx2 to BUFx24 to come closest to the median channel.
   * - spine
     - A binary tree of BUFx16f in each channel. The leaf drivers of the channel are halved across their longer side at every level, and each buffer stands midway between its two children. The depth is the least that keeps a tap to 20 leaf drivers (four to six levels).
   * - leaf
     - The registers of each clock gate, and the ungated registers, are split by channel and then halved until a cluster holds at most 24 registers within 30 um. Every cluster of a gate has a gate of its own (ICGx4, LVT) at the cluster's centroid, with the original's enable and test enable. The first cluster keeps the original instance, and the others are clones named ``<gate>_clusterN``. An ungated cluster has a BUFx8 leaf buffer.

Each SRAM clock pin has a BUFx8 of its own beside the pin, fed from the spine node two levels above the taps in its channel (``CLOCK_MACRO_LEVEL``). It therefore skips two spine stages, and in the run of runs/clock-tree.rst it led the mean register arrival by 27 ps at FF and 50 ps at SS. A macro input needs 50 ps of hold and the 10 ps hold uncertainty, more than the 25 to 30 ps clock-to-output of a register at FF, so the lead spares the hold cells that the inputs with little logic in front of them would need. It costs the same time on the setup paths into the macros at SS. The macro pins are kept out of the register skew figure.

The registers that capture straight from an input port are clocked early for the same reason. The input budgets count from the mean register arrival with a minimum delay of 0, so such a register clocked after the mean misses hold by its lateness plus the uncertainty and margin. Before the tree is built, every register that an input port reaches with less than 30 ps of hold slack on ideal clocks is marked, and a leaf cluster in which most registers are marked is fed two spine levels above the taps (``CLOCK_PORT_LEVEL``). Registers behind a deeper input path keep their place, because an early clock would cost them setup.

Clock gates are proved as enables by sign-off's ``equiv`` check, so a clone with the same enable and test enable nets as its original gives the same next-state function to every register. The scan chains are stitched by the original clock nets before the tree is built and are not changed by it.

Budgets
~~~~~~~

Every clock path carries a 5% derate, early and late. A launch and capture pair therefore loses 10% of the part of its clock paths that it does not share, at setup and at hold. Two registers in different channels share only the trunk, so the loss can reach 10% of the insertion below the trunk. At FF the loss must stay within about 30 ps, three times the 10 ps hold margin of the flow. That bounds the insertion delay of the latest register to 300 ps at FF. The tree is built of cells and short wires, which slow down about 1.6 times from FF to SS, so the same tree takes up to 480 ps at SS. There 10% of it is 48 ps, about 5% of the period.

The register skew is bounded by hold at FF. A register-to-register link with no logic between (a scan link or a shift line) has about 31 ps of clock-to-output, against a check of up to 6 ps of hold time, the 10 ps uncertainty and the 10 ps margin. It tolerates about 5 ps of late capture, and each further 12 to 15 ps takes one hold cell (HB1xp67 at FF). A skew of 60 ps between the earliest and the latest register at FF keeps the worst such link to four hold cells. The skew at SS is bounded by the period: 100 ps is 10% of it, which only a path between the earliest and the latest register can lose, and it matches the span of the port registers (within 50 ps of the mean, sign-off's bar).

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
   * - clock-pin slew (ps)
     -
     - 60
     -

The insertion delay is the late arrival of the rising edge at a register clock pin, with the derates, and the skew is the spread of those arrivals. ``make clock-report`` measures them on the final layout at every corner and mode and fails where a figure is over, and ``make clock-report-cts`` measures them on the clock-tree database with parasitics estimated from placement.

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

The measured counts are well above this estimate. After the tables were rewritten to read through one-hot selects, synthesis gives 100,348 cells, of which the pending-line table takes 19,542 and the active-line table 12,384 (runs/table-size.rst). Their flip-flops alone take about 5,300 and 3,200 cells.

The nine macros have about 1,440 inputs, each with 50 ps of hold at every corner in the kit's typical-only model. Fixing them takes 3,000 to 7,000 hold cells unless the kit's hold buffers or macro clock skew are used, and scan hold adds about 2,500. The placed count will therefore lie between about 55,000 and 62,000 cells, an estimate. Standard-cell area is about 8,000 um2 at synthesis.

``SBOX_COLUMNS`` sets the S-box columns of each stage and is 4. With two columns a round takes three cycles, because ShiftRows feeds every output column from all four input columns. The ring then takes 30 cycles, a line 24 and an uncontended read about 46, so two columns miss both the line rate and the read bound. Four columns are kept unless their placed count is more than 25% over the planned 50,000 cells, that is above 62,500. Only then is the two-column stage written, and until then any value but 4 stops elaboration.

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

Every port is registered. The mesh links have 500 ps of input and output delay (a distant mesh stop), and the memory links 400 ps (an abutting controller). An input therefore has about 450 ps (mesh) or 550 ps (memory) inside the block for its buffer and wire, and an output about 390 ps or 490 ps after the clock-to-output of its register. The scan ports have 2 ns in the shift mode, and ``rst_n`` has 500 ps.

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

The pins are placed by interface in bit order. The south edge needs a pitch of about 0.18 um (about four M5 tracks), so the north and south pins use the vertical layers M5 and M7 and the west pins the horizontal layers M4 and M6.

Macro stacks
~~~~~~~~~~~~

The round-key macros (16.72 x 84 um) stand in three back-to-back pairs, each 33.44 um wide. A line buffer (33.25 x 46.8 um) sits on each of the first two pairs and the hash-key macro (16.72 x 42 um) on the east half of the third. Each stack is therefore at most 33.44 x 130.8 um. The ring is folded across the stacks so that every link between stages crosses at most one stack, and the link from stage 4 to stage 0 stays inside one channel.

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
     - 4,646
     - 45.1
   * - second
     - stages 0 and 4, ring exit, collector, active-line table, line-buffer ports
     - 4,119
     - 41.5
   * - third
     - stages 1 and 3
     - 1,793
     - 25.5
   * - east
     - stage 2, multiplier, tag check
     - 2,602
     - 31.1

Mesh port logic sits at the north ends of the channels and memory port logic at the south ends, spread with the channels. The widths share the room between the stacks in proportion to the synthesized area of each channel's units, with the cells of no listed unit shared evenly. The macros block M1 to M4, so signals cross a stack on M6 and reach the channels from pins over the stacks on M5 to M7.

Each round stage is fenced during global placement in a column from its key macro's pin face to the middle of the channel, sized for the stage's cells at 40% and centered on the macro. The fences are taken off before legalization, so repair and clock-tree buffers can go anywhere. Without them the placer put stages up to two channels away from their key macros (runs/ring-fences.rst).

About 2,700 east-west tracks cross a stack (M6 over the macros, and M2, M4 and M6 above and below them). With the stages fenced, 2,157 nets cross the second stack. Most of them are the 512-bit lines between the line buffer and the hash and tag check in the east channel, so the second stack is where the global route overflows.

Core size and utilization
~~~~~~~~~~~~~~~~~~~~~~~~~

Utilization is standard-cell area (logic, taps and ties, without fill) over the core area less the macro footprints. It starts at 48%. The sign-off figure counts the macros as cells and is not this one. ``scripts/check_floorplan.py`` measures the project's own figure.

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

The three stacks take 100.3 um of the core width, which leaves 143.2 um for the four channels after the halos. The stacks are 130.8 um tall and centered, which leaves about 19 um above and below them. The macros take 28% of the core, and about 35% with their halos.

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails, M5 and M7 vertical straps and M6 horizontal straps. M5 straps run over each macro to reach its M4 supply pins. The block's supply pins are its M7 straps, which the chip's M8 and M9 grid crosses. Signals use M1 to M7 only.

The static IR drop must stay within 2% of the supply on each rail. The IR run takes 3 mW for each round-key macro, 2 mW for the hash-key macro and 4 mW for each line buffer (28 mW in all), and the standard cells' power from the activity of ``test=workload``. The chip's M8 straps of each rail are taken to cross the block every 20 um, and the run feeds the grid only at those crossings with the block's M7 pins.

Pipeline detail
---------------

The RTL makes these cycle-level choices within the plan.

Ring. A block offered to ``mee_ring`` passes an entry register and then a whitening register, which adds round key 0 as it arrives from the whitening macro, before stage 0. ``RING_LATENCY`` is therefore 22 cycles from acceptance to exit, one more than the plan, because the whitening key arrives too late to sit in front of the first S-box half. ``entry_ready`` is low exactly when the end rank of stage 3 holds a block on its first lap, which is the same as a block accepted ten cycles earlier. ShiftRows and InvShiftRows commute with the substitution, so each stage applies them at the S-box inputs, folded into the direction multiplexer. The S-box works in GF(2^4) modulo z^4+z+1 with the extension y^2+y+lambda, lambda = z^3+z, and its inner register holds the high nibble, the sum of both nibbles, the inverse of the norm and the direction. InvMixColumns is formed as MixColumns plus a correction term that is used only when decrypting.

Hash. ``mee_hash`` splits each 64 x 64 carry-less product into three 32 x 32 products (Karatsuba), registers them, and combines, reduces and accumulates them in the next cycle. ``HASH_LATENCY`` is 10 cycles and a line can start every 8 cycles. The line's address comes from the pending-line table.

Line tables. The active-line table has ten general entries and two read entries. A write takes a general entry in acceptance order. The table is warned 32 cycles before a write reaches its 256-cycle promotion, so that a general entry is kept for it, and a promoted write's hash goes ahead of arriving reads. The feeder, hash and tag choices are registered, and a finishing hash or tweak counts in the same cycle's choices.

Memory port. An arriving memory response looks up only its match and parked bits from the incoming id. The key and address are taken from the registered id a cycle later, so no input port feeds a deep look-up. A write's memory request takes its key and address from the pending-line table's look-up while its ciphertext is read from the line buffer. The ready outputs are computed from registered state only.

Read tweaks. Counted from the edge of the memory response (cycle 0), a read takes its active entry in cycle 1, or later while the memory port's work register is busy. A tweak that leaves the ring after the take cycle finds the entry and loads it directly from the ring exit. A tweak that leaves in the take cycle or earlier is parked: its exit writes it to the low half of the line-buffer word at the read's index. The memory port learns of a park from the pending-line table's parked bit, which its look-up reads in cycle 0, from a park in cycle 0, which it registers, and from a park in the take cycle itself. The parked word is read back in the take cycle, or in the next cycle when the park is written in the take cycle, because the exit's write has the line-buffer port first. The tweak reaches the shared bus in the cycle after the read-back, and the ciphertext is written over the word in that cycle or later. The park write, the read-back and the ciphertext write of one word therefore come in that order and in three different cycles.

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

Read release. A read's answer is recorded, and its active entry freed, from the registered release one cycle after the tag compare. The measured read release is 37 cycles, one cycle over the plan's budget because of the ring's extra entry register. Counted from the edge of the memory response (cycle 0): the read takes its active entry and the hash starts in cycle 1, a work register writes ``T`` and the ciphertext in cycle 2, block 0 is chosen in cycle 3, the data blocks enter in cycles 5 to 8, the hash finishes in cycle 11, the tag enters in cycle 13 and leaves in cycle 35, the plaintext is read from the line buffer in that cycle and the response register is loaded in cycle 36.

Scheduler order. The scheduler chooses a block two cycles before it enters and forms it one cycle before. Its priority is a promoted write's tweak, a read's tweak, a tag, data, and a write's tweak. Tweaks go in acceptance order through links held in the pending-line table, and tags, data and hashes in active-entry age order with a promoted write's line first.

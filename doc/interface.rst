Kintampo-MEE interface
======================

Kintampo-MEE sits between a mesh stop and one DDR5 channel controller. You send it read, write and configuration requests on the mesh request link and get exactly one response for each on the mesh response link. The engine sends encrypted lines and their tags to the controller on the memory request link and takes ciphertext and tags back on the memory response link. Everything is synchronous to ``clk``.

Links
-----

Every link is valid/ready. A transfer happens at a rising edge of ``clk`` at which both ``valid`` and ``ready`` are high. Once ``valid`` is raised, the sender must hold it and every payload bit stable until the transfer. The engine never waits for ``valid`` before raising ``ready``, and never lowers an output ``valid`` without a transfer, except in reset. The receiving side of each link may hold ``ready`` low for any number of cycles.

Every port is registered inside the engine, so no combinational path runs from an input to an output.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Bits
     - Edge
     - Meaning
   * - ``mesh_req_valid``, ``mesh_req_ready``
     - in, out
     - 1, 1
     - north
     - mesh request handshake
   * - ``mesh_req_op``
     - in
     - 2
     - north
     - 0 read, 1 write, 2 configuration, 3 reserved
   * - ``mesh_req_id``
     - in
     - 8
     - north
     - requester tag, returned in the response
   * - ``mesh_req_addr``
     - in
     - 40
     - north
     - line address (physical address bits 45:6), or the configuration command
   * - ``mesh_req_key``
     - in
     - 5
     - north
     - key ID
   * - ``mesh_req_data``
     - in
     - 512
     - north
     - plaintext line of a write, or the configuration payload
   * - ``mesh_rsp_valid``, ``mesh_rsp_ready``
     - out, in
     - 1, 1
     - north
     - mesh response handshake
   * - ``mesh_rsp_op``
     - out
     - 2
     - north
     - 0 read data, 1 write done, 2 configuration done, 3 error
   * - ``mesh_rsp_id``
     - out
     - 8
     - north
     - ``mesh_req_id`` of the request
   * - ``mesh_rsp_poison``
     - out
     - 1
     - north
     - the request failed, and ``mesh_rsp_data`` is then zero
   * - ``mesh_rsp_data``
     - out
     - 512
     - north
     - plaintext line of a read, zero for every other response
   * - ``mem_req_valid``, ``mem_req_ready``
     - out, in
     - 1, 1
     - south
     - memory request handshake
   * - ``mem_req_write``
     - out
     - 1
     - south
     - 1 write, 0 read
   * - ``mem_req_id``
     - out
     - 7
     - south
     - bit 6 generation, bits 5:0 pending-line index
   * - ``mem_req_addr``
     - out
     - 40
     - south
     - line address
   * - ``mem_req_key``
     - out
     - 5
     - south
     - key ID
   * - ``mem_req_data``
     - out
     - 512
     - south
     - ciphertext of a write, zero for a read
   * - ``mem_req_tag``
     - out
     - 32
     - south
     - tag of a write, zero for a read
   * - ``mem_rsp_valid``, ``mem_rsp_ready``
     - in, out
     - 1, 1
     - south
     - memory response handshake
   * - ``mem_rsp_id``
     - in
     - 7
     - south
     - ``mem_req_id`` of the read
   * - ``mem_rsp_data``
     - in
     - 512
     - south
     - ciphertext as stored
   * - ``mem_rsp_tag``
     - in
     - 32
     - south
     - tag as stored
   * - ``clk``
     - in
     - 1
     - west
     - the only clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - west
     - synchronous reset, active low
   * - ``scan_en``
     - in
     - 1
     - west
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - west
     - static test mode, high through shift and capture
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - west
     - scan chain ends

Data layout
-----------

Byte ``k`` of a line is ``data[8k+7:8k]``, so byte 0 is in the least significant bits. This holds for ``mesh_req_data``, ``mesh_rsp_data``, ``mem_req_data`` and ``mem_rsp_data``. Block ``j`` (0 to 3) of a line is bytes ``16j`` to ``16j+15``, that is ``data[128j+127:128j]``, and it is one AES block with its byte 0 as the first byte of the AES input (FIPS 197 ``in0``). Word ``i`` (0 to 7) of a line is ``data[64i+63:64i]``.

Every 128-bit value below (key, tweak, state) is packed the same way, with byte ``k`` in bits ``8k+7:8k``. A 64-bit value in GF(2^64) has the coefficient of ``x^k`` in bit ``k``.

Cryptography
------------

Each key ID (0 to 31) owns four AES-128 key schedules and one hash key:

.. list-table::
   :header-rows: 1

   * - Kind
     - Code
     - Use
   * - data-enc
     - 0
     - XTS data key K1, encryption of writes
   * - data-dec
     - 1
     - XTS data key K1 as equivalent inverse cipher keys, decryption of reads
   * - tweak
     - 2
     - XTS tweak key K2
   * - mac
     - 3
     - tag key

A line is one XTS-AES-128 data unit of 64 bytes (IEEE 1619, section 5). For a line at address ``a`` under key ID ``k``:

1. The tweak input is ``a`` as a 128-bit little-endian value, with ``a[7:0]`` in byte 0, ``a[39:32]`` in byte 4 and zeros in bytes 5 to 15.
2. ``T0`` is AES-128 encryption of the tweak input under the tweak key.
3. ``T(j+1)`` is ``T(j)`` times alpha in GF(2^128) (IEEE 1619, section 5.2). In the packing above this is ``(T << 1) ^ (T[127] ? 128'h87 : 0)``.
4. For a write, ciphertext block ``C(j) = AES-Enc(K1, P(j) ^ T(j)) ^ T(j)``. For a read, ``P(j) = AES-Dec(K1, C(j) ^ T(j)) ^ T(j)``.

The first 64 bytes of any IEEE 1619 XTS-AES-128 data unit therefore encrypt exactly as a line does, given the same keys and tweak input.

The hash of a line is computed on its ciphertext words ``c0`` to ``c7``:

``H = A ^ c0*h^8 ^ c1*h^7 ^ c2*h^6 ^ c3*h^5 ^ c4*h^4 ^ c5*h^3 ^ c6*h^2 ^ c7*h``

Products are carry-less and reduced modulo ``x^64 + x^4 + x^3 + x + 1``. ``h`` is the key ID's hash key. ``A`` is the 64-bit value ``{19'b0, k[4:0], a[39:0]}``.

The tag is bits 127:96 (bytes 12 to 15) of AES-128 encryption under the mac key of the 128-bit block ``{64'b0, H}`` (bytes 0 to 7 hold ``H``, bytes 8 to 15 are zero).

Requests and responses
----------------------

Read
~~~~

A read (op 0) is answered with op 0 and the plaintext of the line. The engine sends ``mem_req_write = 0`` with the line address and key ID, and checks the tag of the memory response. If the stored tag differs from the tag computed over the stored ciphertext, the response has ``mesh_rsp_poison`` set and zero data. A poisoned line's plaintext never leaves the engine. If the key ID is not loaded when the read is accepted, the read is not sent to memory and is answered with ``mesh_rsp_poison`` set.

Write
~~~~~

A write (op 1) is encrypted, tagged and sent to memory with ``mem_req_write = 1``. It is answered with op 1 once its memory request has been transferred. Writes are posted, and the controller sends no memory response for them. If the key ID is not loaded when the write is accepted, the write never reaches memory and is answered with op 1 and ``mesh_rsp_poison`` set.

Configuration
~~~~~~~~~~~~~

A configuration packet (op 2) carries a command in ``mesh_req_addr[5:0]`` and its payload in ``mesh_req_data``. It applies to the key ID in ``mesh_req_key``.

.. list-table::
   :header-rows: 1

   * - ``addr[1:0]``
     - Command
     - Fields
     - Payload
   * - 0
     - round keys
     - ``addr[3:2]`` kind, ``addr[5:4]`` group ``g`` (0, 1 or 2)
     - ``data[128w+127:128w]`` is round key ``4g+w`` for ``w`` = 0 to 3 while ``4g+w`` is at most 10
   * - 1
     - hash key
     - none
     - ``data[64p+63:64p]`` is ``h^(p+1)`` for ``p`` = 0 to 7
   * - 2
     - commit
     - none
     - ignored
   * - 3
     - revoke
     - none
     - ignored

Round key ``r`` of kinds data-enc, tweak and mac is the FIPS 197 key schedule word group ``w[4r..4r+3]``, with ``w[4r]`` in bits 31:0. Round key ``r`` of kind data-dec is the key that the equivalent inverse cipher (FIPS 197, section 5.3.5) adds at step ``r``. That is round key 10 of the schedule for ``r = 0``, InvMixColumns of round key ``10-r`` for ``r`` = 1 to 9, and round key 0 for ``r = 10``. Word 3 of group 2 is ignored. Round key 0 of an AES-128 key is the key itself, so key byte 0 lies in bits 7:0 of round key 0.

A configuration packet waits until no line is in flight, which means that every earlier read has been answered and every earlier write has been transferred to memory. It is then applied and answered with op 2. No request is accepted after a configuration packet until it has been answered. The next request is taken at the earliest at the edge after the answer's transfer. The engine therefore never encrypts one line with a mix of old and new keys.

A round-key or hash-key packet marks the key ID not loaded. Commit marks it loaded, and revoke marks it not loaded. A key ID is therefore loaded only after its last commit, and you must send all thirteen round-key and hash-key packets of a key ID before its commit. The engine does not count the packets. A round-key packet with group 3 writes nothing, is answered with op 2 and ``mesh_rsp_poison`` set, and leaves the loaded state as it was. The engine takes the hash-key powers as given and does not check that they are powers of one ``h``. A commit with no key packets since the last reset marks the key ID loaded with all-zero keys.

Address bits 39:6 of a configuration packet are ignored, and so are bits 5:2 of the hash-key, commit and revoke commands and the payload of commit and revoke. The engine also ignores ``mesh_req_data`` of a read and of op 3.

Reserved op
~~~~~~~~~~~

A request with op 3 has no effect and is answered with op 3 and ``mesh_rsp_poison`` set.

Capacity and back-pressure
--------------------------

The engine holds up to 64 lines in flight. ``mesh_req_ready`` is low while all 64 are in use, while a configuration packet waits, and in reset. It is also low for one cycle ahead of each ring exit that may write the line buffer, so that the line of a write never meets one. A read, a write or an op 3 request holds one of the 64 places from its acceptance until its response is transferred, also under a key ID that is not loaded. A configuration packet holds none. Responses on the mesh are returned in any order, and you match them by ``mesh_rsp_id``. The engine does not read ``mesh_req_id`` and accepts repeated IDs.

Low ``mesh_rsp_ready`` stalls the engine's responses but never its memory traffic for lines already accepted, until the lines waiting to answer fill the engine. Low ``mem_req_ready`` stalls writes and reads to memory, and never blocks the acceptance of memory responses. ``mem_rsp_ready`` may fall while the engine has no free place for an arriving line. While ``mem_req_ready`` is low, an offered memory response is taken within 200 cycles, because the lines that wait for ``mem_req_ready`` never hold the two places that are kept for arriving lines. With ``mem_req_ready`` high, an offered memory response is taken within 400 cycles, and with ``mesh_rsp_ready`` high a read is answered within 400 cycles of the transfer of its memory response, for any mix of reads and writes.

A write that waits for the ring is taken ahead of all reads once it has waited 160 cycles, so no stream of reads starves it. The read bounds of the paragraph above hold under any stream of writes, so no stream of writes starves a read. With ``mem_req_ready`` high and no older write and no older request of an equal fold waiting, a write is transferred to memory within 400 cycles of its acceptance, however many reads arrive.

Ordering
--------

The engine sends requests to memory in the order in which it accepted them wherever two requests can touch the same line. The memory controller must keep the order of requests to one line. The outcome for requests that meet on one line is then:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - read after write
     - the read returns the written line
   * - write after read
     - the read returns the line as it was before the write
   * - write after write
     - the later write's line stays in memory
   * - read after read
     - both return the same line, and the responses may come in either order
   * - configuration against traffic
     - applied after all earlier lines, before all later ones
   * - request under a key ID that is not loaded
     - answered with poison at once, with no memory traffic
   * - tag mismatch
     - poison, data zero
   * - memory response that matches no waiting read
     - accepted and dropped

Requests to different lines may reach memory and be answered in any order. The engine keeps order by a 16-bit fold of the line address, so two different lines can also be held in order. That only delays the later request.

A memory response matches a waiting read only if ``mem_rsp_id`` names a pending line that is a read whose memory request has been transferred in the current generation and whose response has not yet been taken. A response offered before its read's request has been transferred is dropped. Any other memory response is accepted and dropped.

Reset
-----

``rst_n`` is sampled at the rising edge of ``clk``. The ready outputs (``mesh_req_ready``, ``mem_rsp_ready``) are cleared at the first edge that samples ``rst_n`` low. A request transferred at that same edge is lost and gets no response. ``mesh_rsp_valid`` and ``mem_req_valid`` are low from the second edge that samples ``rst_n`` low. A mesh response or memory request transferred at the first or second edge that samples ``rst_n`` low is complete: the response answers its request, and a write so transferred is in memory. Lines still in flight after those edges are lost.

While ``rst_n`` is low the engine writes zeros to every word of its key, hash-key and line-buffer memories and to every register that can hold a key, a tweak or plaintext. Every key ID is then not loaded. The clear takes 260 cycles, so ``rst_n`` must be low for at least 260 consecutive cycles. Both ready outputs are set at the second edge that samples ``rst_n`` high, so a request or memory response offered from the first cycle after the reset is taken at the third. The engine does not count the length of a reset, because at power-up its counter starts from an unknown value and only the reset itself makes the rest of the logic known. A shorter reset is not supported: it can leave words of the memories uncleared.

Each reset inverts the generation bit of ``mem_req_id``. A memory response issued before a reset therefore matches no read after it and is dropped. This holds for responses from the one reset before, so the controller must answer or drop every read within the interval between two resets. With resets at least 1,000 cycles apart you meet that with any controller whose read latency is below 1,000 cycles.

Scan
----

``scan_mode`` is held low in functional operation. For test, hold it high through shift and capture. While it is high the engine's memories are neither read nor written and their read data is seen as zero, so that capture is known. ``scan_en`` selects shift. Apply a reset with ``scan_mode`` low before ``scan_mode`` first rises, so that no key or plaintext can be shifted out.

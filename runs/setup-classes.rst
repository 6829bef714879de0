Setup classes of the seventh pass
=================================

Five RTL changes remove the five worst setup classes of the seventh pass's final database, each at its cause. None
changes a cycle at the ports, the line rate or the read release. A sixth change, which freed a pending-line entry a
cycle later, was withdrawn because it cost line rate.

Cause
-----

The seventh pass (runs/seventh-pass.rst) missed setup by 160.2 ps at SS over 329 endpoints. Its endpoints were
grouped by start and end register, with the sign-off command's own SS parasitics and the func constraints:

.. list-table::
   :header-rows: 1

   * - Start to end
     - Endpoints
     - Worst (ps)
   * - ``u_active/lookahead_read`` to ``u_tag_check/exit_mask_q``
     - 9
     - -160.2
   * - ``mem_rsp_valid`` to the clock gate of ``u_mem_port``'s response register
     - 17
     - -112.6
   * - ``u_ring/white_valid`` to the S-box middle rank of stage 0
     - 42
     - -97.3
   * - ``u_tag_check/exit_collected_q`` to the write data of ``u_line_hi`` (``u_line_lo``)
     - 16 (112)
     - -76.2 (-31.0)
   * - ``mesh_rsp_ready`` to ``u_pending/free_count``
     - 4
     - -59.9
   * - ``u_mesh_port/request_op`` to the clock gate of ``u_mem_port``'s work register
     - 9
     - -54.2

Each of these paths carries a signal that is ready early, or could be, through a fanout tree or a wide select
that crosses a stack in the same cycle. Two examples from the seventh pass:

.. code-block:: text

   u_active/lookahead_read[7]  QN  0.6066   then five buffers of the select's fanout to 0.9631,
                                            the 12-way AND-OR to 1.0590, one net across the die to 1.4698
   u_ring/white_valid          QN  0.5536   then six buffers, two of them on nets of 182 and 136 ps, to 1.0299,
                                            before the stage 0 multiplexer and the S-box's first half

Changes
-------

* 0246964, exit tweak two cycles ahead. ``mee_ring`` names stage 3's first rank on lap 1
  (``early_lookahead_valid``, ``early_lookahead_meta``). ``mee_active`` registers its decode, selects that entry's
  ``T`` while the block is in stage 3's end rank and registers it (``lookahead_tweak``), so the look-up cycle holds
  only the mask and the wire to the exit. ``T`` is written once, before the line's data blocks enter the ring, so
  the early copy equals the table at the exit. The tag, key ID and flags keep their one-cycle look-up.
* 0246964, entry select copies. The stage 0 multiplexer takes its select from 16 kept copies of ``white_valid``
  (``white_select``), one a byte. ``(* keep *)`` on the process keeps Yosys from merging them.
* 0246964, memory port gate enables. The response register's gate opens whenever ``mem_rsp_ready`` is high, and
  the work register's at every take of an arrival, so neither the input port nor the line buffer's grant reaches a
  gate enable. Ready is high only when the response register is empty or its response leaves in that cycle, and a
  take needs an empty work register.
* b27519a, upper line-buffer write data. Only a line's block 3 writes the upper macro at the exit, so its write
  data takes the select from four kept registers loaded with a prediction from stage 4's first rank, a cycle ahead.
* daa76e7, free count. ``free_count`` selects between the count after the cycle's allocation and that count plus
  one by the release, which comes late from ``mesh_rsp_ready``.

The withdrawn change (b27519a, taken back in daa76e7) registered the mesh response's transfer in ``mee_mesh_port``
and freed the entry a cycle later. The mixed phase of ``make line-rate`` then left 2, 7, 0 and 5 empty ring slots
over the default seed and seeds 1 to 3, against 1, 0, 1 and 1 before, and the slot trace gave 12.0013 cycles a line
over seeds 11 to 40 against 12.0011. The line-rate goal is already missed by one slot, so the change was taken out.

doc/spec.rst (Pipeline detail: Ring exit, Memory port and Line-buffer port) states the rules, and two reviews of
the changes are rows R8-1 to R8-5 and R9-1 to R9-4 of doc/design_review.rst. They found no functional fault. They
found that the ring unit test no longer built, that nothing checked the new ``T`` register's reset, and that the
bench held the last memory response on the link when idle, so it could not show a register that loads idle
payloads. The unit test now checks the two-edge look-ahead, ``scripts/scan_shift`` lists the register, and the
bench drives junk from its cycle count on the idle payload.

Verification
------------

.. list-table::
   :header-rows: 1

   * - Check
     - Before (33b0d8a)
     - After (6d2f8ed)
   * - bench, coverage, mutants (``make bench``)
     - 15 of 15, lines and branches 100%, 29 of 30 and 19 of 20
     - 15 of 15, lines and branches 100% (1,134 and 431), 29 of 30 and 19 of 20
   * - ``make exit-lookahead``
     - 12 of 12
     - 12 of 12, and the upper write select equal to the exit in every cycle out of reset
   * - ``make unit``
     - 4 of 4
     - 4 of 4, 708 of 708 look-ups named two edges ahead
   * - read release, ``test=read_latency``
     - 38 cycles
     - 38 cycles
   * - mixed line rate from ring slots, default seed
     - 12.001 (1 empty slot in 13,663 cycles)
     - 12.001 (1 empty slot in 13,663 cycles)

Each new check was seen to fail. ``make exit-lookahead`` failed with ``T`` selected from the look-up cycle's decode
(``PLUSARGS=+probe_late_tweak``) and with the upper write select forced off (``+probe_high_select_off``), and the
bench failed with them. The ring unit test gave 1,041 errors with stage 2's first rank named instead of stage 3's.
With the response register's gate also open while ``mem_rsp_ready`` is low and no response is offered,
``test=workload``, ``read_latency``, ``read_burst``, ``random`` and ``backpressure`` failed on the junk payload.
``make scan-shift`` on the placed database of the first trial below read ``lookahead_tweak`` and ``held_tweak_q``
at zero after reset, and a variant without their reset was not run through it.

Global route
------------

Before is main at 33b0d8a, whose stages to the global route are those of the seventh pass (a clean clone was
stopped at the start of its detailed route and gave the same figures). The first trial is 0246964 and the second
daa76e7, each from ``make grt`` in its own worktree with 6 threads.

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - 33b0d8a
     - 0246964
     - daa76e7
   * - setup WNS and TNS at SS before the repair rounds
     - -230.3 ps, -75.9 ns
     - -360.3 ps, -19.8 ns
     - -241.1 ps, -26.5 ns
   * - setup WNS and TNS at SS after two rounds
     - -226.5 ps, -13.4 ns
     - -217.4 ps, -11.0 ns
     - -150.1 ps, -3.8 ns
   * - worst hold
     - +8.5 ps
     - +9.2 ps
     - +8.2 ps
   * - pins over the slew limit
     - 413
     - 334
     - 307
   * - overflow
     - 705
     - 948
     - 875

None of the six classes above is among the worst after the change. The second trial's worst unit pairs are now
the hash-key macro's read data into the multiplier's products, the scheduler's entry register and the reset:

.. code-block:: text

   paths:   -150.1 ps   9 levels  u_hash -> u_hash  (u_hash/u_hash_key/g_macro.u_macro/rd_out[9] to u_hash/product_middle[40]$_SDFF_PN0_/D)
   paths:   -105.8 ps  21 levels  u_scheduler -> u_scheduler  (u_scheduler/loading_entry_q[1]$_SDFFE_PN0P_/QN to u_scheduler/entry_state[55]$_SDFF_PN0_/D)
   paths:    -49.9 ps  10 levels  reset_q$_DFF_P_ -> u_active  (reset_q$_DFF_P_/QN to u_active/g_secret[3].tweak[110]$_DFF_P_/D)
   paths:    -48.0 ps  10 levels  reset_q$_DFF_P_ -> u_tag_check  (reset_q$_DFF_P_/QN to u_tag_check/exit_mask_q[59]$_SDFF_PN0_/D)
   paths:    -41.6 ps  13 levels  u_mem_port -> u_line_buffer  (u_mem_port/work_valid_q$_SDFFE_PN0P_/QN to u_line_buffer/u_line_hi/g_macro.u_macro/wd_in[194])

The first trial placed differently and had the hash-key path at -217.4 ps and the reset at up to -135.9 ps, to a
clock gate's enable. Both classes come from the placement more than from the changes: the hash path is
unchanged RTL, and the reset has no designed tree. The overflow rose by 170 to 243 over 705, which was not traced.

Not run
-------

Power was not measured. The response register now loads in most cycles (row R8-4 of doc/design_review.rst), which
the next sign-off pass's power check will show. The reset case of row R9-3 is not in the bench.

Reset tree and the corner beside the hash-key macro
===================================================

Two flow changes follow the RTL changes of runs/setup-classes.rst. Each was judged at global route. The
synchronous reset gets a tree of its own in the clock-tree step, and a soft blockage keeps global placement out of
the corner beside the hash-key macro. Neither has been through a detailed route.

Cause
-----

On the global routes of the second trial of runs/setup-classes.rst (daa76e7), two classes led that the RTL does
not explain. The hash-key macro's read data reached the multiplier's middle product at -150.1 ps, and the
registered reset reached the active-line table and the exit's mask register at -49.9 and -48.0 ps. In the first
trial, which placed differently, the same two classes stood at -217.4 ps and at up to -135.9 ps, to a clock gate's
enable.

The hash path spends 322 ps in one XOR2x2 that drives 18 loads and 36 fF:

.. code-block:: text

   u_hash/u_hash_key/g_macro.u_macro/rd_out[9]   (fakeram_256x64)   691.55
   u_hash/u_hash_key/_67_/Y   (AND2x4)   19 loads  52.64 fF          726.66
   u_hash/_08147_/Y           (XOR2x2)   18 loads  36.34 fF  322.39  1049.05

The hash-key macro covers only the east half of its key pair, with its pins facing east. Global placement had put
1,544 of the multiplier's cells, and every ``product_low`` register, in the free corner over the west key macro,
on the far side of the pins, so the read data ran round the macro to reach them.

The reset reached about 6,900 sinks through a buffer tree that placement's repair had built. Its worst path in the
first trial took 712 ps from the register to the NAND of a clock gate's enable, through two buffers whose nets ran
92 and 220 ps:

.. code-block:: text

   reset_q$_DFF_P_/QN                      556.49
   place17754/Y   (BUFx5)   9 loads         941.41
   place17753/Y   (BUFx4f)  4 loads   220.10 1161.51
   u_active/_20940_/Y (NAND2x2)            1268.10

Change
------

* ``flow/reset_tree.tcl`` (sourced by ``flow/cts.tcl`` after the ``scan_en`` tree) rebuilds the reset's
  distribution. doc/spec.rst, section Reset, describes it. In the trial it removed 206 to 209 buffers and
  inverters, found 291 sinks on the register's output and 6,624 behind an inversion, and built 478 drivers.
* ``flow/floorplan.tcl`` puts a soft blockage over the corner beside any top macro that leaves one wider than two
  halos. Only the hash-key macro does (196.8 to 213.5 um, over its height). doc/spec.rst, section Floorplan, states
  it.

The first reset trial ran its trunk along the strip over the stacks and fed each channel root straight from the
nearest trunk stop, 64 to 94 um away. The second moved the trunk to the strip nearer the register (under the
stacks) and put repeaters on feeds longer than 45 um.

Results
-------

Every trial ran ``make grt`` in its own worktree at 4 or 6 threads. The reset trials took the placed database of
daa76e7 and the combined trial that of the corner trial, each with the same inputs to that stage.

.. list-table::
   :header-rows: 1

   * - Figure at global route, SS
     - daa76e7
     - reset tree, first
     - reset tree
     - corner
     - both (4f245b3)
   * - WNS and TNS before the repair rounds
     - -241.1 ps, -26.5 ns
     - -223.3 ps, -22.0 ns
     - -240.9 ps, -7.4 ns
     - -331.2 ps, -19.7 ns
     - -322.7 ps, -14.3 ns
   * - WNS and TNS after two rounds
     - -150.1 ps, -3.8 ns
     - -188.9 ps, -6.1 ns
     - -198.9 ps, -2.5 ns
     - -152.3 ps, -3.0 ns
     - -135.9 ps, -2.5 ns
   * - worst hold
     - +8.2 ps
     - +6.9 ps
     - +9.5 ps
     - +8.8 ps
     - +8.5 ps
   * - pins over the slew limit
     - 307
     - 421
     - 334
     - 99
     - 44
   * - overflow
     - 875
     - 844
     - 793
     - 725
     - 739
   * - worst reset path
     - -49.9 ps
     - -10.7 ps
     - not among the worst
     - -36.8 ps
     - -6.6 ps
   * - worst hash-key read path
     - -150.1 ps
     - -188.9 ps
     - -198.9 ps
     - not among the worst
     - not among the worst
   * - standard cells
     - 123,095
     - not counted
     - 123,440
     - 123,285
     - 123,423

The reset tree alone left the hash path, which its placement shared with daa76e7, to move with the repair rounds
(-150.1 to -198.9 ps). The corner alone removed the hash class and most of the slew pins. Together they give the
best figures of every trial. The worst paths of the combined trial are now the scheduler's entry register and the
ring exit's state into the upper line buffer's write data:

.. code-block:: text

   paths:   -135.9 ps  20 levels  u_scheduler -> u_scheduler  (u_scheduler/loading_entry_q[3]$_SDFFE_PN0P_/QN to u_scheduler/entry_state[41]$_SDFF_PN0_/D)
   paths:   -107.2 ps   5 levels  u_ring -> u_line_buffer  (u_ring/u_stage4/out_state[93]$_SDFF_PN0_/QN to u_line_buffer/u_line_hi/g_macro.u_macro/wd_in[221])
   paths:    -53.1 ps  12 levels  u_ring -> u_tag_check  (u_ring/u_stage4/out_state[117]$_SDFF_PN0_/QN to u_tag_check/release_poison$_SDFF_PN0_/D)
   paths:    -47.6 ps  21 levels  u_scheduler -> u_active  (u_scheduler/form_valid_q$_SDFF_PN0_/QN to u_active/key_q[34]$_DFFE_PP_/D)

Not run
-------

No detailed route, ECO or sign-off check has run on either change. ``scripts/scan_shift`` and
``scripts/scan_capture`` ran on the combined trial's global-route database, so through the new reset tree. Both
passed: every chain shifted, and every key, tweak and data register read zero after a 260-cycle reset, and a
capture after random shifts left none of 33,004 captured bits unknown.

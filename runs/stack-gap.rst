Gap under the top macros
========================

Both routed passes kept three M4 spacing markers, one in each stack, where the first data pin at the lower corner of
the top macro met the top edge of the key macro below it (runs/closure-eco.rst). The floorplan was then given a gap
of 2.16 um between each key pair and its top macro, one common step of the rows and the M4 tracks. A clean clone of
main at commit 00a9897, which carried that gap and the flattened tweak generator, was taken through its clock tree
and global route (runs/tweak-flatten.rst), and its overflow doubled against the second pass.

Cause
-----

The stacks are centered in the core and snapped to a 2.16 um grid. The taller stacks of the 2.16 um gap snapped down
by a whole step, so every key pair moved from y = 21.6 to 19.44 um and the strips under the stacks lost 2.16 of their
18.4 um:

.. code-block:: text

   gap 2.16 um   floorplan: u_ring/u_key_white.u_sram/u_macro        R0 at 48.114 19.440
                 floorplan: u_line_buffer/u_line_lo/u_macro          MY at 48.304 105.600
   gap 0.48 um   floorplan: u_ring/u_key_white.u_sram/u_macro        R0 at 48.114 21.600
                 floorplan: u_line_buffer/u_line_lo/u_macro          MY at 48.304 106.080

The overflow of the 2.16 um gap lies along the west face of the second stack from the south strip to the north end
(``scripts/congestion_map.py``, overflow in 10 um squares):

.. code-block:: text

   gap 2.16 um                              gap 0.48 um
   160 |     .       OOo      .    |        160 |     .       o..           |
   150 |    ..       OOo           |        150 |    ..       o..           |
   140 |    .        OO.           |        140 |             O.            |
   130 |             Oo.           |        130 |             o.            |
   120 |             Oo.           |        120 |             o.            |
   ...                                      ...
    30 |     ....    o..           |         30 |             . ..    .     |
    20 |       .o    O  .  .       |         20 |        o    o  o  .       |
    10 |       .o   .O..o  .       |         10 |             ....    .     |

Fix
---

The gap is now 0.48 um, ten M4 tracks (``STACK_GAP``). The stacks are 131.28 um tall, snap to the same place as the
abutted stacks, and the top macro alone moves up by the gap. ``scripts/check_floorplan.py`` holds the stacks to it.

Runs
----

The runs without a gap and with 0.48 um placed the netlist of commit 00a9897 (MD5 of ``synth.v`` equal) on clean
clones of commit c599e7f with ``make grt`` at 5 threads, with only ``STACK_GAP`` set on the command line. The
2.16 um column is the clone of runs/tweak-flatten.rst at 6 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - no gap
     - gap 2.16 um
     - gap 0.48 um
   * - global-route overflow after the tree
     - 969
     - 2,970
     - 692
   * - ring and multiplier region overflow
     - 10
     - 44
     - 6
   * - region gcells over 90% on M2 to M5
     - 47.25%
     - 46.96%
     - 46.77%
   * - setup WNS on global routes at SS
     - -764.4 ps
     - -318.1 ps
     - -321.6 ps
   * - setup TNS on global routes at SS
     - -473.6 ns
     - -153.1 ns
     - -267.8 ns
   * - hold WNS on global routes
     - -32.9 ps
     - -37.9 ps
     - -24.5 ps
   * - cells added by the tree step's hold repair
     - 2,834
     - 2,554
     - 3,001

In the 0.48 um run the repair's own count line read ``Inserted 1 hold buffers`` under a table that gave +1.1% of
area, so the table above counts the cells that the step added.

Without a gap the overflow was 969, so the narrow gap costs the strips nothing that these runs can show. Its setup figure comes from the synchronous reset: its worst path ran from ``reset_q`` through
11 levels of the buffer tree that repair built after placement to a clock-gate enable of stage 2 in the east
channel (-764.4 ps), against -257.5 ps on the same kind of path with the 0.48 um gap. The reset net has no designed
tree, so its delay follows the placement, and the timing of these runs does not tell the gaps apart.

Not checked: whether 0.48 um clears the three M4 markers needs a detailed route, which was not run here.

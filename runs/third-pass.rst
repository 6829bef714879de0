Third sign-off pass
===================

The third ``make signoff`` ran on a clean clone of main with the changes that the second pass's records called for:
the flattened tweak generator (runs/tweak-flatten.rst), the 0.48 um gap under each top macro (runs/stack-gap.rst),
every scan chain ending beside its scan output, the balance level of the clock tree (runs/clock-balance.rst) and the
ECO that repairs setup by threshold-voltage swaps only (runs/eco-estimates.rst).

The clone was taken at commit 1743aca and placed with ``make place``, brought to acbdee7 for ``make grt``, to 3902b2b
for ``make signoff``, to afe22bc during its detailed route, to f6a9d2b for the ECO's repair and to 066e46b for the
ECO's route and everything after it. The commits between change no input of synthesis, floorplan, grid or
placement, only the clock tree (acbdee7) before it ran and the ECO script (afe22bc, f6a9d2b) before it ran, so
every stage ran as it would on a clean checkout of f6a9d2b or any later commit up to 066e46b. Synthesis wrote the
netlist of commit 00a9897 again (MD5 650d093d...). Every stage ran at the configured 6 threads and the detailed
routes at 8.

Clock tree and routes
---------------------

.. code-block:: text

   cts: 2684 delay buffers in front of leaf drivers
   cts: 3305 hold buffers
   cts: 0 hold buffers in front of macro inputs
   Total          5273974       2633414           49.93%            12 / 11 / 659
   congestion: region overflow 8
   [INFO DRT-0267] cpu time = 08:15:50, elapsed time = 01:15:40, memory = 17126.85 (MB), peak = 20786.79 (MB)
   eco: before the repair, with the clock drivers sized
   worst slack max -362.95
   worst slack min -36.83
   tns max -426086.06
   eco: 3418 slew and 2 capacitance violations

The detailed route ended after its last pass with one marker, and none at the stack abutments, where both earlier
passes had one M4 marker in each stack:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: inst:u_line_buffer/u_line_hi/u_macro net:u_tag_check/net13998
   	bbox = (133.0430, 148.6080) - (133.0560, 148.6260) on Layer M2

.. list-table::
   :header-rows: 1

   * - Figure
     - Second pass (runs/closure-pass.rst)
     - Third pass
   * - global-route overflow after the tree
     - 1,436
     - 659
   * - ring and multiplier region overflow
     - 24
     - 8
   * - region gcells over 90% on M2 to M5
     - 47.4%
     - 47.6%
   * - setup WNS on global routes at SS
     - -425 ps
     - -318.7 ps
   * - router markers after the detailed route
     - 3 (M4, stack abutments)
     - 1 (M2, west edge of ``u_line_hi``)
   * - detailed route time
     - 1 h 46 min
     - 1 h 16 min
   * - setup WNS at SS on the routed database, extracted
     - -490.3 ps
     - -363.0 ps
   * - setup TNS at SS on the routed database, extracted
     - -391.5 ns
     - -426.1 ns
   * - hold WNS on the routed database, extracted
     - -61.9 ps
     - -36.8 ps
   * - pins over the slew and capacitance limits at SS
     - 6,489 and 1
     - 3,418 and 2

ECO
---

The ECO's repair (threshold-voltage swaps for setup, hold in both modes) took setup from -363.0 to -321.7 ps and the
TNS from -426.1 to -238.3 ns in its own view, which keeps the extracted wires of every swapped cell. The hold repair
in shift mode then added 412 buffers, on scan inputs such as the one below:

.. code-block:: text

       final |       0 |    2098 |        0 |      0 |    28 |    +0.0% | -321.749 |   -11950.7 |  -238279.1 |   2642 | u_line_buffer/u_line_hi/u_macro/wd_in[206]
   eco: hold in shift mode
   worst slack min -14.75
       final |       0 |     412 |            0 |    +0.1% |  10.018 |   0.000 | u_hash_feed/line_q[305]$_DFF_P_/SI
   eco: 2081 cells swapped to another threshold voltage in place, 1008 connected anew in place
   eco: 986 cells added, resized or moved, 0 removed, 2012 nets to route again

Its first attempt stopped in the incremental global route of the changed nets with ``[ERROR GRT-0116] Global routing
finished with congestion``, since that call did not allow overflow as the main global route does. With
``-allow_congestion`` the repair ran again with the same figures. The estimate that the script prints after the
incremental global route (+98.6 ps, no slew violation) is not a timing figure: it counted only the nets that the
incremental route had routed, and is left out of this record's results.

The detailed route of the ECO ran on the clone at commit 066e46b, whose stage inputs equal f6a9d2b's. An earlier
attempt had stopped on DRT-1231 at ``u_pending/g_entry[52].fold[9]$_DFF_P_/SE``, so that cell stood in
``eco_access.txt`` and its 5 nets were routed again from their global routes. The route ended with no marker:

.. code-block:: text

   eco: 5 more nets cleared for pin access
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 04:14:49, elapsed time = 00:45:37, memory = 19381.06 (MB), peak = 20905.94 (MB)

Sign-off
--------

The final database, the GDS, the views and the checks of ``make signoff`` then ran in the same clone. The command
ended with

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 2721 s
           fail pending/*: nothing fails under the pending row kintampo_mee:routing: remove the row
   OPEN  slack        34 of 36 items passed, 1051 s
           fail setup/func/SS: -0.32533 ns (at least 0), u_ring/u_stage4/out_meta[2]$_SDFF_PN0_/QN to u_line_buffer/u_line_hi/u_macro/wd_in[187]; 3119 of 35382 endpoints miss, by 257.4 ns in all
           fail setup/func/TT: -0.088124 ns (at least 0), u_ring/u_stage4/out_meta[4]$_SDFF_PN0_/QN to u_line_buffer/u_line_hi/u_macro/wd_in[206]; 144 of 35382 endpoints miss, by 1.927 ns in all
   OPEN  clocks       7 of 10 items passed, 2569 s
           fail port_skew/func/SS/clk: 0.058973 ns (at most 0.05), u_ring/u_stage2/g_column[2].g_row[3].u_sbox/high_q[3]$_DFF_P_/CLK at 0.5009, mean 0.4419; 33 of 2427 port registers over
   OPEN  electrical   0 of 13 items passed, 1049 s
           fail slew/func/SS: 3238 pins over; worst u_ring/u_stage0/g_column[1].g_row[1].u_sbox/_403_/A 1.006 ns (at most 0.32)
           fail capacitance/func/SS: 2 pins over; worst hold22538/Y 27.48 fF (at most 23.04)
   SIGNOFF FAIL kintampo_mee (not signed off): 22 passed; failed: routing; open: slack, clocks, electrical, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Routing, DRC and LVS pass, and the only failure that was not on the pending list is the routing row itself, which
no longer had anything under it. The row was removed, so the same results read SIGNOFF OPEN. Hold passes at every
corner in both modes (worst +1.6 ps at FF), and setup passes at FF. The run wrote its recorded figures to
runs/signoff.csv.

Of the project's own checks, the scan shift, scan capture, reset-x, floorplan, views and IR offset checks pass, and
size, congestion, line rate and the clock report fail:

.. code-block:: text

   check: FAIL placed cells: 120326 standard cells (17417 um2), planned at most 115000
   congestion: region overflow 8
   congestion: gcells over 90% on M2 to M5: 12671 of 26630 (47.58%)
   [18639] workload: mixed line rate: 12.001 cycles a line from ring slots, 1 of 13663 window cycles empty
   corner mode     reg min reg mean  reg max reg skew  mac min  mac max all skew    port buf slew icg slew sink slew
   SS     func       411.4    472.9    568.9    157.5    367.5    490.8    201.4   +59.0    121.4     76.4      77.5
   TT     func       304.3    360.2    455.1    150.8    271.9    394.1    183.2   +62.9    118.8     51.9      53.7
   FF     func       244.8    296.6    388.9    144.2    219.0    337.0    170.0   +63.3    118.8     44.3      50.6

.. list-table::
   :header-rows: 1

   * - Figure
     - Second pass, final (runs/closure-eco.rst)
     - Third pass, routed before the ECO
     - Third pass, final
   * - setup WNS at SS, func
     - -848.1 ps
     - -363.0 ps
     - -325.3 ps
   * - setup TNS at SS, func
     - -573.9 ns
     - -426.1 ns
     - -257.4 ns
   * - setup WNS at TT, func
     - not recorded
     - not measured
     - -88.1 ps
   * - hold WNS, worst corner and mode
     - -32.4 ps
     - -36.8 ps
     - +1.6 ps
   * - router markers
     - 3
     - 1
     - 0
   * - pins over the slew and capacitance limits at SS
     - 4,759 and 5
     - 3,418 and 2
     - 3,238 and 2
   * - port-register skew at SS (sign-off)
     - 94 ps
     - not measured
     - 59.0 ps
   * - clock-pin slew at TT (sign-off)
     - 82.9 ps
     - not measured
     - 53.7 ps
   * - register skew at SS (``make clock-report``)
     - 222.9 ps
     - not measured
     - 157.5 ps
   * - standard cells in the final database
     - 118,447
     - not counted
     - 120,326
   * - worst static IR drop, offsets 0 to 15 um
     - 0.68%
     - not measured
     - 0.80%
   * - power in the sustained workload at TT
     - 101.7 mW
     - not measured
     - 106.5 mW

The layout picture of the final database (``scripts/layout_picture.py``) is runs/third-pass.png. The global
router's overflow after the tree, in 10 um squares (``scripts/congestion_map.py`` on ``reports/congestion.rpt``),
sits over the second stack and in the strip south of the stacks:

.. code-block:: text

   congestion_map: Horizontal congestion: overflow 622
   congestion_map: Vertical congestion: overflow 37
   160 |             .o.      .    |
   150 |    .        O..           |
   140 |             O             |
   130 |             o.            |
   120 |        .    o..           |
   110 |             o.            |
    20 |        .    o  o  . .     |
    10 |             ...o    .     |

Release run
-----------

``signoff run signoff/kintampo_mee.toml --release`` then ran on the same database. The first attempt, at commit
416b254, also failed its ``record`` check, because the committed runs/signoff.csv still held the first pass's
figures (for example ``setup_slack_ns: -0.32533, recorded as -0.5893``). With the third pass's figures committed,
the second attempt at commit e660d98 gave

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL kintampo_mee (not signed off): 24 passed; failed: slack, clocks, electrical, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The release bars take no pending row, so the four open checks fail there. Both release runs took about 48 minutes
at 6 threads.

What is left
------------

Setup still fails on the same class of path as in the second pass. The worst path leaves the ring exit's metadata
register, looks up the active-line table, and crosses the die to the line buffer's write data. On the final database
its data path takes 1,142 ps, and three stages that drive long wires take 424 ps of it (149 ps at the table's
buffer ``u_active/place14995`` with 23.8 fF, then 120 and 155 ps at the top-level gates ``_2302_`` and ``_2305_``
in front of the tag check). On the routed database before the ECO, one such wire (``place13341``, 59.9 fF) alone
took 300 ps. The active-line table
still lies in two clumps at the west and east edges (cells by x in 20 um bins, on the routed database), because the
second channel is full beside the round-stage fences (runs/channel-density.rst):

.. code-block:: text

   active     n=12942: 0:2172 20:2972 40:970 60:10 80:134 100:592 120:110 140:517 160:326 180:119 200:807 220:471 240:3742

The endpoint classes among the 3,000 worst endpoints on the routed database, before the ECO, were led by the
table's tweak registers (841 endpoints, worst -223 ps), the hash feed's line register (322, -342 ps), the tag
check's collected line (293, -289 ps) and the write data of both line buffers (256 each, -263 and -363 ps).

The port-register skew misses by 9 to 13 ps. The latest port register is the head of scan chain 15 in stage 2,
which ``scan_in[15]`` reaches through two wire buffers across the die, so the scan stitch should start every chain
in the west groups as it already ends them there. The clock report's trunk slew (118.8 ps at TT at the input of
``clock_trunk_second``) is the wire from the west trunk buffer to the second channel, which takes 89 ps at SS and
has no repeater. The register skew grew from 69.5 ps at SS on the clock-tree estimate to 157.5 ps routed. The
routed arrivals rise from west to east, so the tree that was balanced on estimated wires is late in the east by
about 100 ps (register clock pins at SS, final database with the views' SPEF, by 20 um columns of x):

.. code-block:: text

   x   0 n  2721 min 426.9 mean 438.9 max 466.7
   x  60 n   750 min 417.7 mean 464.0 max 501.9
   x 120 n   866 min 404.0 mean 478.2 max 500.6
   x 180 n   816 min 451.6 mean 502.1 max 517.2
   x 220 n   516 min 506.4 mean 538.8 max 568.2
   x 240 n  1797 min 506.3 mean 534.9 max 560.5

The latest registers are the multiplier's product registers at about (218, 151) um, in the east channel beside the
hash-key macro.

The slew misses are on high-fanout nets that the ECO no longer repairs, for example a placement buffer's net of 45
loads in the S-boxes of stage 0 (1.006 ns) and a ``scan_en`` net of 155 clock-gate SE pins in ``u_pending``
(1.002 ns). The size exceeds the plan by the balance level's 2,684 delay buffers and its added hold buffers.

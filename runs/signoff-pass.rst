Sign-off pass on the routed layout
==================================

This pass took the current RTL through the whole flow to GDS and ran every sign-off check on the routed layout. It
is a dirty pass by design: the global route still has overflow and the detailed route runs one pass, so that every
remaining problem shows up at once. Two routes were made.

* The development route takes the clock-tree database of the unfenced placement (runs/first-pass.rst, netlist of
  commit 1aa7cdf) through the global and detailed route, and then through ``make signoff`` with the flow scripts of
  commit d005fd0.
* The sign-off run is ``make signoff`` on a clean clone of commit baa0231, which fences the round stages at 40%
  (runs/ring-fences.rst). The clone was brought to commit b38ca4d during its placement. That commit changes only
  the scan-chain trace of ``scripts/check_floorplan.py`` and ``signoff/pending``, which no stage reads, so every
  stage ran on the inputs of baa0231.

The RTL of both is that of the RTL freeze (commit a8e2878, the same logic as 1aa7cdf). Threads were pinned by
``flow/config.mk``: 6 for the stages, 8 for the detailed route and 6 for the sign-off command.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Development route (no fences)
     - Sign-off run (fences at 40%)
   * - Placement, setup WNS at SS, estimated wires
     - +3.4 ps
     - -45.8 ps
   * - Clock tree, setup and hold WNS
     - -31.0 ps, -7.8 ps
     - -98.4 ps, +2.2 ps
   * - Hold buffers from the tree step
     - 1,303
     - 4,601
   * - Global route, total overflow (10 passes)
     - 35,897
     - 17,539
   * - Global route, setup WNS and TNS at SS
     - -1,152.6 ps, -1,247 ns
     - -563.8 ps, -272 ns
   * - Global route, hold WNS at FF
     - -360.2 ps
     - -163.9 ps
   * - Detailed route, markers after one pass
     - 101,768
     - 86,187
   * - Standard cells in the final database
     - 115,207
     - 118,650

.. code-block:: text

   development   Total          5282268       2664200           50.44%            21 / 13 / 35897
   sign-off run  Total          5282251       2896608           54.84%            19 / 13 / 17539
   development   [INFO DRT-0199]   Number of violations = 101768.
   sign-off run  [INFO DRT-0199]   Number of violations = 86187.
   sign-off run  [INFO DRT-0267] cpu time = 03:32:06, elapsed time = 00:28:06, memory = 37831.79 (MB), peak = 38976.21 (MB)

The fences halved the global route's overflow and took 590 ps off the routed setup WNS. They also raised the tree
step's hold buffers from 1,303 to 4,601. The worst hold endpoint before that repair was a scan input
(``u_pending/g_link[31].queue_next[4]/SI``, -112 ps, 4,123 endpoints), but why the fences add so many was not
analysed.

Congestion
----------

``scripts/congestion_map.py`` on the sign-off run's global-route report, with the overflow summed in 10 um
squares, north up:

.. code-block:: text

   congestion_map: Horizontal congestion: overflow 13208
   congestion_map: Vertical congestion: overflow 165
      170 |     ...     .oo           |
      160 |    .oo.    .ooO.          |
      150 |    .oo.    OOoOo   ..     |
      140 |    oOo.    O#OOo   o.     |
      130 |    .oo.    O#OOo   ..     |
      120 |    .o..    O#OOo   ..     |
      110 |  . .o.     O#OOo   o.     |
      100 |    .o..    o#OOo   o.     |
       90 |    ..o..   o#OOo          |
       80 |    .o...   oOOO.          |
       70 |    .o.o.   oOOOo          |
       60 |    .o...   oOOOo          |
       50 |    .o..    oOOO.          |
       40 |    .o...   oOOOo          |
       30 |    oo  .   oOooo  ..      |
       20 |    oo..o   OOooo .O       |
       10 |     .o..   oooo   o.      |
        0 |     ...    .ooo   o       |
          0         1         2        (x in 100 um)

('.' up to 20, 'o' up to 100, 'O' up to 300, '#' above.) The overflow lies over the second macro stack (x = 129 to
162 um), which the 512-bit lines between the line buffer and the hash and tag check cross on M6 alone
(runs/ring-fences.rst). The ring and multiplier region, measured by ``scripts/congestion.py``:

.. code-block:: text

   congestion: region overflow 192
   congestion: gcells over 90% on M2 to M5: 16195 of 26490 (61.14%)
   congestion: target missed (zero overflow, no gcell over 90%)

The development route read a region overflow of 5 and 53.2%. With the stages fenced, the region takes in the
channels on both sides of the second stack, where the overflow now is.

Layout
------

.. image:: signoff-pass.png

The picture (``scripts/layout_picture.py`` on the sign-off run's final database) shows the ring (red) in the
channels that the plan gives it: stages 0 and 4 between the first and second stacks, stages 1 and 3 between the
second and third, and stage 2 beside the third. The pending-line table (green) fills the west channel, the
active-line table (yellow) the south-west, the tag check (pink) the north ends of the second and third channels and
the hash (blue) the north-east corner.

Clock tree
----------

``make clock-report`` on the sign-off run's final database and views (func mode; the shift mode reads the same):

.. list-table::
   :header-rows: 1

   * - Corner
     - Register insertion, min to max (ps)
     - Register skew (ps)
     - Macro skew (ps)
     - Worst clock-pin slew (ps)
   * - SS
     - 535.6 to 862.0
     - 326.4
     - 146.9
     - 485.6
   * - TT
     - 394.0 to 682.8
     - 288.8
     - 134.9
     - 480.2
   * - FF
     - 317.7 to 586.8
     - 269.0
     - 127.2
     - 481.0

The worst slews are on the gated branch of one active-line entry's tweak registers
(``clkbuf_4_7__f_u_active/g_secret[3].tweak_clk``). On the development route the worst was 1,151.8 ps at TT,
behind a net of the hash's line-gate branch that has 406.6 um of routed wire for pins that span 75 x 71 um.

Sign-off
--------

``signoff run`` of the sign-off run ended with:

.. code-block:: text

   SIGNOFF OPEN kintampo_mee (not signed off): 19 passed; open: routing, ir, drc, lvs, slack, clocks, electrical, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every failing check stands in signoff/pending with its figure. The run wrote its main figures to runs/signoff.csv
(``--record``), which is committed as the command wrote it. The lock check was not applicable in the clone,
which has no locked copy beside it. The development route's own sign-off run failed the same eight checks, with
worse figures, and listed as failed every check whose pending row no longer had anything under it.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure
   * - lock, size, structure, design, bench, coverage, mutants, placement, equiv, grid, crossings, rtl, gatesim, macros, parasitics, corners, power, exceptions, constrained, sdc
     - passed (lock not applicable)
     - 15 of 15 bench items, 100% lines and branches, 28 of 30 mutants, 102.5 mW in ``test=workload``
   * - routing
     - open
     - 3 of 42 items, 65,005 router markers read
   * - drc
     - open
     - 2,587 markers in rules that stock blocks keep, in 98 of 486 windows
   * - lvs
     - open
     - 3,135 shorts
   * - slack
     - open
     - 18 of 36 items
   * - clocks
     - open
     - port skew 141 ps, clock-pin slew 480 ps
   * - electrical
     - open
     - 6,214 slew and 2 capacitance pins over at SS
   * - ir
     - open
     - VSS 2.18%, VDD within 2%
   * - goals
     - open
     - line interval 12.02, read release 37

The worst paths, from the sign-off command's timing reports:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup slack (ps) and path
     - Hold slack (ps) and path
   * - func, SS
     - -589.3, ``u_ring/u_stage4/out_meta[11]`` to ``u_hash/address_term[30]``
     - -164.9, ``u_mesh_port/request_op[1]`` to ``u_pending/g_entry[30].op[1]``
   * - func, FF
     - -200.4, the same path
     - -155.1, the same path
   * - shift, SS
     - +4,568.8, ``scan_en`` to ``u_active/g_secret[1].tweak[51]``
     - -183.3, ``scan_en`` to ``u_pending/g_entry[46].address_high[2]``
   * - shift, FF
     - +5,320.6, the same path
     - -155.1, ``u_mesh_port/request_op[1]`` to ``u_pending/g_entry[30].op[1]``

The worst setup path runs from the ring's exit through the tag check and the pending-line look-up in the west
channel to the hash's address register in the east channel. Its last net carries 93 fF and adds 509 ps of wire
delay. Repair on routed wires is held off in this pass (``GRT_REPAIR = 0``), so no buffer was put on it after the
global route. The hold misses come with 141 ps of port-register skew and up to 480 ps of clock-pin slew.

The project's own checks under ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure
   * - power_sources
     - passed
     - 216 VDD and 192 VSS feed points match the committed file
   * - reset_x
     - passed
     - 559 cycles from edge 2, no unknown control output
   * - scan_shift
     - passed
     - every chain shifts a pattern through, and the key, tweak and plaintext registers read zero after reset (the script exempts the hash's ciphertext line, key ID and address registers)
   * - scan_capture
     - passed
     - 31,338 captured bits, none unknown, no macro enabled in scan mode
   * - views
     - passed
     - LEF, Liberty and SPEF at SS, TT and FF, netlist, GDS and both SDC files
   * - clock_report
     - passed
     - the figures above (the SDC sets no clock-path slew limit, so the report judges none)
   * - floorplan
     - passed
     - utilization 48.5% at floorplan, 16 chains of 979 to 980 flops on the final database
   * - size
     - failed
     - 118,650 standard cells against a band to 62,500
   * - congestion
     - failed
     - region overflow 192, 61.1% of gcells over 90%

``make signoff`` therefore ended with ``signoff: FAIL: size congestion``, both listed in signoff/pending as the
project's own rows (``placed_cells``, ``ring_congestion``).

Not run, or not judged
----------------------

The detailed route ran one pass, and no repair ran on routed wires, so the routing, DRC, LVS, slack and electrical
figures describe an unfinished route. DRC ran on 98 of the die's 486 windows, as the sign-off command draws them.
The SRAM views are typical only, so every figure that rests on them is an estimate. No ECO was run.

Tenth and eleventh sign-off passes
==================================

Both passes take the ninth pass's routed database (runs/ninth-pass.rst) through a corrected ECO and the whole
sign-off again. Each ran on a clone of main whose build folder took the ninth pass's stages up to the detailed route,
with their stamps, so ``make signoff`` started at the ECO's extraction. The tenth pass ran at commit c489c09, the
eleventh at c05d663. The eleventh's clone also ran the tree step again, because the scripts of the ``scan_en`` and
reset trees had been merged (a8b0ac6), and wrote a byte-identical clock-tree database, so its global and detailed
routes were kept.

Cause of the ninth pass's hold and clock misses
-----------------------------------------------

The ninth pass's final database failed hold by up to 59.1 ps into pending-entry address registers and had 209 ps of
clock slew at TT at a pending-entry clock pin. Its routed database before the ECO had neither. A short session read
the worst load slew of every clock net at TT on the routed database (with the ECO's extraction) and on the final
database (with the sign-off command's extraction):

.. list-table::
   :header-rows: 1

   * - Clock net driver
     - Routed, before the ECO
     - Final
     - What the ECO did
   * - ``u_pending/g_entry[1].u_gate.u_icg_cluster8``
     - 63.4 ps (ICGx4)
     - 166.7 ps (ICGx6p67DC)
     - sized up, routed again
   * - ``u_pending/g_entry[5].u_gate.u_icg_cluster4``
     - 64.1 ps (ICGx4)
     - 150.4 ps (ICGx6p67DC)
     - sized up, routed again
   * - ``u_pending/g_entry[18].u_gate.u_icg_cluster7``
     - 61.3 ps (ICGx4)
     - 130.7 ps (ICGx5)
     - sized up, routed again
   * - ``u_pending/g_entry[48].u_gate.u_icg_cluster7``
     - 52.3 ps
     - 209.0 ps
     - its registers moved by legalization, routed again
   * - ``u_pending/g_entry[41].u_gate.u_icg_cluster6``
     - 48.3 ps
     - 198.6 ps
     - its registers moved by legalization, routed again
   * - nets over 60 ps
     - 10
     - 21

Of the 17 pending-table gates that ``eco_clock.tcl`` sized up, 11 came out slower than before (from 54.1 to 173.1 ps
at ``u_pending/g_entry[40].u_gate.u_icg_cluster7``) and 6 faster, and gates beside them that were not sized came out
slower too. The output net of ``u_pending/g_entry[48].u_gate.u_icg_cluster7`` has 3,100
ohm in 63 segments on the routed database and 5,360 ohm in 122 segments on the final one. Its registers were among
the cells that the ECO's fallback moved (up to 1.6 um) when it freed every cell to place the two gates that found no
site, and the ECO's detailed route then took the clock net's new wires around the table's routed signals. The hold
misses follow from the late clock at the same registers.

Fixes
-----

* ``flow/eco_clock.tcl`` sizes buffers only. The three spine taps that it sized read 52.1, 67.8 and 58.6 ps after
  the ECO against 68.0, 65.3 and 63.5 ps before.
* ``flow/eco.tcl`` no longer frees every cell. A resized cell that finds no site goes back to its old master and
  place, and a new cell that finds none frees only the routed cells within 5 um of it.
* ``flow/eco.tcl`` sizes up a driver whose own output slew is at least half the limit on a net over the slew limit,
  one step in its family at the same threshold voltage (eleventh pass only). It adds no buffer, for the reason
  given in runs/eco-estimates.rst. Tried alone on the routed database, it took the pins over the limit from 182 to
  101 with drivers at three quarters of the limit and to 83 with 44 cells at half of it. The rest are long wires
  whose drivers are fast. Sizing on nets that carry the SPEF stopped the setup repair on EST-0104 (inconsistent
  parasitics state) in the eleventh pass's first start, so the parasitics are now read again after each round.
* The ECO's route still stops on pins without access (DRT-1231) and needed four attempts in the tenth pass.

Tenth pass
----------

The ECO's legalization placed all 104 changed cells without a fallback, and 290 nets went to its route, against
173 cells and 492 nets in the ninth pass. The route's fourth attempt ended with no marker after 15 min 41 s.

.. code-block:: text

   SIGNOFF OPEN kintampo_mee (not signed off): 23 passed; open: slack, clocks, electrical, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Final database
     - Ninth pass
     - Tenth pass
   * - setup at SS (func)
     - -78.2 ps, 105 endpoints, -2.9 ns
     - -72.0 ps, 129 endpoints, -2.3 ns
   * - worst hold at SS, TT and FF, func
     - -53.1, -55.0 and -59.1 ps
     - +25.5, +17.3 and +8.4 ps
   * - worst hold, shift
     - -59.1 ps
     - -0.09 ps at FF (one endpoint)
   * - clock-pin slew at TT (``clocks``)
     - 209.0 ps, 176 pins over 60
     - 66.6 ps, 38 pins over 60
   * - pins over the slew limit at SS, TT and FF
     - 203, 82, 84
     - 170, 60, 63
   * - register insertion at SS, TT and FF
     - 574.8, 436.7 and 360.5 ps
     - 509.4, 380.1 and 315.8 ps
   * - register skew at SS, TT and FF
     - 154.0, 121.0 and 106.4 ps
     - 89.0, 64.3 and 61.5 ps
   * - clock report figures over their budgets
     - 18
     - 12
   * - port-register skew at SS, func
     - 40.2 ps
     - 39.8 ps
   * - standard cells
     - 123,478
     - 123,477
   * - power in the sustained workload
     - 108.8 mW
     - 108.7 mW
   * - static IR drop, worst rail at 0 um
     - 1.01%
     - 1.01% (7.0 mV)

The worst setup path is still ``u_scheduler/form_valid_q`` to ``u_active/key_q[4]``. The one hold miss is in shift
mode at FF, from the port ``mem_rsp_tag[26]`` to ``u_mem_port/arrival_tag[26]``, by 0.09 ps. The clock-pin slew
is over at 38 pins of pending-table and active-table clusters, the worst ``u_pending/g_entry[12].address_high[9]``
(66.6 ps), behind gates that the tree step left at ICGx4. runs/clock-driver-sizing.rst sizes them in the tree step
for the next pass. The clock report's budgets are missed on insertion at every corner, on the register skew at FF
(61.5 against 60 ps) and on the slews at TT.

Routing, DRC (68,569 markers, all in stock classes), LVS, IR, equivalence, the gate-level bench, the bench,
coverage, mutants (29 of 30, 19 of 20), power and the placement, grid and macro checks passed. Of the project's own
checks, scan shift, scan capture, reset-x, views, power sources and floorplan passed, and size (123,477 cells
against 115,000), congestion (region overflow 4, 41.6% of gcells over 90%, from the same global route), the line
rate (12.001) and the clock report failed.

.. image:: tenth-pass.png

The picture is of the tenth pass's final database, drawn by ``scripts/layout_picture.py``.

Eleventh pass
-------------

The eleventh pass adds the ECO's slew sizing. Its first start stopped in the setup repair on EST-0104 after the
sizing, and it ran again at c05d663, which reads the parasitics again after each round:

.. code-block:: text

   eco: slew sizing round 1, 45 slow drivers, 43 stepped up, 84 slew violations
   eco: slew sizing round 2, 3 slow drivers, 1 stepped up, 83 slew violations
   eco: 551 cells swapped to another threshold voltage in place, 76 connected anew in place
   eco: 149 cells added, resized or moved, 0 removed, 412 nets to route again

Legalization placed every changed cell without a fallback, and the ECO's route stopped on the same five pins
without access as in the tenth pass, in the same order, and ended with no marker at its fourth attempt after
14 min 15 s.

.. code-block:: text

   SIGNOFF OPEN kintampo_mee (not signed off): 23 passed; open: slack, clocks, electrical, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Final database
     - Tenth pass
     - Eleventh pass
   * - setup at SS (func)
     - -72.0 ps, 129 endpoints, -2.3 ns
     - -55.7 ps, 118 endpoints, -1.75 ns
   * - worst hold at SS and FF, func
     - +25.5 and +8.4 ps
     - +25.6 and +7.7 ps
   * - worst hold, shift at FF
     - -0.09 ps (one endpoint)
     - -0.74 ps (the same endpoint)
   * - pins over the slew limit at SS, TT and FF
     - 170, 60, 63
     - 70, 55, 56
   * - clock-pin slew at TT
     - 66.6 ps, 38 pins over 60
     - 66.5 ps, 39 pins over 60
   * - register insertion and skew at SS
     - 509.4 and 89.0 ps
     - 508.8 and 88.4 ps
   * - register skew at FF
     - 61.5 ps
     - 61.6 ps
   * - clock report figures over their budgets
     - 12
     - 12
   * - port-register skew at SS
     - 39.8 ps
     - 39.8 ps
   * - standard cells
     - 123,477
     - 123,477
   * - power, static IR drop at 0 um
     - 108.7 mW, 1.01%
     - 108.7 mW, 1.01%
   * - DRC markers, all in stock classes
     - 68,569
     - 68,460

The worst setup path is now ``u_scheduler/loading_entry_q[3]`` to ``u_scheduler/entry_state[41]``, the class that
led the routed database before either ECO. The worst slew pin is still ``u_tag_check/_4094_/A`` (0.83 ns at SS),
behind a driver that is fast and a wire that is long. The shift hold miss is on the port path
``mem_rsp_tag[26]`` to ``u_mem_port/arrival_tag[26]`` (an input buffer and an AND2 in front of the register), which
the ECO's shift repair left at +10 ps or more on its estimates. It was not traced. The sign-off command refers the
port's input delay to the clock pin of the register nearest the mean arrival (``u_config/ring_key_data[23]`` in
this database), and whether the ECO's session chose the same register was not checked. Every other check gave the tenth pass's result.

.. image:: eleventh-pass.png

The picture is of the eleventh pass's final database. No ``signoff run --release`` was made on either database.

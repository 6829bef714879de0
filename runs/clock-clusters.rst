Smaller gated clusters
======================

This trial split the clock gates' register clusters smaller and limited the width of every spine tap, to bring the
clock-pin slew under 60 ps at the slow corner on routed wires. It met that on the global route but was withdrawn,
because the extra clock gates and hold buffers raised the global-route overflow from 739 to 4,244 and cost setup
and hold. Main keeps the tree of runs/reset-tree.rst.

Cause
-----

The eighth pass (runs/eighth-pass.rst) failed the sign-off clock-pin slew at TT with 68.2 ps at 9 register clock
pins, and the clock report gave 91.0 ps at TT at the inputs of 16 clock gates. Every clock net of its final
database was timed with the sign-off command's SS and TT extractions (a script outside the repository, reading the
tree with ``clock_tree_walk``). At SS, 121 of the 1,772 gate-driven nets put over 60 ps on a register clock pin,
against none of the 136 nets driven by a BUFx8 leaf buffer, whose worst was 44.6 ps with 21 registers.

.. list-table::
   :header-rows: 1

   * - ICGx4 clusters at SS, eighth pass
     - Nets
     - Median worst pin (ps)
     - Largest (ps)
   * - 1 to 4 registers
     - 491
     - 19.6
     - 46.0
   * - 13 to 16 registers
     - 276
     - 37.7
     - 58.2
   * - 17 to 20 registers
     - 112
     - 61.5
     - 78.0
   * - 21 to 24 registers
     - 78
     - 59.7
     - 75.4

Clusters of at most 16 registers within 16 um reached at most 58.2 ps at SS. The one spine tap over the limit,
``clock_spine_third_0_1_1_1``, drove 16 gates over 29 by 56 um. Its net had 18.7 fF and 3.5 kOhm, so its far
loads saw 93.0 ps at SS even after the ECO had sized it to a BUFx24.

Change
------

The gated clusters were held to 16 registers within 16 um (``CLOCK_GATE_FANOUT``, ``CLOCK_GATE_SPAN``), while the
buffered clusters kept 24 within 24 um. The spine of each channel got another level whenever one of its taps would
span more than 40 um (``CLOCK_TAP_SPAN``). The trial ran the clock tree and the global route on the placement of
4f245b3 (runs/reset-tree.rst) at 4 threads.

Result
------

Clock slews were read on both global routes with global-route parasitics at SS, by the same script:

.. list-table::
   :header-rows: 1

   * - Global route at SS
     - 4f245b3
     - Smaller clusters
   * - register clock pins over 60 ps
     - 1,798 (worst 97.2 ps)
     - 0 (worst 53.9 ps)
   * - clock gate inputs over 60 ps
     - 73 (worst 96.0 ps)
     - 60 (worst 85.2 ps)
   * - buffer inputs over 60 ps
     - 7
     - 2 (worst 183.8 ps, ``clock_trunk_5``)
   * - gated clusters (gate clones)
     - 1,802 (1,543)
     - 2,733 (2,474)
   * - hold buffers of the tree step
     - 3,567
     - 4,006
   * - cells after the global route
     - 117,545
     - 121,812
   * - routing demand, total overflow
     - 2,477,268, 739
     - 2,593,740, 4,244
   * - setup WNS and TNS, worst hold
     - -135.9 ps, -2.5 ns, +8.5 ps
     - -257.1 ps, -9.3 ns, -16.4 ps
   * - pins over the slew limit
     - 44
     - 135

The register pins meet the limit, but each of the 931 new gates brings its own enable and test-enable nets, and
the smaller clusters split each pending-line entry's registers over more leaves, whose differing arrivals most likely cost
hold on the scan paths inside an entry (``u_pending/g_entry[6].address_high[20]`` to ``mesh_id[7]``, -16.4 ps).
The worst setup path is the ring exit's state into the upper line buffer, the class that the RTL change of
runs/setup-classes-2.rst removes. The gate inputs stay over the limit on the tap nets, so the tap span rule did
not remove their cause, which is the tap's wire and not its fanout.

Not run
-------

Nothing here was detailed-routed or timed at TT on routed wires. The global-route estimate of clock slew reads
much higher than the sign-off extraction (1,798 register pins over 60 ps at SS against 121 nets on the eighth
pass's routed database), so only the comparison between the two columns is meaningful.

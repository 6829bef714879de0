Clock tree and hold repair
==========================

``flow/cts.tcl`` builds the tree of ``clk`` from LVT buffers (BUFx4, BUFx8, BUFx12f) with clock wires modelled on
M5, hangs each SRAM clock pin on the nearest leaf of the ungated register tree, reads the constraints again with
the tree in place (port budgets then count from the mean clock arrival), and repairs setup at SS and hold at FF
with a 10 ps margin. Both corners are loaded in one session.

First tree
----------

The first tree was built on the placed database of an earlier netlist of the same RTL, with the scan chains
stitched by location alone. Hold repair met a wall of shift paths:

.. code-block:: text

   [INFO RSZ-0046] Found 10463 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -150.807 | -104777.977 | u_active/g_secret[4].tweak[24]$_SDFF_PN0_/SI
       final |       1 |   10450 |            0 |    +3.5% | -64.490 | -5108.581 | u_active/g_secret[4].tweak[24]$_SDFF_PN0_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   worst slack max -154.28
   worst slack min -57.55

A count of the hold misses on the tree before repair, by endpoint pin at FF, gave:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Misses
   * - scan input (SI) of a flop
     - 4,812
   * - SRAM input
     - 615
   * - data input (D) of a flop
     - 742
   * - Total
     - 6,175

The registers' clock arrivals spread over about 150 ps, because the 113 clock gates each start a subtree of their
own. A chain stitched by location alone joins flops of different gates at almost every step, so most shift paths
ran from an early branch to a late one.

Fix
---

``stitch_scan_chains`` in ``flow/scan.tcl`` now keeps the flops of each clock net together, in a serpentine of
5.4 um bands inside the group, orders the groups by centroid and cuts the list into 16 chains of equal length. A
chain then moves from one clock net to another about 130 times in all, instead of at almost every flop. The same hold
repair was also kept from spending setup slack (``-allow_setup_violations`` dropped).

Second tree
-----------

On the current netlist with the new stitching:

.. code-block:: text

   scan: 113 clock groups
   [INFO CTS-0036]  inserted 61 delay buffers
    final |       5 |     599 |       99 |      4 |    19 |    +0.0% |  -50.623 |    -2120.9 |     -130.5 |      3 | u_mem_port/match_q$_SDFF_PN0_/D
   [INFO RSZ-0046] Found 3991 endpoints with hold violations.
    final |       3 |    4761 |            0 |    +1.8% |  10.001 |   0.000 | u_pending/g_entry[12].address_high[0]$_DFF_P_/SI
   worst slack max -56.83
   worst slack min -10.87
   tns max -3239.43

.. list-table::
   :header-rows: 1

   * - Tree
     - Hold endpoints
     - Hold buffers
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - First (location stitching)
     - 10,463
     - 10,450
     - -154.3
     - -57.6
   * - Second (clock-group stitching)
     - 3,991
     - 4,761
     - -56.8
     - -10.9

The worst setup path after the tree is an input port, ``mem_rsp_id``, that passes through the pending-line look-up
(11 gate levels and 5 buffers) before ``u_mem_port/match_q`` inside a 400 ps budget. The tree's mean insertion
delay at SS is about 475 ps, because the tree builder delays the ungated registers by a chain of 11 buffers to
meet the gated branches (each clock gate adds an ICGx1 and three buffer levels). The hold figures after legalization
rest on placement parasitics and are estimates until the routed run.

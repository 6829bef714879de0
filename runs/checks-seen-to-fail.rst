Flow checks seen to fail
========================

Each of the flow's own checks was run once on an input that it must reject. Every one stopped with a non-zero exit.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - Constraint that matches nothing (``read_constraints``)
     - ``func.sdc`` with ``mesh_rsp_data`` misspelt ``mesh_rsp_datum``
     - ``constraints: [WARNING STA-0366] port 'mesh_rsp_datum' not found.``
   * - Unconstrained endpoint (``check_constraints``)
     - ``pdn.odb`` before the scan stitch, with every SI pin open
     - ``constraints: Warning: There are 15462 unconstrained endpoints.``
   * - Illegal macro (``check_macros``)
     - ``place.odb`` with ``u_key_stage0`` moved 9 um west onto ``u_key_white``
     - ``macros: u_ring/u_key_stage0.u_sram/u_macro overlaps u_ring/u_key_white.u_sram/u_macro``
   * - Unconnected supply (``check_power_grid``)
     - ``pdn.tcl`` without its macro grids
     - ``[WARNING PSM-0039] Unconnected instance u_ring/u_key_white.u_sram/u_macro/VDD`` and
       ``[ERROR PSM-0069] Check connectivity failed on VDD.``
   * - Floorplan and scan targets (``scripts/check_floorplan.py``)
     - ``pdn.odb`` in place of the placed design
     - ``check: FAIL scan chains: 16 chains, each ending on its own scan_out: 0`` and ``3 failed``
   * - Floorplan and scan targets
     - a database that does not exist
     - ``check: FAIL could not run: RuntimeError('no database ...')``
   * - Congestion (``scripts/congestion.py``)
     - ``place.odb``, which has no global route
     - ``congestion: the database has no global-route grid``
   * - Clock limits (``scripts/clock_report.py``)
     - the stock tree's clock-tree database, before repair, with estimated parasitics
     - ``clock_report: over the limit at TT func: sinks slew 197.8 ps over 60.0`` and ``FAIL: 5 figures over their limits``

Note that ``check_placement`` passed the overlapping macros without a word, which is why ``check_macros`` exists.
The floorplan check also caught a real fault on its first run: the west pins were drawn 0.024 um wide along the
edge instead of across it, so 36 pins failed the pin-side check until ``place_edge`` turned their shape.

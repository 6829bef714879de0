Hand-off views of the sign-off pass
===================================

``make views`` had written the hand-off views of the sign-off pass (runs/signoff-pass.rst), and its ``views``
check passed because it only built them. This run read them back with the new ``scripts/check_views.py`` and
rebuilt them from a copy of the pass's final database with the corrected scripts, two threads and no flow stage
rerun:

.. code-block:: text

   make views FLOW_BUILD=build/flow THREADS=2 -o build/flow/final.odb -o build/flow/final.def -o build/flow/final.v -o build/flow/final.gds
   python3 scripts/check_views.py --views build/views --flow build/flow

The pass had written no netlist without physical cells, so the check stopped at the missing view. With the new
physical netlist placed beside the old views, it found four faults (21 failures):

.. code-block:: text

   check_views: FAIL LEF: M1 is not obstructed over the whole block
   check_views: FAIL LEF: obstructions on layers above M7 or outside routing: LVTN LVTP RVTN RVTP SLVTN SLVTP
   check_views: FAIL netlist kintampo_mee.v: holds 442706 taps and fill
   check_views: FAIL Liberty SS: area 28904.859 um2, not the outline's 45351.3816
   check_views: FAIL Liberty SS: supply pins {}, not VDD as primary_power and VSS as primary_ground
   check_views: FAIL Liberty SS: 4 of 2284 ports lack their arcs against clk, such as scan_en (hold_rising setup_rising), scan_mode (hold_rising setup_rising), VSS (hold_rising setup_rising), VDD (hold_rising setup_rising)

Causes and fixes
----------------

``write_abstract_lef -bloat_occupied_layers`` blocks the extent of the layout, which ends at x = 258.761 um, 2.06 um
short of the east edge, and it adds the six implant layers. ``flow/abstract.tcl`` now redraws the obstruction
section as the whole outline on M1 to M7.

The netlist view was a copy of ``final.v``, which holds every tap and filler. ``flow/abstract.tcl`` now writes
``kintampo_mee.v`` without the 30 masters that have no signal pin, and ``kintampo_mee_physical.v`` with them and
with the supply connections.

``write_timing_model`` gives the cell the area of its instances (28,905 um2) and lists ``VDD`` and ``VSS`` as signal
inputs. ``flow/views.tcl`` now writes the outline's area and turns both into ``pg_pin`` groups with a
``voltage_map``. OpenSTA reads the corrected model and reports the two pins as power and ground.

The model was written with the case analysis of ``func.sdc``, which holds ``scan_en`` and ``scan_mode`` at zero, so
those two ports had no arc. The run-time copy of the constraints now leaves the case analysis out, and the chip must
hold both ports at its own level. The ``scan_en`` setup arc is then 2,554 ps at SS, which only the shift mode meets.

.. list-table::
   :header-rows: 1

   * - Item
     - Views of the pass
     - Rebuilt views
   * - LEF obstructions
     - 0 to 258.761 um on M1 to M7 and six implant layers
     - 0 to 260.82 um on M1 to M7
   * - netlist without physical cells
     - none (``kintampo_mee.v`` held 442,706 taps and fillers)
     - 112,787 instances
   * - physical netlist
     - none
     - 555,493 instances, with ``VDD`` and ``VSS``
   * - Liberty area
     - 28,904.859 um2
     - 45,351.3816 um2
   * - Liberty pins with their arcs
     - 2,280 of 2,284, ``VDD`` and ``VSS`` among the pins
     - 2,282 of 2,282, with ``VDD`` and ``VSS`` as supply pins
   * - ``check_views.py``
     - 21 failed
     - passed

Each corner took about four minutes with two threads. The SPEF files of the three corners are the same after
their date line, because the kit has one set of extraction rules.

Port paths
----------

To give the integration notes the port figures, one flat OpenROAD session for each corner read the pass's final
database, the kit's views of that corner, the corner's SPEF from these views and ``constraints/func.sdc`` after
``set ::clock_tree_built 1``, and reported the worst path from or to each interface's ports
(``report_checks -from`` or ``-to`` the ports, ``-format end``):

.. code-block:: text

   SS  u_pending/busy_q[19]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L) 1511.51 1654.43 -142.93 (VIOLATED)
   SS  u_mem_port/parked_q$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1512.95 1714.83 -201.88 (VIOLATED)
   SS  mesh_rsp_data[0] (output)            1189.33  973.86  215.47 (MET)
   SS  mem_req_id[3] (output)               1289.33 1183.52  105.81 (MET)
   FF  u_mesh_port/request_address[31]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  470.46  462.21   -8.25 (VIOLATED)
   FF  u_mem_port/arrival_line[394]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  466.88  468.09    1.21 (MET)
   FF  mesh_rsp_valid (output)               415.96  373.12  -42.84 (VIOLATED)
   FF  mem_req_addr[39] (output)             415.96  435.79   19.83 (MET)

The SS lines are setup and the FF lines hold. The session's script was not kept in the repository, and TT was not
run.

Hand-off netlist with its SPEF
------------------------------

To see what a chip tool gets, a standalone OpenSTA session read the kit's SS libraries, ``kintampo_mee.v`` and
``kintampo_mee_SS.spef`` of these views and ran ``report_parasitic_annotation -report_unannotated``. It read the SPEF
without a warning and reported:

.. code-block:: text

   Found 831 unannotated drivers.
   Found 0 partially unannotated drivers.

574 of them are the clock tree's dummy loads (``clkload*``), whose outputs are open. The other 257 are in
``u_tweak_entry`` and ``u_tweak_exit``: 256 cells that drive the 128 bits of ``u_tweak_entry/exit_mask`` and
``u_tweak_exit/entry_mask``, and one tie cell (``u_tweak_exit/_2617_``). In the final database each of those nets has its driver and no load or wire, so
synthesis left two unused 128-bit mask outputs of the tweak generators with their logic. That is logic without a
function, and it was not traced further.

Not fixed
---------

Reading the SPEF back onto the database in the view session gives 33 warnings for one net and one instance of the
memory port's clock-gate clone:

.. code-block:: text

   [WARNING STA-1650] build/views/kintampo_mee_SS.spef line 1054420, net clonenet_1_u_mem_port/response_clk not found.
   [WARNING STA-1648] build/views/kintampo_mee_SS.spef line 9315814, instance clone_1_u_mem_port/u_response_gate.u_icg:CLK not found.

The database keeps the module hierarchy, and the clone's names contain a ``/`` although it sits at the top, so the
reader looks for a module ``clonenet_1_u_mem_port`` that does not exist. That net has no parasitics in the Liberty
models. The flat hand-off netlist reads the same SPEF without the warning. ``check_views.py`` does not catch either
point, because it reads the port section of the SPEF and not every net.

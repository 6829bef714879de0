Link pins by data flow and the crossing budget
==============================================

The first full pass overflowed the global route over the second macro stack (runs/signoff-pass.rst). Two changes
took the 512-bit buses off the stacks: the pins of both links were placed by data flow over the second channel, and
the hash takes its line there and streams one word a cycle to the multiplier (runs/hash-stream.rst). Both runs below
used the development driver of the flow stages (floorplan, power grid, placement) with 4 threads, then a global route
of the placed database with its overflow passes capped at 10 and no clock tree, as in runs/ring-fences.rst.

Cause
-----

``scripts/crossings.py`` on the pass's placed database counted 1,215 nets over the second stack's macros, 67% of
its 1,827 free M6 tracks. The pins of the first pass were spread over each whole edge in interface order, so the
response data of both links sat east of the second stack, two channels from the line buffer that every 512-bit bus
reads or writes:

.. code-block:: text

   crossings: stack 2 over the macros: x 126.6 to 164.3, y 21.6 to 152.4 um: 1215 nets on 1827 tracks (M2 0, M4 0, M6 1827), 67%
   crossings:       119  u_mem_port to u_line_buffer: arrival_buffer_line
   crossings:       109  u_hash to u_hash: u_hash/*
   crossings:       109  u_tag_check to u_tag_check: u_tag_check/*
   crossings:        62  u_tag_check to u_line_buffer: buffer_data
   crossings:        43  u_line_buffer to port: line_data

Fix
---

``flow/floorplan.tcl`` now places the data pins of each link around the middle of the second channel, request and
response bits alternating at every second M5 track (``DATA_PIN_PITCH`` 0.096 um), and the control pins of both
directions west of them at 0.384 um. The tag check and the hash feed count in the second channel's share of the width,
and the die is the frozen outline (``DIE_WIDTH``, ``DIE_HEIGHT``) instead of a size derived from the netlist.

The first run (pins-e1) placed the frozen netlist with the new pins and channels. The second (pins-e2) placed the
netlist with the hash feed, the three feeder and line-buffer changes of runs/line-rate.rst not yet merged.

.. code-block:: text

   pins-e1  Total          5284237       2613619           49.46%            18 / 12 / 4846
   pins-e2  Total          5292201       2491995           47.09%            14 / 12 / 920

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (fence-3)
     - pins-e1
     - pins-e2
   * - nets over the first stack's macros
     - 866 (47%)
     - 894 (49%)
     - 755 (41%)
   * - nets over the second stack's macros
     - 1,215 (67%)
     - 944 (52%)
     - 942 (52%)
   * - nets over the third stack's macros
     - 665 (38%)
     - 514 (29%)
     - 607 (34%)
   * - busiest strip
     - 349 of 1,096 (32%)
     - 335 of 1,096 (31%)
     - 234 of 1,110 (21%)
   * - placed setup WNS, estimated wires
     - -45.8 ps
     - -79.6 ps
     - -33.9 ps
   * - capped global-route overflow
     - 10,172
     - 4,846
     - 920
   * - setup WNS on global routes
     - -395.4 ps
     - -685.1 ps
     - -371.6 ps
   * - placed cells
     - 110,693
     - 110,693
     - 110,646

The pins alone cut the overflow by half, but the hash line and the tag check still crossed the second stack, and the
worst routed path of pins-e1 ran from the whitening register over the first stack into stage 0 through a congested
detour. With the hash feed, every stack and strip is inside the 60% budget and the overflow fell to 920. What is
left sits at the west pin face of ``u_line_hi`` (the line-buffer write data, 402 of the overflow around
x = 125 to 145 um, y = 100 to 160 um) and at the south end of the second stack, where the read data of
``u_key_stage4`` and the exit state meet the memory link's pins (381).

.. code-block:: text

   congestion_map: overflow in 10 um squares: '.' up to 20, 'o' up to 100, 'O' up to 300, '#' above
      150 |    .        o..           |
      140 |    .        O.      .     |
      130 |             o.            |
      120 |             o..           |
      ...
       30 |             o             |
       20 |        o    O. .  o       |
       10 |        .    o. .          |
        0 |             o.            |

Not checked: these placements had no clock tree, and their global routes were capped and had no repair, so their
slack figures are only a comparison between floorplans.

Line-buffer pin faces
---------------------

Each line buffer has its 256 read pins and its 256 write pins on every M4 track of two 12.3 um spans of its pin face,
so every one of those routes must leave the face on M4 and turn onto a vertical layer within a few microns. In
pins-e2 the placer had put the write multiplexer's cells right against the face, and the column in front of
``u_line_hi`` carried 402 of the 920 overflow. ``flow/floorplan.tcl`` now puts a partial placement blockage of 30%
density, 5.4 um wide, in front of each line buffer's pin face (``FACE_WIDTH``, ``FACE_DENSITY``), starting 0.54 um
clear of the halo because ``check_placement`` does not accept the row end caps inside a blockage (the first try
stopped with ``[WARNING DPL-0004] Placed in rows check failed (348)`` on the end caps).

The run pins-e3 placed the merged RTL (hash feed and the three feeder and line-buffer changes of runs/line-rate.rst),
so it differs from pins-e2 in 948 cells as well as in the blockage.

.. code-block:: text

   pins-e3  Total          5282883       2472049           46.79%            15 / 11 / 558

.. list-table::
   :header-rows: 1

   * - Figure
     - pins-e2
     - pins-e3
   * - capped global-route overflow
     - 920
     - 558
   * - of it in front of ``u_line_hi`` (x 125 to 145 um, y 100 to 160 um)
     - 402
     - 269
   * - of it south of the second stack (x 70 to 145 um, y 0 to 35 um)
     - 381
     - 148
   * - nets over the second stack's macros
     - 942 (52%)
     - 899 (49%)
   * - placed setup WNS, estimated wires
     - -33.9 ps
     - -1.5 ps
   * - setup WNS on global routes
     - -371.6 ps
     - -350.9 ps
   * - placed cells
     - 110,646
     - 111,594

The placement picture of pins-e2 (runs/pins-e2-place.png) was drawn by ``scripts/layout_picture.py``, and its full
overflow map (runs/pins-e2-congestion.txt) was written by ``scripts/congestion_map.py`` from the global router's
congestion report.

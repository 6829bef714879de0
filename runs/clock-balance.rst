Balancing the clock tree
========================

These runs take the placed database of main's current netlist, with the tweak generator flattened
(runs/tweak-flatten.rst), through the clock-tree stage only, with the settings of ``flow/config.mk`` and 2 threads
each. Every figure rests on parasitics estimated from placement, with clock wires modelled on M5. The routed
figures come with the next full pass, since no global route, detailed route or extraction was run here.

Cause
-----

The last routed database missed sign-off's port window at SS by 44 ps (723 of 2,425 port registers over 50 ps) and
the clock-pin slew at TT by 22.9 ps. To find where the spread comes from, the unchanged ``flow/cts.tcl`` was stopped
after the tree and before timing repair (run ``tree-base``), and the arrival of every register clock pin was read at
SS and FF with the leaf driver, the channel and the chain of buffers above it. At SS:

.. list-table::
   :header-rows: 1

   * - Leaf drivers
     - Drivers
     - Registers
     - Late arrival at SS (ps)
   * - other clusters, west (7 spine stages and a trim buffer)
     - 800
     - 6,751
     - 356 to 412
   * - other clusters, second (6 spine stages)
     - 335
     - 3,609
     - 350 to 414
   * - other clusters, third (5 spine stages)
     - 249
     - 2,045
     - 363 to 411
   * - other clusters, east (5 spine stages)
     - 203
     - 2,372
     - 367 to 425
   * - input-port clusters, two spine levels up
     - 80
     - 1,116
     - 307 to 351

Three causes stand out. The input-port clusters were fed two spine levels up and came 45 to 57 ps before the mean
register arrival on average, so 440 port registers were outside the 50 ps window at SS, every one of them in those
clusters. The registers that launch to output ports were within +37 ps. Inside each channel the other
clusters still spread over 48 to 64 ps, although the trim had brought the channel means within 11 ps of each other.
Most of that spread is the leaf driver's own load, since the registers of one driver lie within 7 ps of each other.
A development script outside the repository grouped the drivers by kind and fanout (delay from the driver's clock
input to the mean of its registers, ps at SS):

.. code-block:: text

   -- driver delay (sink mean - input) by kind, fanout bins
     ('icg', 0) n=444 mean 30.1 min 22.3 max 44.0
     ('icg', 6) n=515 mean 39.6 min 28.0 max 51.0
     ('icg', 12) n=447 mean 44.7 min 33.7 max 62.7
     ('icg', 18) n=124 mean 49.7 min 41.0 max 60.1
     ('leaf', 18) n=72 mean 40.4 min 37.5 max 44.6

The rest is the wire from the tap. The clock inputs of the drivers of one channel spread over 19 to 44 ps at SS.
The latest clusters were the tweak registers of the active-line table in the east channel, 22 registers behind each
ICGx4. The trim also does not hold across corners. The east channel's drivers saw the clock 11 ps after the west
channel's at SS but 23 ps after them at FF, because the west channel reaches its registers through more cells and the
east channel through more trunk wire.

Fix
---

``flow/cts.tcl`` now balances every leaf driver after the trim. It measures the mean arrival of each driver's
registers (late at SS, early at FF), takes the arrival that 90% of the drivers reach as the target at each corner,
and puts BUFx2 delay buffers in front of the early drivers' clock inputs. One buffer in front of the earliest driver
measures the step first. Each driver then gets the count whose larger error against the skew budgets of SS and FF
is least, and a second pass against the same targets adds what the first fell short by. The input-port clusters are
fed one spine level up instead of two (``CLOCK_PORT_LEVEL`` 1) and balanced to one delay buffer ahead of the target.
The leaf clusters are held within 24 um instead of 30 (``CLOCK_LEAF_SPAN``) to shorten the leaf nets. The macros
keep their feed two spine levels up, and the enables and scan chains are not touched.

A first attempt took the latest driver as the target and measured it again before the second pass. Pass 1 rounded
some drivers past the target, which raised the latest arrival, and pass 2 chased it:

.. code-block:: text

   cts: balance pass 1, 4593 delay buffers, other leaf drivers 1926, SS 392.0 to 431.4 ps, FF 209.9 to 235.9 ps
   cts: balance pass 2, 2243 delay buffers, other leaf drivers 1926, SS 413.1 to 449.9 ps, FF 221.3 to 240.4 ps

It was stopped before repair. The target is now fixed from the first measurement, and set at the 90th percentile so
that the heavy tweak clusters do not set it for every other cluster.

Runs
----

``cts-before`` is the unchanged stage, ``cts-after`` the stage with the fix, both ``openroad -exit flow/cts.tcl`` on
a copy of the same placed database in a build folder of their own. They ran one after the other and overlapped only
during the repair of ``cts-before``. The clock figures are from ``scripts/clock_report.py --spef ''`` on each
``cts.odb`` in the func and shift modes, which read the same.

The tree of ``cts-after``:

.. code-block:: text

   cts: 1644 clock gates cloned, 1900 gated clusters
   cts: 111 ungated clusters
   cts: 85 leaf drivers moved 1 spine levels up for input ports
   cts: before balance, other leaf drivers 1926, SS 354.3 to 422.2 ps, FF 187.7 to 232.5 ps
   cts: before balance, input-port leaf drivers 85, SS 324.8 to 361.5 ps, FF 171.1 to 194.2 ps
   cts: target 396.8 ps at SS and 214.9 ps at FF, one delay buffer adds 24.6 ps and 10.9 ps
   cts: balance pass 1, 1773 delay buffers, other leaf drivers 1926, SS 364.7 to 422.2 ps, FF 195.9 to 232.5 ps
   cts: balance pass 2, 1044 delay buffers, other leaf drivers 1926, SS 380.2 to 422.2 ps, FF 199.1 to 232.5 ps
   cts: balance pass 2, 1044 delay buffers, input-port leaf drivers 85, SS 360.1 to 387.0 ps, FF 191.5 to 205.4 ps
   cts: 2818 delay buffers in front of leaf drivers

The end of each stage:

.. code-block:: text

   cts-before
   [INFO RSZ-0046] Found 2618 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2554 hold buffers.
   worst slack max -84.74
   worst slack min 7.58
   tns max -17174.29

   cts-after
   [INFO RSZ-0046] Found 3268 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3265 hold buffers.
   worst slack max -81.19
   worst slack min -1.19
   tns max -21659.33

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-before
     - cts-after
   * - register insertion at SS, min to max (ps)
     - 308.3 to 424.9
     - 360.0 to 429.6
   * - register insertion at TT (ps)
     - 229.6 to 327.3
     - 274.4 to 325.4
   * - register insertion at FF (ps)
     - 186.0 to 272.6
     - 221.7 to 270.6
   * - register skew at SS, TT, FF (ps)
     - 116.6, 97.7, 86.6
     - 69.5, 51.0, 48.9
   * - worst port register from the mean arrival at SS, TT, FF (ps)
     - -69.3, -55.2, -47.0
     - -36.8, -24.1, -21.7
   * - macro clock pins against the mean register insertion at SS, TT, FF (ps)
     - -44.1, -30.4, -23.4
     - -62.9, -43.4, -33.0
   * - worst clock-pin slew at TT, buffers, gates, sinks (ps)
     - 57.8, 60.5, 58.7
     - 45.0, 55.2, 51.9
   * - clock gates cloned, delay buffers
     - 1,303, 0
     - 1,644, 2,818
   * - hold buffers of the stage
     - 2,554
     - 3,265
   * - setup WNS and TNS at SS after repair (ps)
     - -84.7, -17,174
     - -81.2, -21,659
   * - hold WNS at FF after legalization (ps)
     - +7.6
     - -1.2
   * - standard cells with taps
     - 115,420
     - 119,459
   * - design area with macros (``report_design_area``)
     - 29,098 um2
     - 29,522 um2
   * - run time, 2 threads
     - 35 minutes
     - 48 minutes

With the fix every clock figure of the budgets is met on the estimate, and ``clock_report.py`` passes all six
sessions, where it failed 12 figures on ``cts-before``. The register skew drops by 40% at SS and 44% at FF, and the
latest register is within 5 ps of where it was. The worst port register moves from the input-port clusters to the
memory port's arrival registers, now 37 ps early at SS. The macros lead the mean register by 19 ps more than before,
because the balance delays the registers and not the macros. The worst sink slew at TT is 51.9 ps, still on the tweak
registers of the active-line table.

The fix costs 711 more hold buffers and about 4,000 more cells. An ``openroad`` count of the cells that the hold
repair added, by the pin that each chain of hold buffers ends on, gave:

.. list-table::
   :header-rows: 1

   * - Hold buffers ending on
     - cts-before
     - cts-after
   * - a scan input from a register
     - 1,642
     - 2,162
   * - a port's input buffer
     - 859
     - 1,067
   * - other pins
     - 53
     - 36

The input-port clusters now sit about 25 ps ahead of the target instead of about 50 ps ahead of the mean, so 208
more buffers stand on input paths. The other 520 are on scan links, although the register skew fell. The 24 um span
made 344 more leaf clusters, so the chains cross between clusters of one gate more often, and a delay buffer in front of
one of two such clusters lengthens their unshared clock path, on which the 5% derates act. This was not analysed
further. The hold WNS of -1.2 ps is after detailed placement moved the repair's cells, and the setup TNS grew by
4.5 ns with the worst endpoint unchanged (``u_line_buffer/u_line_hi/u_macro/wd_in[253]``).

Open and not checked
--------------------

- The cell count of ``cts-after`` (119,459) is over the planned 115,000 of doc/spec.rst, section Size and timing,
  which ``scripts/check_floorplan.py --size`` holds the final database to. The balance needs fewer delay buffers
  if the leaf drivers are sized by load first, which was not tried.
- The extra hold buffers on the scan links were not traced pair by pair. Balancing the clusters of one gate against
  each other, rather than each against the target alone, was not tried.
- No global route, detailed route or extraction was run, so the routed figures of sign-off (clock-pin slew at TT of
  82.9 ps, port skew of 94 ps at SS) were not measured on the new tree. They come with the next full pass. The
  routed slew of the trunk and the tap nets (186 ps at ``clock_trunk_east/A`` on the last final database) is not
  addressed by this change.
- The two runs were not side by side. ``cts-after`` started 31 minutes after ``cts-before``, so their run times
  are not comparable.
- The copy of ``flow/cts.tcl`` that ``cts-after`` ran differs from the committed file only in two comments.
- ``signoff`` was not run on either database, and the ``equiv`` check of the clones and delay buffers was not
  repeated.

Clock skew probe: trunks through the east column
================================================

The clock tree of ``gopak_core`` starts at a buffer above each root gate and
one for the always-on branch, all in the activation spine where the column
channel meets it. Each branch then gets a buffer in every region that it
reaches (a spine, the east column, or the channel rows, which start in the
column channel above the activation memories). The tree builder grows a tree
below each of them and balances the branches with delay buffers
(``flow/cts.tcl``). The last routed core
(``route_rtl11``, run record "Core with clock gates from synthesis: rtl11
from the RTL to GDS", section "Final report") met the skew limit by 14 ps:

.. code-block:: text

   clk      always-on                               721     2.299     2.822     0.524
   clk      u_clock_ctrl.u_gate_array.u_cell       2890     2.137     2.658     0.521
   clk skew 0.686 ns over 5714 sinks (limit 0.700)

We probed from the placement of ``place_rtl11`` as ORFS flow variants
``skew0`` to ``skew4``, each taken through the clock tree and global routing
only, with 4 threads. ``skew0`` ran the unchanged flow and wrote the same
database as ``grt_rtl11``, the global route below ``route_rtl11`` (same
checksum), so it stands for that tree before detailed routing.

Cause
-----

The spread is not in the tree as the builder made it. Timed with the wire
model that the builder uses (Metal4 and Metal5), the tree of ``skew0`` had
0.315 ns of skew at the slow corner, 0.287 ns in the always-on branch and
0.189 ns in the array branch. Global routing took it to 0.629 ns, and
detailed routing to 0.686 ns. The array flops sit 14 or 15 cells deep in
every region, and within a region the spread stayed between 0.04 and
0.24 ns through all three stages. What moved was the arrival at the region
buffers:

.. list-table:: Output of the region buffers at the slow corner (ns), tree of ``route_rtl11``
   :header-rows: 1

   * - branch and region
     - tree builder's estimate
     - global route
     - routed
   * - array, activation spine
     - 1.257
     - 1.287
     - 1.333
   * - array, east column
     - 1.463
     - 1.491
     - 1.540
   * - array, array spine
     - 1.300
     - 1.474
     - 1.585
   * - array, channel rows
     - 1.697
     - 1.921
     - 2.019
   * - always-on, channel rows
     - 1.131
     - 1.313
     - 1.286
   * - always-on, front-end spine
     - 1.245
     - 1.602
     - 1.713

The regions whose trunks cross a band of macros came 0.17 to 0.36 ns late.
Over a macro only Metal5 is free, so a vertical trunk has to pass through the
column channel, the 40 um gap between the two macro columns, or through the
east column. The column channel is nearly full of signal wires (62 signal
nets had Metal4 guides in it at the W0/W1 band, and no clock net), so global
routing took the trunks that the builder had laid straight through it around
through the east column:

.. list-table:: Clock trunks at global route of ``skew0`` (um)
   :header-rows: 1

   * - net
     - branch
     - bounding box
     - Metal4 and Metal5 guides
   * - ``clk_window``
     - window, root to its top buffer
     - 429
     - 1,944
   * - ``clknet_1_0_0_clk_window``
     - window, to the activation spine
     - 418
     - 1,937
   * - ``clknet_1_0_0_clk_array``
     - array, to the array spine
     - 811
     - 1,901
   * - ``clk_always_on17529``
     - always-on, root to its top buffer
     - 814
     - 1,858
   * - ``delaynet_58_clk``
     - array, to the channel rows
     - 384
     - 1,814
   * - ``delaynet_55_clk``
     - always-on, to the front-end spine
     - 266
     - 1,663

The tree builder had balanced the branches on the straight lengths. The
earliest sinks of the array branch are in the east column
(``u_array.u_requant.shift[32]``, 2.137 ns routed), whose trunk stays in the
activation spine, and the latest are the W1 read-data flops in the array
spine (2.658 ns), whose buffer received its edge with 0.38 ns of slew over
the 1.9 mm detour. In the always-on branch the earliest are the SPI flops in
the channel rows (2.299 ns) and the latest the synchronizer flops at the
west end of the front-end spine (``u_csr.u_privacy_sync.first_stage``,
2.822 ns), behind the second detour and a leaf buffer 890 um away. The SRAM clock
pins lie within the range of the flops of their region (the rewind buffer's
at 2.712 and 2.805 ns in the front-end spine). The tree builder did,
however, put the buffers for the clock pins of the activation memories, the
feature window and the filter bank into the channel rows on the far side of
each SRAM, so that the clock wire of ``u_filterbank.u_fb.u_macro/A_CLK``
went around the macro (0.469 ns of slew at global route).

Change
------

Trunks to other regions now run in the east column, 40 um in from its edge,
where nothing blocks them. For every region other than the root gates' own,
``flow/cts.tcl`` puts the region buffer on the region's row nearest the root
gates in that column, and a trunk buffer in the activation spine at the same
column drives it. The trunk nets have a single load, so the tree builder
leaves them as they are, and the top of each branch is built inside the
activation spine alone. ``flow/backend.mk`` now passes the whole option list
of the tree builder in ``CTS_ARGS`` with ``-no_obstruction_aware`` added.
Without its own rule for moving buffers off macros, detailed placement puts
the buffers of the SRAM clock pins in the row that faces the pins.

Probes
------

``skew1`` had the trunk column alone. ``skew2`` also gave the clock pins of
each SRAM a buffer of their own in the facing row, inserted as a resizer
buffer so that the tree builder would leave its net alone. The builder then
skipped every region net that had such a buffer among its loads and built no
tree there:

.. code-block:: text

   [WARNING CTS-0105] Net "clk_array_spine117530" already has clock buffer clkmacro17555. Skipping...
   worst slack max -0.21
   worst slack min -2.51

It was stopped during global routing. ``skew3`` is ``skew1`` with
``-no_obstruction_aware``, and ``skew4`` ran the same from the work tree's
``flow/cts.tcl`` and ``flow/backend.mk`` without overrides. It gave the same
clock tree database as ``skew3`` and the same arrivals at every sink.

The global-route figures come from ``scripts/check_clock_tree.py`` with
``--estimate global_routing``. The skew is the same in the functional, shift
and MBIST modes:

.. code-block:: text

   slow corner, func mode: pad 0.231 ns and ring wire 0.100 ns ahead of the core's clk pin
     clk      always-on                               721     2.305     2.556     0.251
     clk      u_clock_ctrl.u_gate_array.u_cell       2890     2.249     2.490     0.241
     clk      u_clock_ctrl.u_gate_verifier.u_cell     834     2.341     2.489     0.148
     clk      u_clock_ctrl.u_gate_window.u_cell      1269     2.307     2.459     0.152
     clk insertion in the core 2.556 ns, from the pad 2.887 ns (limit 3.500), latest at u_csr.wake$_DFFE_PN0P_/CLK
     clk skew 0.307 ns over 5714 sinks (limit 0.700)

.. list-table:: Clock tree and timing, ``skew0`` (tree of ``route_rtl11``) and ``skew4``
   :header-rows: 1

   * - figure
     - ``skew0``
     - ``skew1``
     - ``skew4``
   * - skew at global route, slow (ns)
     - 0.629
     - 0.322
     - 0.307
   * - skew at global route, fast (ns)
     - 0.445
     - 0.234
     - 0.176
   * - insertion from the pad at global route, slow (ns)
     - 3.077
     - 2.902
     - 2.887
   * - insertion from the pad at global route, fast (ns)
     - 1.622
     - 1.467
     - 1.409
   * - skew and insertion on the tree builder's wire model, slow (ns)
     - 0.315, 2.728
     - 0.274, 2.818
     - 0.355, 2.898
   * - skew and insertion on the clock check's placement estimate, slow (ns)
     - 0.503, 3.289
     - 0.633, 3.637
     - 0.620, 3.616
   * - highest clock-path slew at global route, slow (ns)
     - 0.469
     - 0.461
     - 0.199
   * - delay buffers from the tree builder
     - 81
     - 95
     - 95
   * - setup and hold WNS after the repair on the tree (ns)
     - +0.05, +0.10
     - +0.05, +0.10
     - +0.05, +0.10
   * - hold buffers of that repair
     - 530
     - 534
     - 489
   * - setup and hold WNS at global route (ns)
     - +0.03, +0.09
     - +0.03, +0.10
     - +0.02, +0.10
   * - hold buffers of the repair at global route
     - 190
     - 18
     - 39
   * - global route overflow, usage
     - 0, 18.01%
     - 0, 17.83%
     - 0, 17.86%
   * - antenna violations before and after repair
     - 174, 0
     - 181, 0
     - 196, 0

.. list-table:: Branches at global route (earliest and latest sink, ns)
   :header-rows: 1

   * - branch
     - ``skew0`` slow
     - ``skew4`` slow
     - ``skew0`` fast
     - ``skew4`` fast
   * - always-on
     - 2.313 to 2.744
     - 2.305 to 2.556
     - 1.147 to 1.428
     - 1.096 to 1.215
   * - array
     - 2.117 to 2.453
     - 2.249 to 2.490
     - 0.982 to 1.216
     - 1.039 to 1.174
   * - verifier
     - 2.182 to 2.345
     - 2.341 to 2.489
     - 1.005 to 1.150
     - 1.074 to 1.148
   * - window
     - 2.382 to 2.746
     - 2.307 to 2.459
     - 1.167 to 1.392
     - 1.084 to 1.170

The Metal4 and Metal5 guides of all clock nets came to 96 mm against 107 mm
in ``skew0``, and the length beyond each net's bounding box fell from 18.5
to 8.3 mm. The extremes of ``skew4`` are now two lone flops on long leaf
wires, ``u_array.u_requant.wr_data[51]`` (2.249 ns, 360 um from its buffer)
and ``u_csr.wake`` (2.556 ns, 840 um). Without them the slow corner spans
0.23 ns.

After detailed routing
----------------------

``skew4`` was then taken through the route stage with 4 threads (run
``skew4_route``) and stopped in its second round, and the clock check read
the extraction of the first detailed route, scaled as sign-off scales its
corners (1.12 and 0.88 times the capacitance). The fifth attempt at a
clean ``make signoff`` (run ``release_try5``, on the flow before this
change) saved the same stage of its own route, which gives the comparison:

.. code-block:: text

   release_try5, slow: clk insertion in the core 2.845 ns, from the pad 3.176 ns, skew 0.686 ns
   skew4_route,  slow: clk insertion in the core 2.594 ns, from the pad 2.925 ns, skew 0.304 ns
   release_try5, fast: from the pad 1.587 ns, skew 0.413 ns
   skew4_route,  fast: from the pad 1.399 ns, skew 0.167 ns

.. list-table:: Branches after the first detailed route, slow corner (ns)
   :header-rows: 1

   * - branch
     - ``release_try5``
     - ``skew4_route``
   * - always-on
     - 2.304 to 2.845
     - 2.377 to 2.547
   * - array
     - 2.160 to 2.720
     - 2.290 to 2.594
   * - verifier
     - 2.255 to 2.458
     - 2.357 to 2.509
   * - window
     - 2.389 to 2.802
     - 2.402 to 2.574

Open points
-----------

The repair rounds of the route stage, the final database and sign-off have
not judged the new tree. The rounds split the fanout of two clock nets
(``clknet_0_clk_spi`` and one of the array's channel nets, 16 loads each),
which moves a few sinks. Only the slow and fast corners were read.

``scripts/check_clock_tree.py`` on the clock tree database, with
``--estimate placement``, times clock wires with the platform's default
clock resistance of 2.49 ohm/um rather than that of Metal4 and Metal5 (0.63
and 0.68 ohm/um). On that reading the longer straight trunks of ``skew4``
come to 3.616 ns from the pad at the slow corner, over the 3.5 ns limit
(``skew0`` 3.289 ns), with 0.620 ns of skew. Global routing, which times the
layers that the wires use, gives 2.887 ns, within 0.011 ns of the builder's
own wire model, so we judge the tree at global route.

The tree builder still adds delay buffers in whole buffers of about 0.1 ns,
and ``u_csr.wake`` is late by one of them more than in ``skew1``. The run
record "Clock tree: from the stock tree to buffered roots and regions" and
the section "Clock tree" of "Clock tree, routing and views" still describe
region buffers straight up or down the channel.

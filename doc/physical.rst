Floorplan, clock tree and power grid
------------------------------------

The core partition is a square of about 2.35 mm. Its ten SRAMs stand in five
bands of two, flush with the west edge of the core, and each band turns its
pin edge towards a logic spine that runs across both macro columns. The east
column, about 730 um wide, holds the SPI target, the registers, sequencer
control, ``verifier_post``, the self-test and the rest of the control logic,
next to the SPI pins. From north to south:

.. code-block:: text

   north +-----------------------------------------------+
         | RB0 (R0)          | RB1 (R0)          |        |
         |  front-end spine: i2s_rx, rewind_buf, |        |
         |  filterbank, log_energy, feature_window  east  |
         | F (MX)            | FB (MX)           | column |
         | A0 (R0)           | A1 (R0)           |        |
         |  activation spine: act_mem, requant,  |        |
         |  clock_ctrl (root gates)              |        |
         | W0 (R0)           | W1 (R0)           |        |
         |  array spine: read registers, lanes   |        |
         | W2 (MX)           | W3 (MX)           |        |
   south +-----------------------------------------------+

Every macro has its signal pins on Metal2 along one long edge, so R0 faces
them south and MX north. The plan is built by ``flow/floorplan.tcl`` and
``flow/fixed_cells.tcl``, which find each macro and cell by its master,
instance name or connections, and the figures below come
from the placement recorded in the run table as ``place_rtl8``.

.. image:: ../runs/gopak_core_place.png
   :width: 60%

Core outline
~~~~~~~~~~~~

The core is sized so that standard cells (without filler and decap) and
macros fill 52% of it. The cell area is taken in the floorplan step, after
the ABC buffers are removed and the flops are replaced by scan flops, and is
raised by 6% for the buffers that placement repair adds. The side is then
rounded to whole rows, and the width to whole sites.

.. list-table:: Core size
   :header-rows: 1

   * - quantity
     - value
   * - cells from synthesis (100,763 cells)
     - 1,175,744 um2
   * - less 53,149 ABC buffers
     - 673,781 um2
   * - plus scan flops (5,792 x 14.52 um2)
     - 757,853 um2
   * - with 6% placement growth, A\ :sub:`c`
     - 803,324 um2
   * - macros, A\ :sub:`m` (six 1024x64, three 512x64, one 64x64)
     - 2,084,473 um2
   * - side, sqrt((A\ :sub:`c` + A\ :sub:`m`) / 0.52)
     - 2,356.6 um
   * - core height, 623 rows of 3.78 um
     - 2,354.94 um
   * - core width, 4,906 sites of 0.48 um
     - 2,354.88 um
   * - die, square, core at (10.08, 11.34)
     - 2,377.62 um

The core's corner lies on the site grid and on the row grid, and a row is
exactly nine Metal1, Metal3 and Metal5 tracks (0.42 um), so row boundaries
are track positions too. The placed design came to 52.00% utilization.

Macro bands
~~~~~~~~~~~

The columns are 784.48 um wide with a 40.16 um channel between them (two
halos, rounded up to a site). The north band sits on the north edge and the
south band on the south edge. Every macro's top edge is on a row boundary,
so the south band stands 3.74 um above the core edge, less than a row.

.. list-table:: Macro placement (lower-left corner, um)
   :header-rows: 1

   * - instance
     - macro
     - orientation
     - x
     - y
   * - ``u_rewind_buf.u_rb0.u_macro``
     - 1024x64
     - R0
     - 10.08
     - 2029.82
   * - ``u_rewind_buf.u_rb1.u_macro``
     - 1024x64
     - R0
     - 834.72
     - 2029.82
   * - ``u_feature_window.u_f.u_macro``
     - 512x64
     - MX
     - 10.08
     - 1551.24
   * - ``u_filterbank.u_fb.u_macro``
     - 64x64
     - MX
     - 834.72
     - 1678.22
   * - ``u_array.u_act_mem.u_a0.u_macro``
     - 512x64
     - R0
     - 10.08
     - 1316.88
   * - ``u_array.u_act_mem.u_a1.u_macro``
     - 512x64
     - R0
     - 834.72
     - 1316.88
   * - ``u_array.u_weight_mem.u_w0.u_macro``
     - 1024x64
     - R0
     - 10.08
     - 578.30
   * - ``u_array.u_weight_mem.u_w1.u_macro``
     - 1024x64
     - R0
     - 834.72
     - 578.30
   * - ``u_array.u_weight_mem.u_w2.u_macro``
     - 1024x64
     - MX
     - 10.08
     - 15.08
   * - ``u_array.u_weight_mem.u_w3.u_macro``
     - 1024x64
     - MX
     - 834.72
     - 15.08

Spines
~~~~~~

Each spine's height is derived from the cells that belong to it. A flop
belongs to the spine of its unit, and a macro to the spine that its pins
face. Every other cell takes the spine of the nearest register or macro that
it feeds, found by a breadth-first walk backwards from them through the
netlist. The front-end spine takes ``i2s_rx``, ``rewind_buf``,
``filterbank``, ``log_energy`` and ``feature_window``; the activation spine
``act_mem``, ``requant`` and ``clock_ctrl``; the array spine ``weight_mem``
and ``mac_array``. The rest counts for the east column.

A spine spans both columns, W = 2 x 784.48 + 40 = 1,609 um, so at a density d
its height is h = A / (W d). At d = 0.60 the three spines need 561 um. The
core leaves 2,354.94 - 1,392.06 (bands) - 8 x 20 (halos) = 803 um, so the
heights are scaled by 1.43, which brings all three spines to one density of
0.42. The band tops are then rounded down to rows, and the array spine takes
what the rounding leaves.

.. list-table:: Spine heights
   :header-rows: 1

   * - spine
     - cells (um2)
     - h at d = 0.60 (um)
     - scaled (um)
     - placed (um)
   * - front end
     - 166,324
     - 172.3
     - 246.8
     - 247.2
   * - activation
     - 242,525
     - 251.2
     - 359.8
     - 362.1
   * - array
     - 132,319
     - 137.1
     - 196.3
     - 186.8
   * - east column
     - 221,467
     -
     -
     -

At eight lanes a weight word is one macro, so every lane takes its byte
from all four W macros, and the array spine holds their read registers with
the lanes between them. The activation spine is the tallest because
``requant`` keeps the parameters of a whole group beside its four-lane
pipeline (1,119 flops).

Halos, blockages and fixed cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every macro has a 20 um halo, cut out of the rows, so no cell can sit there.
In front of each pin edge a soft blockage reaches a further 20 um into the
spine, so the global placer leaves the 40 um mouth to the pin escape, while
the legalizer and repair may still use it. FB is a third of F's height, which
leaves a pocket of 784 x 130 um between FB and A1 that opens only to the
east. Global routing overflowed at its mouth when the placer filled it (see
the run records), so the pocket has a soft blockage as well.

The three root clock gates (``u_clock_ctrl.u_gate_array``, ``_window`` and
``_verifier``) are fixed in the activation spine where the column channel
meets it, at x = 814.56 um, about a third of the core's width in from the
west edge. The gated branches reach the front-end and array spines through
the channel. The SPI clock mux is left to the placer, which puts it in the
east column beside the SPI flops.

Each macro's ``A_DOUT`` is registered at its pins, with only the load-enable
multiplexer in between. The read registers are fixed before global placement
in the four rows just beyond the halo on the pin side, each in the row where
it lands nearest its pin, so that none is more than 29 um from it. Placed
freely, they drifted 90 to 600 um (median) towards their loads and the read
path took two repeaters, which cost 0.55 ns on a path that has about 1.6 ns
to spare after the derated 7.7 ns access, the setup time and the uncertainty.

The ``wake`` flop is fixed at the east edge beside its pin, 14.6 um from the
die edge, because ``wake`` has one core period from the flop to the chip pin
and the 16 mA pad takes most of it. Placed freely it landed 575 um inside.

Pins
~~~~

Pins are placed by script on the die edge, 10 um apart, centred on the
spine or column that uses them. West and east pins are on Metal3, north and
south pins on Metal2. North and south pins sit over the east column, where no
macro blocks the lower metals.

.. list-table:: Pins
   :header-rows: 1

   * - side
     - pins
     - centred on
   * - west
     - ``clk``, ``rst_n``
     - activation spine, beside the clock root
   * - west
     - ``i2s_sck``, ``i2s_ws``, ``i2s_sd``, ``gpio_in``
     - front-end spine
   * - east
     - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``,
       ``spi_miso_oe``, ``wake``
     - activation spine height
   * - north
     - ``scan_in[7:0]``, ``scan_en``, ``test_mode``, ``mbist_en``
     - east column
   * - south
     - ``scan_out[7:0]``, ``mbist_done``, ``mbist_fail``
     - east column

Power grid
~~~~~~~~~~

The grid is built by ``flow/pdn.tcl``. The partition has one supply, VDD and
VSS, and the SRAMs' ``VDD!`` and ``VDDARRAY!`` join VDD while ``VSS!``
joins VSS.

.. list-table:: Power grid
   :header-rows: 1

   * - layer
     - use
     - width, pitch (um)
   * - Metal1
     - rails along the rows
     - 0.44, 3.78
   * - Metal5
     - SRAM grid, across each macro's Metal4 supply pins
     - 1.5, 15.0
   * - TopMetal1
     - straps over the whole core, the partition's supply pins
     - 2.2, 75.6

The rails reach TopMetal1 through via stacks where they cross. The SRAMs'
supply pins run upright on Metal4, which the rails never reach, and the
shortest (``VDDARRAY!`` on FB) spans only 18.9 um. Each macro therefore has
its own Metal5 straps 15 um apart, which cross any 16.5 um of a pin, joined
down to Metal4 and up to TopMetal1. Metal5 carries no straps over the
standard cells, since it runs the same way as the rails and
pdngen cannot join the two. The chip joins the TopMetal1 straps from
TopMetal2, so the core has no TopMetal2 of its own. ``check_power_grid``
finds every shape on VDD and VSS connected in the placed design.

Routing layers and tracks
~~~~~~~~~~~~~~~~~~~~~~~~~

Signals route on Metal2 to Metal5, with Metal1 for cell pins only. The tracks
of Metal1 to Metal5 follow the cells' own pitches, 0.48 um across x and
0.42 um across y, because the platform's tracks miss them. During placement
the global-route capacity of every layer is reduced by 0.3, a flat value,
because the routability-driven placer reads it. Global routing then uses 0.65
on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5
(``flow/route_layers.tcl``), which keeps Metal2 free for pin access. A trial
global route of the placed design used 14.9% of the capacity with no
overflow. Over the macros only Metal5 is free, so every vertical connection
between the bands
goes through the column channel or the east column.

Scan flops
~~~~~~~~~~

The flops are replaced by scan flops in the floorplan step, ahead of the
power grid, because ``scan_replace`` fails on IHP once the grid exists. All
5,792 flops become ``sg13g2_sdfrbpq_1``, whose scan input and enable stay open
until the chains are stitched by location after global placement. The
floorplan check reports the chain count as not applicable until then.

Placement
~~~~~~~~~

Global placement is timing-driven and routability-driven at a target density
of 0.60, followed by ``repair_design`` and detailed placement. The placed
timing is read at the slow corner with 5% derates and 0.3 ns of setup
uncertainty, from parasitics estimated on the placement, and the worst path
of each class is written to ``3_place_timing_classes.rpt``. The clock tree
and routing follow in the back-end section. The figures for each run are in
the run table (``runs/runs.csv``).

``scripts/check_floorplan.py`` holds a placed database and the flow settings
to this plan: utilization within 52 +- 2%, a square core, every macro in its
band, orientation, halo and column, the mouth and pocket blockages, no cell
in a keep-out, the clock root, the SRAM read registers and the ``wake`` flop
in place, every pin on
its side, signal routing on Metal1 to Metal5,
supply pins on TopMetal1 only, no TopMetal2, and eight scan chains once they
exist. ``make check_floorplan`` runs it on ``build/gopak_core/placed.odb``.

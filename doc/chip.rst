Chip floorplan
==============

``gopak_chip`` is the core partition ``u_core``, placed as a hardened block in
the middle of the die, inside a ring of 52 pads with four corner cells, I/O
fillers and a bond pad on every pad. A VDD/VSS core ring on TopMetal1 and
TopMetal2 runs between the pads and the partition, fed by the six VDD and six
VSS pads, and TopMetal2 straps carry both supplies across the partition to its
TopMetal1 supply pins. The chip has no logic of its own: 33 signal nets run on
Metal2 to Metal5 from the pads to the partition's pins, with an antenna diode
at each end that the partition's abstract hides. The seal ring and the fill
are added to the GDS.

.. image:: ../runs/gopak_chip_route.png
   :width: 60%

Die size
--------

The die follows from the stack between its edge and the partition, the same on
every side:

.. list-table:: Stack from the die edge
   :header-rows: 1

   * - layer of the stack
     - width (um)
     - from the edge (um)
   * - seal ring
     - 70
     - 70
   * - bond pads
     - 70
     - 140
   * - pads (``sg13g2_IOPad*``, 80 x 180 um)
     - 180
     - 320
   * - core ring band
     - 60
     - 380
   * - margin to the partition
     - at least 40
     - 420

The die side is the partition's side plus twice 420 um, rounded up to 10 um,
and ``flow/gopak_chip/config.mk`` takes it from the partition's LEF each time
the flow runs. The partition floorplan of 2,377.62 um gives a die of
3,220 um. The partition is centred on the placement grid and locked, at
(420.96, 419.58) um with 39.6 um to the band on its closest side. The floorplan
script stops if that margin falls under 10 um.

Pad ring
--------

Every side lists its pads in row order, west and east from south to north,
north and south from west to east. The core supply pads are spread between the
signal groups, and the I/O supply pads close each side.

.. list-table:: Pads by side
   :header-rows: 1
   :widths: 10 90

   * - side
     - pads in row order
   * - west
     - ``vss_west_0``, ``clk``, ``rst_n``, ``vdd_west``, ``i2s_sck``,
       ``i2s_ws``, ``i2s_sd``, ``gpio_in``, ``vss_west_1``, ``iovdd_west``,
       ``iovss_west``
   * - east
     - ``vss_east_0``, ``spi_sck``, ``spi_cs_n``, ``vdd_east``, ``spi_mosi``,
       ``spi_miso``, ``wake``, ``vss_east_1``, ``iovdd_east``, ``iovss_east``
   * - north
     - ``vdd_north_0``, ``scan_in_7`` to ``scan_in_4``, ``vss_north``,
       ``scan_in_3`` to ``scan_in_0``, ``vdd_north_1``, ``scan_en``,
       ``test_mode``, ``mbist_en``, ``iovdd_north``, ``iovss_north``
   * - south
     - ``vdd_south_0``, ``scan_out_7`` to ``scan_out_4``, ``vss_south``,
       ``scan_out_3`` to ``scan_out_0``, ``vdd_south_1``, ``mbist_done``,
       ``mbist_fail``, ``iovdd_south``, ``iovss_south``

Each name is the instance ``u_pad_<name>``, and the kit's cell inside it is
``u_pad_<name>.u_cell``. Inputs use ``sg13g2_IOPadIn``, ``spi_miso`` uses
``sg13g2_IOPadTriOut16mA``, ``wake`` uses ``sg13g2_IOPadOut16mA`` and the other
outputs ``sg13g2_IOPadOut4mA``.

The pads of a side keep their order. A signal pad aims at the partition pin it
feeds or reads, and a supply pad at its even share of the side. The script
fits the pads to these targets in order by least squares, then keeps them at
least 10 um apart and inside the row. The partition's west pins can only lie
at the height of a logic spine, since the macros are flush with the west edge,
and its north and south pins lie over the east column, so the pads follow
the partition rather than an even spacing. The 10 um keeps an I/O filler
between every two pads, which the kit's supply pads need where they would abut
another pad. Fillers then close every gap, the corner cells go in, the pad
rings join by abutment, and each pad gets a 70 um bond pad centred on it,
just outside it.

The chip's ports are the bond pads, which are stacks of Metal2 to TopMetal2.
The pad placer puts each port pin on TopMetal2; signal ports are moved to the
Metal5 of the same stack, since no signal may appear above Metal5 (a locked
limit), and the supply ports stay on TopMetal2.

Power grid
----------

The core ring runs horizontally on TopMetal2 and vertically on TopMetal1, with
VDD outside. Within the 60 um band it keeps 5 um from the pads, 5 um between
its lines and 10 um from the rows, and the two lines share the rest.

.. list-table:: Core ring band, from the pads' inner edge
   :header-rows: 1

   * - item
     - from (um)
     - to (um)
   * - gap to the pads
     - 0
     - 5
   * - VDD line
     - 5
     - 25
   * - space
     - 25
     - 30
   * - VSS line
     - 30
     - 50
   * - clearance to the rows
     - 50
     - 60

TopMetal2 straps, 20 um wide, run east to west over the partition at a pitch of
75.6 um for each net, VDD and VSS in turn, and reach the ring's TopMetal1 sides,
where TopVia2 arrays join each strap to its own line. The straps cross the
partition's TopMetal1 pins, 2.2 um wide every 75.6 um for each net, and a macro
grid with nothing but ``add_pdn_connect`` puts a column of up to ten TopVia2
cuts at every crossing of a net with itself, 961 crossings a net.

The pads' own supply rails lie inside the cells: VDD on TopMetal1 at 140 to
158 um from the bond pad edge, VSS at 160 to 178 um, and ``sg13g2_IOPadVdd``
brings VDD up to a TopMetal2 pin at 141.5 to 156.5 um. Because the VSS rail is
the inner one, each feed from a supply pad to the ring takes the layer that
crosses the other net's lines:

.. list-table:: Feeds from the supply pads (``flow/gopak_chip/pad_feeds.tcl``)
   :header-rows: 1

   * - pad
     - sides
     - feed
     - joins
   * - VDD
     - north, south
     - TopMetal2 from the pad's pin
     - the VDD line on the same layer
   * - VDD
     - east, west
     - TopMetal2 from the pad's pin
     - the VDD line through TopVia2
   * - VSS
     - north, south
     - TopMetal1 from the pad's rail, over the VDD line
     - the VSS line through TopVia2
   * - VSS
     - east, west
     - TopMetal2, TopVia2 down to the pad's rail, over the VDD line
     - the VSS line through TopVia2

A feed is 30 um wide, or 25 or 20 um where 30 do not fit, since wider
TopMetal1 or TopMetal2 would need slits. The script places it as near the
middle of its pad as it can while it keeps 5 um from every shape of the other
net, and leaves out any cut that would come within 1.06 um of a via already
there.

Metal1 rails follow the rows outside the partition and reach the ring's
TopMetal1 sides through via stacks, for the antenna cells.

TopMetal2 spacing
~~~~~~~~~~~~~~~~~

TopMetal2 lines wider than 5 um need 5 um to any line running beside them for
over 50 um (the kit's TM2.bR), and the grid keeps it by construction:

* neighbouring straps stand 75.6 / 2 - 20 = 17.8 um apart;
* the ring's two TopMetal2 lines stand 5 um apart, and the outermost strap
  lies more than 10 um inside the inner line;
* a feed keeps 5 um from every shape of the other net.

The flow refuses a strap pitch or ring spacing that breaks the first two.
``scripts/check_tm2_spacing.py`` measures the rule on the final GDS: it
merges the TopMetal2 drawing layer (134/0), takes the parts wider than 5 um by
an opening of 2.5 um, and reports every pair of edges closer than 5 um that
face each other over more than 50 um, between two wide parts or between a wide
part and the rest, with both edges and the distance. It exits with 1 on any
pair. On the current GDS the closest such pairs are exactly 5 um apart: the
ring's lines, and the I/O supply rails inside the kit's pad cells.

Supply drop
~~~~~~~~~~~

The requirement leaves 0.6% of the supply to the chip at the verification load
(1.0% to the partition). OpenROAD's ``analyze_power_grid`` on the routed chip,
with the pads as sources and the partition's power drawn at its pins, gives:

.. list-table:: Drop from the pads to the partition's pins (estimates)
   :header-rows: 1

   * - partition power
     - VDD
     - VSS
   * - 66 mW
     - 0.23%
     - 0.39%
   * - 100 mW
     - 0.34%
     - 0.60%

These are estimates: the tool draws the partition's current at the pin
nearest its centre, so the figure is mostly the spread along one TopMetal1
pin. VSS is worse because its pads sit near the ends of the east and west
sides. 66 mW is the placed partition's vectorless estimate at the slow corner;
sign-off's figure, from the workload, needs the partition's own sign-off run.

Antenna protection
------------------

The partition's abstract has no antenna values, so ``check_antennas`` sees no
gate behind its pins. ``flow/gopak_chip/route.tcl`` places an
``sg13g2_antennanp`` beside each of the partition's 20 inputs and beside each
of the 13 pad inputs that the partition drives (``c2p`` of the twelve output
pads and ``c2p_en`` of ``spi_miso``), just outside the partition's halo or on
the first row inside the band, and legalizes them.

Routing
-------

The 33 signal nets are routed on Metal2 to Metal5 by OpenROAD's global and
detailed routers. TopMetal1 and TopMetal2 carry only the supplies.

GDS
---

The routed DEF is streamed by ORFS's ``def2stream.py`` with the kit's
standard-cell, I/O and bond pad GDS and the partition's GDS. Until the routed
partition exists, ``flow/gopak_chip/abstract_gds.py`` stands in for it with
the outline and pin metal of its LEF (the abstract's blockages would be metal
sheets). The kit's ``sealring.py`` draws the seal ring at the die's size, and
``flow/gopak_chip/finish_gds.py`` copies it flat into the top cell and adds
the fill there as plain shapes (sign-off holds the GDS's cells to the
database's), in tiles of about 500 um on each pattern's grid, inside the seal
ring and off every I/O cell and bond pad:

.. list-table:: Fill
   :header-rows: 1

   * - layers
     - pattern
     - keeps off
   * - Activ, GatPoly
     - 5 x 7 um tile: 3.4 um Activ square, 3.4 x 1.4 um GatPoly bar 1.1 um
       above it
     - every cell outline by 1.1 um
   * - Metal1 to Metal5
     - 3.5 um squares at a 5 um pitch (4.5 um on Metal2, 4 um on Metal3 and
       Metal5), then 2 um squares at a 2.5 um pitch and 1 um squares at a
       1.5 um pitch in what is left
     - drawn metal and fill by 0.5 um, the SRAMs below Metal5, and the
       partition while it is an abstract
   * - TopMetal1, TopMetal2
     - 5 x 10 um tiles 3.05 um apart
     - drawn metal and fill by 3 um; TopMetal1 also the abstract partition

Metal fill over the routed partition avoids its drawn metal, so it lies on the
partition's wires without being in the partition's own extraction.

Each smaller square fills both the leftovers around the larger squares and the
gaps where no larger square fitted at all. KLayout's ``fill_region`` returns
these two apart. The gaps matter most among the partition's logic, where the
routed Metal2 wires leave free strips a few microns wide. The drawn Metal2
there covers only about 10%, so the 800 um windows over the logic depend on
the small squares to reach the kit's 25% (M2Fil.h). In the window at
(1600, 1200) to (2400, 2000) um, whose SRAMs cover a fifth of its area, Metal2
and its fill come to 26.6%. Metal3 has its lowest window there as well, also
at 26.6%.

Running it
----------

``flow/gopak_chip/chip.mk`` holds the chip's targets; outputs go to
``build/gopak_chip/``.

.. list-table:: Targets
   :header-rows: 1

   * - target
     - does
     - writes
   * - ``chip_abstract``
     - abstract of the partition's floorplan, while its routed LEF is missing
     - ``gopak_core_abstract.lef``
   * - ``chip_synth``
     - chip netlist from the RTL with ``gopak_core`` as a black box (ORFS)
     - ``synth.v``
   * - ``chip_floorplan``
     - pad ring, partition placement, power grid and feeds (ORFS)
     - ``floorplan.odb``
   * - ``chip_route``
     - antenna cells, global and detailed routing
     - ``final.odb``, ``final.v``
   * - ``chip_gds``
     - merge, seal ring, fill
     - ``final.gds``
   * - ``chip_check_tm2``
     - TopMetal2 spacing of wide lines on ``final.gds``
     -
   * - ``chip_image``
     - picture of the routed chip
     - ``runs/gopak_chip_route.png``
   * - ``chip``
     - all of the above in order
     -

``CHIP_THREADS`` sets the thread count (2 by default). The routed partition's
``build/gopak_core/views/gopak_core.lef`` and ``build/gopak_core/final.gds``
are taken as soon as they exist; the die then follows the routed outline.

Results
-------

The chip was built on the routed partition (``build/gopak_core/views`` and
``final.gds``). The run records of the chip builds give the runs behind these
figures.

.. list-table:: Chip on the routed partition
   :header-rows: 1

   * - item
     - result
   * - die
     - 3,220 x 3,220 um, partition 2,377.62 um square
   * - pads, corners, bond pads, I/O fillers
     - 52, 4, 52, 200
   * - antenna cells
     - 33
   * - signal wire
     - 12.0 mm, 124 vias, no router violation
   * - sign-off placement, macros, grid, routing
     - pass
   * - sign-off antenna
     - could not run on this build, since no cell of the chip's LEFs stated a
       gate area; the partition's LEF now carries the gate and diffusion
       areas behind each pin, and the chip's sign-off run ``gopak_chip``
       passes it
   * - TopMetal2 spacing check
     - pass, closest 5.0 um
   * - kit DRC, main deck
     - 672 Pad.fR (kit bond pad), 10,240 metal1_pin_Offgrid (kit SRAM leaf
       cells), nothing else
   * - global density
     - Activ 36.0%, GatPoly 15.7%, Metal1 to Metal5 39.7 to 50.3%,
       TopMetal1 45.0%, TopMetal2 51.1%
   * - global density, GDS step again with the current fill (run record
       ``chip_fill``)
     - Metal1 41.0%, Metal2 40.6%, Metal3 50.3%, Metal4 49.6%, Metal5 53.3%,
       the others unchanged; kit's density deck clean, lowest Metal2 window
       26.6%
   * - supply drop at 66 mW (estimate)
     - VDD 0.23%, VSS 0.39%

Chip floorplan
==============

``gopak_chip`` is the core partition ``u_core``, placed as a hardened block in
the middle of the die, inside a ring of 52 pads with four corner cells, I/O
fillers and a bond pad on every pad. A VDD/VSS core ring on TopMetal1 and
TopMetal2 runs between the pads and the partition. The seal ring and the fill
are added to the GDS.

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
     - 40
     - 360
   * - margin to the partition
     - at least 10
     - 370

The core ring band holds a 5 um gap to the pads, VSS 10 um wide, a 5 um space,
VDD 10 um wide, and 10 um to the partition's rows. Both nets are drawn on
TopMetal1 and TopMetal2. The ring lines are wider than 5 um and run beside each
other over the whole side, so TopMetal2 needs the 5 um between them.

A 3,100 um die leaves 2,380 um inside the ring band, which takes a partition of
up to 2,360 um. The partition planned at about 2,300 um then keeps some 40 um a
side for wiring from the pads. The floorplan script stops if the partition
leaves less than 10 um.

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

The partition is centred in the die on the placement grid and locked.

Running it
----------

The chip runs in ORFS from ``flow/gopak_chip/config.mk``. The partition is
read as a LEF abstract, which ``flow/gopak_chip/core_abstract.tcl`` writes to
``build/chip/gopak_core.lef`` from the partition's latest layout
(``CORE_ODB``, by default its floorplan). Every layer that the partition uses
is blocked over its outline in that abstract.

.. code-block:: sh

   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/gopak_chip/config.mk \
        WORK_HOME=$PWD/build/chip/orfs NUM_CORES=4 \
        synth do-2_1_floorplan do-2_2_floorplan_macro

``CHIP_NETLIST`` names a netlist to start from in place of synthesis.

Bring-up run
------------

The floorplan was run through macro placement on a chip netlist elaborated
from ``gopak_chip`` with the core as a black box, and a partition floorplan of
2,147.04 um square. The power grid of the chip was not run.

.. list-table:: Bring-up floorplan
   :header-rows: 1

   * - item
     - result
   * - partition origin
     - (476.64, 476.28) um, 116.3 um beside the core ring band
   * - pads, corners, bond pads
     - 52, 4, 52
   * - I/O fillers
     - 181
   * - closest pads
     - 10 um apart
   * - west pads
     - ``clk`` group from 1,324 um, I2S group from 1,980 um (the partition
       pins at 1,611 and 2,198 um)

Floorplan bring-up on a scratch netlist
=======================================

Before the RTL elaborated, the flow was brought up on a scratch netlist that
held the core's ports, the ten macros behind the project's wrappers, the root
clock gates and about 16,000 cells of filler logic. Three faults of the stock
setup showed up on the way to a placed database, and one of the floorplan
script.

Power grid channels
-------------------

The first grid had Metal5 straps over the standard cells as well as over the
macros. pdngen could not connect them to the Metal1 rails, which run the same
way, and stopped::

   [WARNING PDN-0178] Remaining channel (10.0800, 362.6600) - (2134.5600, 378.2200) on Metal1 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

The rails now reach TopMetal1 through via stacks at every crossing, and
Metal5 is kept for the SRAM grid, where it crosses the macros' Metal4 pins.

Core corner off the row grid
----------------------------

A margin of 10.08 um on all sides put the core's corner between rows::

   [WARNING IFP-0028] Core area lower left (10.080, 10.080) snapped to (10.080, 11.340).

The snap moved every row, so the macros' top edges no longer sat on row
boundaries. The margins are now rounded up to whole sites (x) and whole rows
(y), and the die is made square with the spare fraction on its north and east
sides.

SRAM output capacitance
-----------------------

Timing-driven global placement stopped in its first repair::

   [ERROR RSZ-0169] Max cap for driver u_filterbank.u_fb.u_macro/A_DOUT[9] of type RM_IHPSG13_1P_64x64_c2_bm_bist is unreasonably small 0.000pF. Min buffer or inverter input cap is 0.001pF

The kit's SRAM Liberty files give ``A_DOUT`` a ``max_capacitance`` of
``"6.4e-14"`` while their capacitive load unit is 1 pF. The delay tables reach
0.064 pF, so the value was written in farads. The Makefile now writes copies
of the six Liberty files that the flow reads (slow and fast) with 0.064 pF,
under ``build/gopak_core/views``. Sign-off reads the kit's own files.

Band spacing
------------

The first version of the check failed on the floorplan script itself::

   FAIL  band activation below the band above: 39.24 um apart (at least 40)
   FAIL  u_array.u_weight_mem.u_w2.u_macro inside core: (10.080, 11.300)

The script rounded every band's top edge to the nearest row, which could
shorten a channel below two halos and pushed the lowest band 0.04 um out of
the core. Bands are now rounded down from the north edge, and the lowest band
is placed up from the south edge with its top on the next row boundary.

.. list-table:: Scratch netlist, before and after
   :header-rows: 1

   * - item
     - before
     - after
   * - power grid
     - PDN-0179
     - built, ten SRAM grids
   * - global placement
     - RSZ-0169
     - placed, detailed placement clean
   * - floorplan check
     - 3 failed
     - 0 failed, scan chains N/A

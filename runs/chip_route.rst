Chip on the routed partition
============================

Once the partition was routed, ``make chip`` took the chip to its final GDS
with the partition's LEF view and GDS (2,377.62 um square, the same outline
as its floorplan, so the die stayed at 3,220 um). The whole run took 18.5
minutes on two threads, 18 of them in the fill.

Merge
-----

A trial on the partition's first merged GDS, before its views were written,
stopped in the merge::

   [ERROR] LEF Cell 'RM_IHPSG13_1P_1024x64_c2_bm_bist' has no matching GDS/OAS cell. Cell will be empty.

The partition's GDS holds the three SRAM masters as empty cells. The chip now
reads the kit's SRAM layouts itself, and lets the SRAMs' empty leaf cells
(``RM_IHPSG13_1P_BITKIT_16x2_*``) pass as the platform does.

Density
-------

With the fill of the abstract build (3.5 um metal squares, 1 um from wiring),
the global Metal2 density on that trial was 27.7%, under the kit's 35%
(Mn.j). Larger squares on Metal2 (4.5 um) and a second pass of 1 um squares
0.5 um from wiring raised it, and the kit's deck then found four 800 um
windows just under 25% over the SRAM columns::

   M2Fil.h  ratio_percent : 24.933   window (1600,1200)-(2400,2000)
   M3Fil.h  ratio_percent : 24.890   window (1600,1600)-(2400,2400)
   M3Fil.h  ratio_percent : 24.490   window (1600,1200)-(2400,2000)
   M5Fil.h  ratio_percent : 24.299   window (1200,800)-(2000,1600)

The SRAMs take no fill below Metal5. A pass of 2 um squares between the
large and the small ones, and 4 um squares on Metal3 and Metal5, cleared them.

.. list-table:: Global density on the final GDS (kit's density deck)
   :header-rows: 1

   * - layer
     - density
     - limits
   * - Activ
     - 36.03%
     - 35 to 55%
   * - GatPoly
     - 15.69%
     - at least 15%
   * - Metal1
     - 39.65%
     - 35 to 60%
   * - Metal2
     - 40.19%
     - 35 to 60%
   * - Metal3
     - 49.75%
     - 35 to 60%
   * - Metal4
     - 49.49%
     - 35 to 60%
   * - Metal5
     - 50.26%
     - 35 to 60%
   * - TopMetal1
     - 45.00%
     - 25 to 70%
   * - TopMetal2
     - 51.10%
     - 25 to 70%

Activ and GatPoly come almost wholly from the partition and the pads, since
the chip may add them only outside every cell, and both are within 1% of
their minimum.

Checks
------

``signoff run signoff/gopak_chip.toml --only placement,macros,grid,routing,antenna``
passed placement (3 of 3), macros (7 of 7), grid (11 of 11) and routing
(6 of 6). Antenna still cannot run (no cell's LEF states a gate area).
Power and IR need the partition's own sign-off report and were not run.

The stricter copy of the antenna deck ran in 18.5 minutes and found nothing on
the chip's nets. It marks eight nets inside the partition, at cumulative
ratios of 205 to 252 against the limit of 200, for instance::

   Ant.b_Metal5 in gopak_core at (384.405, 307.43): sum_m1_m5 251.998506348

``analyze_power_grid`` with the partition's power drawn at its pins gave
0.23% on VDD and 0.39% on VSS at 66 mW, and 0.34% and 0.60% at 100 mW, as on
the abstract.

The TopMetal2 spacing check passed, with the closest wide pairs exactly 5 um
apart.

DRC
---

The kit's main deck (``run_drc.py --mp=2 --disable_extra_rules``) took 75.5
minutes on the final GDS. It found no density marker and two kinds of others,
both in the kit's own cells:

.. list-table:: Main deck on the final GDS
   :header-rows: 1

   * - rule
     - markers
     - cause
   * - Pad.fR on Metal2 to TopMetal2
     - 672
     - the kit's bond pad against its pad cell (not counted by sign-off)
   * - metal1_pin_Offgrid
     - 10,240
     - zero-size Metal1 pin boxes at (2.806, 1.995) um in the SRAMs' leaf
       cells (``RSC_IHPSG13_CBUFX8``, ``RSC_IHPSG13_WLDRVX8``), as the kit
       ships them

Not run: LVS and the extra rules on the final GDS.

Metal2 density window over the partition's logic
================================================

Sign-off run ``gopak_chip`` (chip build ``chip_rtl10``) failed one density
rule of the kit's deck::

   M2Fil.h  window_bbox_um : (1600.000,1200.000) - (2400.000,2000.000)
            layer_area_um2 : 157244.884
            ratio_percent  : 24.570
            area_gap_um2   : 2755.116

The window lies wholly over the partition, which is placed at (420.96,
419.58) um, so it covers (1179, 780) to (1979, 1580) um of the partition. Its
west part holds two SRAMs, a 1024x64 in the south and a 512x64 in the north,
which cover 22.4% of the window with 38.4% Metal2 of their own and take no
fill. The other 77.6% is standard-cell logic, where the drawn Metal2 covers
only 9.6% and the chip's fill added 11.0%. The SRAMs therefore raise the
window, and the shortfall lies in the logic.

The fill there was low because of the fill script, not the space. Between the
routed Metal2 wires of a 40 um sample at (2200, 1500) um, 51% of the area is
free of drawn metal by the 0.5 um clearance, yet it held no fill at all. The
script fills each tile with 4.5 um squares, then 2 um squares, then 1 um
squares, each in what the one before left. KLayout's ``fill_region`` returns
the leftovers of polygons that took at least one cell and, in a separate
argument, the polygons that took none. The script passed ``None`` for the
second, so every gap that was too narrow for a 4.5 um square was dropped
before the smaller squares were tried. On the sample, passing those polygons
on gives 41 squares of 2 um and 21 of 1 um, which is 11.5% Metal2 fill.

``flow/gopak_chip/finish_gds.py`` now hands both sets to the next pattern on
every metal layer. We rebuilt only the GDS step of ``make chip_gds`` by hand
into ``build/h3/gds`` (merge of the routed DEF with the same cell GDS, the
kit's seal ring script, then the fill script). The ORFS target that writes
``klayout.lyt`` was not run again, and the existing file was read. The fill
step took 1,060 s. The kit's density deck (``run_drc.py --density_only``) finds
no marker on that GDS.

.. list-table:: Metal2 in the window, before and after
   :header-rows: 1

   * - figure
     - ``build/gopak_chip/final.gds``
     - ``build/h3/gds/final.gds``
   * - drawn Metal2
     - 16.01%
     - 16.01%
   * - Metal2 fill
     - 8.56%
     - 10.61%
   * - Metal2 and fill (M2Fil.h, at least 25%)
     - 24.57%
     - 26.63%
   * - fill in the logic part of the window
     - 11.0%
     - 13.7%

.. list-table:: Global density and the extreme 800 um windows
   :header-rows: 1

   * - layer
     - global before
     - global after
     - lowest window before
     - lowest window after
     - highest window after
   * - Metal1
     - 39.67%
     - 41.01%
     - 29.17%
     - 34.13%
     - 46.34%
   * - Metal2
     - 39.90%
     - 40.60%
     - 24.57%
     - 26.63%
     - 56.63%
   * - Metal3
     - 49.72%
     - 50.26%
     - 25.80%
     - 26.59%
     - 65.72%
   * - Metal4
     - 49.18%
     - 49.58%
     - 31.68%
     - 32.44%
     - 58.80%
   * - Metal5
     - 50.06%
     - 53.26%
     - 26.28%
     - 33.01%
     - 65.90%

The global figures come from the kit's density deck (sign-off's log before,
``run_drc.py --density_only`` after). The window figures are our own sums over
the deck's 800 um windows on a 400 um step, without its extra windows at the
north and east edges. They agree with the deck's 24.570% for the failing
window. Every layer stays within 35 to 60% globally and 25 to 75% per window.
Activ, GatPoly, TopMetal1 and TopMetal2 are unchanged.

The new fill keeps the same squares and clearances, so the fill rules were
checked on the new GDS as follows:

* The kit's ``metalnfiller`` table (``run_drc.py --table=metalnfiller
  --no_density``), with the fill's spacing to drawn metal (M1Fil.c to
  M5Fil.c) and its greatest width, on the whole chip gave no marker.
* The kit's ``sg13g2_maximal.drc`` (fill width, fill spacing, fill to TRANS)
  was run on a clip of the window, since a flat run on the whole chip used
  more than 44 GB and was stopped by the kernel. Its 3,315 markers all lie
  in cells that the clip cut or within 3 um of the clip's edge. None of them
  lies inside the window.

Left unchecked: sign-off's own DRC on the new GDS, since
``signoff/gopak_chip.toml`` names the GDS in ``[files]`` without a variable.
With ``chip_gds = "build/gopak_chip/final.gds"`` under ``[vars]`` and
``gds = "$chip_gds"`` under ``[files]``, the run would be
``signoff run signoff/gopak_chip.toml --only drc -D
chip_gds=build/h3/gds/final.gds --out build/signoff/h3_drc``. The kit's main
deck on the whole chip, LVS with the new fill, and the effect of the extra
fill over the partition's wires on its timing (the partition's extraction
never sees the chip's fill) were not checked either. The Metal2 window keeps
1.6 points of margin, so a rebuilt partition with sparser Metal2 in that
region can fall under 25% again.

Floorplan check on a faulty database
====================================

``scripts/check_floorplan.py`` was run on a copy of the placed database of
``place_rtl3`` in which W1 (``u_array.u_weight_mem.u_w1.u_macro``) had been
turned from R0 to MX in place, by an odb script, so that its pins faced W0's
band instead of the array spine. The copy stayed under ``build/`` and was
deleted afterwards. The check found the rotation and nothing else::

   FAIL  u_array.u_weight_mem.u_w1.u_macro orientation: MX (expected R0, pins facing south)
   N/A   scan chains: not stitched yet (6685 scan flops, no scan input connected); target 8
   1 failed

It exited with 1. On the database as placed it gave ``0 failed`` and exit 0,
with the same N/A line. The placement of ``place_rtl2``, made before the
pocket blockage, also fails the check::

   FAIL  pocket under FB: soft blockage over 784 x 130 um

A missing database is a failure too (``FAIL  input: ... not found``).

.. list-table:: Trials
   :header-rows: 1

   * - database
     - failed items
     - exit
   * - place_rtl3 as placed
     - 0
     - 0
   * - place_rtl3 with W1 in MX
     - 1 (W1 orientation)
     - 1
   * - place_rtl2
     - 1 (pocket under FB)
     - 1
   * - no file
     - 1 (input)
     - 1

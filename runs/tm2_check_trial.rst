TopMetal2 spacing check on faulty inputs
========================================

``scripts/check_tm2_spacing.py`` was run on small GDS files made under
``build/gopak_chip/tm2_bad/`` by a few lines of klayout Python, each with
TopMetal2 (134/0) lines only. The first input is the fault the check exists
for: two lines 10 um wide and 100 um long, 4 um apart. The check reports it
and exits with 1::

   tm2_bad: 2 TopMetal2 polygons, 2 with parts wider than 5.0 um
   FAIL  TopMetal2 lines 4.000 um apart over 100.0 um: (100.000, 14.000)-(0.000, 14.000) against (0.000, 10.000)-(100.000, 10.000), box (0.000, 10.000) (100.000, 14.000)
   1 TopMetal2 pairs under 5.0 um

The first version of the script passed this input. It held the wide parts
against the whole layer with one two-layer separation check, and KLayout
leaves out shapes that overlap the other layer, so every wide line was
skipped along with its copy. The script now holds the wide parts against each
other (a space check) and against the narrow rest (a separation check).

The other inputs bracket the rule's three limits:

.. list-table:: Trials
   :header-rows: 1

   * - input
     - expected
     - result
     - exit
   * - two 10 um lines 4 um apart over 100 um
     - fail
     - 1 pair, 4.000 um over 100.0 um
     - 1
   * - the same 5 um apart
     - pass
     - pass
     - 0
   * - 4 um apart over 50 um
     - pass (the run must exceed 50 um)
     - pass
     - 0
   * - 4 um apart over 51 um
     - fail
     - 1 pair, over 51.0 um
     - 1
   * - two 5 um lines 4 um apart
     - pass (neither is wider than 5 um)
     - pass
     - 0
   * - a 5.01 um line 3.99 um from a 2 um line
     - fail
     - 1 pair
     - 1
   * - 10 um lines 4 um apart, overlapping by 40 um only
     - pass
     - pass
     - 0
   * - upright 10 um lines 3 um apart
     - fail
     - 1 pair, 3.000 um
     - 1
   * - one U-shaped polygon, arms 4 um apart over 90 um
     - fail
     - 1 pair, over 90.0 um
     - 1

On the chip's final GDS it passes, and its closest wide pairs are exactly
5 um apart (see the record of the first chip build).

First chip build on the partition's floorplan abstract
======================================================

The chip was taken from the RTL to a merged, sealed and filled GDS with
``make chip`` (``flow/gopak_chip/chip.mk``), with the partition read as an
abstract of its floorplan (2,377.62 um square), since the routed partition
did not exist yet. Each stage takes seconds on two threads. Seven faults came
up on the way; the fixes are in the flow.

Chip netlist
------------

ORFS's synthesis wrote the black box with the partition's elaborated
parameter, which OpenSTA does not read::

   [ERROR STA-0171] .../1_2_yosys.v line 177, syntax error

and its mapping put an ``sg13g2_buf_1`` between eight output pads and their
ports. The chip now has its own synthesis script, which only flattens the pad
wrappers, drops the parameter and writes the netlist unmapped.

Die size
--------

The 3,100 um die of the bring-up held a partition of up to 2,360 um. The
partition's floorplan had grown to 2,434 um and later settled at 2,377.62 um,
so the die is now taken from the partition's LEF each run (3,220 um for
2,377.62). The macro placer then refused the fixed partition with its default
halo of 40 um (``MPL-0006 Found macro that does not fit in the core``); the
halo is 10 um.

Ring and feeds
--------------

pdngen's ``-connect_to_pads`` joined the ring to every pad cell, since each
carries the pads' supply rails, with stubs of 3 to 20 um, and
``-starts_with POWER`` put VSS on the outside. The ring is now pdngen's with
``-starts_with GROUND`` (VDD outside) and no pad connection, and
``pad_feeds.tcl`` draws one feed for each of the twelve supply pads. Its first
version put TopVia2 cuts over pdngen's own where a strap crosses the ring
under a feed; the kit's deck found them::

   100 TV2.a   (cuts of 0.9 x 1.56 um, two cuts overlapping)
   125 TV2.b

Cuts closer than 1.06 um to a via already there are now left out, and the
deck finds no TV2 marker.

Supply drop
-----------

``analyze_power_grid`` on the floorplan with 100 mW drawn by the partition,
for the ring band and strap width:

.. list-table:: Drop at 100 mW (estimates on the abstract)
   :header-rows: 1

   * - band (um)
     - ring lines (um)
     - straps (um, pitch 75.6)
     - VDD
     - VSS
   * - 40
     - 10
     - 10
     - 0.57%
     - 0.98%
   * - 40
     - 10
     - 20
     - 0.45%
     - 0.85%
   * - 60
     - 20
     - 20
     - 0.34%
     - 0.59%
   * - 70
     - 25
     - 20
     - 0.37%
     - 0.71%
   * - 60
     - 20
     - 15 (pitch 50.4)
     - 0.32%
     - 0.60%

The 60 um band was kept. The tool draws the partition's current at its
central pin, so the figure depends on where the nearest straps fall, which is
why the 70 um band reads worse. A strap pitch of 37.8 um left no room for the
east and west VSS feeds between the VDD straps.

Sign-off layout checks
----------------------

``signoff run signoff/gopak_chip.toml --only placement,grid,routing,antenna``
failed routing on the ports::

   fail top_layer: 32 nets above Metal5: clk on TopMetal2 at 105.000 1314.000 um, ...

The pad placer puts each port pin on the bond pad's TopMetal2, and the locked
limit allows no signal above Metal5. The bond pad is a stack of Metal2 to
TopMetal2, so the signal ports now sit on its Metal5. The rerun passed
placement (3 of 3), grid (11 of 11) and routing (6 of 6). The antenna check
cannot run on this chip::

   error run: no cell's LEF has an ANTENNAGATEAREA, so there is nothing to check against

since the chip's only gates are in the pads and the partition, whose LEFs
state none.

DRC
---

The kit's deck (``run_drc.py --mp=2 --disable_extra_rules``) took 3.1 minutes
on the final GDS. All its markers are density rules, which the abstract's
empty interior fails, and the kit's bond pad against its pad cell:

.. list-table:: Main deck on the abstract
   :header-rows: 1

   * - rules
     - markers
     - cause
   * - AFil.g, GFil.g, M1.j to M5.j
     - 1 each
     - global density with an empty partition
   * - AFil.g2, M1Fil.h to M5Fil.h
     - 55, 49, 64, 25, 25, 25
     - 800 um windows over the partition
   * - Pad.fR on Metal2 to TopMetal2
     - 670
     - the kit's bond pad against its pad cell

A run with the extra rules on the 40 um band version took 10.7 minutes and
added ``Pad.d1R`` (44, bond pad 6 um from the pad cell's Activ) and ``Pad.kR``
(576, TopVia2 in the kit's bond pad cell), both recommended rules in the
kit's own cells.

.. list-table:: Result
   :header-rows: 1

   * - item
     - result
   * - die
     - 3,220 um square, partition at (420.96, 419.58) um
   * - antenna cells
     - 33
   * - signal wire
     - 12,017 um on Metal2 and Metal3, 124 vias, 0 router violations
   * - check_antennas
     - 0 net and 0 pin violations
   * - TopMetal2 spacing check
     - pass, closest wide pairs 5.000 um apart
   * - fill, share of the die
     - Activ 4.8%, GatPoly 2.0%, Metal1 6.0%, Metal2 to Metal5 7.6 to 7.7%,
       TopMetal1 6.4%, TopMetal2 4.2%

The stricter copy of the kit's antenna deck (diodes not counted) ran in
1.3 minutes and found nothing. On the abstract it sees only the 13 nets into
the pads' gates; the nets into the partition end at its pins.

Not run: LVS, timing, power and IR through sign-off, which need the routed
partition.

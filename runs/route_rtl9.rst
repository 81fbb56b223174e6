Clock tree to GDS from placement place_rtl9
============================================

The placement ``place_rtl9`` (LANES 8, read registers at their SRAM pins,
scan flops swapped but not yet stitched) was taken through the clock tree,
global and detailed routing, fill and the GDS in ``build/backend``, with the
settings of ``flow/backend.mk`` passed through a configuration that includes
``flow/config.mk`` and then ``flow/backend.mk``. The clock tree is the one
of the record "Clock tree: from the stock tree to buffered roots and
regions".

Clock tree and global route
---------------------------

The tree builder balanced the branches with 42 delay buffers. Repair after
the tree (on the SDC read again) found no setup miss and added 496 hold
buffers for the 0.1 ns margin. Global routing had no overflow::

   Total          2595947        411665           15.86%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 3888612 um

Repair at global route fixed 49 setup endpoints with 3 buffers and 60 hold
endpoints with 64, and the antenna repair in ``flow/global_route.tcl``
cleared 166 violations in three rounds::

   [INFO GRT-0012] Found 166 antenna violations.
   [INFO GRT-0012] Found 0 antenna violations.

Detailed routing
----------------

Decap went in first (``flow/decap.tcl``)::

   [INFO DPL-0056] Placed 105737 decap cells. Total capacitance: 1.282650
   [INFO FLW-0940] Decap 1219066 um2 of 2216486 um2 filler area (55.0%, target 55%).

The router reached no violation in four iterations. The stock antenna
repair after it found 14, then 1 twice, then none, and each round cost a
full pass of the router: 86 minutes in all on four threads.

The final report, on parasitics extracted from the routed core, showed what
global routing had not::

   Startpoint: u_array.u_weight_mem.loaded_macro[0]$_DFFE_PN0P_
   Endpoint: u_verifier_post.operand[3]$_DFF_PN0_
     10    0.31    1.95    1.63    3.90 ^ u_array.u_weight_mem.loaded_macro[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
      4    0.40    3.71    2.92    9.04 v _131664_/Y (sg13g2_nand2_1)
                                  -0.61   slack (VIOLATED)

With the ``func`` constraints the worst slack was -0.785 ns (three
endpoints, all from ``loaded_macro[0]``), and 99 pins broke Liberty's slew,
capacitance or fanout limit. The nets at fault cross a band of macros and
detour through the column channel or the east column. A NOR3 in the
front-end spine, for example, drove three buffers in the activation spine
through 0.31 pF of wire.

Repair on extracted parasitics
------------------------------

``flow/detail_route.tcl`` repairs the routed core on its own extraction and
routes the changed nets again. It was applied twice to this database, by
``make run`` on the routed result:

- Round one, without margins: 19 slew, 10 fanout and 33 capacitance misses,
  28 buffers and 8 resized cells, then 39 hold buffers, and 953 nets routed
  again. Setup came to +0.44 ns (``func``, slow corner), but 13 slew, 3
  fanout and 9 capacitance misses remained. Among them were the SRAM inputs,
  whose Liberty allows a 0.6 ns edge (``A_ADDR[2]`` of W1 at 2.07 ns), and a
  clock buffer of the SPI branch with a fanout of 16.
- Round two, with 20% slew and capacitance margin and the fanout split: 70
  slew, 2 fanout and 73 capacitance misses within the margin, 42 buffers and
  21 resized cells, the SPI clock buffer split in two, 10 hold buffers and
  789 nets routed again.

- Round three, with the changed nets estimated from their placement: the
  second round had run the resizer on wire-load models for every net that it
  changed (``EST-0027 no estimated parasitics``), so the new buffers' nets
  came out of routing as long as before. Global-route estimates stopped on a
  net of the second round (``RSZ-0074 ... found route to 7 pins, expected
  8``), so placement estimates stand in. 38 slew, 3 fanout and 70
  capacitance misses within the margin, 25 buffers, 2 hold buffers, 152 nets
  routed again, 7 antenna violations cleared in one more round.

The first try at round one stopped in the router after extraction in the
same session::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1236, 351.41) end=(1235.04, 431.76), layer Metal2 on net net12345

so the hook now extracts a copy of the database in a session of its own.
The single antenna round that the hook ran at first left 3 violations,
so it repeats the repair as the stock flow does.

Result
------

.. list-table:: Routed core by round (slow corner, ``func`` constraints)
   :header-rows: 1

   * - figure
     - routed
     - round one
     - round two
     - round three
   * - setup WNS (ns)
     - -0.785
     - +0.44
     - +0.45
     - +0.51
   * - setup TNS (ns)
     - -1.48
     - 0
     - 0
     - 0
   * - hold WNS, flow report (ns)
     - +0.001
     - +0.083
     - +0.057
     - +0.105
   * - slew / fanout / capacitance misses
     - 99 pins
     - 13 / 3 / 9
     - 30 / 3 / 12
     - 5 / 4 / 9
   * - router violations
     - 0
     - 0
     - 0
     - 0
   * - clock insertion in the core (ns)
     - 2.79
     - 2.79
     - 2.79
     - 2.79
   * - clock skew (ns)
     - 0.66
     - 0.66
     - 0.66
     - 0.66

The clock figures barely move, since no round changed a clock net but the
split of the SPI branch's first buffer. At the fast corner the insertion in
the core is 1.46 ns and the skew 0.47 ns. ``signoff run ... --only
placement,antenna,routing,grid`` passed on the database of round two.

The second round made slew worse on the inputs of W1 (``A_ADDR[6]`` at
2.51 ns against 0.6 ns), and it left three fanout misses that timing repair
had merged again after the split; the hook now splits once more after timing
repair, which no run has exercised yet. The three rounds were run by hand on
the routed database; a run of the flow from placement applies the hook once,
in its final form.

Open after round three: 5 slew misses (the NOR3 ``_149602_`` in the front-end
spine drives three buffers in the activation spine through 0.31 pF, and
``A_BIST_MEN`` of A1 reaches 1.03 ns), 4 fanout misses of 10 to 12, and 9
capacitance misses of at most 0.32 pF against 0.3 pF. The flow's own drop
analysis, fed over every TopMetal1 strap, gave 1.52% on VDD, above the
partition's share of 1.0%. Sign-off timing, electrical, DRC and LVS were not
run on this database.

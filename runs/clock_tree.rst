Clock tree: from the stock tree to buffered roots and regions
=============================================================

The requirement is 3.5 ns of insertion delay from the ``clk`` pad and 0.7 ns
of skew over every flop and SRAM clock pin, at the slow and fast corners. The
chip's pad and ring wire take 0.33 ns of it at the slow corner, which leaves
3.17 ns for the core (see the derivation in "Clock tree, routing and views").
All figures below come from ``scripts/check_clock_tree.py`` in shift mode,
where ``clk`` reaches every sink, the SPI flops included. The first runs used
the placement ``place_rtl5``, the last two ``place_rtl9``.

Stock tree
----------

The first run (``cts1``) let the tree builder find the clock nets itself,
with clusters of 8 and a buffer every 100 um. It balanced the branches by
adding 119 delay buffers, but every sink came late::

   clk insertion in the core 4.918 ns, from the pad 6.264 ns (limit 3.500), latest at u_rewind_buf.u_rb1.u_macro/A_CLK
   clk skew 0.583 ns over 6856 sinks (limit 0.700)

The clock path of a window flop showed where the time went::

     2    0.15    0.92    0.80    2.55 ^ u_clock_ctrl.u_gate_window.u_cell/GCLK (sg13g2_slgcp_1)
     1    0.02    0.07    0.50    3.05 ^ clkbuf_regs_1_clk/X (sg13g2_buf_16)

``sg13g2_slgcp_1``, the kit's only clock gate, drove the 0.15 pF wire to the
centre of its branch in 0.8 ns, and its 0.92 ns edge cost the next buffer
0.5 ns. The branches were 15 to 16 buffers deep, each about 0.12 ns at the
slow corner. A buffer every 250 um instead of 100 um saved 0.85 ns, and 400
um saved little more.

Root buffers
------------

A buf_16 now sits at the ``clk`` pin, one beside each root gate, and one for
the always-on branch beside the gates (``flow/cts.tcl``). Two properties of
the tree builder had to be dealt with before it would build below them:

- ``CTS-0105 Net "clk_window" already has clock buffer ... Skipping`` for
  every net whose driver the resizer had made. The root buffers are marked
  as netlist cells (``setSourceType NETLIST``).
- The builder moved each root buffer to the centre of its sinks, 500 um from
  its gate, which gave the gate its long wire back. The buffers are fixed
  (``FIRM``) once legalized.

With an explicit list of clock nets (``-clk_nets``) the builder balanced
nothing, and SRAM clock pins came 0.8 to 1 ns before the flops of their own
branch. Left to find the nets itself, it built every branch below the root
buffers and balanced them with 42 delay buffers: 2.86 ns and 0.46 ns of skew
on the placement estimate.

Global routing undid that. Hold at the fast corner fell to -1.89 ns, and
single tree nets carried 0.34 to 0.46 pF:

.. code-block:: text

   clkbuf_7_12__f_clk_array_regs at 794400 642600
      load clkbuf_leaf_564_clk_array_regs 767040 589680
      load clkbuf_leaf_48_clk_array_regs 841920 1062180

The array branch spans the array spine, the activation spine and the east
column, so its tree ran across the band of W0 and W1. Over a macro only
Metal5 is free, and it runs east-west, so those wires detoured through the
column channel or the east column.

Regions and clock layers
------------------------

Each branch now gets a buffer in each region that it reaches: a spine (a run
of rows starting at the core's west edge) or the east column. The buffer of
the root's own region sits amid its sinks, and any other region's buffer on
its row nearest the root gates, straight up or down the column channel. The
tree builder then grows a tree inside each region. Within-branch skew at
global route fell to 0.15 to 0.43 ns, but the trunks through the channel
still detoured, and the core insertion at global route was 3.83 ns.

Routing clock nets on Metal4 and Metal5 (``set_routing_layers -clock``), and
building the tree with their wire model (``set_wire_rc -clock -layers``),
brought global routing in line with the tree builder's estimate.

.. list-table:: Clock tree at the slow corner (core insertion and skew, ns)
   :header-rows: 1

   * - run
     - structure
     - parasitics
     - insertion
     - skew
   * - ``cts1``
     - stock, buffer every 100 um
     - placement
     - 4.92
     - 0.58
   * - ``d250``
     - stock, buffer every 250 um
     - placement
     - 4.06
     - 0.71
   * - ``tree3``
     - root buffers, fixed
     - placement
     - 2.86
     - 0.46
   * - ``tree6``
     - root and region buffers
     - global route
     - 3.83
     - 1.01
   * - ``tree7``
     - regions, clocks on Metal4 and Metal5
     - global route
     - 2.76
     - 0.52
   * - ``grt3``
     - as ``tree7``, placement ``place_rtl9``
     - global route
     - 2.82
     - 0.68

At ``grt3`` the always-on flops of the rewind buffer were the latest sinks
(2.82 ns) and the array branch the earliest (2.13 ns), so the skew had
0.02 ns to spare before detailed routing. Setup at global route was
+0.03 ns at the slow corner, hold +0.10 ns at the fast corner, with no
overflow and no antenna violation after repair.

The trunks that crossed a band of macros through the column channel were
later routed round through the east column, which put 0.686 ns of skew on
the routed core of ``rtl11``. They now run in a column of their own inside
the east column (run record "Clock skew probe: trunks through the east
column").

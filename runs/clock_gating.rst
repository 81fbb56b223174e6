Clock gates in synthesis and the tree around them
=================================================

The listening power was 16.82% of the verifying power on the routed core of
``route_rtl10`` (own check, 7.94 of 47.22 mW), with 4.62 mW of the listening
power in the clock network, most of it the 718 flops on the ungated ``clk``
and the tree that feeds them. ``make synth`` now runs
``flow/synth_clockgate.tcl``, which the clock gating probe (run record "Clock
gating probe: inferred gates on the always-on clock") had tried on its own.
The RTL is unchanged.

Synthesis and scan
------------------

The census of the new ``build/gopak_core/synth.v`` matches the probe's::

   $ python3 flow/clock_gate_census.py build/gopak_core/synth.v
   5792 flops, 32 inferred clock gates, 596 flops behind them
   unit                      on clk   gated  gates
   u_csr                         46     300     19
   u_rewind_buf                  26     198      6
   u_mbist                       30      22      2
   u_spi_target                  6      41      2
   u_i2s_rx                      12      35      3
   u_clock_ctrl                   2       0      0

``flow/scan_and_size.tcl`` moves each gate's test enable from the tie cell to
``scan_en`` (``FLW-0903 Clock gates from synthesis: 32, test enable on
scan_en``), and the stitcher now takes a gated flop's branch from the gate's
own clock, so the 711 scan flops of ``clk`` stay one branch and the chains
keep their 4 lockup latches (``FLW-0935``).

The tree
--------

The first tree on the new placement (``ctsA``) put the whole clock 0.4 ns
later. The clock path of the latest sink, a rewind-buffer read register,
read at the slow corner on placement estimates::

   _183382_/CLK (sg13g2_slgcp_1)          11.278
   _183382_/GCLK (sg13g2_slgcp_1)   0.418  11.696   slew 0.468, 0.073 pF
   clkbuf_0__091277_/X (buf_16)     0.319  12.033   16 loads, 0.321 pF
   clkbuf_4_11__f__091277_/X        0.161  12.218

A gate drove up to 64 flops spread over several hundred microns, so the
tree below it started from a buffer at the end of a long wire, and the gate
with its slow edge and the two levels under it took 0.9 ns. The tree builder
balanced every other sink against that with chains of delay buffers (seven
in a row on the ungated flops of the same branch), which raised the
insertion from the pad to 3.617 ns against 3.5.

``flow/clock_gate_split.tcl`` now cuts each gate's flops into groups of at
most eight by halving the longer side of their bounding box and gives every
group its own copy of the gate at its centre (``FLW-0936 Clock gates from
synthesis: 19 split into 52 more``). That took the always-on branch from
0.512 to 0.262 ns of spread and the insertion under the limit (``ctsB``).

The array branch then spread by 0.625 ns. Its latest sinks, the requantizer
in the east column, hung from the east region's buffer, which sat in the
column channel beside the root gates, 420 um north of them, because the
channel's rows also start east of the core's edge and had counted as the
east column. The tree ran from there back across the activation spine to a
centre buffer 1,000 um east and down again. The channel is now a region of
its own, and the east column's buffer goes to its row nearest the root, on
the spine (``ctsC``).

.. list-table:: Clock at the slow corner on placement estimates, func mode (own check ``check_clock_tree.py --estimate placement``)
   :header-rows: 1

   * - run
     - structure
     - always-on spread (ns)
     - widest branch (ns)
     - skew (ns)
     - insertion from the pad (ns)
   * - ``ctsA``
     - gates as synthesized
     - 0.512
     - array 0.625
     - 0.657
     - 3.617
   * - ``ctsB``
     - gates split to eight flops
     - 0.262
     - array 0.625
     - 0.625
     - 3.385
   * - ``ctsC``
     - and the column channel a region of its own
     - 0.322
     - verifier 0.533
     - 0.533
     - 3.327

The three trees were built from one placement (``make place`` of the work
tree that became commit 875383e), each in a flow variant of its own.

At global route of the full run (``grt_rtl11``, own check with
``--estimate global_routing``) the window branch came latest and the array
branch earliest::

   clk      always-on                               721     2.340     2.769     0.429
   clk      u_clock_ctrl.u_gate_array.u_cell       2890     2.147     2.487     0.340
   clk      u_clock_ctrl.u_gate_verifier.u_cell     834     2.212     2.373     0.161
   clk      u_clock_ctrl.u_gate_window.u_cell      1269     2.414     2.775     0.361
   clk insertion in the core 2.775 ns, from the pad 3.106 ns (limit 3.500)
   clk skew 0.628 ns over 5714 sinks (limit 0.700)

That left 0.07 ns to the limit before detailed routing, against the 0.1 ns of
margin we aimed at.

Routed core
-----------

On the routed core of ``route_rtl11``, with sign-off's typical extraction
(run ``gopak_core``), the own check passes with margin::

   listening: standard cells 4.3285 mW (sequential 0.7654, combinational 0.0426, clock 3.5206)
   verifying: standard cells 44.3157 mW (sequential 18.9413, combinational 3.3808, clock 21.9936)
   PASS  listening / verifying standard-cell power: 9.77% (at most 15%), 4.3285 mW / 44.3157 mW

.. list-table:: Standard-cell power on the routed core, typical corner (mW, own check)
   :header-rows: 1

   * - group
     - listening, ``route_rtl10``
     - listening, ``route_rtl11``
     - verifying, ``route_rtl10``
     - verifying, ``route_rtl11``
   * - sequential
     - 3.2821
     - 0.7654
     - 21.0965
     - 18.9413
   * - combinational
     - 0.0448
     - 0.0426
     - 3.5517
     - 3.3808
   * - clock network
     - 4.6167
     - 3.5206
     - 22.5692
     - 21.9936
   * - standard cells
     - 7.9437
     - 4.3285
     - 47.2175
     - 44.3157
   * - listening over verifying
     - 16.82%
     - 9.77%
     -
     -

The clock network is now most of the listening power (3.52 of 4.33 mW): the
always-on tree runs every cycle to reach the gates, the ungated flops and
the memories. The split by clock branch was measured on the tree of ``ctsC``
without wires in the review (finding R3-3), not on the routed core.

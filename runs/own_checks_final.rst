Own checks on the routed core and chip
======================================

The project's own scripts ran on the databases of run ``route_rtl10`` (core)
and of ``make chip`` on its views, with the sign-off runs ``gopak_core`` and
``gopak_chip`` giving the parasitics and reports that they read. Each target
of ``scripts/own_checks.mk`` was run on its own.

.. list-table:: Results
   :header-rows: 1

   * - check
     - make target
     - result
   * - scan shift through every chain
     - ``check-scan-final``
     - pass: 8 chains of 724 flops, each ``scan_out`` repeats its ``scan_in``
       over 1,512 cycles at 40 ns, all 5,792 scan flops in the chains
   * - spare cells and decap
     - ``check-cells``
     - pass: 676 spare cells in 52 clusters (1.19% of 56,780 instances),
       farthest row point 227 um from one; decap 55.1% of the filler area
   * - utilization, square core
     - ``check-floorplan-final``
     - pass: 53.51%, rows 2354.88 x 2354.94 um, chains and pin sides as planned
   * - clock insertion and skew, flat from the ``clk`` pad
     - ``check-clock-tree``
     - fail: slow corner 3.203 ns insertion (limit 3.5) and 0.740 ns skew
       (limit 0.7) in every mode; fast corner 1.610 ns and 0.442 ns
   * - no control output unknown after reset (Icarus, four-state)
     - ``check-xprop-final``
     - pass on both final netlists: STATUS reads 0 at cycle 1,601, no X on a
       control output over 10,000 cycles
   * - MBIST on the final netlist
     - ``check-mbist-final``
     - pass: the self-test passes on the kit's models and reports exactly the
       faulted macros with a stuck bit in each macro type
   * - flat timing across the hierarchy
     - ``check-flat-timing``
     - fail: setup -0.117 ns at the slow corner in ``func`` and ``mbist``, and
       900 drivers without parasitics in every session
   * - TopMetal2 spacing
     - ``chip_check_tm2``
     - pass on the chip GDS
   * - IR drop of both levels at 1.25 times the verification load
     - ``check-ir-sum``
     - pass: 1.25 x (0.113 + 0.231) = 0.430% on VDD and 1.25 x (0.077 +
       0.402) = 0.599% on VSS (at most 2%), from the reports of the runs
       ``gopak_core`` and ``gopak_chip``
   * - listening against verifying standard-cell power
     - ``check-power-ratio``
     - fail: 16.82% (7.94 of 47.22 mW) on the routed netlist with sign-off's
       typical extraction; both windows match RTL (128 samples, ``wake`` at
       the end of the verifying window), all 192,553 pins annotated

Clock skew
----------

The skew lies inside the always-on branch, whose 721 sinks arrive between
2.229 and 2.873 ns at the slow corner, with the flops of ``mbist`` last::

   clk      always-on                               721     2.229     2.873     0.644
   clk      u_clock_ctrl.u_gate_array.u_cell       2890     2.189     2.621     0.432
   clk skew 0.740 ns over 5714 sinks (limit 0.700)

The always-on branch alone spreads by 0.644 ns, so balancing the gated
branches against it cannot bring the total under 0.7 ns; its own leaves need
balancing first.

Flat timing
-----------

The worst flat setup path is the one that sign-off gives the core alone
(``u_weight_mem.loaded_macro[0]`` to ``u_verifier_post.operand[2]``), at
-0.117 ns against +0.064 ns there. The session also finds 900 drivers that
the core's SPEF, read with ``-path u_core``, does not annotate, so its nets
there carry no wire, and the script fails on that before it judges slack. The
names that miss have not been traced yet, so the flat figure is not trusted
in either direction. Hold is met (+0.087 ns slow, +0.004 ns fast).

Power ratio
-----------

Clock pins take 4.62 of the 7.94 mW while listening, and sequential power
3.28 mW, nearly all of it the 718 flops on the ungated branch and the
always-on part of the tree::

   listening: standard cells 7.9437 mW (sequential 3.2821, combinational 0.0448, clock 4.6167)
   verifying: standard cells 47.2175 mW (sequential 21.0965, combinational 3.5517, clock 22.5692)

The figure on the synthesized netlist was 15.82%, without wires or a tree.
Clock gates inferred in synthesis on the always-on branch gave 4.49% on a
synthesized netlist in a probe (run record "Clock gating probe: inferred
gates on the always-on clock"), which is the fix we plan.

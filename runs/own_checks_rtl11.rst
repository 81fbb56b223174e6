Own checks on the rtl11 core and its chip
=========================================

Every own check ran on the final databases of ``route_rtl11`` and of the
chip built on it, with the parasitics of the sign-off runs ``gopak_core`` and
``gopak_chip`` (``make check-...`` one target at a time). All pass.

.. list-table:: Own checks
   :header-rows: 1

   * - check
     - target
     - result
   * - clock insertion and skew, flat from the ``clk`` pad
     - ``check-clock-tree``
     - pass: 3.153 ns and 0.686 ns at the slow corner, 1.572 ns and 0.412 ns
       at the fast corner, in every mode
   * - listening against verifying power
     - ``check-power-ratio``
     - pass: 9.77% (4.3285 of 44.3157 mW), 100% of 191,010 pins annotated
   * - scan shift through every chain
     - ``check-scan-final``
     - pass: 8 chains of 724, all 5,792 scan flops
   * - spare cells and decap
     - ``check-cells``
     - pass: 650 spares (1.15%) in 50 clusters, farthest row point 228.5 um;
       decap 55.2% of the filler area
   * - floorplan and scan targets on the final core
     - ``check-floorplan-final``
     - pass: utilization 53.75%, square core, macros as placed
   * - no control output unknown after reset
     - ``check-xprop-final``
     - pass after 10,000 cycles
   * - memory self-test
     - ``check-mbist-final``
     - pass: 10,251 cycles on the kit's models, and exactly the faulted
       macros reported with a stuck bit in each macro type
   * - flat timing across the hierarchy
     - ``check-flat-timing``
     - pass in every mode: setup +0.281 ns at the slow corner, hold
       +0.043 ns at the fast corner, no loaded net unannotated
   * - IR drop of both levels at 1.25 times the load
     - ``check-ir-sum``
     - pass: 1.25 x (0.092 + 0.222) = 0.393% on VDD, 1.25 x (0.119 + 0.385)
       = 0.630% on VSS
   * - TopMetal2 spacing
     - ``chip_check_tm2``
     - pass on the chip GDS

The clock skew passes with 14 ps to spare, short of the margin aimed at (run
record "Core with clock gates from synthesis"). The kit's density deck
(``run_drc.py --density_only``) also found no marker on the chip GDS, which
sign-off's DRC then confirmed.

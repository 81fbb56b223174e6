Placement checks for CI
=======================

CI takes the core through global placement and then runs
``make check_floorplan``. Beside the floorplan script, that target runs
``scripts/check_placed.tcl`` in OpenROAD on ``build/gopak_core/placed.odb``,
with the kit's slow standard-cell Liberty, the slow SRAM Liberty copies in
``build/gopak_core/views`` and ``constraints/gopak_core.sdc``::

   PLACED_DB=build/gopak_core/placed.odb PLACED_SDC=constraints/gopak_core.sdc \
     SRAM_VIEWS=build/gopak_core/views FLOW_CONFIG=flow/config.mk \
     openroad -no_init -no_splash -threads 4 -exit scripts/check_placed.tcl

It prints a ``FAIL`` line for every fault (at most 100 a kind, then a count
of the rest), a ``PASS`` line for every kind without one, and exits with 1
on any fault. A missing input, a tool error or a line that it cannot parse
is a fault too. A session takes about 35 s.

.. list-table:: What the check holds
   :header-rows: 1

   * - kind
     - rule
   * - ``unconstrained``
     - ``check_setup -verbose -unconstrained_endpoints`` lists no endpoint
       in the flow mode
   * - ``no-match``
     - every query in the SDC and its mode files matches something, for
       each of its patterns
   * - ``sdc``
     - STA prints nothing while it reads the SDC and its mode files
   * - ``macro``
     - every macro is fixed, inside the core, on the 0.005 um manufacturing
       grid and the 0.48 um site grid, with its top edge on a row boundary,
       in R0 or MX, clear of every other macro grown by its 20 um halo, and
       its pin edge opens onto 40 um of core that holds its mouth blockage
       and no other macro or halo
   * - ``supply``
     - nets VDD (power) and VSS (ground) exist, every supply pin of every
       instance is on the one of its type, and ``check_power_grid`` finds
       every shape of each supply net connected

Reading the constraints
-----------------------

ORFS reads ``constraints/gopak_core.sdc`` once, in its synthesis step, with
``read_sdc`` and no variables set, so ``sdc_mode`` falls to ``flow``. Later
stages read the flattened copy that ``write_sdc`` makes (``placed.sdc``),
which has lost the queries, their line numbers and the branches of the other
modes. The check therefore reads the source file as ORFS does, and times the
flow mode for the endpoints. It then reads each mode file beside it
(``gopak_core.func.sdc``, ``.mbist.sdc``, ``.shift.sdc``) in an STA mode of
its own. Every branch of ``gopak_core.sdc`` runs in at least one of the four
reads, so a query in a sign-off branch (the SPI clock mux in the functional
and self-test modes, say) is held too.

STA warns about a pattern that matches nothing (``[WARNING STA-0366] port
'x' not found``), but not under ``-quiet``, and not when a ``-filter`` leaves
nothing. While the SDC is read, the check therefore replaces the query
commands (``get_ports``, ``get_pins``, ``get_cells``, ``get_nets``,
``get_clocks``, ``get_lib_cells`` and the ``all_*`` commands) for calls made
by the SDC itself, runs each pattern on its own with ``-quiet``, and records
an empty one with its file and line. Any other line that STA prints during
the read (a name given without a query, an empty ``-from`` list, an error) is
a fault as printed. The read goes on past an error, so every bad line is
listed.

``gopak_core.sdc`` uses no ``-quiet``, and no block of it waits for ports
that come later: the scan, test and self-test ports are in the RTL, and only
the chains are stitched after global placement. The check ignores
``-quiet``, so a query that matches nothing fails even when it was written to
be allowed to.

place_rtl10
-----------

On the placed database of ``place_rtl10`` (copied before the next placement
replaced it) with the committed constraints, the check fails on two faults
that the flow has had all along::

   FAIL  unconstrained: u_mbist.u_enable_sync.first_stage$_DFF_PN0_/D
   FAIL  supply: fanout17385 (sg13g2_buf_1): VDD unconnected, VSS unconnected
   FAIL  supply: fanout17384 (sg13g2_buf_1): VDD unconnected, VSS unconnected
   ...
   FAIL  supply: 1073 more not listed
   check_placed: 1174 fault(s)

The first stage of the ``mbist_en`` synchronizer is unconstrained in the flow
mode. ``mbist_en`` has no input delay there and a false path from it, so no
clocked arrival reaches the flop's D pin. An input delay alone does not clear
it, because the false path still removes the arrival. It clears when the flow
mode times ``mbist_en`` as it times the other asynchronous inputs, and keeps
the false path for ``test_mode`` only::

   set_false_path -from [get_ports test_mode]
   set_input_delay 0.0 -clock clk [get_ports mbist_en]
   set_max_delay 8.6 -ignore_clock_latency -from [get_ports mbist_en]
   set_false_path -hold -from [get_ports mbist_en]

The paths from ``mbist_en`` to the root clock gates then meet their 8.6 ns
bound with 7.9 ns to spare.

The 1173 instances are the buffers that repair adds during placement
(``fanout``, ``wire``, ``load_slew``, ``max_cap``). ``flow/pdn.tcl`` connects
the supply pins in the floorplan, and the next ``global_connect`` comes with
the decaps in the route stage. The global-route database of the same back end
still had 1,913 instances off the supply, with the clock tree's buffers, and
only the final database has none. A ``global_connect`` at the end of the
placement stage (in the detailed-placement hook, before ORFS writes
``3_5_place_dp.odb``) would connect them. The check does not connect them
itself, because it would then pass a disconnected pin too.

Faulty copies
-------------

``tests/placed_faults.tcl`` writes the copies under ``build/h5/faults``::

   PLACED_DB=build/h5/placed_rtl10.odb PLACED_SDC=build/h5/head/gopak_core.sdc \
     FAULT_DIR=build/h5/faults openroad -no_init -no_splash -exit tests/placed_faults.tcl

``build/h5/head`` holds the committed SDC and its mode files. The
baseline is ``place_rtl10`` with both faults above corrected: the
database after ``global_connect``, and the SDC with ``mbist_en`` timed as
shown. Each case then adds one kind of fault to the baseline, and the check
ran on each with the other file of the baseline.

.. list-table:: Trials of the check
   :header-rows: 1

   * - input
     - fault lines
     - exit
   * - place_rtl10, committed SDC
     - 1 unconstrained, 1173 supply
     - 1
   * - baseline
     - 0
     - 0
   * - output delays of ``mbist_done`` and ``mbist_fail`` removed
     - 2 unconstrained
     - 1
   * - ``set_disable_timing`` on the SPI mux's pin Y, which it lacks
     - 1 no-match
     - 1
   * - ``-quiet`` query of a misspelt port, and the mux's instance
       misspelt in the functional branch
     - 2 no-match
     - 1
   * - ``set_max_transition`` on a pin, which STA refuses
     - 8 sdc (2 in each mode)
     - 1
   * - A1 moved 424.32 um west onto A0
     - 4 macro
     - 1
   * - FB turned to R0, RB0 to MX, W3 moved 0.002 um east and 5 um down
     - 8 macro
     - 1
   * - VDD of a scan flop and ``VDDARRAY!`` of FB disconnected
     - 2 supply
     - 1
   * - the 40 TopVia1 stacks over FB removed from VDD
     - 3 supply
     - 1
   * - database path that does not exist
     - 1 input
     - 1

The lines of the faulty runs, less their ``PASS`` lines::

   FAIL  unconstrained: mbist_done
   FAIL  unconstrained: mbist_fail

   FAIL  no-match: gopak_core.sdc:178 get_pins u_clock_ctrl.u_spi_mux.u_cell/Y matches nothing (mode flow, func, mbist, shift)

   FAIL  no-match: gopak_core.sdc:178 get_ports -quiet spi_miso_en matches nothing (mode flow, func, mbist, shift)
   FAIL  no-match: gopak_core.sdc:26 get_cells u_clock_ctrl.u_spi_mux.u_mux matches nothing (mode func, mbist)

   FAIL  sdc: gopak_core.sdc [ERROR STA-0100] unsupported object type Pin. (mode flow)
   FAIL  sdc: gopak_core.sdc Error: gopak_core.sdc, 178 STA-0100 (mode flow)
   ...

   FAIL  macro: u_array.u_act_mem.u_a0.u_macro (R0) faces its pins south onto u_array.u_act_mem.u_a1.u_macro within 40.000 um and its halo
   FAIL  macro: u_array.u_act_mem.u_a1.u_macro (R0) faces its pins south, where the floorplan left no mouth blockage
   FAIL  macro: u_array.u_act_mem.u_a1.u_macro (R0) faces its pins south onto u_array.u_act_mem.u_a0.u_macro within 40.000 um and its halo
   FAIL  macro: u_array.u_act_mem.u_a0.u_macro overlaps u_array.u_act_mem.u_a1.u_macro or its 20.000 um halo

   FAIL  macro: u_array.u_weight_mem.u_w3.u_macro at (834.722, 10.080) lies outside the core 10.080 11.340 2364.960 2366.280
   FAIL  macro: u_array.u_weight_mem.u_w3.u_macro at (834.722, 10.080) is off the 0.005 um manufacturing grid
   FAIL  macro: u_array.u_weight_mem.u_w3.u_macro at (834.722, 10.080) is off the 0.480 um site grid
   FAIL  macro: u_array.u_weight_mem.u_w3.u_macro top edge at y = 346.540 is not on a row boundary
   FAIL  macro: u_array.u_weight_mem.u_w3.u_macro (MX) faces its pins north, where the floorplan left no mouth blockage
   FAIL  macro: u_filterbank.u_fb.u_macro (R0) faces its pins south, where the floorplan left no mouth blockage
   FAIL  macro: u_rewind_buf.u_rb0.u_macro (MX) faces its pins north into the core edge, less than 40.000 um away
   FAIL  macro: u_rewind_buf.u_rb0.u_macro (MX) faces its pins north, where the floorplan left no mouth blockage

   FAIL  supply: u_array.u_act_mem.host_bank$_DFFE_PN0P_ (sg13g2_sdfrbpq_1): VDD unconnected
   FAIL  supply: u_filterbank.u_fb.u_macro (RM_IHPSG13_1P_64x64_c2_bm_bist): VDDARRAY! unconnected

   FAIL  supply: check_power_grid -net VDD: [WARNING PSM-0038] Unconnected shape on net VDD at (838.980um, 1678.220um) - (841.790um, 1697.115um), layer: Metal4. (and 135 more PSM-0038)
   FAIL  supply: check_power_grid -net VDD: [WARNING PSM-0039] Unconnected instance u_filterbank.u_fb.u_macro/VDDARRAY! at location (1226.960um, 1687.667um). (and 1 more PSM-0039)
   FAIL  supply: check_power_grid -net VDD: [ERROR PSM-0069] Check connectivity failed on VDD.

   FAIL  input: build/h5/no_such.odb not found

The baseline gave::

   PASS  macro: 10 macros inside the core, on the grids, apart by a halo and facing open space
   PASS  supply: 53853 instances with their supply pins on VDD and VSS, and every shape of VSS and VDD connected
   PASS  unconstrained: 25982 register data pins and 13 outputs on 2 clocks, none unconstrained
   PASS  no-match: 166 queries in 4 modes (flow, func, mbist, shift), each matching something
   PASS  sdc: 4 SDC reads without a warning
   check_placed: 0 fault(s)

Note that FB turned to R0 passes every geometric rule, since the pocket under
it leaves its pins 130 um of room. It fails only because its mouth blockage
is on the north side, where ``flow/floorplan.tcl`` puts it by name.

Not checked
-----------

Endpoints are judged in the flow mode only, and only as ``check_setup``
counts them: the other categories of ``check_setup`` (92 register pins on two
clocks through the SPI clock mux, and ``test_mode`` and ``mbist_en`` without
input delays) are not held. A query that matches objects, but fewer or other
ones than meant, passes, and so does an exception that matches objects but
no path, which sign-off's exception checks judge. The orientation that each
band must have is known here only through the mouth blockages; a macro
turned together with its blockage passes, and ``scripts/check_floorplan.py``
holds the orientation of every macro by name. Standard-cell legality, the
keep-outs and IR drop are left to detailed placement, the floorplan script
and sign-off.

Core rebuilt from the committed files: place_rtl10 to sign-off
==============================================================

``make synth floorplan place`` and then ``make cts route final views`` took
the core from the RTL of commit c3efd76 to a routed, filled GDS in
``build/gopak_core`` with six threads for the back end, at commits 5b1bb61
and 34887de (the hook of 34887de only gathers the procedures of 5b1bb61 in
``flow/repair_procs.tcl``). This is the first routed core with scan chains,
since ``place_rtl9`` predates the stitching hook. Sign-off ran on the result
as ``signoff run signoff/gopak_core.toml -j 8 --record`` (run ``gopak_core``,
figures in ``runs/signoff.csv``) and took 36 minutes.

Stages
------

Placement stitched 5,792 scan flops into 8 chains of 724 with 4 lockup
latches and met setup with 0.42 ns to spare on placement estimates. The tree
took 2 minutes; its repair added 489 hold buffers. Global routing had no
overflow (17.5% of the resources), repaired setup with 64 buffers and 182
antenna violations with jumpers and diodes. Detailed routing was clean after
its first pass, and the three repair rounds on extracted parasitics followed::

   [INFO FLW-0950] Round 1: 124 electrical misses, routing 2009 changed nets again.
   [INFO FLW-0950] Round 2: 27 electrical misses, routing 629 changed nets again.
   [INFO FLW-0950] Round 3: 4 electrical misses, routing 244 changed nets again.

On the first extraction setup was -0.67 ns and hold -0.24 ns; after round one
+0.29 and -0.01, after round two +0.29 and +0.02. Each round took 20 to 40
minutes, most of it in antenna repair, which reruns the router each time, so
the detailed-route stage took 3 hours 5 minutes in all.

Sign-off
--------

27 checks passed: lock, design, size, structure, bench, placement, equiv,
crossings, antenna, parasitics, corners, coverage, constrained, clocks, sdc,
exceptions, grid, LVS (12 of 12), routing, macros, power, gatesim (18 of 18),
IR, rtl, mutants and DRC (862 rules, 0 markers, density not judged by
sign-off). Two failed:

.. list-table::
   :header-rows: 1

   * - check
     - finding
   * - slack
     - hold -0.015 ns at the fast corner in every mode on one endpoint,
       ``scan_in[3]`` to ``u_array.u_sequencer.state[10]`` (``SCD``). Setup is
       met with +0.064 ns (``u_weight_mem.loaded_macro[0]`` to
       ``u_verifier_post.operand[2]``, slow corner).
   * - electrical
     - at the slow corner 4 slew misses (worst ``u_csr.host_we`` D at 3.20 ns
       against 2.51, driven by an ``o21ai_1`` 260 um away) and 3 capacitance
       misses (worst 307.3 fF against 300); at typical and fast, ``A_ADDR[3]``
       of W1 (0.514 ns against 0.476, 0.415 against 0.38) and ``A_BIST_MEN``
       of A1 (0.510 ns against 0.476).

.. list-table:: Sign-off figures of run ``gopak_core``
   :header-rows: 1

   * - figure
     - value
   * - setup / hold slack
     - +0.064 / -0.015 ns
   * - power in the verification window (typical)
     - 57.14 mW, of it 10.30 mW in the SRAMs and 22.25 mW in clock pins
   * - static IR drop, fed at the partition's TopMetal1 pins
     - 0.113% on VDD, 0.077% on VSS
   * - standard-cell area, utilization
     - 884,946 um2, 53.5%
   * - wire length
     - 3,289,687 um
   * - coverage, lines / branches
     - 98.26% / 97.44%
   * - mutants caught, all / control
     - 26 of 30 / 18 of 20

ECO at sign-off's corners
-------------------------

``flow/eco.tcl`` ran on this database as the variant ``eco`` (the steps of
``make eco`` without its last copy, so that the chip's sign-off could go on
with the same core). It saw -0.02 ns of hold on the scaled fast extraction,
repaired it with 0.05 ns margin and routed 118 nets again. Sign-off's timing
on the result (``signoff run ... -D core_final=build/eco_check --only
parasitics,slack,electrical``) passed slack in every mode and corner, setup
+0.064 ns and hold +0.022 ns, but left the electrical misses exactly as they
were. The resizer estimates each net that it repairs from placement rather
than from the extraction, and these routed nets look short to it, so a
repair by name of the driver is needed for them. The ECO is not part of
``make core`` yet, and this record's database is the one without it.

The same script had been tried first on the database of ``route_rtl9``
(without chains), where it took setup from -1.48 to +0.27 ns and hold from
-0.02 to +0.05 ns on its own extraction, and routed 1,018 nets clean.

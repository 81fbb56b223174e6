Core with clock gates from synthesis: rtl11 from the RTL to GDS
===============================================================

``make synth floorplan place cts route final views`` took the core from the
frozen RTL (commit c3efd76) to a routed, filled GDS with the flow of commit
3e32f59: clock gates inferred in synthesis (run record "Clock gates in
synthesis and the tree around them"), the tree of ``ctsC``, and repair
rounds after detailed routing that read the extraction at sign-off's corner
scaling. The front end took 12 minutes and the tree 2, and ``make
check_floorplan`` with the new placed-core check passed on the placed
database (``place_rtl11``).

Route stage
-----------

Global routing had no overflow (18.0% of the resources), repaired 174
antenna violations to none, and left setup at +0.03 ns and hold at +0.09 ns
on its own estimate. Detailed routing was clean after its first pass (1 hour
with six threads). The first extraction at sign-off's scaling then read::

   worst slack max -2.34
   worst slack min -0.30
   _146691_/B1   limit 2.51   slew 5.24   (VIOLATED)
   _146690_/Y    limit 0.30   cap  0.53   (VIOLATED)

The first round stopped the stage::

   [INFO FLW-0961] Sized u_array.u_sequencer.a_rd_addr[1]$_DFF_PN0_ up from sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2.
   [WARNING RSZ-0069] -net argument is ignored if there is only one load pin.
   [ERROR EST-0104] inconsistent parasitics state

``size_up_violators``, new in this flow, ended by buffering a driver that had
no larger size, and ``insert_buffer`` on a net read from SPEF raised
EST-0104. With the buffering taken out, the next try stopped in the same way
in ``repair_design``, right after the resized cells: ``replace_cell`` leaves
its nets' parasitics unread. The round now reads the extraction again after
any resizing, and a driver at its largest size is left to ``repair_design``
(commit 2b18d41).

The detailed routing itself was not repeated. The round writes its copy of
the routed database before it extracts (``5_2_route_round1.odb``), so the
stage was resumed from a copy of that file: ORFS's own detailed-route script
with ``load_design`` pointed at the copy and without the detailed route and
its antenna loop, which had already run, then the fixed hook. At six threads
the router repeats exactly, so ``make route`` from the committed files
reaches the same database. The resume script is not part of the flow.

.. list-table:: Repair rounds on the extraction at sign-off's scaling
   :header-rows: 1

   * - round
     - setup at its start (ns)
     - hold at its start (ns)
     - misses
     - sized up
     - repair
     - nets routed again
   * - 1
     - -2.34
     - -0.30
     - 352
     - 131
     - 41 resized, 215 buffers, 2 setup and 30 hold buffers
     - 2,856
   * - 2
     - +0.26
     - -0.00
     - 13
     - 1
     - 14 resized, 32 buffers, 1 hold buffer
     - 558
   * - 3
     - +0.27
     - -0.00
     - 7
     - 1
     - repair on the few nets left
     - 76

The last look after round three read +0.28 ns of setup, -0.00 ns of hold and
four electrical misses, sized two wire buffers up and found nothing else to
move. Its check of the routing then stopped the stage on unrouted nets: a
larger cell keeps its place but not its pins, and with no net moved the
last look had not called the router. It now routes whenever it sized a
driver (commit 13ce63a), and the stage was resumed once more from its copy of
the database after round three (``5_2_route_last.odb``), with the same
commands. The router cleared 314 violations around the two cells in five
passes.

Final report
------------

``make final`` ends with the timing report at sign-off's corner scaling
(``reports/.../base/6_final_timing.rpt``)::

   slow  setup WNS   0.281 ns TNS     0.000 ns  hold WNS   0.197 ns TNS     0.000 ns
   fast  setup WNS   0.877 ns TNS     0.000 ns  hold WNS  -0.001 ns TNS    -0.001 ns
   slew misses 2, capacitance misses 2, fanout misses 0

so one hold endpoint at the fast corner is 1 ps short, and two slew and two
capacitance misses remain on drivers that have no larger size
(``sg13g2_nand2_2``, ``sg13g2_nor2_2``, a ``sg13g2_buf_16`` wire buffer) or
on an SRAM BIST address pin held to 0.38 ns.

The clock at the slow corner, from the same extraction (own check,
``--spef`` with the scaled copies)::

   clk      always-on                               721     2.299     2.822     0.524
   clk      u_clock_ctrl.u_gate_array.u_cell       2890     2.137     2.658     0.521
   clk      u_clock_ctrl.u_gate_verifier.u_cell     834     2.236     2.425     0.189
   clk      u_clock_ctrl.u_gate_window.u_cell      1269     2.381     2.761     0.380
   clk insertion in the core 2.822 ns, from the pad 3.153 ns (limit 3.500)
   clk skew 0.686 ns over 5714 sinks (limit 0.700)

It passes, with 14 ps to spare, short of the margin we aimed at.

ECO attempt
-----------

``flow/eco.tcl`` ran on this database as flow variant ``eco`` (run
``eco_rtl11``, not promoted). Its clock step delayed the array branch by one
buffer and the verifier branch by three::

   [INFO FLW-0970] Clock branch clkroot_u_gate_array17526    latest 2.658 ns, 0.165 ns before the clock's latest: 1 buffers.
   [INFO FLW-0970] Clock branch clkroot_u_gate_verifier17527 latest 2.425 ns, 0.398 ns before the clock's latest: 3 buffers.

Repair then met hold with +0.05 ns on the extraction and placement
estimates, but after the 336 changed nets were routed again its final report
read -0.050 ns of hold at the fast corner (TNS -0.062 ns), with the same two
slew and two capacitance misses and one fanout miss. The new clock buffers'
nets had been judged on placement estimates, and their routed wires moved
the branches' arrivals by more than the hold margin. The ECO is therefore
not part of ``make core``, and the database judged by sign-off is the one
of ``make final``.

Diodes at the SRAM edges: the core's route stage with main's flow
=================================================================

Runs ``antenna_grt`` and ``antenna_route`` (29 and 30 December, UTC) built the
core in the working build, one stage at a time, to try the antenna diodes
that main's flow puts beside every SRAM input and every gate that an SRAM
output drives (``flow/macro_diodes.tcl``). They are not a ``make signoff``
and not a release.

Inputs
------

``make synth``, ``floorplan`` and ``place`` ran at 8 threads and ``make
cts`` at 6 (``ROUTE_THREADS=6``; ``make signoff`` runs it at 12) from
commit 9f5f049, whose inputs to those stages are main's: the later commits
change the route stage's scripts, the own checks, the Makefile's targets
after ``make core`` and documents. The global-route stage (``do-5_1_grt``,
12 threads) ran the diode code of commit 1fc9e26, and the route stage
(``do-5_2_route`` on, 12 threads) that of the commit named for each
attempt below.

Diode placement
---------------

On the placed core (``placed.odb``) the first version put each diode at
its pin's row and left it to the legalizer: 2,576 diodes, and one ended
out of its pin's reach. On the core after the clock tree the legalizer
moved 94 of 2,577 out of reach, so each diode now takes the free sites
nearest its pin: 2,591 diodes in 33 s, nothing moved by the legalizer,
every pin within reach.

Placed before the first global route, the diodes left the stock repair
after that route an incremental route that it could not finish (GRT-0232,
three nets that cross the macro bands to ``u_a0``). They now go in after
that repair, at the start of the flow's own global-route hook, joined by
incremental global routing.

Global route (``antenna_grt``, commit 1fc9e26)
----------------------------------------------

2,596 diodes at SRAM pins and their loads; no overflow (Metal2 32.27%,
Metal3 30.75%, Metal4 8.70%, Metal5 12.16%); the antenna repair went from
169 violations to 0 in nine passes (check_antennas: 0 net, 0 pin
violations); setup -0.07 ns and hold +0.04 ns on global-route parasitics
at the end of the stage (``5_1_grt.log``).

Route stage (``antenna_route``)
-------------------------------

.. list-table::
   :header-rows: 1

   * - attempt
     - commit
     - result
   * - 1
     - 1fc9e26
     - judgement before round 1: 499 electrical misses, 0 antenna
       violations, 0 pins without a diode, setup -0.961 ns, hold
       -0.152 ns; round 1's repair left 252 pins without their diode, 76
       of which found no free room; legalization moved cells by up to
       175.4 um, and the detailed router ended on signal 11 in pin access
       (``FlexPA::genInstRowPattern``)
   * - 2
     - 56d6816 (a pin's diode, left on the net before a repair's buffer,
       moves to the pin's new net)
     - the same judgement; round 1 moved 90 diodes and added 152, 37 of
       them without free room; the same legalization (175.4 um) and the
       same crash
   * - 3
     - c11daf3 (decap cells under a diode's free place give way to it)
     - the same judgement; round 1 added 149 diodes (4 without free room,
       107 decap cells gave way) and moved 90; legalization again moved
       a cell by 175.4 um (the same figure in every attempt, so not a
       diode's move); the same crash
   * - 4
     - e3807de (in the repair rounds a standard-cell driver within reach
       of a pin protects it as a diode does)
     - started at 00:04 on 30 December and ended with the session, before
       round 1; no result
   * - 5
     - e3807de, in a flow variant of its own that wrote the database
       before and after round 1's legalization
     - the same judgement; round 1 added 25 diodes and moved 42 (no diode
       without free room, 14 decap cells gave way); the legalizer moved
       5,452 cells, 2,247 of them decap, by up to 175.4 um (a ``buf_8``
       that repair had put over an SRAM); then signal 11, before the
       database after legalization was written. Run again under a
       debugger, it ended the same way, and the main thread's stack
       showed where: ``global_route -end_incremental`` calls the
       router's pin-access update for the moved cells
       (``GlobalRouter::updateDirtyRoutes``,
       ``TritonRoute::updateDirtyPAData``, ``FlexPA::updateDirtyInsts``),
       which ran in parallel with the heap corrupt in several threads. A
       fresh session legalized the database written before legalization
       and ran pin access on all of it without fault; sessions that
       routed a saved database and then moved up to 1,935 cells, added,
       moved or crowded diodes and removed decap did not fault either
   * - 6
     - 07b05e0 (a round's legalization moves only new and resized cells
       and the cells within 10 um of them; the rest are locked)
     - the same judgement; 665 new or resized cells, 4,485 free beside
       them, 151,771 locked; the legalization (33,446.5 um in all) equals
       the one that moved 2,085 cells when run on attempt 5's database in
       a fresh session; the same crash in the same place
   * - 7
     - 3344507 (the router's pin-access update runs on one thread, after
       the repair and after the diodes as well as after legalization, and
       after legalization pin access is built afresh before global
       routing's incremental end)
     - the same judgement; the update after the repair, before
       legalization, stopped on ``wire17860``, a ``buf_8`` that repair
       had put over an SRAM (DRT-0073, no access point, thrown inside the
       update's parallel loop: signal 6)
   * - 8
     - e34526e (only the locked legalization and pin access built
       afresh before the incremental end)
     - started 04:37 on 30 December; the judgement before round 1 as in
       every attempt (499 electrical misses, setup -0.961 ns, hold
       -0.152 ns); round 1 legalized 665 new or resized cells with 4,485
       beside them (151,771 locked), built pin access afresh and routed
       2,349 changed nets without fault; its antenna passes added 143 and
       then 22 diodes at SRAM pins (with 137 and 16 from the stock repair).
       Judgement before round 2: 8 electrical misses, 8 antenna
       violations, 8 SRAM pins or loads without a diode, setup -1.206 ns,
       hold -0.023 ns; round 2 routed 439 changed nets again. Judgement
       before round 3: 0 electrical misses, 7 antenna violations, 1 SRAM
       pin or load without a diode, setup -0.131 ns, hold +0.025 ns;
       round 3 routed 131 changed nets again. Judgement before round 4:
       1 electrical miss, 0 antenna violations, 1 SRAM pin or load
       without a diode, setup -0.100 ns, hold +0.037 ns; round 4 routed
       49 changed nets again. Judgement before round 5: 1 electrical
       miss, 0 antenna violations, every SRAM pin and load with a diode,
       setup -0.037 ns, hold +0.039 ns; round 5 routed 39 changed nets
       again. The stage had not ended when this was written (08:21 UTC),
       too late in the session for the final stage, the GDS and the
       strict check to follow it.

Not run
-------

The final stage, the views, both levels' sign-off runs, the own checks,
the chip and the strict antenna check on a real GDS (``make
check-antenna-core``, ``check-antenna-chip``) have not run on main's flow
when this was written. The antenna passes inside each round
(``split_diode_fanout`` in ``flow/repair_procs.tcl``) still legalize
without locking and update pin access incrementally, the path that
crashed after the round's own repair; in attempt 8 they ran without
fault in rounds 1 to 4.

CI
--

``.ci/run`` on a clean clone of ff846da (the diode code of 1fc9e26 and the
strict check's test in ``make ci``), with an empty HOME on three cores
beside the route stage, passed in 28 minutes.

Main's flow with the diodes at the SRAM edges: one make signoff
================================================================

Commit 9d67b20 was cloned into an empty folder and built by one invocation
of ``make signoff``, started at 06:50 UTC on 1 January 2027 (run
``signoff_diodes``). Its build inputs (RTL, constraints, flow and
Makefile) are main's. Against commit 89b4f53, whose route stage had run as
attempt 8 of run ``antenna_route``, it changes the antenna passes inside
each repair round of the route stage: ``split_diode_fanout`` now legalizes
only the repair's diodes, the split buffers and the cells beside them, and
builds pin access afresh before global routing's incremental end, as the
round's own repair does (``legalize_changed`` in
``flow/repair_procs.tcl``). That change was tried before the run on the
flow's ``gcd`` example routed at ihp-sg13g2 (one net split, 2 cells
legalized with 31 beside them, 368 locked, 23 nets routed again, 0 antenna
violations), not on the core.

Nothing that writes to the run's build was started by hand while it ran.
For its first 49 minutes the run was held to 12 of the 15 cores; CI ran on
the other three, from another clone of the same commit, for the first 39.

Stages
------

.. list-table:: Time of each stage (UTC, 1 January)
   :header-rows: 1

   * - stage
     - from
     - to
     - minutes
   * - tools check, synthesis
     - 06:50
     - 06:52
     - 2
   * - floorplan
     - 06:52
     - 06:55
     - 3
   * - placement and its floorplan check
     - 06:55
     - 07:05
     - 10
   * - clock tree with the balance step
     - 07:05
     - 07:10
     - 5
   * - global route, diodes at the SRAM pins, antennas, decap
     - 07:10
     - 07:22
     - 12

The global-route stage put 2,596 diodes at SRAM pins and their loads
(none without free room within reach), repaired the antennas to 0
violations and ended with setup -0.07 ns and hold +0.04 ns on global-route
parasitics (``5_1_grt.log``), as in run ``antenna_grt``.

Route stage
-----------

The route stage started at 07:22. Its first detailed route, followed by
the stock antenna repair (12 violations, then 1, each pass routed again),
ended at 08:21, and the judgement before round 1 gave the same figures as
every attempt of run ``antenna_route`` (499 electrical misses, no antenna
violation, no SRAM pin or load without a diode, setup -0.961 ns, hold
-0.152 ns). Round 1's repair and legalization gave the same counts as
attempt 8 (665 new or resized cells with 4,485 beside them, 151,771
locked; 2,349 changed nets routed again from 08:30).

Round 1's antenna passes, with the new legalization:

.. list-table::
   :header-rows: 1

   * - pass
     - violations found
     - diodes added at SRAM pins and loads (without free room)
     - cells legalized, beside them, locked
     - nets routed again
   * - 1
     - 55
     - 143 (5)
     - 340, 3,425, 153,367
     - 473
   * - 2
     - 22
     - 18 (4)
     - 169, 1,108, 156,011
     - 219
   * - 3
     - 17
     - 17 (5)
     - 62, 672, 156,606
     - 88

Every legalization and pin-access rebuild ran without fault. Each detailed
route took about 25 minutes at 12 threads, however few nets had changed:
the router's first iteration goes over the whole core (9 minutes), and
five or six iterations follow.

Stopped
-------

The run was stopped by hand at 10:28, during the routing of round 1's
third antenna pass, 3 hours and 6 minutes into the route stage. Round 1
had by then routed the core four times, and the stage six times in all.
Attempt 8 of run ``antenna_route`` needed five rounds or more, with
antenna passes in most, so at this pace the route stage would have taken
about six hours and ``make signoff`` about eight and a half, beyond what was left of
the session. The route stage's database before round 1
(``5_2_route_round1.odb``) was kept for run ``one_route_round``.

Not run
-------

The rest of the route stage, the final stage, the views, the GDS, the
strict antenna check at either level, the chip, both sign-off runs and
the own checks did not run. The log of the route stage was lost with the
stop (the unfinished log was removed); the figures above were read from
it while it ran.

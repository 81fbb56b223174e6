One routing a round
===================

Run ``one_route_round`` (1 January 2027, UTC) tried the route stage that
routes once a round (commit 2af6f6e) on the global-routed core of run
``signoff_diodes``
(``5_1_grt.odb`` of commit 9d67b20's clean ``make signoff``). It is a
stage-by-stage build outside ``make signoff``, not a release.

Why
---

In run ``signoff_diodes`` every detailed route took about 25 minutes at 12
threads, however few nets had changed, since the router's first iteration
goes over the whole core. The stock antenna repair after the first routing
routed twice more, and the first repair round routed four times: once for
its repair and once for each antenna pass that followed it. At that pace the
route stage would have taken about six hours.

What changed
------------

- ``flow/detail_route.tcl``: a round routes once. The antenna violations
  that the last routing left are repaired at the start of the next round
  (``repair_antennas`` with the global-route stage's ratio margin, before
  ``global_route -start_incremental``), so their diodes are routed with the
  round's other changes, and the round's repair sees the diodes as loads
  and splits the nets that they take over the fanout limit. The judgement
  still counts the violations that the last routing left, and a round
  that ends the stage repairs nothing.
- ``flow/repair_procs.tcl``: ``split_diode_fanout``, the antenna passes'
  own split, is gone.
- ``flow/backend.mk``: ``SKIP_ANTENNA_REPAIR_POST_DRT = 1``, since round 1
  repairs what the first routing leaves.

First try
---------

A session of its own that loaded the database written at the judgement
before round 1 (``5_2_route_round1.odb``) and ran the rounds ended in round
1's timing repair on GRT-0703 (no routing segment reaches a pin), where the
route stage of run ``signoff_diodes`` had passed the same repair from the
same judgement. The copy is written in the middle of the stage, and the
cause was not looked into. The route stage itself (``do-5_2_route``, 14
threads, from ``5_1_grt.odb``) was run instead, from 10:51.

Route stage
-----------

.. list-table:: Judgements (extraction at sign-off's scaling; the
   antenna violations are those that the last routing left, repaired at
   the start of the round)
   :header-rows: 1

   * - before round
     - electrical misses
     - antenna violations
     - SRAM pins or loads without a diode
     - setup (ns)
     - hold (ns)
     - nets routed again in the round
   * - 1
     - 494
     - 12
     - 0
     - -0.955
     - -0.151
     - 2,340
   * - 2
     - 37
     - 57
     - 277
     - -0.209
     - -0.171
     - 807
   * - 3
     - 34
     - 28
     - 87
     - -0.561
     - -0.015
     - 420

The first routing took 22 minutes at 14 threads (10:52 to 11:14), with no
stock antenna repair after it. Round 1 repaired the 12 antenna violations,
added 25 diodes at SRAM pins and loads, legalized 686 new or resized cells
with 4,784 beside them (151,445 locked), rebuilt pin access and routed
2,340 changed nets once (11:17 to 11:47). Round 2 repaired the 57
violations, added 131 diodes at SRAM pins and loads (4 without free room
within reach) and legalized 394 cells with 3,832 beside them (152,947
locked). Where the 277 pins without a diode before round 2 came from was
not looked into: round 1's own diode step had found only 25 missing. In
run ``signoff_diodes`` round 1's antenna passes likewise added 143, 18 and
17 diodes at SRAM pins and loads after that round's own 25, and the
judgement before its round 2 is not known (attempt 8 of run
``antenna_route``, with the same round 1, had 8 such pins there).

Pins without a diode
--------------------

Round 3's repair added 55 diodes at SRAM pins and loads (3 without free
room within reach) and legalized 233 cells with 2,596 beside them (154,507
locked). Against attempt 8 of run ``antenna_route``, whose judgement
before round 3 read 0 electrical misses, 7 antenna violations, 1 pin
without a diode, setup -0.131 ns and hold +0.025 ns, this stage converged
more slowly per round. The judged database before round 3
(``5_2_route_round3.odb``), read in a session of its own, showed why pins
lose their diode: the net into u_a0's ``A_BM[32]`` to ``A_BM[37]`` had one
diode, 46 um from ``A_BM[36]`` (reach 35 um), and the ``load_slew`` buffer
that round 2's repair had put before the pins lay 37.5 um below them.
The repair rounds count a driver within reach as a pin's diode, and the
round's diode step ran before legalization, which can move a new buffer
several rows from where repair put it. In the earlier flow the antenna
passes after each round's routing ran the diode step again on the legal
placement (143 diodes in round 1 of ``signoff_diodes``).

The run was stopped by hand at 12:23, during round 3's routing, and the
route stage of commit 2264ce5, which checks the pins again after the
round's legalization and legalizes the diodes that it adds, was started
on the same ``5_1_grt.odb`` at 12:24 (run ``one_route_round_b``, below).

Not run
-------

The rest of the stage, the final stage, the GDS, the strict antenna
check, the chip and the sign-off runs did not run on commit 2af6f6e.

Run one_route_round_b
---------------------

The route stage of commit 2264ce5 (``do-5_2_route``, 14 threads) on the
same ``5_1_grt.odb``, from 12:24. The first routing and the judgement
before round 1 repeated those of ``one_route_round`` (494 electrical
misses, 12 antenna violations, setup -0.955 ns, hold -0.151 ns). In round
1 the diode step before legalization added 25 diodes and moved 42, as
before; the one after it, on the legal placement, added 149 (5 without free
room within reach) and moved 31, and the second legalization took 835 new
or resized cells with 7,594 beside them (148,512 locked). Round 1 routed
2,345 changed nets once.

.. list-table:: Judgements of run ``one_route_round_b``
   :header-rows: 1

   * - before round
     - electrical misses
     - antenna violations
     - SRAM pins or loads without a diode
     - setup (ns)
     - hold (ns)
     - nets routed again in the round
   * - 1
     - 494
     - 12
     - 0
     - -0.955
     - -0.151
     - 2,345
   * - 2
     - 105
     - 61
     - 9
     - -0.444
     - -0.211
     - 774

The pins without a diode fell from 277 to 9 at the judgement before round
2, but the electrical misses rose from 37 to 105. The 149 diodes that go
in after the round's repair are loads that the repair did not see. A
session of its own on the judged database before round 2 and its
extraction at 1.12 times the capacitance counted 28 slew misses (SRAM
inputs of u_rb1, u_a0 and u_fb at 0.46 to 0.55 ns against 0.46 ns, and one
buffer) and 2 capacitance misses. It could not count fanout misses
(``sta::max_fanout_violation_count`` ended it on signal 11 in
``sta::CheckFanouts::check``), so the loads were counted on the database
itself: 75 nets have more than 8 input pins, every one of them only through
its diodes (8 or fewer without them). The diodes that go in after the
round's fanout split thus took 75 nets over the fanout limit of 8, and
28 + 2 + 75 gives the judgement's 105. Round 2's
diode steps added 7 and then 45 diodes. The run was stopped by hand at
13:39, during round 2's routing, to try commit fd2da34 (below).

Run one_route_round_c
---------------------

Commit fd2da34 splits the nets that the diode check on the legal placement
takes over the fanout limit, gives the split nets their diodes and
legalizes again, up to three passes (``settle_macro_diodes`` in
``flow/repair_procs.tcl``). Its route stage (``do-5_2_route``, 15 threads)
started on the same ``5_1_grt.odb`` at 13:39. The first routing and the
judgement before round 1 repeated those above. In round 1, after the
repair's own diode step (25 added, 42 moved) and legalization, the three
passes on the legal placement ran without fault:

.. list-table::
   :header-rows: 1

   * - pass
     - diodes added (without free room), moved
     - after the fanout split: added, moved
     - cells legalized, beside them, locked
   * - 1
     - 149 (5), 31
     - 0, 1
     - 959, 7,594, 148,512
   * - 2
     - 38 (5), 8
     - 0, 0
     - 999, 8,214, 147,862
   * - 3
     - 4 (2), 0
     - 0, 0
     - 1,003, 8,243, 147,832

Each pass's legalization can again move a buffer that counted as a pin's
diode, so the passes add fewer diodes each time without reaching none in
three; what is left is judged with the next round. Round 1 was routing
when this was written (14:16), and the session's end was to stop the run
before its judgement before round 2.

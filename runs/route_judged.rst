Route stage that judges its own last routing
============================================

The core's sign-off run on ``rtl11`` (run ``gopak_core``) left hold 0.0009 ns
short at the fast corner on ``scan_in[0]`` to the scan input of
``u_array.u_requant.s2_high[6]``, and three pins over Liberty's limits at the
slow corner: ``_146691_/B1`` at 2.557 ns against 2.507 behind a
``sg13g2_nand2_2``, ``_151953_/Y`` (a ``sg13g2_nor2_2``) at 358.4 fF and the
delay cell ``hold17965`` at 328.7 fF, both against 300 fF. This record follows
the route stage (``flow/detail_route.tcl`` with ``flow/repair_procs.tcl``)
from that result to a stage that ends only on a judged routing, and the
attempts at a clean ``make signoff`` that it took. Every run here used a clean
clone with an empty ``build/`` unless it says otherwise; the back end ran at
ten threads, the trials at four.

Causes read on rtl11
--------------------

* The stage ran three repair rounds and then a "last look" that sized up the
  drivers still over a limit and routed their nets again, without extracting
  that routing. The last look's own extraction had read ``worst slack min
  -0.00``; nothing after it repaired hold.
* The three drivers had no larger size (``nand2_2``, ``nor2_2`` and
  ``dlygate4sd3_1`` are each their family's largest), so the sizing step
  skipped them, and ``repair_design``, which judges each net it repairs on a
  placement estimate, saw no miss on the routed wires that detour around the
  macros.

Trial of one buffered round on the rtl11 database
-------------------------------------------------

One round of the new stage (the rtl11 routed database ``5_2_route.odb`` in a
scratch folder, four threads, not part of any build) read before it::

   [INFO FLW-0953] Judged routing before round 1: 4 electrical misses, setup 0.281 ns, hold -0.001 ns.
   [INFO FLW-0962] wire18656 (sg13g2_buf_16) has no larger size; buffered at the end of the round.
   [INFO FLW-0962] _146690_ (sg13g2_nand2_2) has no larger size; buffered at the end of the round.
   [INFO FLW-0962] _151953_ (sg13g2_nor2_2) has no larger size; buffered at the end of the round.
   [INFO FLW-0962] hold17965 (sg13g2_dlygate4sd3_1) has no larger size; buffered at the end of the round.

Each of the four nets got a ``sg13g2_buf_8`` beside its driver, taking all
its loads. After the round's routing (185 nets, antenna repairs 6, 2 and 1)
the extraction read::

   worst slack max 0.28
   worst slack min 0.00
   u_array.u_act_mem.u_a0.u_macro/A_BIST_ADDR[1]    0.38    0.59   -0.21 (VIOLATED)
   [INFO FLW-0953] Judged routing before round 2: 3 electrical misses, setup 0.284 ns, hold 0.001 ns.

The NAND2, NOR2 and delay-cell nets were within their limits. The SRAM pin
got worse (0.43 to 0.59 ns against the flow's 0.38 ns, which is the fast
corner's limit held at the slow corner): its driver is already a ``buf_16``
repeater, and a ``buf_8`` beside it only weakens the wire's drive. A repeater
at its largest size now gets its ``buf_8`` among its loads instead.

Attempts at one clean ``make signoff``
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - attempt
     - commit
     - outcome
   * - 1
     - 323558a
     - Stopped by hand in its first detailed route: the pending rows of the three
       misses were still in, and sign-off fails a row under which nothing
       fails. They were taken out (commit 7a38301) and the attempt restarted.
   * - 2
     - 9c2f0e3
     - Stopped by hand after round 1 had placed its buffers: the delay cells
       counted as buffers (Liberty's ``is_buffer``), so their ``buf_8`` went
       among the loads and left the long wire on the delay cell's output,
       over 300 fF, round after round. The rule now goes by the cell's name:
       only ``sg13g2_buf_*`` and ``sg13g2_inv_*`` count as repeaters (commit
       668d1ec).
   * - 3
     - 668d1ec
     - Front end 11 minutes, stock detailed route and its antenna repair
       36 minutes, then three judged rounds (table below). Hold stayed at
       -0.017 ns on the same endpoint at every judgement, so the stage would
       have run all six rounds; stopped by hand in round 3.
   * - 4
     - 5441be3
     - See "Attempt 4" below.

.. list-table:: Judgements of attempt 3 (extraction at sign-off's scaling)
   :header-rows: 1

   * - before round
     - electrical misses
     - setup (ns)
     - hold (ns)
     - nets routed again
     - antenna violations after each reroute
   * - 1
     - 350
     - -2.343
     - -0.296
     - 2,936
     - 76, 9, 2, 2, 2 (five repairs, the limit)
   * - 2
     - 21
     - +0.276
     - -0.017
     - 955
     - 18, 2, 0
   * - 3
     - 7
     - +0.189
     - -0.017
     - 249
     - (stopped)

The hold miss that no round repaired
------------------------------------

At each judgement the hold repair listed ``u_array.u_requant.s2_high[6]`` SCD
at -0.017 ns and ended with every endpoint at +0.053 ns or more, yet the next
routing gave -0.017 ns again. The routed path is ``scan_in[0]`` (input delay
-0.2 ns at hold), three ``dlygate4sd3_1`` and the flop. Between the round-2
and round-3 databases the nine new hold cells (``hold18802`` to
``hold18810``) sat elsewhere, and ``scan_in[0]`` still drove ``hold18725`` and
two antenna diodes. The same repair, run again on the round-2 database with
its extraction in a scratch session, shows why::

   before the repair (extraction):   scan_in[0] 0.026 pF, hold18725/X 0.026 pF, arrival 0.946 ns, slack -0.017
   after the repair (its estimate):  scan_in[0] 0.054 pF, hold18725/X 0.055 pF, arrival 1.074 ns

The repair estimates from placement every net it looks at, and the estimate
of these two nets is twice their routed capacitance; on its own figures the
endpoint met hold with 0.11 ns, so it inserted nothing there. The route stage
now lists the endpoints under 0.01 ns on the extraction before the repair,
and after the repair puts a ``dlygate4sd3_1`` before each such pin whose
setup slack is at least 1 ns (``hold_misses`` and ``delay_hold_ends``). In the
same scratch session on the round-2 database it listed two endpoints and
delayed both::

   [INFO FLW-0966] Delay cell before u_array.u_requant.s2_high[6]$_DFF_PN0_/SCD (hold 0.085 ns on the estimate, setup 20.089 ns).
   [INFO FLW-0966] Delay cell before u_array.u_weight_mem.u_w1.u_macro/A_DIN[27] (hold 0.482 ns on the estimate, setup 7.776 ns).

The second endpoint had also been repaired by ``repair_timing``, so it gets
more delay than it needs; the rule trades that for not trusting an estimate
that has been seen wrong.

Antenna repairs
---------------

Every repair of antennas reroutes, and every reroute repeats the router's
first passes over the whole core: 8 to 12 minutes each at ten threads. In
attempt 3, round 1 spent five repairs (about 50 minutes) going from 76 to 2
violations and left one. The repair now takes the ratio margin of the
global-route stage (30%), the loop stops once a repair no longer lowers the
count, and what is left counts as a miss at the next judgement, so the stage
cannot end on an antenna violation. A trial on the round-2 database of
attempt 3 (scratch folder, four threads) went 15, then 3 violations with the
margin, against 18, 2 and 0 without it in attempt 3's own round 2.

Attempt 4
---------

Commit 5441be3, ``make signoff`` on a clean clone from 10:35. Synthesis took
1 minute, floorplan 2, placement with its checks 9, the tree 2; global routing
with its antenna repair (174, 51, 9, 3 and 0 violations) and the decap took 8,
and the stock detailed route with its antenna repair (20, then 1, then 0)
38 minutes. The judged rounds then read:

.. list-table:: Judgements of attempt 4 (extraction at sign-off's scaling)
   :header-rows: 1

   * - before round
     - electrical misses
     - antenna violations
     - setup (ns)
     - hold (ns)
     - delay cells at hold misses
     - nets routed again
     - antenna violations after each reroute
   * - 1
     - 350
     - 0
     - -2.343
     - -0.296
     - 23 (14 SCE, 3 SCD, 1 RESET_B, 5 SRAM inputs)
     - 3,083
     - 77, 6, 2, 0
   * - 2
     - 27
     - 0
     - +0.146
     - -0.004
     - 2
     - 943
     - 24, 4, 2, 1, 1 (stopped: no longer falling)
   * - 3
     - 8
     - 1
     - +0.289
     - +0.052
     - none listed
     - 116
     - 0 after the first reroute
   * - 4
     - 2
     - 0
     - +0.289
     - +0.052
     - none listed
     - 13
     - (the stop ended here)

The first judgement equals attempt 3's to the last digit, as it should at a
fixed thread count. The round-2 hold endpoint was the scan path of attempt 3
no longer: ``s2_high[6]`` met hold after its delay cell. The judgement before
round 2 showed two new faults of the round:

* ``A_BM[2]`` of W1 at 1.80 ns against 0.38 ns: its delay cell had been
  placed at the centre of the SRAM's cell, not at the pin, and legalization
  moved it to the nearest free row, far from the pin's edge. The cell now
  goes to the pin's own shape (commit 344963b; a scratch session on the
  round-2 database put the three delay cells at the SRAM's bottom edge and at
  the flop).
* Fanout above 8 on a few nets (``host_data[3]`` of the weight memory at 14),
  where the antenna repair adds diodes after the round has split the loads;
  attempt 3, without the ratio margin, had 17 and 16. The next round splits
  them again, and the judgement keeps the stage going until none is left.

Before round 3 (13:19) setup and hold were met with margin (+0.289 and
+0.052 ns at sign-off's scaling). The eight electrical misses were led by
``A_DIN[36]`` of A1 at 0.68 ns against the flow's 0.38 ns, an SRAM input that
round 1 had given a delay cell at the SRAM's centre (the fault fixed in
344963b), by fanout 12 on ``_150703_/Y`` and by ``fanout18799/X`` at 0.31 pF
against 0.30. One antenna violation was left for round 3. Before round 4 (13:41) two
electrical misses were left, no antenna violation, and setup and hold were
unchanged. The attempt was still in round 4 when this stop ended, so it gives no sign-off figure; the
fixes of 344963b have not been routed yet.

Attempt 5
---------

Commit 2d96a51 (the stage of 344963b), ``make signoff`` on a clean clone from
14:03 (run ``release_try5``). The front end to the built tree took 10
minutes, global routing with its antenna repair and the decap 5, and the
route stage 2 hours 58 minutes at ten threads: the stock detailed route
with its antenna repair (46 diodes, then 2) 35 minutes, then six judged
rounds of 12 to 44 minutes. The stage ended on a clean judgement:

.. code-block:: text

   [INFO FLW-0953] Judged routing before round 7: 0 electrical misses, 0 antenna violations, setup 0.289 ns, hold 0.053 ns.
   [INFO FLW-0954] Routing judged clean after 6 rounds.

.. list-table:: Judgements of attempt 5 (extraction at sign-off's scaling)
   :header-rows: 1

   * - before round
     - electrical misses
     - setup (ns)
     - hold (ns)
     - delay cells at hold misses
     - nets routed again
     - antenna violations after each reroute
   * - 1
     - 350
     - -2.343
     - -0.296
     - 23
     - 3,127
     - 73, 9, 1, 0
   * - 2
     - 19
     - +0.158
     - -0.009
     - 2
     - 1,115
     - 25, 1, 0
   * - 3
     - 9
     - +0.289
     - +0.017
     - none
     - 304
     - 17, 0
   * - 4
     - 10
     - +0.289
     - +0.053
     - none
     - 211
     - 3, 0
   * - 5
     - 0
     - -0.090
     - +0.053
     - none
     - 44
     - 0
   * - 6
     - 1
     - +0.289
     - +0.053
     - none
     - 2
     - 0
   * - 7
     - 0
     - +0.289
     - +0.053
     - (clean, stage ends)
     -
     -

No antenna violation was left at any judgement. The delay cells of round 1
now sit at their pins, and no SRAM input went over its limit from them.
Three things kept the stage going until its last allowed round:

* Fanout from antenna diodes. Each round's repair put up to nine diodes on
  a long net whose loads the round had just split: before round 4,
  ``place12551`` (a ``sg13g2_buf_4`` at x = 937 um with five loads up to
  830 um away) drove nine diodes as well, fanout 15; before rounds 2 and 3
  the same happened on other nets (17 and 13). The next round split them,
  and round 4's own repair (3 nets, 6 diodes) happened to leave none over 8.
* Buffers that ``repair_design`` places on placement estimates. Their
  routed nets went over the flow's slew or capacitance limits at the next
  judgement (four ``sg13g2_buf_8`` wire buffers before round 4, one before
  round 6), and were sized up there.
* A setup miss of -0.090 ns before round 5, from
  ``u_array.u_weight_mem.loaded_macro[0]`` to ``u_verifier_post.operand[3]``:
  a ``sg13g2_buf_1`` that round 4's ``repair_design`` had added
  (``fanout18864``) drove 0.294 pF of routed wire with a 1.86 ns edge.
  Round 5's ``repair_design`` rebuffered that net before ``repair_timing``
  looked, so the timing repair saw no violation on the estimate, and the
  routing of round 5 met setup again (+0.289 ns).

A split of the nets over the fanout limit now follows each antenna repair in
the round, before its reroute (``split_diode_fanout``). A scratch session on
this attempt's round-4 database (run ``fantest``, 4 threads) split the four
nets over the limit and routed the 222 changed nets again: fanout misses
went from 4 to 0, and the three antenna violations of that reroute were
repaired in the next pass.

Open after attempt 4
--------------------

* Fanout above 8 comes back after each round's antenna repair (14, then 12),
  because the diodes go in after the round has split the loads. The
  judgement keeps the stage going while it lasts, but no run has shown it
  converge within six rounds.
* One antenna violation survived a round's repairs twice (attempt 3 round 1,
  attempt 4 round 2); the next round repairs it again, and the stage cannot
  end on it.
* A clean ``make signoff`` needs about 5.5 hours here: front end 22 minutes,
  the stock detailed route 38, each judged round 40 to 55 minutes (its
  reroutes for antennas take most of it), then about an hour for each
  level's sign-off run.

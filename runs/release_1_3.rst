Release 1.3: one make signoff of the balanced clock tree
========================================================

Commit f672f47 was cloned into an empty folder and built by one invocation
of ``make signoff``, started at 02:24 UTC on 28 December (run
``release_1_3``). Against release 1.2 (commit 99c8c8d) it adds the clock
balance step after the tree (``flow/clock_balance.tcl``, back-end notes,
section "Clock tree") and the bench's one-cycle privacy pulse as a frame
write begins (verification plan, ``test=privacy_frames``), which the
sign-off runs' bench and gate-level runs therefore include; the other
commits between them change only documents. Nothing that writes to the
build was started by hand. The route stage ran at 12 threads. Nothing else ran on the
machine beside it, except the reads listed under "Reads beside the run".

Both levels ended ``SIGNOFF PASS``, every own check passed, and ``make
signoff`` ended with exit 0 at 10:32, 8 hours and 8 minutes after it began. The
chip's sign-off run and the own checks are those of the Makefile of
f672f47, one after the other.

Stages
------

.. list-table:: Time of each stage (UTC, 28 December)
   :header-rows: 1

   * - stage
     - from
     - to
     - minutes
   * - tools check, synthesis
     - 02:24
     - 02:25
     - 1
   * - floorplan
     - 02:25
     - 02:27
     - 2
   * - placement and its floorplan check
     - 02:27
     - 02:34
     - 7
   * - clock tree with the balance step
     - 02:34
     - 02:38
     - 4
   * - global route, antennas, decap
     - 02:38
     - 02:44
     - 6
   * - detailed route, antenna repair and five judged rounds
     - 02:44
     - 07:20
     - 276
   * - fill, final report, GDS
     - 07:20
     - 07:31
     - 11
   * - core views (three corners, two modes, LEF)
     - 07:31
     - 07:33
     - 2
   * - chip synthesis, floorplan, route, GDS with seal ring and fill,
       TopMetal2 check
     - 07:33
     - 08:01
     - 28
   * - sign-off run ``gopak_core`` (record)
     - 08:01
     - 09:05
     - 64
   * - sign-off run ``gopak_chip`` (record)
     - 09:05
     - 10:09
     - 64
   * - own checks, three at a time
     - 10:09
     - 10:32
     - 23

The placement is the same as that of ``release_1_2``: the flow and its
inputs up to the tree did not change, and the balance step printed the
same ten buffers as run ``cts_balance`` on that placement:

.. code-block:: text

   [INFO FLW-0937] Clock balance: 5 buffers ahead of clkbuf_1_1__f_clk_window/A, latest sink 1.807 to 2.352 ns (net latest 2.409 ns)
   [INFO FLW-0937] Clock balance: 5 buffers ahead of clkbuf_0_clk_window_spine217189/A, latest sink 1.839 to 2.378 ns (net latest 2.401 ns)
   [INFO FLW-0938] Clock balance: 10 buffers inserted.

Route stage
-----------

.. code-block:: text

   [INFO FLW-0953] Judged routing before round 6: 0 electrical misses, 0 antenna violations, setup 0.249 ns, hold 0.061 ns.
   [INFO FLW-0954] Routing judged clean after 5 rounds.

.. list-table:: Judgements (extraction at sign-off's scaling)
   :header-rows: 1

   * - before round
     - electrical misses
     - antenna violations
     - setup (ns)
     - hold (ns)
     - nets routed again
   * - 1
     - 262
     - 0
     - -1.569
     - -0.255
     - 5,454
   * - 2
     - 9
     - 4
     - +0.227
     - -0.011
     - 506
   * - 3
     - 3
     - 0
     - +0.259
     - +0.050
     - 184
   * - 4
     - 4
     - 0
     - +0.251
     - +0.061
     - 40
   * - 5
     - 1
     - 0
     - +0.249
     - +0.061
     - 14
   * - 6
     - 0
     - 0
     - +0.249
     - +0.061
     - (clean, stage ends)

The stage took 276 minutes, against 124 in ``release_1_2``. Two things made
it longer:

- Antenna repair. Each repair routes again, and each routing repeats the
  router's first passes over the whole core. The first round's repairs
  went 69, 17, 6, 3 and 4 violations (five routings), the second's 18, 5
  and 0, so the stage ran the router 17 times, against 12.
- Three late rounds for the slew at SRAM inputs. Rounds 3 to 5 were judged
  on one to four misses each. The worst of each was an input of the A1
  macro over the flow's 0.38 ns at the slow corner (``A_BIST_DIN[30]``
  0.45 ns, then 0.41 ns, ``A_BIST_ADDR[1]`` 0.40 ns), and the rounds sized
  the wire buffers that drive them from ``sg13g2_buf_8`` to
  ``sg13g2_buf_16``. The round that began at 05:47 routed only 40 nets but
  took 79 minutes, most of it in one of the router's guide-tile passes.
  In ``release_1_2`` the one late round was also an A1 input
  (``A_BIST_ADDR[5]``, 0.41 ns).

Clock tree after routing
------------------------

The own script ``scripts/check_clock_tree.py`` was run by hand on the
routed state that the route stage judged before its fifth round
(``5_2_route_round5.odb``), with that stage's extraction at sign-off's
scaling (1.12 times the capacitance at the slow corner, 0.88 at the fast
one), in ``func`` mode:

.. code-block:: text

   slow corner, func mode: pad 0.231 ns and ring wire 0.100 ns ahead of the core's clk pin
     clock    branch                                sinks  min (ns)  max (ns) skew (ns)
     clk      always-on                               721     2.317     2.532     0.215
     clk      u_clock_ctrl.u_gate_array.u_cell       2890     2.290     2.528     0.238
     clk      u_clock_ctrl.u_gate_verifier.u_cell     834     2.330     2.514     0.183
     clk      u_clock_ctrl.u_gate_window.u_cell      1269     2.361     2.641     0.279
     clk insertion in the core 2.641 ns, from the pad 2.971 ns (limit 3.500)
     clk skew 0.351 ns over 5714 sinks (limit 0.700)

   fast corner, func mode
     clk insertion in the core 1.220 ns, from the pad 1.414 ns (limit 3.500)
     clk skew 0.193 ns over 5714 sinks (limit 0.700)

The window branch now spreads from 2.361 to 2.641 ns, against 1.776 to
2.667 ns in ``release_1_2``, and the skew over all sinks is 0.351 ns at the
slow corner, against 0.890 ns there. The own check inside ``make signoff``
reads sign-off's extraction of the final database, not this one.

Core sign-off
-------------

.. code-block:: text

   SIGNOFF PASS gopak_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Main figures of the core's recording run
   :header-rows: 1

   * - figure
     - ``gopak_core``
   * - setup slack, worst mode and corner
     - +0.249 ns (slow corner)
   * - hold slack, worst mode and corner
     - +0.061 ns (fast)
   * - DRC, LVS
     - 0 markers; 12 of 12
   * - IR drop (static), worst rail
     - 0.113% (1.355 mV)
   * - power in the bench's verification window
     - 54.99 mW
   * - standard-cell area, utilization
     - 901,530 um2, 53.84%
   * - wire length
     - 3.337 m
   * - gate-level runs
     - 22 of 22
   * - lines, branches, mutants (all, control)
     - 98.27%, 97.45%, 26 of 30, 18 of 20

The run took 64 minutes, against 55 in ``release_1_2``; the by-hand reads
below shared the machine with it.

Chip sign-off and own checks
----------------------------

.. code-block:: text

   SIGNOFF PASS gopak_chip: 30 passed; not applicable: frozen, rebuilt, faults, record
   make signoff exit 0

The chip's recording run gave setup +0.842 ns and hold +0.471 ns over all
chip paths, DRC 0, IR drop 0.221% on VDD and 0.387% on VSS, and 55.01 mW in
the bench's verification window.

.. list-table:: Own checks inside ``make signoff`` (``make -k -j3 --output-sync=target own-checks``)
   :header-rows: 1

   * - check
     - result
   * - ``check-flat-timing``
     - pass in every mode: setup +0.249 ns at the slow corner, hold
       +0.061 ns at the fast corner
   * - ``check-power-ratio``
     - pass: 9.97% (4.4480 of 44.6001 mW of standard-cell power)
   * - ``check-ir-sum``
     - pass: 1.25 x (0.098 + 0.221) = 0.399% on VDD, 1.25 x (0.113 +
       0.387) = 0.625% on VSS
   * - ``check-floorplan-final``
     - pass: utilization 53.79%, square core, macros, read registers,
       scan chains 8 of 8 with 5,792 flops
   * - ``check-scan-final``
     - pass: shift through all 8 chains of 724 on the routed netlist
   * - ``check-clock-tree``
     - pass: skew 0.351 ns at the slow corner and 0.193 ns at the fast one
       in every mode, against 0.7 ns; insertion 2.971 ns and 1.414 ns from
       the pad (limit 3.5 ns)
   * - ``check-cells``
     - pass: 689 spares (1.22%) in 53 clusters, farthest row point
       221.8 um; decap 55.3% of the filler area
   * - ``check-xprop-final``
     - pass on the final netlists of both levels
   * - ``check-mbist-final``
     - pass: kit models, and each stuck bit reported on exactly its macros
   * - ``chip_check_tm2``
     - pass on the chip GDS (closest pair 5.000 um apart over 1005.4 um)

Reads beside the run
--------------------

Besides that clock read, one OpenSTA session read the slew at every input
of the ten SRAMs on the final database, with the flow's final extraction at
sign-off's scaling, at the three corners (2,846 pins). Over the 217 pins
with 0.25 ns or more at the slow corner, the typical slew was 0.58 to 0.80
times the slow one and the fast slew 0.35 to 0.65 times. The highest were
0.303 ns at typical (limit 0.476 ns) and 0.234 ns at fast (limit 0.38 ns).

While the chip's GDS was filled and the core's sign-off run began, five
own checks that read only the final databases were run by hand on this
build, each with its own work folder, with the commands that ``make
own-checks`` gives them. All five passed:

.. list-table:: Own checks run by hand on the build of ``release_1_3``
   :header-rows: 1

   * - check
     - result
   * - ``check-floorplan-final``
     - pass: utilization 53.79%, square core 2354.88 x 2354.94 um, macros,
       read registers within 29.1 um of their pins, scan chains 8 of 8
       with 5,792 flops
   * - ``check-scan-final``
     - pass: shift through all 8 chains of 724 on the routed netlist
       (1,512 cycles at 40 ns)
   * - ``check-cells``
     - pass: 689 spares (1.22%) in 53 clusters, farthest row point
       221.8 um; decap 55.3% of the filler area
   * - ``check-xprop-final``
     - pass on the final netlists of both levels
   * - ``check-mbist-final``
     - pass: kit models, and each stuck bit reported on exactly its
       macros (64x64, 512x64, 1024x64)

Once the core's sign-off run had written its extraction, the own clock
script was run by hand on the final database with it, in every mode, as
``make check-clock-tree`` runs it. It passed: skew from the pad 0.351 ns at
the slow corner and 0.193 ns at the fast one in all three modes (window
branch 2.361 to 2.641 ns at slow), insertion 2.971 ns and 1.414 ns. The own
power-ratio script, run by hand on the same extraction beside the core's
sign-off run, had not ended when its 1,800 s limit stopped it, so it gave
no figure.

The chip's own build step ran ``chip_check_tm2``, which passed (closest
pair 5.000 um apart over 1005.4 um).

Hand-off
--------

``make handoff`` on this build, after ``make signoff`` ended, passed and
gathered 3,400 files. The routed chip's picture (``make chip_image``) was
written on this build but not committed, and the machine that held the
build has since been replaced, so the README shows release 1.2's picture.

Not run
-------

The release bars (``make release-runs``) were not applied to this build.

Release 1.4: one make signoff of main's flow with the SRAM slew bound
=====================================================================

Commit 52a330f was cloned into an empty folder and built by one invocation
of ``make signoff``, started at 22:29 UTC on 28 December (run
``release_1_4``). Against release 1.3 (commit f672f47) its build inputs
differ only in the Makefile of commit ba65c73: the slow-corner SRAM
Liberty copy bounds input slew at 0.46 ns instead of 0.38 ns, and ``make
signoff`` runs the core's sign-off run beside the chip's build and the own
checks that read only the final databases. The other commits between them
change only documents. Until ``make signoff`` ended, nothing that writes
to the build was started by hand. The route stage ran at 12 threads. For its first 23 minutes the run
was held to 12 of the 15 cores while CI ran on the other three from
another clone of the same commit; after that it had the machine alone.

Both levels ended ``SIGNOFF PASS`` and every own check passed. ``make
signoff`` ended at 03:04 on 29 December, 4 hours and 35 minutes after it
began, with no error line from make in its log; the exit status itself was
not captured, since the run was started in the background with its output
sent to a file.

In the clone, sign-off found no locked limits to compare with, so both
sign-off runs gave ``lock`` as not applicable ("nothing was compared").
``signoff run --only lock`` on the same limit files, in a checkout where it
found them, passed at both levels (2 of 2 items each).

Stages
------

.. list-table:: Time of each stage (UTC, 28 and 29 December)
   :header-rows: 1

   * - stage
     - from
     - to
     - minutes
   * - tools check, synthesis
     - 22:29
     - 22:30
     - 1
   * - floorplan
     - 22:30
     - 22:32
     - 2
   * - placement and its floorplan check
     - 22:32
     - 22:37
     - 5
   * - clock tree with the balance step
     - 22:37
     - 22:41
     - 4
   * - global route, antennas, decap
     - 22:41
     - 22:49
     - 8
   * - detailed route, antenna repair and five judged rounds
     - 22:49
     - 01:05
     - 136
   * - fill, final report, GDS
     - 01:05
     - 01:12
     - 7
   * - core views (three corners, two modes, LEF)
     - 01:12
     - 01:13
     - 1
   * - sign-off run ``gopak_core`` (record), beside the next two rows
     - 01:13
     - 01:54
     - 41
   * - chip synthesis, floorplan, route, GDS with seal ring and fill,
       TopMetal2 check
     - 01:13
     - 01:32
     - 19
   * - own checks on the final databases (floorplan, scan, cells, X
       propagation, self-test), two at a time
     - 01:32
     - 01:35
     - 3
   * - own clock-tree and power-ratio checks on the core's sign-off
       extraction
     - 01:54
     - 02:12
     - 18
   * - sign-off run ``gopak_chip`` (record)
     - 02:12
     - 03:03
     - 51
   * - own flat-timing and IR-sum checks
     - 03:03
     - 03:04
     - 1

The balance step after the tree printed:

.. code-block:: text

   [INFO FLW-0937] Clock balance: 6 buffers ahead of clkbuf_1_0__f_clk_window/A, latest sink 1.711 to 2.355 ns (net latest 2.390 ns)
   [INFO FLW-0937] Clock balance: 6 buffers ahead of clkbuf_0_clk_window_spine217046/A, latest sink 1.735 to 2.371 ns (net latest 2.383 ns)
   [INFO FLW-0938] Clock balance: 12 buffers inserted.

The placement differs from that of ``release_1_3``, since the placer's
timing repair reads the changed SRAM view.

Route stage
-----------

.. code-block:: text

   [INFO FLW-0953] Judged routing before round 6: 0 electrical misses, 0 antenna violations, setup 0.285 ns, hold 0.022 ns.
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
     - 269
     - 0
     - -1.109
     - -0.127
     - 3,436
   * - 2
     - 4
     - 0
     - -0.213
     - +0.023
     - 570
   * - 3
     - 2
     - 0
     - +0.285
     - +0.021
     - 136
   * - 4
     - 1
     - 0
     - +0.285
     - +0.021
     - 45
   * - 5
     - 1
     - 0
     - +0.285
     - +0.022
     - 3
   * - 6
     - 0
     - 0
     - +0.285
     - +0.022
     - (clean, stage ends)

The stage took 136 minutes and ran the router 15 times, against 276
minutes and 17 runs in ``release_1_3``. The SRAM inputs still gave the
late rounds: before round 2 ``A_BIST_ADDR[3]`` of the A0 macro had 0.54 ns
against the flow's 0.46 ns, before round 4 ``A_BIST_DIN[31]`` of A1 had
0.48 ns, and before round 5 ``A_BIST_ADDR[6]`` of A0 had 0.47 ns; each
round sized the driving wire buffer from ``sg13g2_buf_8`` to
``sg13g2_buf_16``. Rounds 3 to 5 took 17 to 19 minutes each, against 31
to 79 in ``release_1_3``.

Core sign-off
-------------

.. code-block:: text

   SIGNOFF PASS gopak_core: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table:: Main figures of the core's recording run
   :header-rows: 1

   * - figure
     - ``gopak_core``
   * - setup slack, worst mode and corner
     - +0.285 ns (``shift``, slow corner); +0.480 ns in ``func`` and
       ``mbist``
   * - hold slack, worst mode and corner
     - +0.022 ns (fast corner, every mode)
   * - DRC, LVS
     - 0 markers; 12 of 12
   * - IR drop (static), ``VDD`` / ``VSS``
     - 0.098% (1.17 mV) / 0.080%
   * - power in the bench's verification window
     - 54.93 mW
   * - standard-cell area, utilization
     - 895,813 um2, 53.74%
   * - wire length
     - 3.289 m
   * - gate-level runs
     - 22 of 22
   * - lines, branches, mutants (all, control)
     - 98.27%, 97.45%, 26 of 30, 18 of 20

The hold slack is 0.039 ns below that of ``release_1_3`` (+0.061 ns); the
route stage's own judgement gave the same +0.022 ns.

Chip sign-off and own checks
----------------------------

.. code-block:: text

   SIGNOFF PASS gopak_chip: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The chip's recording run gave setup +0.854 ns (``shift``, slow corner) and
hold +0.376 ns (fast corner) over all chip paths, DRC 0, LVS 26 of 26, gate
level 22 of 22, static drop 0.221% on ``VDD`` and 0.386% on ``VSS``, and
54.94 mW in the bench's verification window.

The core's worst hold path, +0.022 ns, runs from the ``scan_in[2]`` port to
the first flop of chain 2 under the core's port budget. Flat timing of
both levels from the chip's pads has no path under +0.059 ns at the fast
corner.

.. list-table:: Own checks inside ``make signoff``
   :header-rows: 1

   * - check
     - result
   * - ``check-floorplan-final``
     - pass: utilization 53.70%, square core, macros, read registers,
       scan chains 8 of 8 with 5,792 flops
   * - ``check-scan-final``
     - pass: shift through all 8 chains of 724 on the routed netlist
   * - ``check-cells``
     - pass: 636 spares (1.13% of 56,266 instances) in 53 clusters,
       farthest row point 222.4 um; decap 55.2% of the filler area
   * - ``check-xprop-final``
     - pass on the final netlists of both levels
   * - ``check-mbist-final``
     - pass: kit models, and each stuck bit reported on exactly its macros
   * - ``check-clock-tree``
     - pass: skew from the pad 0.339 ns at the slow corner and 0.178 ns
       at the fast one in every mode, against 0.7 ns; insertion 2.866 ns
       and 1.369 ns from the pad (limit 3.5 ns)
   * - ``check-power-ratio``
     - pass: 9.76% (4.3450 of 44.5369 mW of standard-cell power)
   * - ``check-flat-timing``
     - pass in every mode: setup +0.501 ns at the slow corner (``func``
       and ``mbist``; +0.765 ns in ``shift``), hold +0.059 ns at the fast
       corner
   * - ``check-ir-sum``
     - pass: 1.25 x (0.098 + 0.221) = 0.398% on ``VDD``, 1.25 x
       (0.080 + 0.386) = 0.584% on ``VSS``
   * - ``chip_check_tm2``
     - pass on the chip GDS (closest pair 5.000 um apart over 1005.4 um)

The clock check read sign-off's extraction of the final core. At the slow
corner in ``func`` mode:

.. code-block:: text

   slow corner, func mode: pad 0.231 ns and ring wire 0.100 ns ahead of the core's clk pin
     clock    branch                                sinks  min (ns)  max (ns) skew (ns)
     clk      always-on                               721     2.332     2.518     0.186
     clk      u_clock_ctrl.u_gate_array.u_cell       2890     2.197     2.514     0.317
     clk      u_clock_ctrl.u_gate_verifier.u_cell     834     2.345     2.508     0.162
     clk      u_clock_ctrl.u_gate_window.u_cell      1269     2.343     2.536     0.192
     spi_sck  u_clock_ctrl.u_spi_mux.u_cell            92     1.077     1.098     0.021
     clk insertion in the core 2.536 ns, from the pad 2.866 ns (limit 3.500), latest at u_filterbank.mem_din[26]$_DFFE_PN0P_/CLK
     clk skew 0.339 ns over 5714 sinks (limit 0.700)

Hand-off
--------

``make handoff`` on this build, after ``make signoff`` ended, failed with
three faults and wrote nothing: the chip's ``final.odb``, ``final.v`` and
``final.gds`` were written after the core's sign-off run started. Its rule
that every build precede both sign-off runs was older than the order of
``make signoff`` in this commit, which builds the chip beside the core's
run. The core's run reads none of the chip's files, so commit f5ba698
narrows the rule: the core's files precede both runs, the chip's files
precede the chip's run, and the chip's run starts after the core's report.
With that one file, ``scripts/handoff.py`` of f5ba698, copied into the
clone and nothing else changed, ``make handoff`` passed and gathered 3,401
files, naming commit 52a330f for both sign-off runs. On the same build
with the chip's ``final.v`` dated 02:30 (after the chip's run began), the
changed script failed ("written after sign-off run gopak_chip started")
and wrote nothing; the file's date was then set back.

``make chip_image`` on this build wrote the routed chip's picture, which
is byte for byte the one of ``release_1_2`` in the repository.

Not run
-------

The release bars (``make release-runs``) were not applied to this build.

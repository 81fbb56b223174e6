Release 1.2: one make signoff of the privacy fix
================================================

Commit 99c8c8d was cloned into an empty folder and built by one
invocation of ``make signoff``, started at 19:06 UTC on 27 December (run
``release_1_2``). The commit holds the RTL change that drops a frame
reaching the feature window after a short privacy pulse (interface,
"Resets and privacy"), the bench's six pulses inside a frame's last
sample, the self-test check with delayed flop outputs, the route stage at
12 threads and the own checks three at a time. Nothing was started by hand
on the build: ``make tools``, ``make core``, ``make chip`` and ``make
signoff-runs`` ran in that order, as the Makefile of that commit runs
them.

Both levels ended ``SIGNOFF PASS``. One own check failed: the clock skew
from the ``clk`` pad at the slow corner is 0.890 ns, over the limit of
0.7 ns, so ``make signoff`` ended with an error. Every other own check
passed.

Stages
------

.. list-table:: Time of each stage (UTC, 27 and 28 December)
   :header-rows: 1

   * - stage
     - from
     - to
     - minutes
   * - tools check, synthesis
     - 19:06
     - 19:08
     - 2
   * - floorplan
     - 19:08
     - 19:10
     - 2
   * - placement and its floorplan check
     - 19:10
     - 19:17
     - 7
   * - clock tree
     - 19:17
     - 19:20
     - 3
   * - global route, antennas, decap
     - 19:20
     - 19:27
     - 7
   * - detailed route, antenna repair and three judged rounds
     - 19:27
     - 21:31
     - 124
   * - fill, final report, GDS
     - 21:31
     - 21:38
     - 7
   * - core views (three corners, two modes, LEF)
     - 21:38
     - 21:40
     - 2
   * - chip synthesis, floorplan, route, GDS with seal ring and fill,
       TopMetal2 check
     - 21:40
     - 22:05
     - 25
   * - sign-off run ``gopak_core`` (record)
     - 22:05
     - 23:00
     - 55
   * - sign-off run ``gopak_chip`` (record)
     - 23:00
     - 00:05
     - 65
   * - own checks, three at a time
     - 00:05
     - 00:28
     - 23

The route stage ran at 12 threads, the core's sign-off at eight cores and
the chip's at three. A clean-clone CI run of the same commit shared the
machine from 19:06 to 19:27; nothing else ran beside the route stage.

Route stage
-----------

.. code-block:: text

   [INFO FLW-0953] Judged routing before round 4: 0 electrical misses, 0 antenna violations, setup 0.243 ns, hold 0.055 ns.
   [INFO FLW-0954] Routing judged clean after 3 rounds.

.. list-table:: Judgements (extraction at sign-off's scaling)
   :header-rows: 1

   * - before round
     - electrical misses
     - setup (ns)
     - hold (ns)
     - nets routed again
   * - 1
     - 302
     - -2.831
     - -0.255
     - 5,571
   * - 2
     - 4
     - +0.225
     - +0.053
     - 295
   * - 3
     - 1
     - +0.243
     - +0.055
     - 121
   * - 4
     - 0
     - +0.243
     - +0.055
     - (clean, stage ends)

The flow's final report at sign-off's scaling:

.. code-block:: text

   slow  setup WNS   0.243 ns TNS     0.000 ns  hold WNS   0.208 ns TNS     0.000 ns
   fast  setup WNS   0.872 ns TNS     0.000 ns  hold WNS   0.055 ns TNS     0.000 ns
   slew misses 0, capacitance misses 0, fanout misses 0

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS gopak_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS gopak_chip: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table:: Main figures of the recording runs
   :header-rows: 1

   * - figure
     - ``gopak_core``
     - ``gopak_chip``
   * - setup slack, worst mode and corner
     - +0.243 ns (slow corner)
     - +0.842 ns (``shift``, slow)
   * - hold slack, worst mode and corner
     - +0.055 ns (fast)
     - +0.470 ns (fast)
   * - Liberty slew, capacitance, fanout
     - 28 of 28 items pass
     - 28 of 28 items pass
   * - timing items (modes by corners)
     - 57 of 57
     - 36 of 36
   * - DRC, LVS
     - 0 markers; 12 of 12
     - 0 markers; 26 of 26
   * - IR drop (static), VDD / VSS
     - 0.108% / 0.119%
     - 0.220% / 0.386%
   * - power in the bench's verification window
     - 54.89 mW
     - 54.90 mW
   * - standard-cell area
     - 896,288 um2
     -
   * - wire length
     - 3.327 m
     - 12.0 mm
   * - gate-level runs
     - 22 of 22
     - 22 of 22
   * - lines, branches, mutants (all, control)
     - 98.27%, 97.45%, 26 of 30, 18 of 20
     - 98.27%, 97.45%, 26 of 30, 18 of 20

The recording runs wrote ``runs/signoff.csv``. Against the record of
``release_1_1``, core setup moved from +0.280 to +0.243 ns, core hold from
+0.052 to +0.055 ns, chip setup from +0.824 to +0.842 ns and chip hold from
+0.460 to +0.470 ns; the core's cell area fell by 0.6% and its power from
55.52 to 54.89 mW.

Every mutant that survived in either draw is of a kind listed in the
verification plan (section "Mutants"): the BIST survivors, the array clock
gate's test enable, lost resets of the broadcast byte, the smoother's half
sums, a read register's load flag and an RB1 compare flop, the saturation
of ``REWIND_VALID``, bit 2 of the SPI bit counter and the requantizer's
quad address step.

Own checks
----------

``make -k -j3 --output-sync=target own-checks`` ran as the last step of
``make signoff``. Every check passed except the clock tree's, so ``make
signoff`` ended with an error (``make signoff exit 2``).

.. list-table:: Own checks on the build of ``release_1_2``
   :header-rows: 1

   * - check
     - result
   * - ``check-flat-timing``
     - pass in every mode: setup +0.243 ns at the slow corner, hold
       +0.055 ns at the fast corner; the worst ``shift`` setup is
       ``spi_cs_n`` to ``spi_miso`` with +0.753 ns
   * - ``check-power-ratio``
     - pass: 9.97% (4.4337 of 44.4929 mW of standard-cell power)
   * - ``check-ir-sum``
     - pass: 1.25 x (0.108 + 0.220) = 0.410% on VDD, 1.25 x (0.119 +
       0.386) = 0.631% on VSS
   * - ``check-floorplan-final``
     - pass: utilization 53.72%, square core, macros, halo, pins, scan
       chains 8 of 8 with 5,792 flops
   * - ``check-scan-final``
     - pass: shift through all 8 chains of 724 on the routed netlist
       (1,512 cycles at 40 ns)
   * - ``check-clock-tree``
     - **fail**: skew 0.890 ns at the slow corner in every mode, against
       0.7 ns; insertion 2.997 ns from the pad (limit 3.5 ns); at the fast
       corner 1.427 ns and 0.423 ns
   * - ``check-cells``
     - pass: 689 spares (1.22%) in 53 clusters, farthest row point
       221.8 um; decap 55.2% of the filler area
   * - ``check-xprop-final``
     - pass on the final netlists of both levels
   * - ``check-mbist-final``
     - pass: kit models, and each stuck bit reported on exactly its
       macros (64x64, 512x64, 1024x64)
   * - ``chip_check_tm2``
     - pass on the chip GDS (closest pair 5.000 um apart over 1005.4 um)

The clock tree's miss lies in the window branch alone:

.. code-block:: text

   slow corner, func mode: pad 0.231 ns and ring wire 0.100 ns ahead of the core's clk pin
     clock    branch                                sinks  min (ns)  max (ns) skew (ns)
     clk      always-on                               721     2.323     2.504     0.182
     clk      u_clock_ctrl.u_gate_array.u_cell       2890     2.284     2.527     0.243
     clk      u_clock_ctrl.u_gate_verifier.u_cell     834     2.330     2.508     0.178
     clk      u_clock_ctrl.u_gate_window.u_cell      1269     1.776     2.667     0.890
     clk insertion in the core 2.667 ns, from the pad 2.997 ns (limit 3.500), latest at u_filterbank.x2[8]$_DFFE_PN0P_/CLK
     clk skew 0.890 ns over 5714 sinks (limit 0.700)

The ten earliest sinks are the feature window's ``frame_dropped``,
``write_slot[6:0]`` and ``op_addr[8:7]`` (1.776 to 1.804 ns), in the
column channel, and the next are the F and FB macros (1.936 ns); the rest
of the branch arrives from 2.38 ns on. On this placement no window sink
lay in the clock region of the root gates, so ``flow/cts.tcl`` drove the
window gate's root net with the two trunk buffers alone (``clk_window``
with 2 sinks; in ``release_1_1`` it had 4, one of them a region buffer).
The tree builder then inserted no delay buffer anywhere in the window
branch, where in ``release_1_1`` it had put four there (ahead of the
channel trunk, the spine1 region, one trunk and the macro subtree). The
other branches got theirs as before (84 delay buffers in all, against 96).
Sign-off times the tree as built, so setup and hold above include this
skew.

After the run
-------------

``flow/clock_balance.tcl``, sourced first in ``flow/post_cts.tcl``, now
balances any subtree that the builder leaves more than 0.3 ns early (the
back-end notes, section "Clock tree", describe it). ``make cts`` from this
build's placement, with the step in place (run ``cts_balance``), put ten
buffers in the window branch and none elsewhere:

.. code-block:: text

   Clock balance: 5 buffers ahead of clkbuf_1_1__f_clk_window/A, latest sink 1.807 to 2.352 ns (net latest 2.409 ns)
   Clock balance: 5 buffers ahead of clkbuf_0_clk_window_spine217189/A, latest sink 1.839 to 2.378 ns (net latest 2.401 ns)
   Clock balance: 10 buffers inserted.

On placement estimates at the slow corner the window branch then runs
from 2.858 to 3.224 ns instead of 2.261 to 3.261 ns, and the skew over all
sinks falls from 1.000 to 0.643 ns. These estimates read insertion 0.6 ns
longer than the routed tree does (3.592 ns here against 2.997 ns routed),
so they show the change, not the routed figure.

Global routing of that tree (run ``grt_balance``, no overflow) was then
measured with global-route parasitics, as was this build's own global
route:

.. list-table:: Clock skew from the pad on global-route parasitics
   :header-rows: 1

   * - tree
     - window branch, slow (ns)
     - skew, slow / fast (ns)
   * - ``release_1_2`` as built
     - 1.780 to 2.472
     - 0.708 / not measured
   * - with ``flow/clock_balance.tcl``
     - 2.292 to 2.471
     - 0.281 / 0.166

The tree as built read 0.708 ns there and 0.890 ns once routed. The step
has not been through detailed routing or sign-off.

Hand-off and picture
--------------------

``make handoff`` ran on the build after ``make signoff`` had ended:

.. code-block:: text

   sign-off run gopak_core: PASS, commit 99c8c8d
   sign-off run gopak_chip: PASS, commit 99c8c8d
   PASS  hand-off: 3401 files in build/handoff, listed in build/handoff/MANIFEST

``make chip_image`` then wrote ``runs/gopak_chip_route.png`` from the
chip's database.

Not run
-------

The release bars (``make release-runs``) were not applied to this build,
so the release has no run that compares its figures with the record.

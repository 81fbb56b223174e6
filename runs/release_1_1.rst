Release 1.1: one clean make signoff of the main line
====================================================

Commit 136326d was cloned into an empty folder and built by one
invocation of ``make signoff``, started at 11:04 UTC on 27 December (run
``release_1_1``). The commit holds the privacy fixes (interface, section
"Resets and privacy"), the clock tree's trunk column, the route stage's
split of diode fanout, the check of tools and modules before the first
stage, and the chip's sign-off of the shift mode through the core's shift
views. Nothing was started by hand on the build: ``make tools``, ``make
core``, ``make chip`` and ``make signoff-runs`` ran in that order, as the
Makefile of that commit runs them.

Stages
------

.. list-table:: Time of each stage (UTC, 27 December)
   :header-rows: 1

   * - stage
     - from
     - to
     - minutes
   * - tools check, synthesis
     - 11:04
     - 11:06
     - 2
   * - floorplan
     - 11:06
     - 11:08
     - 2
   * - placement and its floorplan check
     - 11:08
     - 11:17
     - 9
   * - clock tree
     - 11:17
     - 11:21
     - 4
   * - global route, antennas, decap
     - 11:21
     - 11:30
     - 9
   * - stock detailed route and its antenna repair
     - 11:30
     - 12:21
     - 51
   * - four judged repair rounds
     - 12:21
     - 15:12
     - 171
   * - fill, final report, GDS
     - 15:12
     - 15:20
     - 8
   * - core views (three corners, two modes, LEF)
     - 15:20
     - 15:22
     - 2
   * - chip synthesis, floorplan, route
     - 15:22
     - 15:22
     - 1
   * - chip GDS with seal ring and fill, TopMetal2 check
     - 15:22
     - 15:41
     - 19
   * - sign-off run ``gopak_core`` (record)
     - 15:41
     - 16:22
     - 41
   * - sign-off run ``gopak_chip`` (record)
     - 16:22
     - 17:17
     - 55

The route stage ran at ten threads, the core's sign-off at eight cores and
the chip's at three. Other work shared the machine during the route stage
(a clean-clone CI run and testbench runs of up to six threads), so its
times are longer than on an idle machine.

Route stage
-----------

The stage judged four rounds and ended clean:

.. code-block:: text

   [INFO FLW-0953] Judged routing before round 5: 0 electrical misses, 0 antenna violations, setup 0.280 ns, hold 0.052 ns.
   [INFO FLW-0954] Routing judged clean after 4 rounds.

.. list-table:: Judgements (extraction at sign-off's scaling)
   :header-rows: 1

   * - before round
     - electrical misses
     - setup (ns)
     - hold (ns)
     - nets routed again
   * - 1
     - 326
     - -1.878
     - -0.158
     - 3,172
   * - 2
     - 9
     - +0.243
     - -0.030
     - 701
   * - 3
     - 1
     - +0.099
     - +0.052
     - 469
   * - 4
     - 5
     - +0.280
     - +0.052
     - 229
   * - 5
     - 0
     - +0.280
     - +0.052
     - (clean, stage ends)

Against attempt 5 of the last release (run ``release_try5``, six rounds),
the split of diode fanout after each antenna repair left no fanout miss
at any judgement, and the stage needed four rounds. The misses after round
2 were all on the wire buffers of the A1 macro's BIST address bus, whose
slew the flow holds to the fast corner's 0.38 ns, and on one driver at 0.30
pF. No antenna violation was left at any judgement. The flow's final
report at sign-off's scaling:

.. code-block:: text

   slow  setup WNS   0.280 ns TNS     0.000 ns  hold WNS   0.109 ns TNS     0.000 ns
   fast  setup WNS   0.874 ns TNS     0.000 ns  hold WNS   0.052 ns TNS     0.000 ns
   slew misses 0, capacitance misses 0, fanout misses 0

The worst setup path is the recovery check of the core reset synchronizer
at the sequencer's read pointer.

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
     - +0.280 ns (shift, slow); +0.337 ns in ``func``
     - +0.824 ns
   * - hold slack, worst mode and corner
     - +0.052 ns (fast)
     - +0.460 ns
   * - Liberty slew, capacitance, fanout
     - 28 of 28 items pass
     - 28 of 28 items pass
   * - timing items (modes by corners)
     - 57 of 57
     - 36 of 36, ``shift`` at its own three corners through the core's
       shift views
   * - DRC, LVS
     - 0 markers; 12 of 12
     - 0 markers; 26 of 26
   * - IR drop (static)
     - 0.119%
     - 0.391%
   * - power in the bench's verification window
     - 55.52 mW
     - 55.54 mW
   * - standard-cell area, utilization
     - 901,526 um2, 53.8%
     -
   * - wire length, vias, router violations
     - 3.373 m, 393,021, 0
     - 12.0 mm
   * - gate-level runs
     - 22 of 22
     - 22 of 22
   * - lines, branches, mutants (all, control)
     - 98.26%, 97.44%, 27 of 30, 19 of 20
     - 98.26%, 97.44%, 26 of 30, 17 of 20

The recording runs wrote ``runs/signoff.csv``. Against the record of
``release_try5``, core setup moved from +0.289 to +0.280 ns, core hold from
+0.053 to +0.052 ns, chip setup from +0.869 to +0.824 ns and chip hold from
+0.448 to +0.460 ns; the core's cell area grew by 0.1% and its power from
54.81 to 55.52 mW. The chip now times two more endpoints in ``shift``
(92 against 90), since the shift views give ``scan_en``, ``spi_mosi`` and
``spi_cs_n`` arcs against ``clk``.

The two levels draw their mutants apart. The chip's draw left seven
survivors, among them ``copy_wait`` of the feature window held at 0, which
the bench of this commit does not reach; the core's draw left four. Each
survivor and its reason is in the verification plan (section "Mutants").

Own checks
----------

``make -k own-checks`` ran from 17:17 to 17:38 as the last step of ``make
signoff``. Every check passed except the self-test on the routed netlists,
so ``make signoff`` ended with an error (``make signoff exit 2``).

.. list-table:: Own checks on the build of ``release_1_1``
   :header-rows: 1

   * - check
     - result
   * - ``check-flat-timing``
     - pass in every mode: setup +0.337 ns at the slow corner, hold
       +0.052 ns at the fast corner; the worst ``shift`` setup is
       ``spi_cs_n`` to ``spi_miso`` with +0.729 ns
   * - ``check-power-ratio``
     - pass: 9.62% (4.3428 of 45.1286 mW of standard-cell power)
   * - ``check-ir-sum``
     - pass: 1.25 x (0.119 + 0.220) = 0.424% on VDD, 1.25 x (0.096 +
       0.391) = 0.608% on VSS
   * - ``check-floorplan-final``
     - pass: utilization 53.80%, square core, macros, halo, pins, scan
       chains 8 of 8 with 5,792 flops
   * - ``check-scan-final``
     - pass: shift through all 8 chains of 724 on the routed netlist
   * - ``check-clock-tree``
     - pass: insertion 2.978 ns and skew 0.366 ns at the slow corner,
       1.391 ns and 0.146 ns at the fast corner
   * - ``check-cells``
     - pass: 663 spares (1.17%) in 51 clusters, farthest row point
       228.5 um; decap 55.2% of the filler area
   * - ``check-xprop-final``
     - pass on the final netlists of both levels
   * - ``check-mbist-final``
     - **fail**: RB0 and RB1 report a failure on the kit's fault-free
       models; the 64x64 and 512x64 stuck-bit cases report them beside the
       faulted macros, the 1024x64 case (which includes RB0 and RB1) passes
   * - ``chip_check_tm2``
     - pass on the chip GDS (closest pair 5.000 um apart over 1003.4 um)

.. code-block:: text

   kit models: 10251 cycles, FAILED
     FAIL mbist_fail is 1, expected 0
     FAIL MBIST register 00030300 during the self-test, expected 00010000
     FAIL MBIST register 00000300 in functional mode, expected 00000000

The self-test itself passes on the same routed netlists in sign-off's
gate-level runs (Verilator, ``test=mbist`` among the 22 runs at each
level). The Icarus check ran the kit's flop models without delay, while
the scan check gave their Q a delay of 0.1 ns, because behind a clock tree
of zero-delay buffers a flop that clocks a delta later can take its
neighbour's new value. RB0 and RB1 are clocked from the always-on branch,
whose tree the trunk column made longer, so they took inputs of the next
cycle. The delayed models now live in ``scripts/icarus.py`` and serve both
checks. Run ``recheck_mbist`` ran the corrected check on this build's
netlists:

.. code-block:: text

   kit models: 10251 cycles, passed
   64x64 bit 37 of word 45 stuck at 1: 10251 cycles, memories 0010000000 expected, passed
   512x64 bit 0 of word 300 stuck at 0: 10251 cycles, memories 0001110000 expected, passed
   1024x64 bit 63 of word 1000 stuck at 1: 10251 cycles, memories 1100001111 expected, passed
   self-test check passed in 118 s

The scan check, whose models moved, passed again on the same netlist
(``scan shift passed: 1512 cycles at 40 ns``). ``make signoff`` of
136326d as a whole still ended with the error above; no later run of the
whole target was made.

Clock skew at the slow corner fell from 0.621 ns (``release_try5``) to
0.366 ns and insertion from the pad from 3.097 to 2.978 ns with the trunk
column.

Not run
-------

The release bars (``make release-runs``) were not applied to this build,
so the release has no run that compares its figures with the record. The
hand-off (``make handoff``) was not gathered from it.

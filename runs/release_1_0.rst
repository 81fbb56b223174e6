Release 1.0: one clean run of both levels
=========================================

Both levels were built from commit 2d96a51 on a clean clone with an empty
``build/``, by ``make signoff`` started at 14:03 UTC (run ``release_try5``).
The core and the chip reached GDS. The target's sign-off step then stopped
at once: the sign-off command (1.6d) refuses to write the record in a run
with the release bars, and that commit's ``signoff-runs`` asked for both in
one run::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The Makefile now records without the bars (``make signoff``) and applies
them in runs of their own (``make release-runs``). On the same build, the
two recording runs, the own checks and the hand-off were run with exactly
those commands, and then both levels with the release bars, each in its own
folder. The build inputs of these figures (RTL, constraints, flow scripts
and settings) are those of 2d96a51. The tag and branch that were to mark
this release were never part of the main line, so main holds no release
from this run; the next release is a commit on main whose own clean
``make signoff`` gives its figures.

Stages
------

.. list-table:: Time of each stage (UTC, 26 December)
   :header-rows: 1

   * - stage
     - from
     - to
     - minutes
   * - synthesis
     - 14:03
     - 14:04
     - 1
   * - floorplan
     - 14:04
     - 14:06
     - 2
   * - placement and its floorplan check
     - 14:06
     - 14:11
     - 5
   * - clock tree
     - 14:11
     - 14:14
     - 2
   * - global route, antennas, decap
     - 14:14
     - 14:19
     - 5
   * - stock detailed route and its antenna repair
     - 14:19
     - 14:54
     - 35
   * - six judged repair rounds
     - 14:54
     - 17:17
     - 143
   * - fill, final report, GDS
     - 17:17
     - 17:23
     - 7
   * - core views (three corners, two modes, LEF)
     - 17:23
     - 17:25
     - 2
   * - chip synthesis, floorplan, route
     - 17:25
     - 17:26
     - 1
   * - chip GDS with seal ring and fill
     - 17:26
     - 17:43
     - 18
   * - sign-off run ``gopak_core`` (record)
     - 17:53
     - 18:38
     - 45
   * - sign-off run ``gopak_chip`` (record)
     - 18:38
     - 19:32
     - 54

The route stage ran at ten threads, the core's sign-off at eight cores and
the chip's at three (it held 40 GB during its DRC). The route stage's rounds
are described in the run record "Route stage that judges its own last
routing", section "Attempt 5".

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
     - +0.289 ns (shift, slow)
     - +0.869 ns
   * - hold slack, worst mode and corner
     - +0.053 ns (fast)
     - +0.448 ns
   * - Liberty slew, capacitance, fanout
     - 28 of 28 items pass
     - pass
   * - DRC, LVS
     - 0 markers; 12 of 12
     - 0 markers; 26 of 26
   * - IR drop (static)
     - 0.119%
     - 0.386%
   * - power in the bench's verification window
     - 54.81 mW
     - 54.82 mW
   * - standard-cell area, utilization
     - 900,349 um2, 53.8%
     -
   * - wire length, vias, router violations
     - 3.358 m, 393,546, 0
     - 12.0 mm
   * - lines, branches, mutants (all, control)
     - 98.26%, 97.44%, 26 of 30, 18 of 20
     - 98.26%, 97.44%, 26 of 30, 17 of 20

The recording runs wrote ``runs/signoff.csv``. Against the record of the
``rtl11`` runs, core setup moved from +0.281 to +0.289 ns, core hold from
-0.0009 to +0.053 ns, chip hold from +0.349 to +0.448 ns, and the core's
cell area grew by 0.2%.

Release bars
------------

``make release-runs`` applies the release bars to each level in a folder
of its own (``build/signoff/release_core``, ``build/signoff/release_chip``),
and compares the main figures with the record that the runs above wrote.
The core's ran from 19:32 to 20:02, beside the own checks:

.. code-block:: text

   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS gopak_core: 30 passed; not applicable: frozen, rebuilt, levels, faults

The chip's ran from 20:02 to 20:53:

.. code-block:: text

   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS gopak_chip: 31 passed; not applicable: frozen, rebuilt, faults

Both levels therefore pass the release bars on the build of this run.

Own checks
----------

``make -k own-checks`` ran from 19:32 to 19:56 on the same build and
passed every check. ``make handoff`` then gathered 3,325 files into
``build/handoff/`` with its manifest, both sign-off runs read as PASS at
commit 2d96a51.

.. list-table:: Own checks on the build of ``release_try5``
   :header-rows: 1

   * - check
     - result
   * - ``check-flat-timing``
     - pass in every mode: setup +0.294 ns at the slow corner, hold
       +0.053 ns at the fast corner, both SPEFs joined at the core's pins
   * - ``check-power-ratio``
     - pass: 9.72% (4.3154 of 44.4186 mW of standard-cell power)
   * - ``check-ir-sum``
     - pass: 1.25 x (0.091 + 0.222) = 0.392% on VDD, 1.25 x (0.119 +
       0.386) = 0.631% on VSS
   * - ``check-floorplan-final``
     - pass: utilization 53.78%, square core, macros, halo, pins, scan
       chains 8 of 8 with 5,792 flops
   * - ``check-scan-final``
     - pass: shift through all 8 chains of 724 on the routed netlist
   * - ``check-clock-tree``
     - pass: insertion 3.097 ns and skew 0.621 ns at the slow corner,
       1.526 ns and 0.360 ns at the fast corner
   * - ``check-cells``
     - pass: 650 spares (1.15%) in 50 clusters, farthest row point
       228.5 um; decap 55.2% of the filler area
   * - ``check-xprop-final``
     - pass on the final netlists of both levels
   * - ``check-mbist-final``
     - pass on the kit's models and with a stuck bit in each SRAM size
   * - ``chip_check_tm2``
     - pass on the chip GDS

The clock skew is 0.621 ns against the limit of 0.7 ns: the array branch
spreads from 2.145 to 2.680 ns and the window branch ends latest
(``u_feature_window.write_slot[0]`` at 2.766 ns).

Open items
----------

* The clock skew, by the own check, is 0.621 ns: within the limit but short
  of the margin aimed at (about 0.6 ns). The trunk column that takes it to
  about 0.3 ns after the first detailed route is on the main line, not in
  this release (run record "Clock skew probe: trunks through the east
  column").
* The route stage needed all six of its rounds to end clean. The split of
  the fanout that antenna diodes add (run ``fantest``) is on the main line,
  not in this release.
* Mutants that survive at the core and chip (listed in each run's
  ``mutants`` notes): registers that are never reset (``half_sum``,
  ``bist_fail``, ``read_issued``), ``rewind_valid[13]`` stuck at 1,
  ``macro_bist_wen`` stuck at 1, and ``bit_count[2]`` inverted in the SPI
  target. They pass the bar, and stay listed until the bench catches them.

Own checks before the final data
================================

Four targets are measured by our own scripts rather than by sign-off: flat
timing across the partition boundary, the ratio of standard-cell power while
listening to that while verifying, the IR drop of both levels added per rail,
and utilization with a square core on the final database.
``scripts/own_checks.mk`` runs them (``make own-checks``). Their real inputs
(the final netlists, SPEF and sign-off reports of both levels) do not exist
yet, so each script was run on what the flow has written so far and once on a
bad input. Every script names its inputs, fails on a missing one and exits
with 1 on a miss.

.. list-table:: State of the checks
   :header-rows: 1

   * - check
     - make target
     - first result
   * - flat timing
     - ``check-flat-timing``
     - runs on the placed core and the early chip netlist; no clock tree yet
   * - power ratio
     - ``check-power-ratio``, ``check-power-ratio-synth``
     - 15.82% on the synthesized netlist without wires (9.55 of 60.36 mW), over the 15% target
   * - IR drop sum
     - ``check-ir-sum``
     - waits for the sign-off reports; passes and fails as expected on test reports
   * - utilization, square core
     - ``check-floorplan-final``
     - ``scripts/check_floorplan.py`` on the final database, 51.94% on a filled copy

Flat timing
-----------

``scripts/check_flat_timing.py`` reads both levels' ``layout/final.v``,
links ``gopak_chip`` with the core netlist inside, reads each level's SPEF
(the core's with ``-path u_core``), applies each mode's chip constraints and
times setup and hold at the slow and fast corners, one OpenSTA session per
mode and corner. The chip constraints time ``u_core`` by its Liberty view, so
the script adds the core's own exceptions that such a view hides: the
disabled ``clk`` leg of the SPI clock mux and the bounds between ``clk`` and
``spi_sck``. A session fails on negative slack, on a driver without
parasitics and on anything that ``check_setup`` reports.

We ran it on the core netlist written from ``build/gopak_core/placed.odb``
(before scan stitching), with SPEF from ``estimate_parasitics -placement``
for both corners, and on the chip netlist of the early sign-off run. With
propagated clocks the untreed clock nets dominate (setup -106.98 ns, hold
-253.44 ns in ``func`` at the slow corner), so we repeated the run with
``--ideal-clocks``, which prints the figures and always fails::

   $ python3 scripts/check_flat_timing.py --ideal-clocks \
       --chip-netlist build/signoff/gopak_chip.early/layout/final.v \
       --core-netlist build/own_checks/flat/core_placed.v \
       --chip-spef-slow ... --core-spef-fast build/own_checks/flat/core_placed.spef
   PASS  setup func slow: worst slack 0.447 ns, WNS 0.000 ns, TNS 0.000 ns
   FAIL  hold func slow: worst slack -0.642 ns, WNS -0.642 ns, TNS -91.002 ns
   FAIL  func slow: 8 unannotated drivers; 25 partially unannotated drivers;
         There are 13692 unconstrained endpoints.

.. list-table:: Flat timing with ideal clocks, placed core (ns)
   :header-rows: 1

   * - mode
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - ``func``
     - 0.447
     - -0.642
     - 5.643
     - -0.267
   * - ``shift``
     - 1.005
     - -0.642
     - 4.425
     - -0.267
   * - ``mbist``
     - 0.447
     - -0.642
     - 5.643
     - -0.267

The hold misses come before hold repair and are expected here. The
unannotated drivers are the pad-to-partition nets, which the early chip
database cannot estimate because its core abstract has no pin shapes. The
unconstrained endpoints are the scan inputs of the unstitched flops.

As the bad input we gave the chip SPEF in place of the core's. The script
then reports 61,080 unannotated drivers in every session and fails.

Power ratio
-----------

``scripts/check_power_ratio.py`` takes the window times from the workload on
RTL (``FIGURE listen_start_ns`` and the other three), then builds the same
bench on the core netlist with Verilator under a small top of its own that
dumps SAIF from the start of one window and ends the run 1 ns after it, one
run per window, both at once. Verilator counts SAIF time from zero, so the
script takes the time before the window off each net. Cell models come from
the kit's Liberty through Yosys, with a hand model of ``sg13g2_slgcp_1``,
whose state table Yosys does not read. OpenSTA then reads the netlist, the
core's ``func`` constraints, the SPEF when given and the SAIF, and reports
power at the typical corner. Standard-cell power is sequential plus
combinational plus clock, without macros. The runs must match RTL (128
samples sent at the end of the listening window, ``wake`` rising at the end
of the verifying window) and annotate at least 95% of the pins. Every run,
on RTL and on the netlist, starts with all variables at one
(``+verilator+rand+reset+1``).

We checked first on a small netlist that OpenSTA gives the pins behind a root
clock gate the simulated activity, and the ungated clock its 100 MHz, so the
gated branches count only while they run.

Start state
~~~~~~~~~~~

The first runs started from Verilator's default, every variable at zero. On
the synthesized netlist the listening run then ended one sample short::

   $ python3 scripts/check_power_ratio.py --netlist build/gopak_core/synth.v \
       --work build/own_checks/power_synth
     listening window 17171494 to 19171493 ns
     verifying window 21232755 to 22651015 ns
     listening: 127 samples sent, wake rose at -1 ns
   FAIL  the netlist run had sent 127 samples at the end of the listening window, the RTL run 128

The verifying run had not seen ``wake`` either. The netlist was not at fault.
From a zero start the output of the reset synchronizer is low from time zero
and never falls, so in RTL the asynchronous resets of the filterbank and the
feature window, whose gated clock does not run during the reset, never act.
``init_busy`` stays low, the power-up clear is skipped and the first STATUS
poll of ``wait_init`` finds the chip ready. The netlist stores these set flops
inverted behind reset-to-zero cells, so the same start clears them, the clear
runs and the bench polls once more. Every later event of the workload moves by
that one poll, 4,900 ns. We found this by running the full workload with each
start:

.. list-table:: Workload windows by start state (ns)
   :header-rows: 1

   * - run
     - listening
     - verifying
   * - RTL, all zero
     - 17,171,494 to 19,171,493
     - 21,232,755 to 22,651,015
   * - RTL, all one
     - 17,176,394 to 19,176,393
     - 21,237,655 to 22,655,915
   * - RTL, random
     - 17,176,394 to 19,176,393
     - 21,237,655 to 22,655,915
   * - netlist, all zero
     - 17,176,394 to 19,176,393
     - 21,237,655 to 22,655,915

The script now starts both runs with all variables at one, so the reset
synchronizer's output falls with ``rst_n`` and every reset acts. The sample
count and ``wake`` tests are unchanged. To show that they still catch a
netlist run that diverges from RTL, we gave the script the RTL figures with
one window end moved 10 us early (``--figures``), once for each window:

.. list-table:: Consistency tests on a moved window end
   :header-rows: 1

   * - window end moved
     - result
   * - listening, to 19,166,393 ns
     - ``FAIL  the netlist run had sent 127 samples at the end of the listening window, the RTL run 128``
   * - verifying, to 22,645,915 ns
     - ``FAIL  wake rose at -1.0 ns on the netlist, at 22645915.0 ns on RTL``

Synthesized netlist
~~~~~~~~~~~~~~~~~~~

On a copy of ``build/gopak_core/synth.v``, without parasitics, both runs match
RTL and the ratio misses the target::

   $ python3 scripts/check_power_ratio.py --netlist build/own_checks/power_ratio_synth/synth_copy.v \
       --work build/own_checks/power_ratio_synth
     listening window 17176394 to 19176393 ns
     verifying window 21237655 to 22655915 ns
     listening: 128 samples sent, wake rose at -1 ns
     verifying: 183 samples sent, wake rose at 22655915 ns
   FAIL  listening / verifying standard-cell power: 15.82% (at most 15%), 9.5491 mW / 60.3631 mW

.. list-table:: Standard-cell power on the synthesized netlist, typical corner, no wires (mW)
   :header-rows: 1

   * - group
     - listening
     - verifying
   * - sequential
     - 9.4247
     - 55.4671
   * - combinational
     - 0.0873
     - 4.3515
   * - clock
     - 0.0371
     - 0.5445
   * - standard cells
     - 9.5491
     - 60.3631
   * - macros, left out
     - 0.0084
     - 1.5716

OpenSTA annotated all 267,349 pins in both windows. Per instance
(``report_power -instances``), sorted by the clock at each flop's ``CLK``
pin, the listening power is almost all clock pin power of flops:

.. list-table:: Power by clock domain on the synthesized netlist (mW)
   :header-rows: 1

   * - cells
     - count
     - listening
     - verifying
   * - flops on ``clk`` (ungated)
     - 718
     - 7.9656
     - 7.9866
   * - flops on ``clk_window`` (filterbank, feature window, log energy)
     - 1,267
     - 1.4572
     - 14.5239
   * - flops on ``clk_array`` and ``clk_verifier``
     - 3,716
     - 0.0022
     - 32.9575
   * - flops on ``clk_spi``
     - 91
     - 0.0000
     - 0.0000
   * - three clock gates
     - 3
     - 0.0371
     - 0.5445
   * - combinational cells and buffers
     - 94,356
     - 0.0873
     - 4.3518

The ungated flops give 83% of the listening power at about 12 uW each:
``u_csr`` 346 flops (3.86 mW), ``u_rewind_buf`` 224 (2.47 mW), ``u_mbist``
52 (0.57 mW), ``u_spi_target`` 47 (0.53 mW), ``u_i2s_rx`` 47 (0.51 mW) and
``u_clock_ctrl`` 2. The window clock runs about a tenth of the listening
window. A flop taken off the ungated clock saves its 12 uW in both windows,
so about 48 of them (0.58 mW) would bring this netlist to 15%. There is no
clock tree and no wire yet. Power added alike to both windows raises the
ratio, so the always-on part of the tree will work against the target.

The final netlist with its SPEF (``make check-power-ratio``) has not been run.

IR drop sum
-----------

``scripts/check_ir_sum.py`` reads the ``ir`` check of each level's
``report.json`` (the ``drop/NET`` items, in percent of the supply, at the
power of the verification window, which it confirms in each level's
``[power]`` table), scales each by 1.25, adds core and chip per rail and fails
above 2%. It also prints each level's figure against its own limit (1.0%
core, 0.6% chip at 1x). The reports do not exist yet, and the script fails on
the missing core report. On hand-made reports in the format of sign-off:

.. list-table:: IR sum on test reports
   :header-rows: 1

   * - core, chip (VSS)
     - result
   * - 0.74%, 0.38%
     - pass, 1.400%
   * - 0.74%, 0.95%
     - fail, 2.112%
   * - 0.74%, no value
     - fail, no drop measured
   * - 0.74%, no VSS item
     - fail, no chip drop for VSS
   * - chip report given as the core's
     - fail, wrong level

Utilization and square core
---------------------------

``scripts/check_floorplan.py`` already measures utilization (standard cells
and macros over the core, with filler and decap left out, since both are
``CORE SPACER`` in the kit's LEF) and the square core on any database, so no
second script was written. ``make check-floorplan-final`` runs it on
``build/gopak_core/final.odb``. To show that filler does not change the
figure we filled a copy of the placed database (222,212 filler and decap
cells) and ran the check on both:

.. list-table:: Floorplan check with and without filler
   :header-rows: 1

   * - database
     - utilization
     - core
   * - ``placed.odb``
     - 51.94%
     - 2,411.52 x 2,411.64 um
   * - copy with filler and decap
     - 51.94%
     - 2,411.52 x 2,411.64 um

Without the final database the target fails with
``FAIL input: .../build/gopak_core/final.odb not found``.

Not run
-------

Nothing here has seen a clock tree, routed parasitics or a sign-off report.
The flat timing figures rest on placement estimates, and the power ratio has
a figure only on the synthesized netlist, without wires or a clock tree.

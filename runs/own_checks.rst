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
     - no figure: the workload fails on the netlist at the FB readback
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
of the verifying window) and annotate at least 95% of the pins.

We checked first on a small netlist that OpenSTA gives the pins behind a root
clock gate the simulated activity, and the ungated clock its 100 MHz, so the
gated branches count only while they run.

No figure could be taken yet. On the netlist of ``make synth`` (current RTL)
the workload fails before either window::

   $ python3 scripts/check_power_ratio.py \
       --netlist build/own_checks/synth/results/ihp-sg13g2/gopak_core/base/1_2_yosys.v
     listening window 17168553 to 19168552 ns
     verifying window 21229815 to 22648075 ns
   FAIL  the listening run on the netlist did not reach the end of its window
         (BENCH FAIL workload at 11177010.0 ns: FB word 0 byte 0: expected 0xc1,
         seen 0x0)

The netlist is not at fault. The bench drives ``rst_n`` low at time zero, and
Verilator starts every variable at zero, so ``rst_n`` never falls in the RTL
run and the flops whose reset value is one (``init_busy`` in the filterbank
and the feature window, among others) start at zero. The power-up clear is then skipped. In the
netlist these flops are stored inverted behind a reset-to-zero cell, so the
same start resets them. The RTL bench fails at the same place once ``rst_n``
really falls (``+verilator+rand+reset+1``, every variable starting at one)::

   BENCH FAIL workload at 11177010.0 ns: FB word 0 byte 0: expected 0xc1, seen 0xff

From that start, a SAIF of the RTL and one of the netlist give the same
figures for ``init_busy`` and the FB and F enables up to the failure. FB
reads never reach the macro (``A_REN`` does not toggle), so the workload must
be fixed in the bench or the RTL before this check can give a figure.
Gate-level sign-off, which starts from all ones and from random values, will
meet the same failure.

Two netlists of older RTL (an earlier synthesis and the placed database)
passed the FB readback but never triggered after the detector run
(``TRIGGERS`` 0). They predate several RTL changes, and we did not pursue the
cause.

To check the rest of the chain we dumped a window of the same netlist during
host programming, from 10 to 11 ms. OpenSTA annotated all 267,349 pins and
gave 13.6 mW of standard-cell power (sequential 13.42 mW, combinational
0.06 mW, clock 0.12 mW, without wires). Almost all of it comes from about
1,100 flops on the ungated clock, each about 12 uW at 100 MHz at the typical
corner. This part stays on while listening, so it bounds the listening power
from below.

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
The flat timing figures rest on placement estimates, and the power chain has
not given a listening or verifying figure.

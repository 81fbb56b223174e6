First full sign-off run of the core
===================================

``signoff run signoff/gopak_core.toml -j 8 --out build/signoff/core_full1``
was run on the routed core of ``route_rtl9_r3`` (the three repair rounds by
hand), at commit 5b12188 with the patience raised to 3. It took 47 minutes,
most of it in DRC (2,829 s), LVS (1,271 s) and the gate-level runs.

Two earlier starts stopped in every netlist check, because the netlist that
sign-off writes from the database had a cell and a wire of one name::

   ERROR: Cannot add cell `\fanout_split17003' because a signal with the same name was already created
   ERROR: Cannot add cell `\spare_0_tie0' because a signal with the same name was already created

``insert_buffer`` numbers buffers and nets from one count, and the spare
clusters named each tie net after its tie cell. Both scripts now name nets
apart from cells (``fanout_split_net``, ``spare_N_tieM_lo``), and for this run
the 2 buffers and 208 nets were renamed on a copy of the database.

Findings
--------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause and fix
   * - structure, equiv, rtl, constrained, gatesim
     - fail
     - 11,584 scan-flop pins ``SCD`` and ``SCE`` undriven, ``scan_out`` tied
       low: ``place_rtl9`` predates the scan stitching hook, so the routed core
       had no chains. The undriven enables read X in gate-level simulation, and
       every run failed at the first status byte (``status byte 0x00 ...
       expected 0x01`` at 3,051 ns). The core was placed again
       (``place_rtl10``).
   * - crossings
     - fail
     - no ``[[crossing]]`` entry was listed. Entries were added at both levels.
   * - slack
     - fail
     - ``func`` and ``mbist`` setup -0.089 ns (``bist_expect_loaded`` of W3 to
       ``bist_fail`` of W0); ``shift`` output setup -1.457 ns from
       ``spi_cs_n`` to ``spi_miso_oe`` and hold -0.457 ns from ``spi_mosi`` at
       the fast corner. The flow's constraints had false paths where the
       tester drives the SPI pins on ``clk``, so the flow never timed them.
       They now carry the tester's budgets.
   * - electrical
     - fail
     - at the slow corner 8 slew and 36 capacitance misses (worst 356.6 fF
       against 300 fF), and ``A_BIST_MEN`` of A1 over its slew limit at every
       corner. Sign-off's slow corner takes 1.12 times the extracted
       capacitance, which the flow's 20% margin did not cover after one round.
       The repair after routing now uses 30% margin and up to three rounds.
   * - exceptions
     - fail
     - the false path to ``scan_out`` matched nothing while the chains were
       missing.
   * - record
     - error
     - no row in ``runs/signoff.csv``; ``make signoff`` now records its runs.

Passed: lock, design, bench, size, antenna, placement, parasitics, corners,
coverage, clocks, sdc, grid, routing, macros, mutants, goals, LVS (12 of 12)
and DRC (3 of 3, density not checked by sign-off). Static IR drop was 0.127%
on VDD and 0.107% on VSS at 89.37 mW, fed at the partition's TopMetal1 pins.
That power came from a gate-level run with undriven scan enables, so it is
not a valid figure for this core.

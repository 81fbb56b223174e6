Board load of the output pads
=============================

Sign-off run ``gopak_chip`` failed the capacitance item of its electrical
check in every mode and corner, on one pin::

   capacitance/func/slow_1p08V_125C  1 pins over; worst u_pad_spi_miso.u_cell/pad
                                     1.025e+04 fF (at most 1e+04)

The chip SDC put a 10 pF board load on every output. ``spi_miso`` uses
``sg13g2_IOPadTriOut16mA``, whose pad pin adds 0.249 pF of its own at the slow
corner, and the wiring to the bond pad 1.7 fF, so the pad saw 10.25 pF. Its
delay tables end at 10 pF, and sign-off holds a listed pad pin to its tables'
range, since anything past the last point is extrapolated. The 10 pF was a
planning figure. The requirements fix only the port budgets (MISO 20 ns out,
MOSI and chip select 16 ns in, the scan pins at 40% of the shift period).

We read the table axes of every output pad in the kit's Liberty at the three
sign-off corners. The pad-pin tables of ``sg13g2_IOPadOut4mA`` and
``sg13g2_IOPadTriOut16mA`` run from 1 to 10 pF, those of
``sg13g2_IOPadOut16mA`` from 1 to 15 pF, with the same points at every corner.
Only the tri-state pad has a pin capacitance (0.249, 0.241 and 0.235 pF). The
4 mA pads of ``scan_out`` and the self-test status sat exactly on their last
point at 10 pF, with no room for any wiring. The chip SDC and
``constraints/pad_budgets.tcl`` now give 9.5 pF to every output and 10 pF to
``wake``. The port entries of the sign-off configuration carry the same
loads (``load_ff``), and its check of the SDC's loads passes in every mode. The pad cells stay as they are.

Sign-off run ``h3_timing`` (``--only timing,electrical`` on the chip build of
``chip_rtl10``, with the new constraints) passes every capacitance item::

   capacitance/func/slow_1p08V_125C  0 pins over; worst u_pad_mbist_done.u_cell/pad
                                     9500 fF (at most 1e+04)

and its timing report has ``u_pad_spi_miso.u_cell/pad`` at 9750.5 fF. The
electrical check still fails, but only on the row in ``signoff/pending``,
which no longer covers a failure::

   fail pending/capacitance/*: nothing fails under the pending row
        gopak_chip:electrical:capacitance/*: remove the row

.. list-table:: Output pads at the slow corner, before and after
   :header-rows: 1

   * - figure
     - ``gopak_chip`` (10 pF)
     - ``h3_timing`` (9.5 and 10 pF)
   * - load at the ``spi_miso`` pad pin
     - 10,250.5 fF
     - 9,750.5 fF
   * - load at a 4 mA pad pin
     - 10,000 fF
     - 9,500 fF
   * - ``spi_miso`` setup slack, func (20 ns budget)
     - 12.831 ns
     - 12.920 ns
   * - ``spi_cs_n`` to ``spi_miso`` setup slack, shift
     - 0.761 ns
     - 0.852 ns
   * - ``scan_out[5]`` setup slack, shift
     - 9.020 ns
     - 9.369 ns
   * - ``mbist_done`` setup slack, two cycles
     - 6.568 ns
     - 6.917 ns
   * - ``wake`` bound slack
     - 1.961 ns
     - 1.961 ns
   * - chip setup slack, all modes (sign-off figure)
     - 0.761 ns
     - 0.852 ns
   * - chip hold slack, all modes (sign-off figure)
     - 0.338 ns
     - 0.338 ns

The per-port figures come from a separate STA session that reads the runs'
databases, SPEF and constraints, with the slack items of the runs themselves as
the cross-check: ``spi_miso`` at 12.920 ns and the shift figure of 0.852 ns
match their reports. At the typical and fast corners ``spi_miso`` has 15.495
and 16.788 ns of slack. The worst hold slack at an output stays 1.130 ns
(``spi_cs_n`` to ``spi_miso`` at the fast corner), also with a 0.75 pF board
on every output.

Only the timing and electrical checks were run. The whole chip sign-off, which
alone counts, was not run again. The partition's output budgets in
``constraints/gopak_core.sdc`` still come from the 10 pF pad delays, which are
0.1 to 0.4 ns longer than those at 9.5 pF, so they err on the safe side.

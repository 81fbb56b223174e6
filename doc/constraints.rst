Constraints and budgets
=======================

Gopak-KWS has two clocks. ``clk`` runs the core at 10 ns and the scan shift at
40 ns, and ``spi_sck`` runs the SPI frame logic at 40 ns, asynchronous to
``clk``. Both levels are constrained in three modes (``func``, ``shift`` and
``mbist``), and each level also has a flow file that leaves ``test_mode``,
``scan_en`` and ``mbist_en`` free, so that placement and repair see the shift
paths as well as the functional ones. Every budget is counted from the clock
at its pin, as the chip's are, because the core's clock tree is the chip's only
tree and its latency belongs to every port path. No budget therefore uses the
mean clock arrival.

.. list-table:: Constraint files
   :header-rows: 1
   :widths: 34 66

   * - file
     - use
   * - ``constraints/gopak_core.sdc``
     - core flow file, and the base that the core mode files source
   * - ``constraints/gopak_core.func.sdc``, ``.shift.sdc``, ``.mbist.sdc``
     - core sign-off modes: case analysis, then the base
   * - ``constraints/gopak_chip.sdc``
     - chip flow file, and the base of the chip mode files
   * - ``constraints/gopak_chip.func.sdc``, ``.shift.sdc``, ``.mbist.sdc``
     - chip sign-off modes
   * - ``constraints/pad_budgets.tcl``
     - prints the pad delays and the core budgets below
       (``sta -no_splash -exit constraints/pad_budgets.tcl``)

Clocks and modes
----------------

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``clk``
     - ``spi_sck``
     - ``test_mode``
     - ``scan_en``
     - ``mbist_en``
     - also held
   * - ``func``
     - 10 ns
     - 40 ns
     - 0
     - 0
     - 0
     -
   * - ``shift``
     - 40 ns
     - none
     - 1
     - free
     - 0
     - ``rst_n`` 1, ``spi_sck`` 0
   * - ``mbist``
     - 10 ns
     - 40 ns
     - 0
     - 0
     - 1
     -
   * - flow
     - 10 ns
     - 40 ns
     - free
     - free
     - free
     -

The SPI target stays live in ``mbist``, because ``test_mode`` is low and its
flops still run on ``spi_sck``, so that mode keeps the SPI clock and its pins.
In ``shift`` the clock mux ``u_clock_ctrl.u_spi_mux.u_cell`` gives the SPI
flops ``clk``, and the SPI pins become tester pins like the scan pins.

Every clock has a setup uncertainty of 0.3 ns and a hold uncertainty of
0.05 ns. Cells and nets are derated by 5% early and late. At the chip pins the
board gives a 1 ns edge on every input and loads each output with its budget
from the section on output pad loads. At the partition pins an input pad drives about
like ``sg13g2_buf_2`` (its ``p2c`` slew lies between ``buf_2`` and ``buf_4`` up
to 0.3 pF), and an output sees the pad's ``c2p`` pin and the ring wiring,
taken as 0.1 pF.

Chip port budgets
-----------------

.. list-table:: Budgets at the chip pins
   :header-rows: 1
   :widths: 30 16 14 12 12

   * - ports
     - modes
     - clock
     - max (ns)
     - min (ns)
   * - ``spi_mosi``, ``spi_cs_n`` in
     - ``func``, ``mbist``
     - ``spi_sck``
     - 16
     - 0
   * - ``spi_miso`` out
     - ``func``, ``mbist``
     - ``spi_sck``
     - 20
     - 0
   * - ``scan_in``, ``scan_en``, ``spi_mosi``, ``spi_cs_n`` in
     - ``shift``
     - ``clk``
     - 16
     - 0
   * - ``scan_out``, ``spi_miso`` out
     - ``shift``
     - ``clk``
     - 16
     - 0
   * - ``scan_in`` in
     - ``func``, ``mbist``
     - ``clk``
     - 4
     - 0
   * - ``mbist_done``, ``mbist_fail`` out
     - all, two cycles
     - ``clk``
     - 0
     - 0
   * - ``rst_n``, ``i2s_*``, ``gpio_in`` in
     - all (``rst_n`` not in ``shift``)
     - bound
     - 10
     -
   * - ``wake`` out
     - all
     - bound
     - 10
     -

MISO leaves on the rising edge of ``spi_sck`` and the host samples it one full
cycle later, so the 20 ns output delay leaves 20 ns for the pad, the wiring
and the core. The tester moves and strobes its pins at 40% of the ``clk``
period. A bound is a ``set_max_delay`` from the pin to the first flop, or from
the flop to the pin, without clock latency.

``spi_cs_n`` is not sampled by SCK on its way to MISO. It falls at most 16 ns
after a rising edge and the host samples the first bit at the next one, with
20 ns of setup, which would leave 4 ns for the input pad, the core and the
pad enable. At the slow corner these take about 6 ns (1.25 ns in, 4.60 ns for
the enable into 9.75 pF). That first bit belongs to the command byte, whose MISO
carries no data, so the path gets a second SCK cycle (see Exceptions).

Output pad loads
----------------

Each output pad is timed against the board load below. The kit's delay tables
for the pad pin run from 1 to 10 pF for ``sg13g2_IOPadOut4mA`` and
``sg13g2_IOPadTriOut16mA``, and from 1 to 15 pF for ``sg13g2_IOPadOut16mA``,
with the same points at all three corners. The load that the tables are read
at is the board load plus the pad's own pin capacitance and the chip's wiring
to the bond pad. Only the tri-state pad has a pin capacitance (0.249, 0.241 and
0.235 pF at the slow, typical and fast corners), and the wiring adds about
2 fF. A board load above the budget would be timed past the last table point,
that is, by extrapolation.

.. list-table:: Load budget of the output pins
   :header-rows: 1

   * - pins
     - pad
     - table range (pF)
     - pad pin (pF)
     - board budget (pF)
     - at the pad pin, slow (pF)
   * - ``spi_miso``
     - ``sg13g2_IOPadTriOut16mA``
     - 1 to 10
     - 0.25
     - 9.5
     - 9.75
   * - ``wake``
     - ``sg13g2_IOPadOut16mA``
     - 1 to 15
     - none
     - 10
     - 10.0
   * - ``scan_out[0]`` to ``scan_out[7]``
     - ``sg13g2_IOPadOut4mA``
     - 1 to 10
     - none
     - 9.5
     - 9.5
   * - ``mbist_done``, ``mbist_fail``
     - ``sg13g2_IOPadOut4mA``
     - 1 to 10
     - none
     - 9.5
     - 9.5

The budget is the most that the board, package and host or tester pin may
present together. The 0.25 pF of the tri-state pad and a little wiring must
fit under its 10 pF point, so the 10 pF tables get a 9.5 pF budget, and the
4 mA pads keep the same figure. ``wake`` stays at the 10 pF planning figure,
well inside its tables. A load above the budget is a board that the chip is
not timed for. A lighter one only speeds the pad up: with 0.75 pF on every
output, the worst output hold slack is still 1.13 ns (``spi_cs_n`` to
``spi_miso`` at the fast corner), the same as at the budget. The chip SDC sets
these loads with ``set_load``, and the sign-off configuration holds the SDC to
them (``load_ff``) and each pad pin to its tables' range.

With these loads, ``spi_miso`` reaches its pin 6.78 ns after the rising SCK
edge at the slow corner (0.29 ns for the clock pad, 1.80 ns from the
partition's SCK pin to its ``spi_miso`` pin, 4.69 ns in the pad), against the
19.7 ns that the 20 ns output delay and the 0.3 ns uncertainty leave, so MISO
meets its budget with 12.92 ns of slack (sign-off run ``h3_timing``).

Pad delays
----------

The pads are timed by ``constraints/pad_budgets.tcl`` with the kit's Liberty:
a 1 ns edge and 0.1 pF on the core side for the input pad, a 0.3 ns edge from
the core and the board loads above for the output pads. The script also
prints the load at each output pad pin. The figures include the 5% derate;
each is the later of rise and fall, and the clock column is the input pad's
rising edge alone.

.. list-table:: Pad delays (ns, late)
   :header-rows: 1

   * - corner
     - ``IOPadIn``
     - clock in
     - ``IOPadOut4mA``
     - ``IOPadOut16mA``
     - ``IOPadTriOut16mA``
     - its enable
   * - slow
     - 1.25
     - 0.23
     - 8.80
     - 4.57
     - 4.59
     - 4.60
   * - typical
     - 1.00
     - 0.15
     - 5.55
     - 2.83
     - 2.81
     - 2.86
   * - fast
     - 0.84
     - 0.09
     - 3.87
     - 2.02
     - 1.97
     - 2.01

Note that the input pad is slow only on a falling edge (0.14 ns rising and
1.08 ns falling at the slow corner, before the derate), which is why the
clock pads cost so little.

Core port budgets
-----------------

The core sees each chip budget moved across the pads. The wiring from a pad to
its partition pin is taken as 0.1 ns, which holds for some 500 um of Metal3 or
Metal4 when the partition pins face their pads. An input delay grows by the
data pad and the wiring and shrinks by the clock pad. An output delay grows by
the clock pad, the output pad and both wires. Each sum is taken at its own
corner, and the worst corner is kept, rounded outwards to 0.1 ns. The hold
side of an input takes the early data pad less the late clock pad and wire,
which comes to -0.12 ns. The output rows were taken with 10 pF on every output
pad. At the present loads they would come out up to 0.3 ns shorter, so the
core keeps that much in hand.

.. list-table:: Core budgets at the partition pins
   :header-rows: 1
   :widths: 32 14 12 12 12 18

   * - ports
     - modes
     - chip (ns)
     - core max (ns)
     - core min (ns)
     - left for the core (ns)
   * - ``spi_mosi``, ``spi_cs_n`` in
     - ``func``, ``mbist``
     - 16
     - 17.2
     - -0.2
     - 22.8 of 40
   * - ``spi_miso``, ``spi_miso_oe`` out
     - ``func``, ``mbist``
     - 20
     - 25.2
     - 0
     - 14.8 of 40
   * - ``scan_in``, ``scan_en``, ``spi_mosi``, ``spi_cs_n`` in
     - ``shift``
     - 16
     - 17.2
     - -0.2
     - 22.8 of 40
   * - ``spi_miso``, ``spi_miso_oe`` out
     - ``shift``
     - 16
     - 21.2
     - 0
     - 18.8 of 40
   * - ``scan_out`` out
     - ``shift``
     - 16
     - 25.6
     - 0
     - 14.4 of 40
   * - ``scan_in`` in
     - ``func``, ``mbist``
     - 4
     - 5.2
     - -0.2
     - 4.8 of 10
   * - ``mbist_done``, ``mbist_fail`` out
     - all, two cycles
     - 0
     - 9.6
     - 0
     - 10.4 of 20
   * - ``rst_n``, ``i2s_*``, ``gpio_in`` bound
     - as the chip
     - 10
     - 8.6
     -
     - 8.6
   * - ``wake`` bound
     - all
     - 10
     - 1.8
     -
     - 1.8

For an output, what is left for the core counts its clock insertion, its
clock-to-output delay and its own wiring. ``spi_miso_oe`` follows the tristate
pad's enable arc, whose figure matches the data arc within 10 ps. The ``wake``
bound also gives up the 3.5 ns insertion budget, because at the chip the
partition's timing view starts the path at its ``clk`` pin and so counts its
own tree, while the bound ignores only the chip's part of the clock. The
``wake`` flop must therefore sit at the east edge, next to its pin.

Exceptions
----------

Every exception has its reason written above it in the file. The table gives
the proof or the test that covers it.

.. list-table:: Exceptions
   :header-rows: 1
   :widths: 26 12 32 30

   * - exception
     - where
     - reason
     - proof or test
   * - case analysis on ``test_mode``, ``scan_en``, ``mbist_en``
     - mode files
     - the mode table
     - the test pins are tied low on the board; the tester sets them in the
       test modes
   * - case analysis ``rst_n`` 1 and ``spi_sck`` 0
     - ``shift``
     - the tester holds reset off and SCK low through shift and capture, and
       ``spi_sck`` reaches only the deselected leg of the SPI clock mux
     - the scan shift simulation must hold them so; ``rst_n`` is timed in the
       other modes
   * - disabled ``A1`` to ``X`` arc of the SPI clock mux
     - core ``func``, ``mbist``
     - with ``test_mode`` low the mux passes only ``spi_sck``, but check_setup
       still counts ``clk`` at the SPI flops
     - the case analysis on ``test_mode`` already selects ``A0``; the arc
       repeats it
   * - multicycle 2 from ``spi_cs_n`` to ``spi_miso`` (and
       ``spi_miso_oe``)
     - ``func``, ``mbist``
     - ``spi_cs_n`` moves only while SCK is idle; the pad enable and release
       are bounded at 44 ns, and the first bit of a frame is not checked at
       edge 0
     - the first bit is a zero of the command byte, which carries no data;
       ``test=spi`` checks high impedance on the chip port while ``spi_cs_n``
       is high
   * - false path to ``scan_out``
     - ``func``, ``mbist``
     - ``scan_out`` repeats the last flop of each chain and is read only in
       shift mode
     - nothing reads it outside test; ``shift`` times it
   * - multicycle 2 to ``mbist_done``, ``mbist_fail``
     - all
     - level outputs behind a 4 mA pad that takes 8.8 ns into 9.5 pF
     - both are flops set once at the end of the march and held until
       ``mbist_en`` falls; the self-test run must check that they stay
       constant over that time
   * - ``set_max_delay`` and hold false path from ``rst_n``, ``i2s_*``,
       ``gpio_in``
     - all
     - asynchronous inputs into two-flop synchronizers or asynchronous resets
     - the crossings check of sign-off, from the listed synchronizers
   * - ``set_max_delay`` and hold false path to ``wake``
     - all
     - sampled by the host without a clock
     - ``wake`` is a ``csr`` flop with nothing after it; the bound is timed
       at sign-off
   * - ``set_max_delay`` 10 ns and hold false paths between ``clk`` and
       ``spi_sck``
     - core, all but ``shift``
     - held words qualified by a synchronized toggle or level, captured two
       or more edges later
     - the crossings check of sign-off; ``test=spi`` raises ``spi_cs_n`` right
       after a write in each phase of ``clk``, and ``test=resets`` resets in
       mid-frame
   * - multicycle 4 from the tester inputs and to ``scan_out``
     - flow files
     - the flow runs ``clk`` at 10 ns while the tester works at 40 ns
     - ``shift`` times the same paths in one 40 ns cycle
   * - false paths from ``spi_mosi``, ``spi_cs_n`` to ``clk`` and from
       ``clk`` to ``spi_miso``, ``spi_miso_oe``
     - core flow file
     - with ``test_mode`` free the SPI flops also see ``clk``, where the
       tester drives these pins
     - ``shift`` times them on ``clk``

Until the scan chains are stitched, ``scan_out`` is tied low and the false
path to it matches no path.

Clock-domain crossings
----------------------

``clk`` and ``spi_sck`` are unrelated, and ``rst_n``, the I2S pins and
``gpio_in`` are asynchronous to both. Every crossing passes a two-flop
``synchronizer``, either as the signal itself or as the qualifier of a held
word. The core's sign-off configuration has one ``[[crossing]]`` entry for each
scheme below, and sign-off checks the structure of each in the modes it
names.

.. list-table:: Crossings in the core
   :header-rows: 1
   :widths: 34 22 44

   * - from
     - scheme
     - into
   * - ``i2s_sck``, ``i2s_ws``, ``i2s_sd``, ``gpio_in``
     - synchronizer
     - ``u_i2s_rx`` and ``u_csr.u_privacy_sync`` on ``clk``
   * - ``u_spi_target.request_toggle`` on SCK
     - synchronizer
     - ``u_request_sync`` on ``clk``
   * - ``u_spi_target.ack_toggle``, ``core_ready`` on ``clk``
     - synchronizer
     - ``u_ack_sync``, ``u_ready_sync`` on SCK
   * - ``handoff_we``, ``handoff_addr``, ``handoff_wdata`` on SCK
     - qualified by ``u_request_sync``
     - ``hb_we``, ``hb_addr``, ``hb_wdata`` on ``clk``
   * - ``read_data`` on ``clk``
     - qualified by ``u_ack_sync``
     - MISO shift register on SCK
   * - ``rst_n``
     - reset
     - ``u_clock_ctrl.u_reset_sync`` on ``clk``, ``u_ack_sync`` and
       ``u_ready_sync`` on SCK
   * - ``rst_n``
     - other
     - SPI frame, hand-off and status flops on SCK

The last row is the only crossing that sign-off takes on its written reason
alone. The SPI flops have no reset synchronizer, because SCK runs only inside
frames. Between frames SCK is idle and ``spi_cs_n`` holds the frame reset.
Inside a frame the ``blocked`` flop keeps every SPI enable low until the next
frame, so the input of each flop already equals its reset value when ``rst_n``
rises. Only a release at the first rising edge of a frame can leave
``blocked``, ``bit_count[0]`` and ``shift_in[0]`` apart. Both commands begin
with a zero, which is the reset value of ``shift_in[0]``, and a count that
slips by one bit reads neither command, so that frame is ignored to its end.

The reset entries apply to ``func`` and ``mbist`` only. In ``shift`` the
tester holds ``rst_n`` high and ``spi_sck`` low, so only the four asynchronous
pins cross there. No scan chain may end on a synchronizer's first stage,
which would then drive ``scan_out`` as well as its second stage.

At the chip the core is a hardened block whose synchronizers sign-off does not
see, so the entries for the asynchronous pins and ``rst_n`` name the core's
pins and rest on the core's entries. ``scan_out`` is listed as static while
the core ties it low, because the core's view then gives it no clock. That
entry goes once the chains are stitched.

Partition views at the chip
---------------------------

The chip times the core through its Liberty views, each written in a session
of its own, one corner and one mode at a time. The views written with the
``func`` constraints serve ``func`` and ``mbist`` exactly. In ``shift`` the
SPI pins belong to ``clk`` and ``scan_en`` is free, whereas the functional
views give the SPI pins arcs only against ``spi_sck`` and hold ``scan_en`` at
0. The chip's ``shift`` mode therefore reads the views written with the
``shift`` constraints. A view from the flow file would carry arcs from
``clk`` to ``spi_miso`` that are false in the functional modes, so no mode
uses one.

Sign-off takes a macro's Liberty by corner and not by mode. The chip's
sign-off configuration therefore times ``shift`` at three corners of its own,
which copy the locked corners (same cells, pads and RC) and whose names end
in ``_shift``. ``func`` and ``mbist`` are timed at the locked corners.

.. list-table:: Core views in the chip's sign-off run
   :header-rows: 1

   * - modes
     - corners
     - core views
   * - ``func``, ``mbist``
     - ``slow_1p08V_125C``, ``typ_1p20V_25C``, ``fast_1p32V_m40C``
     - ``gopak_core_slow.lib``, ``_typ.lib``, ``_fast.lib``
   * - ``shift``
     - ``slow_1p08V_125C_shift``, ``typ_1p20V_25C_shift``,
       ``fast_1p32V_m40C_shift``
     - ``gopak_core_shift_slow.lib``, ``_typ.lib``, ``_fast.lib``

A result of the chip in ``shift`` names its corner with the suffix, for
example the slack item ``setup/shift/slow_1p08V_125C_shift``. Power and the
supply drop are taken at ``typ_1p20V_25C`` in ``func``.

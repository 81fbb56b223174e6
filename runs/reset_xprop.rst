Reset X check
=============

``scripts/check_reset_xprop.py`` simulates ``gopak_chip`` in Icarus Verilog 13
with four-state values, using the kit's pad, standard-cell and SRAM models
(the SRAM with ``FUNCTIONAL``). Every input is driven to a known level, I2S
runs with 32-bit slots, and ``rst_n`` is held low for 40 ns (four rising edges
of ``clk``) and released between two edges. From the second rising edge after
the release, the bench samples ``wake``, ``mbist_done``, ``mbist_fail``,
``scan_out``, the core's ``spi_miso_oe`` and, while ``spi_cs_n`` is low,
``spi_miso`` at every falling edge of ``clk``, which is the level the next
rising edge sees. At cycle 1,000, after the 600-cycle clear, it reads ``ID``
and ``STATUS`` over SPI at 25 MHz. ``ID`` must read its reset value, so that a
read path returning zeros cannot pass the ``STATUS`` check. The run lasts
10,000 cycles.

Integrated RTL
--------------

The RTL as listed in ``rtl/files.f`` passes. The compiler line is shortened
here to its first and last files::

   $ python3 scripts/check_reset_xprop.py
   iverilog -g2012 -DFUNCTIONAL -s reset_xprop_tb -o build/checks/reset_xprop/reset_xprop.vvp
     rtl/synchronizer.sv ... rtl/gopak_chip.sv
     $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v ...
     $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
     tests/spi_host.sv tests/reset_xprop_tb.sv
   vvp -n build/checks/reset_xprop/reset_xprop.vvp
   STATUS 00000000 at cycle 1601
   XPROP PASS after 10000 cycles
   reset X check passed in 1 s

The same bench on the core netlist of an earlier synthesis run
(``--netlist build/gopak_core/synth.v``, older than this RTL, with the ring's
RTL around it) also passed, in 10 s. That run shows only that the netlist
path works.

Trial with a reset removed
--------------------------

To show that the check fails on a flop that powers up unknown, we copied
``rtl/`` to ``build/checks/reset_trial/rtl`` and deleted ``wake <= 1'b0;``
from the reset branch of the ``wake`` register in ``csr``. The file list
``build/checks/reset_trial/files.f`` names the copies::

   $ python3 scripts/check_reset_xprop.py --rtl build/checks/reset_trial/files.f \
       --work build/checks/reset_trial
   iverilog -g2012 -DFUNCTIONAL -s reset_xprop_tb -o build/checks/reset_trial/reset_xprop.vvp
     build/checks/reset_trial/rtl/synchronizer.sv ... tests/reset_xprop_tb.sv
   vvp -n build/checks/reset_trial/reset_xprop.vvp
   FAIL cycle 2: wake is x
   FAIL cycle 1475: spi_miso is x
   STATUS 0000000X at cycle 1601
   FAIL cycle 1601: STATUS reads 0000000000000000000000000000x000
   FAIL wake unknown at 9999 of 9999 edges
   FAIL spi_miso unknown at 4 of 9999 edges
   XPROP FAIL 3 failures
   reset X check FAILED in 1 s

The script exits with 1. ``wake`` is unknown from the first checked edge and
stays so, because only an accepted verification or ``release`` writes it
after reset. The same flop is ``STATUS`` bit 3, which shows up twice: as the
unknown bit of the register and as one unknown MISO bit, one SCK period (four
``clk`` edges) inside the first data byte of the ``STATUS`` frame.

.. list-table:: Runs
   :header-rows: 1

   * - design
     - result
     - unknown outputs
     - ``STATUS``
   * - RTL
     - pass
     - none
     - ``0x00000000``
   * - RTL without the ``wake`` reset
     - fail
     - ``wake`` (9,999 edges), ``spi_miso`` (4 edges)
     - bit 3 unknown
   * - earlier core netlist with the ring's RTL
     - pass
     - none
     - ``0x00000000``

Note that the RTL run is optimistic where an unknown condition selects a
branch (Icarus takes the else branch of an ``if`` on X). The netlist runs,
with the kit's cell models, do not hide an unknown that way.

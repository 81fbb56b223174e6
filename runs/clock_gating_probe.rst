Clock gating probe: inferred gates on the always-on clock
=========================================================

On the synthesized core the power ratio came to 15.82% (see "Own checks before
the final data", section "Power ratio"), and 83% of the listening power was
the clock pin power of the 718 flops on the ungated ``clk``. Most of them are
enable flops that load rarely. With the RTL frozen, we tried to gate them in
synthesis: Yosys's ``clockgate`` pass puts every group of flops that share a
clock and an enable behind one ``sg13g2_slgcp_1`` and drops the enable from
the flops.

Synthesis
---------

``flow/synth_clockgate.tcl`` is given to ORFS as ``SYNTH_SCRIPT``. It runs the
ORFS synthesis script unchanged and, just ahead of its flop mapping, takes the
enable off every flop whose clock is not ``clk`` (the three root-gated
branches and ``clk_spi``), then runs::

   clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 4

The pass only works on whole modules, and the core is flat by then, so
stripping the other enables first is how it is kept to the always-on branch.
Groups under four flops are left as they were. ``SCE`` is tied low through
the shared tie-low cell. Settings and sources were those of ``make synth``::

   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/clockgate_probe \
       NUM_CORES=3 FLOW_VARIANT=base SYNTH_SCRIPT=$PWD/flow/synth_clockgate.tcl synth

The SRAM Liberty copies that ``make sram_views`` writes were first copied to
``build/clockgate_probe/views``, and the netlist was copied from the results
folder to ``build/clockgate_probe/synth.v``. The same run without
``SYNTH_SCRIPT``, in a folder of its own, wrote a netlist identical to
``build/gopak_core/synth.v``, so every difference below comes from the gating.

.. list-table:: Synthesized core without and with inferred clock gates
   :header-rows: 1

   * - figure
     - ``build/gopak_core/synth.v``
     - with inferred gates
   * - cells
     - 100,161
     - 97,919
   * - buffers
     - 52,666
     - 51,387
   * - logic cells (less buffers, ties and macros)
     - 47,483
     - 46,520
   * - flops
     - 5,792
     - 5,792
   * - clock gates
     - 3
     - 35
   * - standard-cell area (um²)
     - 1,172,361.5
     - 1,156,517.2

The area falls by 15,844 um² (1.4%). The enable logic in front of 596 flops
and part of the buffering of the enable nets go, and 32 clock gates of
30.8 um² each come in.

``flow/clock_gate_census.py`` counts the flops on ``clk`` and behind the
inferred gates by unit:

.. list-table:: Inferred clock gates by unit
   :header-rows: 1

   * - unit
     - flops on ``clk`` before
     - gates
     - flops gated
     - flops left on ``clk``
   * - ``u_csr``
     - 346
     - 19
     - 300
     - 46
   * - ``u_rewind_buf``
     - 224
     - 6
     - 198
     - 26
   * - ``u_mbist``
     - 52
     - 2
     - 22
     - 30
   * - ``u_spi_target``
     - 47
     - 2
     - 41
     - 6
   * - ``u_i2s_rx``
     - 47
     - 3
     - 35
     - 12
   * - ``u_clock_ctrl``
     - 2
     - 0
     - 0
     - 2
   * - total
     - 718
     - 32
     - 596
     - 122

A gate drives 4 to 64 flops. Of the 122 flops left on ``clk``, 80 have no
enable (synchronizers, request and handshake flags, the MBIST state and
status, read pipelines) and 42 sit in enable groups of one to three flops. A
synthesis with ``-min_net_size 1`` gated those as well, with 30 more gates
for the 42 flops. Its power was not measured.

Power ratio
-----------

The check ran on the new netlist without parasitics::

   $ python3 scripts/check_power_ratio.py --netlist build/clockgate_probe/synth.v \
       --work build/own_checks/power_clockgate
     listening window 17176394 to 19176393 ns
     verifying window 21237655 to 22655915 ns
     listening: 128 samples sent, wake rose at -1 ns
     verifying: 183 samples sent, wake rose at 22655915 ns
   PASS  listening / verifying standard-cell power: 4.49% (at most 15%), 2.4157 mW / 53.7820 mW

Both windows match RTL, and OpenSTA annotated all 261,609 pins. We also ran
the full workload on the netlist (``gopak_tb`` built by Verilator with the
netlist in place of the core's RTL and the check's cell models,
``+test=workload +verilator+rand+reset+1``). It ends with ``BENCH PASS`` and
prints the same ``FIGURE`` and ``NOTE`` lines as the RTL run.

.. list-table:: Standard-cell power, typical corner, no wires (mW)
   :header-rows: 1

   * - group
     - listening before
     - listening after
     - verifying before
     - verifying after
   * - sequential
     - 9.4247
     - 2.2410
     - 55.4671
     - 48.8174
   * - combinational
     - 0.0873
     - 0.0818
     - 4.3515
     - 4.3281
   * - clock
     - 0.0371
     - 0.0929
     - 0.5445
     - 0.6365
   * - standard cells
     - 9.5491
     - 2.4157
     - 60.3631
     - 53.7820

.. list-table:: Power by clock domain with inferred gates (mW)
   :header-rows: 1

   * - cells
     - count
     - listening
     - verifying
   * - flops on ``clk_window``
     - 1,267
     - 1.4608
     - 14.5386
   * - flops on ``clk``, ungated
     - 122
     - 0.7773
     - 0.7753
   * - inferred clock gates
     - 32
     - 0.0622
     - 0.1053
   * - flops behind inferred gates
     - 596
     - 0.0008
     - 0.4962
   * - root clock gates
     - 3
     - 0.0306
     - 0.5312
   * - flops on ``clk_array`` and ``clk_verifier``
     - 3,716
     - 0.0022
     - 33.0067
   * - flops on ``clk_spi``
     - 91
     - 0.0000
     - 0.0000
   * - combinational cells and buffers
     - 92,082
     - 0.0818
     - 4.3284

The split by domain comes from ``report_power -instances`` in copies of the
check's sessions, with each flop assigned by the net on its clock pin. The
verifying power falls as well, because the gated flops idle in both windows. The window clock is now the largest part of the listening power.

Clock slew
~~~~~~~~~~

Both netlists have no clock tree, so every clock pin sees the slew of one
unbuffered net. The constraints drive ``clk`` from an ``sg13g2_buf_2``, which
gives 4.0 to 4.7 ns on ``clk`` with its 726 loads before and 1.0 to 1.2 ns
with 162 loads after. Flop clock pin power rises steeply with that slew, so the
flops left on ``clk`` dropped from about 11 uW to 6.4 uW each, and the flops
behind the root gates carry similar errors. To see how much of the gain
survives a real tree, we repeated the check's OpenSTA sessions with
``set_propagated_clock`` replaced by ``set_clock_transition`` on every clock
(ideal clocks, every clock pin at the given slew, same SAIF):

.. list-table:: Ratio by clock pin slew, standard cells (mW)
   :header-rows: 1

   * - clock pins
     - before, listening / verifying
     - before, ratio
     - after, listening / verifying
     - after, ratio
   * - unbuffered nets (as checked)
     - 9.5491 / 60.3631
     - 15.82%
     - 2.4157 / 53.7820
     - 4.49%
   * - ideal, 0.15 ns
     - 4.2394 / 15.8754
     - 26.70%
     - 1.1119 / 13.1890
     - 8.43%
   * - ideal, 0.30 ns
     - 4.3092 / 16.0427
     - 26.86%
     - 1.1296 / 13.3120
     - 8.49%

With sharp clock edges the ungated core lies far above the target, because
the large slews had inflated the verifying power more than the listening
power. The gated core stays under 15% in every case.

Not checked
-----------

- Clock tree. The 32 gates become part of the ``clk`` tree, and a gate's
  enable must arrive before the rising edge at the gate, which sits earlier
  in the tree than its flops. These enable paths have not been timed.
- Scan. ``SCE`` is tied low, so in shift mode the gated flops only clock
  when their enable happens to be high. Before scan insertion these 32 pins
  must move to ``scan_en``. The tie-low net that holds them also feeds the
  buffers of ``scan_out``, so the net itself cannot be joined. The chain stitching takes a flop's branch from the net
  on its clock pin, so each inferred gate would become a branch of its own,
  with a lockup latch at every change.
- Timing at any corner, placement, routing, and the ratio on the final
  netlist with parasitics.
- Equivalence with RTL beyond the workload runs above.
- Sign-off.

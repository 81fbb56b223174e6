Placement of the committed RTL, wake flop at the pin
====================================================

Run ``place_rtl4`` was the first from the committed file list and
constraints (synthesis 115,602 cells, 61,269 of them ABC buffers; 6,846 scan
flops). It met the floorplan targets, but the placer put the ``wake`` flop in
the middle of the east column, 575 um from its pin, where the 1.8 ns that the
SDC leaves between the flop and the core pin is mostly wire::

   wake              0.777  u_csr.wake$_DFFE_PN0P_/Q -> wake

The floorplan now fixes the flop that drives ``wake`` at the east edge beside
the pin, and the check requires it within 50 um of the edge. Run
``place_rtl5`` restarted from the same synthesized database::

   [INFO FLW-0919] u_csr.wake$_DFFE_PN0P_                   at (2402.880, 1232.280)
   PASS  wake flop: u_csr.wake$_DFFE_PN0P_ 14.6 um from the east edge (at most 50)
   wake              1.182  u_csr.wake$_DFFE_PN0P_/Q -> wake

Timing by path class
--------------------

Setup at the slow corner, with 5% derates, 0.3 ns uncertainty and parasitics
estimated on the placement (``3_place_timing_classes.rpt``)::

   ports                 -8.957   -443.808    6938  test_mode -> u_spi_target.address[22]$_DFFE_PN0P_/RESET_B
   MAC lane               0.719      0.000    2832  u_array.u_sequencer.mac_first$_DFF_PN0_/Q -> u_array.u_mac_array.g_lane[4].u_lane.accumulator[23]$_DFF_PN0_/D
   requant                1.075      0.000    2960  u_array.u_requant.quad[0]$_DFFE_PN0P_/Q -> u_array.u_requant.s1_value[33]$_DFF_PN0_/D
   verifier               1.149      0.000    1914  u_verifier_post.byte_kind[1]$_DFF_PN0_/Q -> u_verifier_post.product[23]$_DFF_PN0_/D
   SRAM read              1.188      0.000     640  u_rewind_buf.u_rb1.u_macro/A_DOUT[63] -> u_rewind_buf.u_rb1.u_port.dout[63]$_DFFE_PN0P_/D
   front end              2.394      0.000    2817  u_filterbank.mult_a[3]$_DFFE_PN0P_/Q -> u_filterbank.partial_high[23]$_DFF_PN0_/D
   control                2.827      0.000     786  u_csr.det_runs[0]$_DFFE_PN0P_/Q -> u_csr.det_runs[31]$_DFFE_PN0P_/D
   sequencer control      3.011      0.000    1462  u_array.u_weight_mem.loaded_macro[1]$_DFFE_PN0P_/Q -> u_array.u_sequencer.desc[36]$_DFFE_PN0P_/D
   SRAM input             3.550      0.000    2166  u_mbist.bist_data$_DFFE_PN0P_/Q -> u_array.u_weight_mem.u_w2.u_macro/A_BIST_DIN[0]
   SPI                    4.065      0.000     366  u_spi_target.address[0]$_DFFE_PN0P_/Q -> u_spi_target.address[23]$_DFFE_PN0P_/D

Every path inside the core meets setup with 0.72 ns or more. The only
failing paths start at ``test_mode``: it selects the reset of the SPI flops
in ``spi_target``, and the flow's SDC bounds every path from ``clk`` to
``spi_sck`` at 10 ns while it gives ``test_mode`` a 17.2 ns input delay on
``clk``. The bound on that crossing should start at the ``clk`` registers
and leave out the tester ports; the paths are not placement faults, and TNS
(-443.8 ns) is theirs alone.

Paths to pipeline
~~~~~~~~~~~~~~~~~

Nothing misses at placement, but two paths spend a large share of the cycle
on distribution across the spines and will lose margin to the clock tree and
routing:

- ``u_array.u_sequencer.mac_first`` to
  ``u_array.u_mac_array.g_lane[*].u_lane.accumulator[*]``. The load-or-add
  select leaves one flop in the east column and reaches all 16 lanes 4.1 ns
  after the clock edge, through 3.3 ns of buffers, before the 24-bit add and
  select (4.5 ns). A copy of
  ``mac_first`` registered in each lane, one stage earlier alongside the
  product register, takes the distribution out of the accumulator cycle.
- ``u_array.u_requant.quad`` to ``u_array.u_requant.s1_value[*]``. The quad
  counter selects the bias of four lanes out of sixteen (0.9 ns of fanout
  buffering) ahead of the 25-bit bias add. Decoding the select one cycle
  earlier into registered one-hot enables removes the fanout from the path.

The SRAM read path (``A_DOUT`` to the wrapper's read register, +1.19 ns)
depends on the clock reaching the macro no later than its read register,
which the clock tree has to keep.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - place_rtl4
     - place_rtl5
   * - ``wake`` flop to the east edge
     - 575 um
     - 14.6 um
   * - ``wake`` slack (bound 1.8 ns)
     - +0.777 ns
     - +1.182 ns
   * - worst setup slack inside the core
     - +0.801 ns (``requant``)
     - +0.719 ns (MAC lane)
   * - setup WNS, whole design
     - -9.018 ns
     - -8.957 ns (``test_mode``)
   * - hold WNS, ideal clocks
     - -0.64 ns
     - -0.64 ns
   * - trial global route overflow
     - 0
     - 0 (15.5% of capacity, 4.12 m)
   * - utilization
     - 51.95%
     - 51.94%

The clock tree, timing repair and detailed routing were not run.

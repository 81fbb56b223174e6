SRAM read registers fixed at the pins
=====================================

Run ``place_rtl6`` was the first with the corrected flow constraints (the
``test_mode`` paths of ``place_rtl1`` to ``place_rtl5`` are gone) and with
LANES at 8. Synthesis gave 100,763 cells, 53,149 of them ABC buffers, and
5,792 scan flops; the core came to 2,354.9 um. Every path met setup, and the
worst was an SRAM read::

   SRAM read              0.876      0.000     640  u_array.u_weight_mem.u_w2.u_macro/A_DOUT[0] -> u_array.u_weight_mem.u_w2.u_port.dout[0]$_DFFE_PN0P_/D
      7.72    7.72 ^ u_array.u_weight_mem.u_w2.u_macro/A_DOUT[0] (RM_IHPSG13_1P_1024x64_c2_bm_bist)
      0.25    7.96 ^ wire16615/X (sg13g2_buf_4)
      0.26    8.22 ^ wire16614/X (sg13g2_buf_4)

The two repeaters showed a long ``A_DOUT`` net. The placer had pulled the
read registers towards their loads, away from the pins where the plan puts
them:

.. list-table:: Distance from A_DOUT pin to read register, place_rtl6
   :header-rows: 1

   * - macro
     - median (um)
     - farthest (um)
   * - W0
     - 372
     - 721
   * - W2
     - 371
     - 826
   * - A0
     - 138
     - 572
   * - F
     - 614
     - 1020
   * - RB0
     - 88
     - 216
   * - FB
     - 145
     - 403

The floorplan now fixes every register that an ``A_DOUT`` pin feeds (through
at most the load-enable multiplexer) in the four rows beyond the halo on the
pin side. The first version (``place_rtl7``) filled the rows from the west
and placed 630 of 640, because the last register of each macro did not fit
before the macro's east end, and left the rest up to 220 um from their pins.
The second version (``place_rtl8``) puts each register in the row where it
lands nearest its pin and lets the last ones back up from the east end::

   [INFO FLW-0920] Fixed 640 SRAM read registers at their macros' pins.
   PASS  u_array.u_weight_mem.u_w0.u_macro read registers: 64 registers, farthest 28.9 um from its pin (at most 60), 0 pins without one
   SRAM read              1.422      0.000     640  u_array.u_weight_mem.u_w0.u_macro/A_DOUT[22] -> u_array.u_weight_mem.u_w0.u_port.dout[22]$_DFFE_PN0P_/D

The floorplan check now fails a register more than 60 um from its pin; it
failed all ten macros on the ``place_rtl7`` database.

Timing by path class, place_rtl8
--------------------------------

::

   requant                0.489      0.000    2238  u_array.u_requant.quad$_DFFE_PN0P_/Q -> u_array.u_requant.s1_value[45]$_DFF_PN0_/D
   verifier               0.932      0.000    1914  u_verifier_post.byte_kind[1]$_DFF_PN0_/Q -> u_verifier_post.product[22]$_DFF_PN0_/D
   ports                  1.181      0.000    5883  u_csr.wake$_DFFE_PN0P_/Q -> wake
   SRAM read              1.422      0.000     640  u_array.u_weight_mem.u_w0.u_macro/A_DOUT[22] -> u_array.u_weight_mem.u_w0.u_port.dout[22]$_DFFE_PN0P_/D
   front end              1.673      0.000    2817  u_csr.host_addr[1]$_DFFE_PN0P_/Q -> u_feature_window.host_rdata[4]$_DFF_PN0_/D
   MAC lane               1.880      0.000    1424  u_array.u_sequencer.mac_first$_DFF_PN0_/Q -> u_array.u_mac_array.g_lane[4].u_lane.accumulator[23]$_DFF_PN0_/D
   sequencer control      2.498      0.000    1472  u_array.u_weight_mem.u_w3.u_port.bist_expect_loaded$_DFF_PN0_/Q -> u_array.u_weight_mem.u_w2.u_port.bist_fail$_DFF_PN0_/D
   control                2.745      0.000     798  u_array.u_sequencer.det_start$_DFF_PN0_/Q -> u_csr.det_runs[31]$_DFFE_PN0P_/D
   SRAM input             3.943      0.000    2166  u_mbist.bist_data$_DFFE_PN0P_/Q -> u_array.u_weight_mem.u_w0.u_macro/A_BIST_DIN[0]
   SPI                    5.303      0.000     366  u_spi_target.shift_in[0]$_DFFE_PN0P_/Q -> u_spi_target.address[15]$_DFFE_PN0P_/D

The worst path, ``u_array.u_requant.quad`` to ``u_array.u_requant.s1_value``,
moves between +0.49 and +1.07 ns from run to run. The one-bit quad select
leaves its flop through 2.5 ns of buffers to the multiplexers that pick the
bias, scale and shift of four lanes out of eight, ahead of the 25-bit bias
add. It is the path to pipeline first: registering the selected quad's
parameters in the drain stage, one cycle ahead, takes the fanout out of the
add's cycle. ``u_array.u_sequencer.mac_first`` to the lanes' accumulators
(+1.88 ns) and ``u_verifier_post.byte_kind`` to ``product`` (+0.93 ns) come
next.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - place_rtl6
     - place_rtl7
     - place_rtl8
   * - read registers fixed
     - 0
     - 630
     - 640
   * - farthest read register from its pin
     - 1,020 um
     - 220 um
     - 28.9 um
   * - SRAM read slack
     - +0.876 ns
     - +1.117 ns
     - +1.422 ns
   * - setup WNS
     - +0.876 ns (SRAM read)
     - +0.661 ns (requant)
     - +0.489 ns (requant)
   * - hold WNS, ideal clocks
     - -0.63 ns
     - -0.62 ns
     - -0.62 ns
   * - trial global route overflow
     - 0 (14.4%)
     -
     - 0 (14.9%)
   * - utilization
     - 52.04%
     - 51.99%
     - 52.00%

The clock tree, timing repair and detailed routing were not run.

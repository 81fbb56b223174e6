Unit interfaces
---------------

Every unit has ``clk`` (its branch clock) and ``rst_n`` (the core reset from
``clock_ctrl``, asserted asynchronously, released on ``clk``). Pulses are one
cycle of the receiving unit's clock. A signal from the always-on branch into
a gated branch is a level that stays until the gated unit acknowledges it,
because the gated unit sees nothing while its clock is stopped; ``csr`` keeps
every such request and adds it to the branch's clock enable. A signal from a
gated branch into the always-on branch may be a pulse.

Host port
~~~~~~~~~

``csr`` routes each host byte to the unit that owns the address, on a port of
the same form in every unit. The request is held until the acknowledge.

.. list-table:: Host port
   :header-rows: 1

   * - signal
     - dir (unit)
     - meaning
   * - ``host_req``
     - in
     - level, held until ``host_ack``, dropped in the cycle after it
   * - ``host_we``
     - in
     - write
   * - ``host_addr``
     - in
     - byte address inside the unit's region
   * - ``host_wdata[7:0]``
     - in
     - write data
   * - ``host_ack``
     - out
     - pulse, at most 8 cycles after ``host_req`` rises
   * - ``host_rdata[7:0]``
     - out
     - read data, valid with ``host_ack``
   * - ``host_refused``
     - out
     - valid with ``host_ack``: the owner was busy and nothing was done

Self-test bus
~~~~~~~~~~~~~

``mbist`` drives one bus to all ten wrappers, through the units that hold
them, and each wrapper returns a mismatch pulse.

.. list-table:: Self-test bus
   :header-rows: 1

   * - signal
     - meaning
   * - ``bist_hold``
     - functional memory enables forced low, from one cycle before
       ``bist_en`` rises to one cycle after it falls
   * - ``bist_en``
     - drives ``A_BIST_EN``
   * - ``bist_op``
     - an operation this cycle
   * - ``bist_write``
     - write (else read)
   * - ``bist_addr[9:0]``
     - address; a wrapper ignores operations beyond its depth
   * - ``bist_data``
     - data bit, repeated over all 64 bits
   * - ``bist_fail``
     - from each wrapper: a read of this wrapper differed (pulse, three cycles
       after the read operation)

Wrappers
~~~~~~~~

.. list-table:: Wrappers
   :header-rows: 1
   :widths: 22 78

   * - module
     - ports
   * - ``sram_1024x64``, ``sram_512x64``, ``sram_64x64``
     - ``clk``, ``rst_n``, ``men``, ``wen``, ``ren``, ``addr``, ``din[63:0]``,
       ``bm[63:0]``, ``dout[63:0]`` (read register), the self-test bus and
       ``bist_fail``
   * - ``clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk``
   * - ``clock_mux``
     - ``clk0``, ``clk1``, ``select``, ``clk_out`` (``clk1`` when ``select``)
   * - ``synchronizer``
     - ``clk``, ``rst_n``, ``d``, ``q`` (two flops, reset to 0)

Units
~~~~~

.. list-table:: Unit ports other than clock, reset, host port and self-test
   :header-rows: 1
   :widths: 18 82

   * - unit
     - ports
   * - ``i2s_rx``
     - in ``i2s_sck``, ``i2s_ws``, ``i2s_sd``, ``sample_taken``; out
       ``sample[15:0]`` (held until the next), ``sample_strobe`` (pulse),
       ``sample_pending`` (set by the strobe, cleared by ``sample_taken``),
       ``sample_overrun`` (pulse, a sample arrived while one was pending)
   * - ``rewind_buf``
     - in ``sample[15:0]``, ``sample_strobe``, ``record``, ``trigger``,
       ``accept``, ``release``, ``restart`` (pulses); out
       ``rewind_ptr[12:0]``, ``rewind_valid[13:0]``, ``trigger_pos[12:0]``,
       ``frozen``
   * - ``filterbank``
     - in ``sample[15:0]``, ``sample_pending``, ``listen``, ``restart_req``;
       out ``sample_taken``, ``restart_ack``, ``energy_valid``,
       ``energy_band[4:0]``, ``energy_value[31:0]``, ``frame_end``,
       ``busy``, ``init_busy``
   * - ``log_energy``
     - in ``energy_valid``, ``energy_band[4:0]``, ``energy_value[31:0]``,
       ``frame_end``; out ``feature_valid``, ``feature_band[4:0]``,
       ``feature[7:0]``, ``frame_done``
   * - ``feature_window``
     - in ``feature_valid``, ``feature_band[4:0]``, ``feature[7:0]``,
       ``frame_done``, ``newest_slot[6:0]``, ``frame_block`` (drops a
       frame not yet being written), ``seq_busy``, ``f_rd_en``,
       ``f_rd_addr[8:0]``; out ``f_rd_data[63:0]`` (two cycles after
       ``f_rd_en``, held), ``frame_written`` (pulse, slot = newest + 1),
       ``frame_dropped`` (pulse), ``busy``, ``init_busy``
   * - ``sequencer`` with ``weight_mem``, ``mac_array``, ``requant``,
       ``act_mem``
     - in ``det_req``, ``ver_req``, ``det_schedule[10:0]``,
       ``ver_schedule[10:0]``, ``newest_slot[6:0]``, ``f_rd_data[63:0]``,
       ``pool_ack``, ``pool_done``; out ``det_start``, ``ver_start``,
       ``job_done``, ``job_error`` (pulses), ``error_code[3:0]``,
       ``error_line[10:0]``, ``busy``, ``f_rd_en``, ``f_rd_addr[8:0]``,
       ``post_valid``, ``post_value[7:0]``, ``dense_slot``, ``dense_mac``
       (pulses, in ``CONV`` layers of verifier jobs), the ``pool_*`` fields
       and ``pool_req`` (level until ``pool_ack``)
   * - ``verifier_post``
     - in ``pool_req``, ``pool_h_bank``, ``pool_a_bank``,
       ``pool_channels[9:0]``, ``pool_steps[7:0]``, ``pool_h_base[11:0]``,
       ``pool_a_base[11:0]``, ``pool_vp_line[10:0]``, ``pool_vp_count[3:0]``,
       ``pool_emb_base[11:0]``, ``theta[15:0]``, ``a_rd_data[63:0]``,
       ``w_rd_data[63:0]``; out ``pool_ack``, ``pool_done`` (pulses),
       ``a_rd_en``, ``a_rd_bank``, ``a_rd_addr[8:0]``, ``a_wr_en``,
       ``a_wr_bank``, ``a_wr_addr[11:0]``, ``a_wr_data[7:0]``, ``w_rd_en``,
       ``w_rd_addr[11:0]`` (64-bit word of W), ``accept``,
       ``match_index[2:0]``, ``compared[3:0]``, ``dot0`` to ``dot3[31:0]``,
       ``emb_norm[31:0]``, ``busy``
   * - ``smoother``
     - in ``post_valid``, ``post_value[7:0]``, ``window[3:0]``,
       ``threshold[11:0]``, ``clear_req``; out ``clear_ack``, ``trigger``
       (pulse), ``last_post[7:0]``, ``last_sum[10:0]``
   * - ``spi_target``
     - in ``spi_clk`` (from the clock mux), ``spi_cs_n``, ``spi_mosi``,
       ``port_rst_n`` (``rst_n`` from the pad), ``test_mode``, ``hb_done``,
       ``hb_rdata[7:0]``; out ``spi_miso``, ``spi_miso_oe``, ``hb_req``
       (pulse), ``hb_we``, ``hb_addr[23:0]``, ``hb_wdata[7:0]``
   * - ``csr``
     - the host bus from ``spi_target``, a host port to each memory owner,
       the registers, counters and job requests, ``wake``, the branch
       enables ``array_en``, ``window_en``, ``verifier_en``, and
       ``frame_block``, high while privacy is on and after it until the
       filterbank's restart has finished
   * - ``mbist``
     - in ``mbist_en``, ``bist_fail`` from each wrapper; out the self-test
       bus, ``mbist_done``, ``mbist_fail``, ``mbist_status[9:0]``
   * - ``clock_ctrl``
     - in ``clk``, ``rst_n`` (pad), ``test_mode``, ``scan_en``, ``mbist_en``,
       ``spi_sck``, ``array_en``, ``window_en``, ``verifier_en``; out
       ``clk_on``, ``clk_array``, ``clk_window``, ``clk_verifier``,
       ``clk_spi``, ``core_rst_n``

``verifier_post`` reaches A and W through ports of ``act_mem`` and
``weight_mem`` that the sequencer hands over while a ``POOL`` runs. Their
reads have the same two-cycle latency as every wrapper read.

// Core partition: the units on their clock branches, with the SRAMs inside them
module gopak_core #(
  parameter int LANES = 8
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       i2s_sck,
  input  logic       i2s_ws,
  input  logic       i2s_sd,
  input  logic       gpio_in,
  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       spi_miso_oe,
  output logic       wake,
  input  logic [7:0] scan_in,
  input  logic       scan_en,
  input  logic       test_mode,
  input  logic       mbist_en,
  output logic [7:0] scan_out,
  output logic       mbist_done,
  output logic       mbist_fail
);

  // clocks and reset
  logic clk_on;
  logic clk_array;
  logic clk_window;
  logic clk_verifier;
  logic clk_spi;
  logic core_rst_n;
  logic array_en;
  logic window_en;
  logic verifier_en;

  // audio samples
  logic [15:0] sample;
  logic        sample_strobe;
  logic        sample_pending;
  logic        sample_overrun;
  logic        sample_taken;

  // filterbank and features
  logic        listen;
  logic        frame_block;
  logic        restart_req;
  logic        restart_ack;
  logic        energy_valid;
  logic [4:0]  energy_band;
  logic [31:0] energy_value;
  logic        frame_end;
  logic        filterbank_busy;
  logic        filterbank_init_busy;
  logic        feature_valid;
  logic [4:0]  feature_band;
  logic [7:0]  feature;
  logic        frame_done;
  logic [6:0]  newest_slot;
  logic        frame_written;
  logic        frame_dropped;
  logic        window_busy;
  logic        window_init_busy;
  logic        f_rd_en;
  logic [8:0]  f_rd_addr;
  logic [63:0] f_rd_data;

  // rewind buffer
  logic        record;
  logic        rewind_trigger;
  logic        rewind_accept;
  logic        rewind_release;
  logic        rewind_restart;
  logic [12:0] rewind_ptr;
  logic [13:0] rewind_valid;
  logic [12:0] trigger_pos;
  logic        frozen;

  // jobs
  logic        det_req;
  logic        ver_req;
  logic        det_req_ready;
  logic        ver_req_ready;
  logic [10:0] det_schedule;
  logic [10:0] ver_schedule;
  logic        det_start;
  logic        ver_start;
  logic        job_done;
  logic        job_error;
  logic [3:0]  error_code;
  logic [10:0] error_line;
  logic        seq_busy;
  logic        post_valid;
  logic [7:0]  post_value;
  logic        dense_slot;
  logic        dense_mac;

  // pooling
  logic        pool_req;
  logic        pool_ack;
  logic        pool_done;
  logic        pool_h_bank;
  logic        pool_a_bank;
  logic [9:0]  pool_channels;
  logic [7:0]  pool_steps;
  logic [11:0] pool_h_base;
  logic [11:0] pool_a_base;
  logic [10:0] pool_vp_line;
  logic [3:0]  pool_vp_count;
  logic [11:0] pool_emb_base;
  logic        vp_a_rd_en;
  logic        vp_a_rd_bank;
  logic [8:0]  vp_a_rd_addr;
  logic [63:0] vp_a_rd_data;
  logic        vp_a_wr_en;
  logic        vp_a_wr_bank;
  logic [11:0] vp_a_wr_addr;
  logic [7:0]  vp_a_wr_data;
  logic        vp_w_rd_en;
  logic [11:0] vp_w_rd_addr;
  logic [63:0] vp_w_rd_data;

  // scores and smoothing
  logic [15:0] theta;
  logic        accept;
  logic [2:0]  match_index;
  logic [3:0]  compared;
  logic [31:0] dot0;
  logic [31:0] dot1;
  logic [31:0] dot2;
  logic [31:0] dot3;
  logic [31:0] emb_norm;
  logic        post_busy;
  logic [3:0]  smooth_window;
  logic [11:0] smooth_threshold;
  logic        clear_req;
  logic        clear_ack;
  logic        trigger;
  logic [7:0]  last_post;
  logic [10:0] last_sum;

  // host bus and host ports
  logic        hb_req;
  logic        hb_we;
  logic [23:0] hb_addr;
  logic [7:0]  hb_wdata;
  logic        hb_done;
  logic [7:0]  hb_rdata;
  logic        host_we;
  logic [14:0] host_addr;
  logic [7:0]  host_wdata;
  logic        host_w_req;
  logic        host_w_ack;
  logic [7:0]  host_w_rdata;
  logic        host_w_refused;
  logic        host_a_req;
  logic        host_a_ack;
  logic [7:0]  host_a_rdata;
  logic        host_a_refused;
  logic        host_f_req;
  logic        host_f_ack;
  logic [7:0]  host_f_rdata;
  logic        host_f_refused;
  logic        host_fb_req;
  logic        host_fb_ack;
  logic [7:0]  host_fb_rdata;
  logic        host_fb_refused;
  logic        host_rb_req;
  logic        host_rb_ack;
  logic [7:0]  host_rb_rdata;
  logic        host_rb_refused;

  // self-test bus
  logic        bist_hold;
  logic        bist_en;
  logic        bist_op;
  logic        bist_write;
  logic [9:0]  bist_addr;
  logic        bist_data;
  logic [3:0]  bist_fail_w;
  logic [1:0]  bist_fail_a;
  logic        bist_fail_f;
  logic        bist_fail_fb;
  logic [1:0]  bist_fail_rb;
  logic [9:0]  mbist_status;

  // chains are stitched after synthesis
  assign scan_out = 8'd0;

  clock_ctrl u_clock_ctrl (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .mbist_en     (mbist_en),
    .spi_sck      (spi_sck),
    .array_en     (array_en),
    .window_en    (window_en),
    .verifier_en  (verifier_en),
    .clk_on       (clk_on),
    .clk_array    (clk_array),
    .clk_window   (clk_window),
    .clk_verifier (clk_verifier),
    .clk_spi      (clk_spi),
    .core_rst_n   (core_rst_n)
  );

  // always-on front end
  i2s_rx u_i2s_rx (
    .clk            (clk_on),
    .rst_n          (core_rst_n),
    .i2s_sck        (i2s_sck),
    .i2s_ws         (i2s_ws),
    .i2s_sd         (i2s_sd),
    .sample_taken   (sample_taken),
    .sample         (sample),
    .sample_strobe  (sample_strobe),
    .sample_pending (sample_pending),
    .sample_overrun (sample_overrun)
  );

  rewind_buf u_rewind_buf (
    .clk           (clk_on),
    .rst_n         (core_rst_n),
    .sample        (sample),
    .sample_strobe (sample_strobe),
    .record        (record),
    .trigger       (rewind_trigger),
    .accept        (rewind_accept),
    .release_cmd   (rewind_release),
    .restart       (rewind_restart),
    .rewind_ptr    (rewind_ptr),
    .rewind_valid  (rewind_valid),
    .trigger_pos   (trigger_pos),
    .frozen        (frozen),
    .host_req      (host_rb_req),
    .host_we       (host_we),
    .host_addr     (host_addr[13:0]),
    .host_wdata    (host_wdata),
    .host_ack      (host_rb_ack),
    .host_rdata    (host_rb_rdata),
    .host_refused  (host_rb_refused),
    .bist_hold     (bist_hold),
    .bist_en       (bist_en),
    .bist_op       (bist_op),
    .bist_write    (bist_write),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_fail     (bist_fail_rb)
  );

  // window branch
  filterbank u_filterbank (
    .clk            (clk_window),
    .rst_n          (core_rst_n),
    .sample         (sample),
    .sample_pending (sample_pending),
    .listen         (listen),
    .restart_req    (restart_req),
    .sample_taken   (sample_taken),
    .restart_ack    (restart_ack),
    .energy_valid   (energy_valid),
    .energy_band    (energy_band),
    .energy_value   (energy_value),
    .frame_end      (frame_end),
    .busy           (filterbank_busy),
    .init_busy      (filterbank_init_busy),
    .host_req       (host_fb_req),
    .host_we        (host_we),
    .host_addr      (host_addr[8:0]),
    .host_wdata     (host_wdata),
    .host_ack       (host_fb_ack),
    .host_rdata     (host_fb_rdata),
    .host_refused   (host_fb_refused),
    .bist_hold      (bist_hold),
    .bist_en        (bist_en),
    .bist_op        (bist_op),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_fail      (bist_fail_fb)
  );

  log_energy u_log_energy (
    .clk           (clk_window),
    .rst_n         (core_rst_n),
    .energy_valid  (energy_valid),
    .energy_band   (energy_band),
    .energy_value  (energy_value),
    .frame_end     (frame_end),
    .feature_valid (feature_valid),
    .feature_band  (feature_band),
    .feature       (feature),
    .frame_done    (frame_done)
  );

  feature_window u_feature_window (
    .clk           (clk_window),
    .rst_n         (core_rst_n),
    .feature_valid (feature_valid),
    .feature_band  (feature_band),
    .feature       (feature),
    .frame_done    (frame_done),
    .newest_slot   (newest_slot),
    .frame_block   (frame_block),
    .seq_busy      (seq_busy),
    .f_rd_en       (f_rd_en),
    .f_rd_addr     (f_rd_addr),
    .f_rd_data     (f_rd_data),
    .frame_written (frame_written),
    .frame_dropped (frame_dropped),
    .busy          (window_busy),
    .init_busy     (window_init_busy),
    .host_req      (host_f_req),
    .host_we       (host_we),
    .host_addr     (host_addr[11:0]),
    .host_wdata    (host_wdata),
    .host_ack      (host_f_ack),
    .host_rdata    (host_f_rdata),
    .host_refused  (host_f_refused),
    .bist_hold     (bist_hold),
    .bist_en       (bist_en),
    .bist_op       (bist_op),
    .bist_write    (bist_write),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_fail     (bist_fail_f)
  );

  // array branch
  // A job waits while a frame is being written, so that it never reads a
  // slot halfway through its write.
  assign det_req_ready = det_req & ~window_busy;
  assign ver_req_ready = ver_req & ~window_busy;

  array_core #(
    .LANES(LANES)
  ) u_array (
    .clk            (clk_array),
    .rst_n          (core_rst_n),
    .det_req        (det_req_ready),
    .ver_req        (ver_req_ready),
    .det_schedule   (det_schedule),
    .ver_schedule   (ver_schedule),
    .newest_slot    (newest_slot),
    .f_rd_data      (f_rd_data),
    .pool_ack       (pool_ack),
    .pool_done      (pool_done),
    .det_start      (det_start),
    .ver_start      (ver_start),
    .job_done       (job_done),
    .job_error      (job_error),
    .error_code     (error_code),
    .error_line     (error_line),
    .busy           (seq_busy),
    .f_rd_en        (f_rd_en),
    .f_rd_addr      (f_rd_addr),
    .post_valid     (post_valid),
    .post_value     (post_value),
    .dense_slot     (dense_slot),
    .dense_mac      (dense_mac),
    .pool_req       (pool_req),
    .pool_h_bank    (pool_h_bank),
    .pool_a_bank    (pool_a_bank),
    .pool_channels  (pool_channels),
    .pool_steps     (pool_steps),
    .pool_h_base    (pool_h_base),
    .pool_a_base    (pool_a_base),
    .pool_vp_line   (pool_vp_line),
    .pool_vp_count  (pool_vp_count),
    .pool_emb_base  (pool_emb_base),
    .vp_a_rd_en     (vp_a_rd_en),
    .vp_a_rd_bank   (vp_a_rd_bank),
    .vp_a_rd_addr   (vp_a_rd_addr),
    .vp_a_rd_data   (vp_a_rd_data),
    .vp_a_wr_en     (vp_a_wr_en),
    .vp_a_wr_bank   (vp_a_wr_bank),
    .vp_a_wr_addr   (vp_a_wr_addr),
    .vp_a_wr_data   (vp_a_wr_data),
    .vp_w_rd_en     (vp_w_rd_en),
    .vp_w_rd_addr   (vp_w_rd_addr),
    .vp_w_rd_data   (vp_w_rd_data),
    .host_w_req     (host_w_req),
    .host_w_we      (host_we),
    .host_w_addr    (host_addr[14:0]),
    .host_w_wdata   (host_wdata),
    .host_w_ack     (host_w_ack),
    .host_w_rdata   (host_w_rdata),
    .host_w_refused (host_w_refused),
    .host_a_req     (host_a_req),
    .host_a_we      (host_we),
    .host_a_addr    (host_addr[12:0]),
    .host_a_wdata   (host_wdata),
    .host_a_ack     (host_a_ack),
    .host_a_rdata   (host_a_rdata),
    .host_a_refused (host_a_refused),
    .bist_hold      (bist_hold),
    .bist_en        (bist_en),
    .bist_op        (bist_op),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_fail_w    (bist_fail_w),
    .bist_fail_a    (bist_fail_a)
  );

  smoother u_smoother (
    .clk        (clk_array),
    .rst_n      (core_rst_n),
    .post_valid (post_valid),
    .post_value (post_value),
    .window     (smooth_window),
    .threshold  (smooth_threshold),
    .clear_req  (clear_req),
    .clear_ack  (clear_ack),
    .trigger    (trigger),
    .last_post  (last_post),
    .last_sum   (last_sum)
  );

  // verifier branch
  verifier_post u_verifier_post (
    .clk           (clk_verifier),
    .rst_n         (core_rst_n),
    .pool_req      (pool_req),
    .pool_h_bank   (pool_h_bank),
    .pool_a_bank   (pool_a_bank),
    .pool_channels (pool_channels),
    .pool_steps    (pool_steps),
    .pool_h_base   (pool_h_base),
    .pool_a_base   (pool_a_base),
    .pool_vp_line  (pool_vp_line),
    .pool_vp_count (pool_vp_count),
    .pool_emb_base (pool_emb_base),
    .theta         (theta),
    .a_rd_data     (vp_a_rd_data),
    .w_rd_data     (vp_w_rd_data),
    .pool_ack      (pool_ack),
    .pool_done     (pool_done),
    .a_rd_en       (vp_a_rd_en),
    .a_rd_bank     (vp_a_rd_bank),
    .a_rd_addr     (vp_a_rd_addr),
    .a_wr_en       (vp_a_wr_en),
    .a_wr_bank     (vp_a_wr_bank),
    .a_wr_addr     (vp_a_wr_addr),
    .a_wr_data     (vp_a_wr_data),
    .w_rd_en       (vp_w_rd_en),
    .w_rd_addr     (vp_w_rd_addr),
    .accept        (accept),
    .match_index   (match_index),
    .compared      (compared),
    .dot0          (dot0),
    .dot1          (dot1),
    .dot2          (dot2),
    .dot3          (dot3),
    .emb_norm      (emb_norm),
    .busy          (post_busy)
  );

  // host access and control
  spi_target u_spi_target (
    .clk         (clk_on),
    .rst_n       (core_rst_n),
    .spi_clk     (clk_spi),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .port_rst_n  (rst_n),
    .test_mode   (test_mode),
    .spi_miso    (spi_miso),
    .spi_miso_oe (spi_miso_oe),
    .hb_req      (hb_req),
    .hb_we       (hb_we),
    .hb_addr     (hb_addr),
    .hb_wdata    (hb_wdata),
    .hb_done     (hb_done),
    .hb_rdata    (hb_rdata)
  );

  csr #(
    .LANES(LANES)
  ) u_csr (
    .clk                  (clk_on),
    .rst_n                (core_rst_n),
    .hb_req               (hb_req),
    .hb_we                (hb_we),
    .hb_addr              (hb_addr),
    .hb_wdata             (hb_wdata),
    .hb_done              (hb_done),
    .hb_rdata             (hb_rdata),
    .host_we              (host_we),
    .host_addr            (host_addr),
    .host_wdata           (host_wdata),
    .host_w_req           (host_w_req),
    .host_w_ack           (host_w_ack),
    .host_w_rdata         (host_w_rdata),
    .host_w_refused       (host_w_refused),
    .host_a_req           (host_a_req),
    .host_a_ack           (host_a_ack),
    .host_a_rdata         (host_a_rdata),
    .host_a_refused       (host_a_refused),
    .host_f_req           (host_f_req),
    .host_f_ack           (host_f_ack),
    .host_f_rdata         (host_f_rdata),
    .host_f_refused       (host_f_refused),
    .host_fb_req          (host_fb_req),
    .host_fb_ack          (host_fb_ack),
    .host_fb_rdata        (host_fb_rdata),
    .host_fb_refused      (host_fb_refused),
    .host_rb_req          (host_rb_req),
    .host_rb_ack          (host_rb_ack),
    .host_rb_rdata        (host_rb_rdata),
    .host_rb_refused      (host_rb_refused),
    .gpio_in              (gpio_in),
    .sample_pending       (sample_pending),
    .sample_overrun       (sample_overrun),
    .listen               (listen),
    .frame_block          (frame_block),
    .restart_req          (restart_req),
    .restart_ack          (restart_ack),
    .filterbank_busy      (filterbank_busy),
    .filterbank_init_busy (filterbank_init_busy),
    .frame_written        (frame_written),
    .frame_dropped        (frame_dropped),
    .window_busy          (window_busy),
    .window_init_busy     (window_init_busy),
    .newest_slot          (newest_slot),
    .record               (record),
    .rewind_trigger       (rewind_trigger),
    .rewind_accept        (rewind_accept),
    .rewind_release       (rewind_release),
    .rewind_restart       (rewind_restart),
    .rewind_ptr           (rewind_ptr),
    .rewind_valid         (rewind_valid),
    .trigger_pos          (trigger_pos),
    .frozen               (frozen),
    .det_req              (det_req),
    .ver_req              (ver_req),
    .det_schedule         (det_schedule),
    .ver_schedule         (ver_schedule),
    .det_start            (det_start),
    .ver_start            (ver_start),
    .job_done             (job_done),
    .job_error            (job_error),
    .error_code           (error_code),
    .error_line           (error_line),
    .seq_busy             (seq_busy),
    .dense_slot           (dense_slot),
    .dense_mac            (dense_mac),
    .pool_req             (pool_req),
    .smooth_window        (smooth_window),
    .smooth_threshold     (smooth_threshold),
    .clear_req            (clear_req),
    .clear_ack            (clear_ack),
    .trigger              (trigger),
    .last_post            (last_post),
    .last_sum             (last_sum),
    .theta                (theta),
    .pool_done            (pool_done),
    .accept               (accept),
    .match_index          (match_index),
    .compared             (compared),
    .dot0                 (dot0),
    .dot1                 (dot1),
    .dot2                 (dot2),
    .dot3                 (dot3),
    .emb_norm             (emb_norm),
    .post_busy            (post_busy),
    .mbist_done           (mbist_done),
    .mbist_fail           (mbist_fail),
    .mbist_status         (mbist_status),
    .wake                 (wake),
    .array_en             (array_en),
    .window_en            (window_en),
    .verifier_en          (verifier_en)
  );

  mbist u_mbist (
    .clk          (clk_on),
    .rst_n        (core_rst_n),
    .mbist_en     (mbist_en),
    .bist_fail    ({bist_fail_rb, bist_fail_fb, bist_fail_f, bist_fail_a, bist_fail_w}),
    .bist_hold    (bist_hold),
    .bist_en      (bist_en),
    .bist_op      (bist_op),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail),
    .mbist_status (mbist_status)
  );

endmodule

// Array subsystem: sequencer, W, lanes, requant and A
module array_core #(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  // jobs
  input  logic        det_req,
  input  logic        ver_req,
  input  logic [10:0] det_schedule,
  input  logic [10:0] ver_schedule,
  input  logic [6:0]  newest_slot,
  output logic        det_start,
  output logic        ver_start,
  output logic        job_done,
  output logic        job_error,
  output logic [3:0]  error_code,
  output logic [10:0] error_line,
  output logic        busy,
  output logic        post_valid,
  output logic [7:0]  post_value,
  output logic        dense_slot,
  output logic        dense_mac,

  // feature window
  output logic        f_rd_en,
  output logic [8:0]  f_rd_addr,
  input  logic [63:0] f_rd_data,

  // pooling hand-off
  output logic        pool_req,
  input  logic        pool_ack,
  input  logic        pool_done,
  output logic        pool_h_bank,
  output logic        pool_a_bank,
  output logic [9:0]  pool_channels,
  output logic [7:0]  pool_steps,
  output logic [11:0] pool_h_base,
  output logic [11:0] pool_a_base,
  output logic [10:0] pool_vp_line,
  output logic [3:0]  pool_vp_count,
  output logic [11:0] pool_emb_base,

  // verifier_post access to A and W
  input  logic        vp_a_rd_en,
  input  logic        vp_a_rd_bank,
  input  logic [8:0]  vp_a_rd_addr,
  output logic [63:0] vp_a_rd_data,
  input  logic        vp_a_wr_en,
  input  logic        vp_a_wr_bank,
  input  logic [11:0] vp_a_wr_addr,
  input  logic [7:0]  vp_a_wr_data,
  input  logic        vp_w_rd_en,
  input  logic [11:0] vp_w_rd_addr,
  output logic [63:0] vp_w_rd_data,

  // host ports
  input  logic        host_w_req,
  input  logic        host_w_we,
  input  logic [14:0] host_w_addr,
  input  logic [7:0]  host_w_wdata,
  output logic        host_w_ack,
  output logic [7:0]  host_w_rdata,
  output logic        host_w_refused,
  input  logic        host_a_req,
  input  logic        host_a_we,
  input  logic [12:0] host_a_addr,
  input  logic [7:0]  host_a_wdata,
  output logic        host_a_ack,
  output logic [7:0]  host_a_rdata,
  output logic        host_a_refused,

  // self-test
  input  logic        bist_hold,
  input  logic        bist_en,
  input  logic        bist_op,
  input  logic        bist_write,
  input  logic [9:0]  bist_addr,
  input  logic        bist_data,
  output logic [3:0]  bist_fail_w,
  output logic [1:0]  bist_fail_a
);

  logic               pool_active;
  logic               w_rd_en;
  logic [11:0]        w_rd_addr;
  logic [LANES*8-1:0] w_word;
  logic               a_rd_en;
  logic               a_rd_bank;
  logic [8:0]         a_rd_addr;
  logic [63:0]        a_rd_data;
  logic               act_from_f;
  logic [2:0]         act_byte;
  logic               act_zero;
  logic [1:0]         tap_load;
  logic               act_from_tap;
  logic               mac_valid;
  logic               mac_first;
  logic               shadow_copy;
  logic [95:0]        drain_data;
  logic               param_load;
  logic [2:0]         param_index;
  logic [11:0]        drain_row;
  logic               drain_posterior;
  logic               relu;
  logic               dst_bank;
  logic               requant_busy;
  logic               posterior_valid;
  logic [7:0]         posterior_value;
  logic               wr_en;
  logic               wr_bank;
  logic [8:0]         wr_addr;
  logic [63:0]        wr_data;
  logic [7:0]         wr_mask;

  sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk             (clk),
    .rst_n           (rst_n),
    .det_req         (det_req),
    .ver_req         (ver_req),
    .det_schedule    (det_schedule),
    .ver_schedule    (ver_schedule),
    .newest_slot     (newest_slot),
    .host_hold       (host_w_req | host_a_req),
    .det_start       (det_start),
    .ver_start       (ver_start),
    .job_done        (job_done),
    .job_error       (job_error),
    .error_code      (error_code),
    .error_line      (error_line),
    .busy            (busy),
    .post_valid      (post_valid),
    .post_value      (post_value),
    .dense_slot      (dense_slot),
    .dense_mac       (dense_mac),
    .pool_req        (pool_req),
    .pool_ack        (pool_ack),
    .pool_done       (pool_done),
    .pool_active     (pool_active),
    .pool_h_bank     (pool_h_bank),
    .pool_a_bank     (pool_a_bank),
    .pool_channels   (pool_channels),
    .pool_steps      (pool_steps),
    .pool_h_base     (pool_h_base),
    .pool_a_base     (pool_a_base),
    .pool_vp_line    (pool_vp_line),
    .pool_vp_count   (pool_vp_count),
    .pool_emb_base   (pool_emb_base),
    .w_rd_en         (w_rd_en),
    .w_rd_addr       (w_rd_addr),
    .w_word          (w_word),
    .a_rd_en         (a_rd_en),
    .a_rd_bank       (a_rd_bank),
    .a_rd_addr       (a_rd_addr),
    .f_rd_en         (f_rd_en),
    .f_rd_addr       (f_rd_addr),
    .act_from_f      (act_from_f),
    .act_byte        (act_byte),
    .act_zero        (act_zero),
    .tap_load        (tap_load),
    .act_from_tap    (act_from_tap),
    .mac_valid       (mac_valid),
    .mac_first       (mac_first),
    .shadow_copy     (shadow_copy),
    .param_load      (param_load),
    .param_index     (param_index),
    .drain_row       (drain_row),
    .drain_posterior (drain_posterior),
    .relu            (relu),
    .dst_bank        (dst_bank),
    .requant_busy    (requant_busy),
    .posterior_valid (posterior_valid),
    .posterior_value (posterior_value)
  );

  weight_mem #(
    .LANES (LANES)
  ) u_weight_mem (
    .clk          (clk),
    .rst_n        (rst_n),
    .seq_rd_en    (w_rd_en),
    .seq_rd_addr  (w_rd_addr),
    .lane_word    (w_word),
    .pool_active  (pool_active),
    .vp_rd_en     (vp_w_rd_en),
    .vp_rd_addr   (vp_w_rd_addr),
    .vp_rd_data   (vp_w_rd_data),
    .seq_busy     (busy),
    .host_req     (host_w_req),
    .host_we      (host_w_we),
    .host_addr    (host_w_addr),
    .host_wdata   (host_w_wdata),
    .host_ack     (host_w_ack),
    .host_rdata   (host_w_rdata),
    .host_refused (host_w_refused),
    .bist_hold    (bist_hold),
    .bist_en      (bist_en),
    .bist_op      (bist_op),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_fail    (bist_fail_w)
  );

  mac_array #(
    .LANES (LANES)
  ) u_mac_array (
    .clk          (clk),
    .rst_n        (rst_n),
    .weight_word  (w_word),
    .a_rd_data    (a_rd_data),
    .f_rd_data    (f_rd_data),
    .act_from_f   (act_from_f),
    .act_byte     (act_byte),
    .act_zero     (act_zero),
    .tap_load     (tap_load),
    .act_from_tap (act_from_tap),
    .mac_valid    (mac_valid),
    .mac_first    (mac_first),
    .shadow_copy  (shadow_copy),
    .drain_data   (drain_data)
  );

  requant #(
    .LANES (LANES)
  ) u_requant (
    .clk             (clk),
    .rst_n           (rst_n),
    .param_word      (w_word),
    .param_load      (param_load),
    .param_index     (param_index),
    .drain_start     (shadow_copy),
    .drain_row       (drain_row),
    .drain_posterior (drain_posterior),
    .relu            (relu),
    .dst_bank        (dst_bank),
    .drain_data      (drain_data),
    .wr_en           (wr_en),
    .wr_bank         (wr_bank),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .wr_mask         (wr_mask),
    .busy            (requant_busy),
    .posterior_valid (posterior_valid),
    .posterior_value (posterior_value)
  );

  act_mem u_act_mem (
    .clk          (clk),
    .rst_n        (rst_n),
    .seq_rd_en    (a_rd_en),
    .seq_rd_bank  (a_rd_bank),
    .seq_rd_addr  (a_rd_addr),
    .rd_data      (a_rd_data),
    .wr_en        (wr_en),
    .wr_bank      (wr_bank),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .wr_mask      (wr_mask),
    .pool_active  (pool_active),
    .vp_rd_en     (vp_a_rd_en),
    .vp_rd_bank   (vp_a_rd_bank),
    .vp_rd_addr   (vp_a_rd_addr),
    .vp_wr_en     (vp_a_wr_en),
    .vp_wr_bank   (vp_a_wr_bank),
    .vp_wr_addr   (vp_a_wr_addr),
    .vp_wr_data   (vp_a_wr_data),
    .seq_busy     (busy),
    .host_req     (host_a_req),
    .host_we      (host_a_we),
    .host_addr    (host_a_addr),
    .host_wdata   (host_a_wdata),
    .host_ack     (host_a_ack),
    .host_rdata   (host_a_rdata),
    .host_refused (host_a_refused),
    .bist_hold    (bist_hold),
    .bist_en      (bist_en),
    .bist_op      (bist_op),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_fail    (bist_fail_a)
  );

  assign vp_a_rd_data = a_rd_data;

endmodule

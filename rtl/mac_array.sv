// LANES multiply-accumulate lanes fed by the weight bus and one activation byte.
// A CONV layer broadcasts one activation byte a cycle to every lane, taken from
// the A or F read word. A DEPTHWISE layer loads each lane's own channel into its
// tap register instead. Finished sums move to the shadow registers and shift
// towards lane 0 by four lanes a cycle while requant drains them.
module mac_array #(
  parameter int LANES = 16
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [LANES*8-1:0] weight_word,
  input  logic [63:0]        a_rd_data,
  input  logic [63:0]        f_rd_data,
  input  logic               act_from_f,
  input  logic [2:0]         act_byte,
  input  logic               act_zero,
  input  logic [1:0]         tap_load,
  input  logic               act_from_tap,
  input  logic               mac_valid,
  input  logic               mac_first,
  input  logic               shadow_copy,
  output logic [95:0]        drain_data
);

  logic [63:0] act_word;
  logic [7:0]  broadcast;
  logic [23:0] shadow [LANES];
  logic [23:0] shadow_next [LANES];

  // broadcast activation byte
  assign act_word = act_from_f ? f_rd_data : a_rd_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      broadcast <= 8'd0;
    end else if (act_zero) begin
      broadcast <= 8'd0;
    end else begin
      broadcast <= act_word[8*act_byte +: 8];
    end
  end

  // lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    if (lane + 4 < LANES) begin : g_chain
      assign shadow_next[lane] = shadow[lane+4];
    end else begin : g_end
      assign shadow_next[lane] = 24'd0;
    end

    mac_lane u_lane (
      .clk            (clk),
      .rst_n          (rst_n),
      .weight_byte    (weight_word[8*lane +: 8]),
      .broadcast_byte (broadcast),
      .row_byte       (act_word[8*(lane%8) +: 8]),
      .tap_load       (tap_load[lane/8]),
      .act_from_tap   (act_from_tap),
      .mac_valid      (mac_valid),
      .mac_first      (mac_first),
      .shadow_copy    (shadow_copy),
      .shadow_in      (shadow_next[lane]),
      .shadow_out     (shadow[lane])
    );
  end

  // lanes 0 to 3 face requant
  assign drain_data = {shadow[3], shadow[2], shadow[1], shadow[0]};

endmodule

// Per-channel requantization of the shadow registers, four lanes a cycle.
// The sequencer loads a group's parameters from W before the group starts.
// Each shadow copy starts a drain of LANES / 4 cycles through four stages
// (bias and ReLU, two multiply stages, shift and saturation), and the last
// stage writes the four output bytes into the destination bank with a byte mask.
module requant #(
  parameter int LANES = 16
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [LANES*8-1:0] param_word,
  input  logic               param_load,
  input  logic [2:0]         param_index,

  input  logic               drain_start,
  input  logic [11:0]        drain_row,
  input  logic               drain_posterior,
  input  logic               relu,
  input  logic               dst_bank,
  input  logic [95:0]        drain_data,

  output logic               wr_en,
  output logic               wr_bank,
  output logic [8:0]         wr_addr,
  output logic [63:0]        wr_data,
  output logic [7:0]         wr_mask,

  output logic               busy,
  output logic               posterior_valid,
  output logic [7:0]         posterior_value
);

  localparam int QUADS = LANES / 4;
  localparam int PER_WORD = LANES / 8;
  localparam int QUAD_BITS = (LANES > 8) ? 2 : 1;

  logic signed [23:0] bias [LANES];
  logic        [15:0] scale [LANES];
  logic        [4:0]  shift [LANES];

  logic                 draining;
  logic [QUAD_BITS-1:0] quad;
  logic [11:0]          quad_addr;
  logic                 quad_posterior;

  logic                 s1_valid;
  logic [11:0]          s1_addr;
  logic                 s1_posterior;
  logic signed [24:0]   s1_value [4];
  logic        [15:0]   s1_scale [4];
  logic        [4:0]    s1_shift [4];

  logic                 s2_valid;
  logic [11:0]          s2_addr;
  logic                 s2_posterior;
  logic signed [32:0]   s2_low [4];
  logic signed [32:0]   s2_high [4];
  logic        [4:0]    s2_shift [4];

  logic                 s3_valid;
  logic [11:0]          s3_addr;
  logic                 s3_posterior;
  logic signed [41:0]   s3_rounded [4];
  logic        [4:0]    s3_shift [4];

  logic signed [24:0]   biased [4];
  logic signed [33:0]   product_low [4];
  logic signed [33:0]   product_high [4];
  logic signed [41:0]   half [4];
  logic signed [41:0]   rounded [4];
  logic signed [41:0]   shifted [4];
  logic [7:0]           result [4];

  // parameter registers, PER_WORD channels in each W word
  for (genvar channel = 0; channel < LANES; channel++) begin : g_param
    localparam int HALF = channel % PER_WORD;
    localparam int INDEX = channel / PER_WORD;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bias[channel] <= 24'sd0;
        scale[channel] <= 16'd0;
        shift[channel] <= 5'd0;
      end else if (param_load && (param_index == 3'(INDEX))) begin
        bias[channel] <= param_word[64*HALF +: 24];
        scale[channel] <= param_word[64*HALF+24 +: 16];
        shift[channel] <= param_word[64*HALF+40 +: 5];
      end
    end
  end

  // drain sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining <= 1'b0;
      quad <= '0;
      quad_addr <= 12'd0;
      quad_posterior <= 1'b0;
    end else if (drain_start) begin
      draining <= 1'b1;
      quad <= '0;
      quad_addr <= drain_row;
      quad_posterior <= drain_posterior;
    end else if (draining) begin
      if (quad == QUAD_BITS'(QUADS - 1)) begin
        draining <= 1'b0;
      end
      quad <= quad + 1'b1;
      quad_addr <= quad_addr + 12'd4;
      quad_posterior <= 1'b0;
    end
  end

  // stage 1: bias and ReLU, and the quad's scale and shift
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      biased[j] = 25'(signed'(drain_data[24*j +: 24])) + 25'(bias[4*quad + j]);
      if (relu && biased[j] < 0) begin
        biased[j] = 25'sd0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_addr <= 12'd0;
      s1_posterior <= 1'b0;
      for (int j = 0; j < 4; j++) begin
        s1_value[j] <= 25'sd0;
        s1_scale[j] <= 16'd0;
        s1_shift[j] <= 5'd0;
      end
    end else begin
      s1_valid <= draining;
      s1_addr <= quad_addr;
      s1_posterior <= quad_posterior;
      for (int j = 0; j < 4; j++) begin
        s1_value[j] <= biased[j];
        s1_scale[j] <= scale[4*quad + j];
        s1_shift[j] <= shift[4*quad + j];
      end
    end
  end

  // stage 2: two 25 x 8 partial products
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      product_low[j] = 34'(s1_value[j]) * 34'(signed'({1'b0, s1_scale[j][7:0]}));
      product_high[j] = 34'(s1_value[j]) * 34'(signed'({1'b0, s1_scale[j][15:8]}));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_addr <= 12'd0;
      s2_posterior <= 1'b0;
      for (int j = 0; j < 4; j++) begin
        s2_low[j] <= 33'sd0;
        s2_high[j] <= 33'sd0;
        s2_shift[j] <= 5'd0;
      end
    end else begin
      s2_valid <= s1_valid;
      s2_addr <= s1_addr;
      s2_posterior <= s1_posterior;
      for (int j = 0; j < 4; j++) begin
        s2_low[j] <= product_low[j][32:0];
        s2_high[j] <= product_high[j][32:0];
        s2_shift[j] <= s1_shift[j];
      end
    end
  end

  // stage 3: sum of the partial products and the rounding half
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if (s2_shift[j] == 5'd0) begin
        half[j] = 42'sd0;
      end else begin
        half[j] = 42'sd1 <<< (s2_shift[j] - 5'd1);
      end
      rounded[j] = (42'(s2_high[j]) <<< 8) + 42'(s2_low[j]) + half[j];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_addr <= 12'd0;
      s3_posterior <= 1'b0;
      for (int j = 0; j < 4; j++) begin
        s3_rounded[j] <= 42'sd0;
        s3_shift[j] <= 5'd0;
      end
    end else begin
      s3_valid <= s2_valid;
      s3_addr <= s2_addr;
      s3_posterior <= s2_posterior;
      for (int j = 0; j < 4; j++) begin
        s3_rounded[j] <= rounded[j];
        s3_shift[j] <= s2_shift[j];
      end
    end
  end

  // stage 4: shift and saturate
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      shifted[j] = s3_rounded[j] >>> s3_shift[j];
      if (shifted[j] > 42'sd127) begin
        result[j] = 8'h7F;
      end else if (shifted[j] < -42'sd128) begin
        result[j] = 8'h80;
      end else begin
        result[j] = shifted[j][7:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
      wr_bank <= 1'b0;
      wr_addr <= 9'd0;
      wr_data <= 64'd0;
      wr_mask <= 8'd0;
      posterior_valid <= 1'b0;
      posterior_value <= 8'd0;
    end else begin
      wr_en <= s3_valid;
      wr_bank <= dst_bank;
      wr_addr <= s3_addr[11:3];
      wr_data <= {result[3], result[2], result[1], result[0], result[3], result[2], result[1], result[0]};
      wr_mask <= s3_addr[2] ? 8'hF0 : 8'h0F;
      posterior_valid <= s3_valid & s3_posterior;
      if (s3_valid && s3_posterior) begin
        posterior_value <= result[0];
      end
    end
  end

  assign busy = draining | s1_valid | s2_valid | s3_valid | wr_en;

endmodule

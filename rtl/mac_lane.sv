// One multiply-accumulate lane with its tap and shadow registers
module mac_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  weight_byte,
  input  logic [7:0]  broadcast_byte,
  input  logic [7:0]  row_byte,
  input  logic        tap_load,
  input  logic        act_from_tap,
  input  logic        mac_valid,
  input  logic        mac_first,
  input  logic        shadow_copy,
  input  logic [23:0] shadow_in,
  output logic [23:0] shadow_out
);

  logic signed [7:0]  weight;
  logic signed [7:0]  activation;
  logic        [7:0]  tap;
  logic signed [15:0] product;
  logic signed [23:0] accumulator;
  logic signed [23:0] product_wide;
  logic signed [23:0] product_taken;
  logic signed [23:0] accumulator_kept;

  // lane weight and activation registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight <= 8'sd0;
      activation <= 8'sd0;
      tap <= 8'd0;
    end else begin
      weight <= weight_byte;
      if (act_from_tap) begin
        activation <= tap;
      end else begin
        activation <= broadcast_byte;
      end
      if (tap_load) begin
        tap <= row_byte;
      end
    end
  end

  // product register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= 16'sd0;
    end else begin
      product <= weight * activation;
    end
  end

  // accumulator and shadow
  // The accumulator is written as a gated sum, so an idle cycle adds zero and
  // needs no hold multiplexer. The shadow shifts on every cycle without a copy,
  // so a drain needs no strobe and the chain fills with zeros behind it.
  assign product_wide = 24'(product);
  assign product_taken = mac_valid ? product_wide : 24'sd0;
  assign accumulator_kept = mac_first ? 24'sd0 : accumulator;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= 24'sd0;
      shadow_out <= 24'd0;
    end else begin
      accumulator <= accumulator_kept + product_taken;
      if (shadow_copy) begin
        shadow_out <= accumulator;
      end else begin
        shadow_out <= shadow_in;
      end
    end
  end

endmodule

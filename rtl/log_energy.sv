// Log energy: feature = 8 * floor(log2(E)) + three bits after the leading one, less 128
module log_energy (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        energy_valid,
  input  logic [4:0]  energy_band,
  input  logic [31:0] energy_value,
  input  logic        frame_end,
  output logic        feature_valid,
  output logic [4:0]  feature_band,
  output logic [7:0]  feature,
  output logic        frame_done
);

  logic [4:0]  exponent;
  logic [31:0] normalized;
  logic [2:0]  fraction;

  // leading one; E = 0 and E = 1 both give q = 0 through the same path
  always_comb begin
    exponent = 5'd0;
    for (int i = 1; i < 32; i++) begin
      if (energy_value[i]) begin
        exponent = 5'(i);
      end
    end
  end

  assign normalized = energy_value << (5'd31 - exponent);
  assign fraction = normalized[30:28];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feature_valid <= 1'b0;
      feature_band <= 5'd0;
      feature <= 8'd0;
      frame_done <= 1'b0;
    end else begin
      feature_valid <= energy_valid;
      frame_done <= frame_end;
      if (energy_valid) begin
        feature_band <= energy_band;
        feature <= {exponent, fraction} - 8'd128;
      end
    end
  end

endmodule

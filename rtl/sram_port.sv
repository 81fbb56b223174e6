// Read register, self-test muxing and compare shared by the SRAM wrappers
module sram_port #(
  parameter int DEPTH = 1024
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  output logic        macro_men,
  output logic        macro_wen,
  output logic        macro_ren,

  input  logic        bist_hold,
  input  logic        bist_op,
  input  logic        bist_write,
  input  logic [9:0]  bist_addr,
  input  logic        bist_data,
  output logic        macro_bist_men,
  output logic        macro_bist_wen,
  output logic        macro_bist_ren,
  output logic [63:0] macro_bist_din,

  input  logic [63:0] macro_dout,
  output logic [63:0] dout,
  output logic        bist_fail
);

  logic bist_in_range;
  logic bist_read;
  logic read_issued;
  logic bist_check_issued;
  logic bist_check_loaded;
  logic bist_expect_issued;
  logic bist_expect_loaded;

  // functional port, quiet around a BIST switch
  assign macro_men = men & ~bist_hold;
  assign macro_wen = wen & ~bist_hold;
  assign macro_ren = ren & ~bist_hold;

  // BIST port, only inside this macro's depth
  assign bist_in_range = ({22'd0, bist_addr} < DEPTH);
  assign bist_read = bist_op & bist_in_range & ~bist_write;
  assign macro_bist_men = bist_op & bist_in_range;
  assign macro_bist_wen = bist_op & bist_in_range & bist_write;
  assign macro_bist_ren = bist_read;
  assign macro_bist_din = {64{bist_data}};

  // read register at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= (macro_men & macro_ren) | bist_read;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dout <= 64'd0;
    end else if (read_issued) begin
      dout <= macro_dout;
    end
  end

  // compare one cycle after the read register loads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_check_issued <= 1'b0;
      bist_check_loaded <= 1'b0;
      bist_expect_issued <= 1'b0;
      bist_expect_loaded <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      bist_check_issued <= bist_read;
      bist_check_loaded <= bist_check_issued;
      bist_expect_issued <= bist_data;
      bist_expect_loaded <= bist_expect_issued;
      bist_fail <= bist_check_loaded & (dout != {64{bist_expect_loaded}});
    end
  end

endmodule

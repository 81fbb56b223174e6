// Wrapper for RM_IHPSG13_1P_64x64_c2_bm_bist
module sram_64x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [5:0]  addr,
  input  logic [63:0] din,
  input  logic [63:0] bm,
  output logic [63:0] dout,
  input  logic        bist_hold,
  input  logic        bist_en,
  input  logic        bist_op,
  input  logic        bist_write,
  input  logic [9:0]  bist_addr,
  input  logic        bist_data,
  output logic        bist_fail
);

  logic        macro_men;
  logic        macro_wen;
  logic        macro_ren;
  logic        macro_bist_men;
  logic        macro_bist_wen;
  logic        macro_bist_ren;
  logic [63:0] macro_bist_din;
  logic [63:0] macro_dout;

  sram_port #(
    .DEPTH(64)
  ) u_port (
    .clk            (clk),
    .rst_n          (rst_n),
    .men            (men),
    .wen            (wen),
    .ren            (ren),
    .macro_men      (macro_men),
    .macro_wen      (macro_wen),
    .macro_ren      (macro_ren),
    .bist_hold      (bist_hold),
    .bist_op        (bist_op),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .macro_bist_men (macro_bist_men),
    .macro_bist_wen (macro_bist_wen),
    .macro_bist_ren (macro_bist_ren),
    .macro_bist_din (macro_bist_din),
    .macro_dout     (macro_dout),
    .dout           (dout),
    .bist_fail      (bist_fail)
  );

  // A_DLY tied high as the datasheet asks; BIST runs on the same clock
  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (macro_wen),
    .A_REN       (macro_ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (macro_bist_men),
    .A_BIST_WEN  (macro_bist_wen),
    .A_BIST_REN  (macro_bist_ren),
    .A_BIST_ADDR (bist_addr[5:0]),
    .A_BIST_DIN  (macro_bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

endmodule

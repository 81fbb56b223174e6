// Root clock gates, SPI clock mux and core reset synchronizer
module clock_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic mbist_en,
  input  logic spi_sck,
  input  logic array_en,
  input  logic window_en,
  input  logic verifier_en,
  output logic clk_on,
  output logic clk_array,
  output logic clk_window,
  output logic clk_verifier,
  output logic clk_spi,
  output logic core_rst_n
);

  logic reset_sync;

  assign clk_on = clk;

  // root gates
  clock_gate u_gate_array (
    .clk         (clk),
    .enable      (array_en | mbist_en),
    .test_enable (scan_en),
    .gated_clk   (clk_array)
  );

  clock_gate u_gate_verifier (
    .clk         (clk),
    .enable      (verifier_en | mbist_en),
    .test_enable (scan_en),
    .gated_clk   (clk_verifier)
  );

  clock_gate u_gate_window (
    .clk         (clk),
    .enable      (window_en | mbist_en),
    .test_enable (scan_en),
    .gated_clk   (clk_window)
  );

  // SPI flops shift on clk in test mode
  clock_mux u_spi_mux (
    .clk0    (spi_sck),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (clk_spi)
  );

  // core reset, asserted at once and released on clk
  synchronizer u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (reset_sync)
  );

  assign core_rst_n = test_mode ? rst_n : reset_sync;

endmodule

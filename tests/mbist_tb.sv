// Self-test bench of gopak_chip for scripts/check_mbist.py
`timescale 1ns/1ps
module mbist_tb;

  localparam int CLEAR_CYCLES = 700;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int RELEASE_CYCLES = 10;
  localparam logic [23:0] MBIST_ADDRESS = 24'h020064;

  logic       clk;
  logic       rst_n;
  logic       spi_sck;
  logic       spi_cs_n;
  logic       spi_mosi;
  wire        spi_miso;
  wire        wake;
  logic       mbist_en;
  wire  [7:0] scan_out;
  wire        mbist_done;
  wire        mbist_fail;

  int         failures;
  logic [9:0] expected_memories;

  gopak_chip dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .i2s_sck    (1'b0),
    .i2s_ws     (1'b0),
    .i2s_sd     (1'b0),
    .gpio_in    (1'b0),
    .spi_sck    (spi_sck),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .wake       (wake),
    .scan_in    (8'd0),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .mbist_en   (mbist_en),
    .scan_out   (scan_out),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail)
  );

  spi_host host (
    .sck  (spi_sck),
    .cs_n (spi_cs_n),
    .mosi (spi_mosi),
    .miso (spi_miso)
  );

  task automatic fail(input string message);
    failures++;
    $display("FAIL %s", message);
  endtask

  task automatic expect_register(input logic [31:0] expected, input string when);
    logic [7:0]  spi_status;
    logic [31:0] value;

    host.read_word(MBIST_ADDRESS, spi_status, value);
    $display("MBIST register %h %s", value, when);
    if (value !== expected) begin
      fail($sformatf("MBIST register %h %s, expected %h", value, when, expected));
    end
  endtask

  initial begin
    clk = 1'b0;
    rst_n = 1'b1;
    mbist_en = 1'b0;
    failures = 0;
  end

  always #5 clk = ~clk;

  initial begin
    int cycles;

    if (!$value$plusargs("memories=%h", expected_memories)) begin
      expected_memories = 10'd0;
    end

    // reset and the post-reset clear
    #2;
    rst_n = 1'b0;
    #40;
    rst_n = 1'b1;
    repeat (CLEAR_CYCLES) @(posedge clk);

    // self-test, counted from the rise of mbist_en to the rise of mbist_done
    #3;
    mbist_en = 1'b1;
    cycles = 0;
    while (mbist_done !== 1'b1 && cycles < WATCHDOG_CYCLES) begin
      @(posedge clk);
      cycles++;
      if (mbist_fail !== 1'b0 && mbist_done !== 1'b1) begin
        fail($sformatf("mbist_fail is %b before mbist_done at cycle %0d", mbist_fail, cycles));
      end
    end
    $display("MBIST cycles %0d", cycles);

    if (mbist_done !== 1'b1) begin
      fail($sformatf("mbist_done is %b after %0d cycles", mbist_done, cycles));
    end
    if (mbist_fail !== (expected_memories != 10'd0)) begin
      fail($sformatf("mbist_fail is %b, expected %b", mbist_fail, expected_memories != 10'd0));
    end
    expect_register({14'd0, expected_memories != 10'd0, 1'b1, 6'd0, expected_memories},
                    "during the self-test");

    // back to functional mode
    @(posedge clk);
    #3;
    mbist_en = 1'b0;
    repeat (RELEASE_CYCLES) @(posedge clk);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
      fail($sformatf("mbist_done %b and mbist_fail %b after mbist_en fell", mbist_done, mbist_fail));
    end
    expect_register({22'd0, expected_memories}, "in functional mode");

    if (failures == 0) begin
      $display("MBIST PASS");
    end else begin
      $display("MBIST FAIL %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("MBIST FAIL watchdog");
    $finish;
  end

endmodule

// Four-state reset bench of gopak_chip for scripts/check_reset_xprop.py
`timescale 1ns/1ps
module reset_xprop_tb;

  localparam int RUN_CYCLES = 10000;
  localparam int STATUS_READ_CYCLE = 1000;
  localparam int SYNC_CYCLES = 2;
  localparam logic [23:0] ID_ADDRESS = 24'h020000;
  localparam logic [23:0] STATUS_ADDRESS = 24'h02000C;
  localparam logic [31:0] ID_VALUE = 32'h4B57_5347;
  localparam realtime I2S_HALF_PERIOD = 488.0;
  localparam int OUTPUTS = 13;

  logic       clk;
  logic       rst_n;
  logic       i2s_sck;
  logic       i2s_ws;
  logic       i2s_sd;
  logic       gpio_in;
  logic       spi_sck;
  logic       spi_cs_n;
  logic       spi_mosi;
  wire        spi_miso;
  wire        wake;
  logic [7:0] scan_in;
  logic       scan_en;
  logic       test_mode;
  logic       mbist_en;
  wire  [7:0] scan_out;
  wire        mbist_done;
  wire        mbist_fail;

  logic               checking;
  int                 failures;
  int                 cycle;
  logic [OUTPUTS-1:0] outputs;
  logic [OUTPUTS-1:0] must_drive;
  int                 unknown_edges [OUTPUTS];
  int                 checked_edges;

  gopak_chip dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .i2s_sck    (i2s_sck),
    .i2s_ws     (i2s_ws),
    .i2s_sd     (i2s_sd),
    .gpio_in    (gpio_in),
    .spi_sck    (spi_sck),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .wake       (wake),
    .scan_in    (scan_in),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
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

  // control outputs, wake in bit 0 and scan_out in the top bits
  function automatic string output_name(input int index);
    case (index)
      0: return "wake";
      1: return "mbist_done";
      2: return "mbist_fail";
      3: return "spi_miso_oe";
      4: return "spi_miso";
      default: return $sformatf("scan_out[%0d]", index - 5);
    endcase
  endfunction

  task automatic fail(input string message);
    failures++;
    $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  // static inputs and bench state
  initial begin
    clk = 1'b0;
    rst_n = 1'b1;
    gpio_in = 1'b0;
    scan_in = 8'd0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    mbist_en = 1'b0;
    checking = 1'b0;
    failures = 0;
    checked_edges = 0;
    cycle = 0;
  end

  always #5 clk = ~clk;

  // I2S microphone with 32-bit slots and a ramp in the left slot; the
  // 0.3 ns offset keeps its edges off the core clock edges
  initial begin
    logic [15:0] sample;

    sample = 16'h0123;
    i2s_sck = 1'b0;
    i2s_ws = 1'b0;
    i2s_sd = 1'b0;
    #0.3;
    forever begin
      for (int slot = 0; slot < 2; slot++) begin
        for (int b = 0; b < 32; b++) begin
          i2s_ws = (b == 31) ? (slot == 0) : (slot == 1);
          i2s_sd = (slot == 0 && b < 16) ? sample[15 - b] : 1'b0;
          #(I2S_HALF_PERIOD);
          i2s_sck = 1'b1;
          #(I2S_HALF_PERIOD);
          i2s_sck = 1'b0;
        end
      end
      sample = sample + 16'h0999;
    end
  end

  // Outputs are sampled at the falling edge of clk, which is the level that
  // the next rising edge sees. spi_miso_oe is probed at the core port.
  always @(negedge clk) begin
    if (checking) begin
      outputs = {scan_out, spi_miso, dut.u_core.spi_miso_oe, mbist_fail, mbist_done, wake};
      must_drive = {8'hFF, spi_cs_n === 1'b0, 4'hF};
      checked_edges++;
      for (int i = 0; i < OUTPUTS; i++) begin
        if (must_drive[i] && $isunknown(outputs[i])) begin
          if (unknown_edges[i] == 0) begin
            fail($sformatf("%s is %b", output_name(i), outputs[i]));
          end
          unknown_edges[i]++;
        end
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // reset for the specification's minimum of 4 cycles, released between edges
  initial begin
    logic [7:0]  spi_status;
    logic [31:0] id_value;
    logic [31:0] status_value;

    $timeformat(-9, 0, " ns", 0);
    #2;
    rst_n = 1'b0;
    #40;
    rst_n = 1'b1;
    cycle = 0;
    repeat (SYNC_CYCLES) @(posedge clk);
    #1;
    checking = 1'b1;
    $display("checking outputs from %0t", $time);

    // registers after the clear
    wait (cycle == STATUS_READ_CYCLE);
    @(posedge clk);
    #3;
    host.read_word(ID_ADDRESS, spi_status, id_value);
    if (spi_status !== 8'h01) begin
      fail($sformatf("SPI status byte is %b, expected ready only", spi_status));
    end
    if (id_value !== ID_VALUE) begin
      fail($sformatf("ID reads %h, expected %h", id_value, ID_VALUE));
    end

    host.read_word(STATUS_ADDRESS, spi_status, status_value);
    $display("STATUS %h at cycle %0d", status_value, cycle);
    if ($isunknown(status_value)) begin
      fail($sformatf("STATUS reads %b", status_value));
    end

    wait (cycle == RUN_CYCLES);
    @(negedge clk);
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_edges[i] != 0) begin
        $display("FAIL %s unknown at %0d of %0d edges", output_name(i), unknown_edges[i],
                 checked_edges);
      end
    end
    if (failures == 0) begin
      $display("XPROP PASS after %0d cycles", cycle);
    end else begin
      $display("XPROP FAIL %0d failures", failures);
    end
    $finish;
  end

endmodule

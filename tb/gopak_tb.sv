// Chip-level self-checking testbench for gopak_chip
`timescale 1ns/1ps

module gopak_tb;

  // Address map
  localparam logic [23:0] W_BASE   = 24'h000000;
  localparam logic [23:0] A0_BASE  = 24'h008000;
  localparam logic [23:0] A1_BASE  = 24'h009000;
  localparam logic [23:0] F_BASE   = 24'h00A000;
  localparam logic [23:0] FB_BASE  = 24'h00B000;
  localparam logic [23:0] RB_BASE  = 24'h010000;
  localparam logic [23:0] REG_BASE = 24'h020000;

  // Registers
  localparam logic [7:0] REG_ID            = 8'h00;
  localparam logic [7:0] REG_CTRL          = 8'h04;
  localparam logic [7:0] REG_COMMAND       = 8'h08;
  localparam logic [7:0] REG_STATUS        = 8'h0C;
  localparam logic [7:0] REG_DET_SCHEDULE  = 8'h10;
  localparam logic [7:0] REG_VER_SCHEDULE  = 8'h14;
  localparam logic [7:0] REG_DET_FRAMES    = 8'h18;
  localparam logic [7:0] REG_SMOOTH        = 8'h1C;
  localparam logic [7:0] REG_THETA         = 8'h20;
  localparam logic [7:0] REG_FRAMES        = 8'h24;
  localparam logic [7:0] REG_REWIND_PTR    = 8'h28;
  localparam logic [7:0] REG_REWIND_VALID  = 8'h2C;
  localparam logic [7:0] REG_TRIGGER_POS   = 8'h30;
  localparam logic [7:0] REG_VERIFY_CYCLES = 8'h34;
  localparam logic [7:0] REG_DENSE_BUSY    = 8'h38;
  localparam logic [7:0] REG_DENSE_SLOTS   = 8'h3C;
  localparam logic [7:0] REG_LANES         = 8'h40;
  localparam logic [7:0] REG_RESULT        = 8'h44;
  localparam logic [7:0] REG_DOT0          = 8'h48;
  localparam logic [7:0] REG_EMB_NORM      = 8'h58;
  localparam logic [7:0] REG_DET_RUNS      = 8'h5C;
  localparam logic [7:0] REG_TRIGGERS      = 8'h60;
  localparam logic [7:0] REG_MBIST         = 8'h64;
  localparam logic [7:0] REG_SEQ_ERROR     = 8'h68;
  localparam int         REG_WORDS         = 27;

  localparam logic [31:0] CHIP_ID = 32'h4B57_5347;

  localparam logic [31:0] CTRL_LISTEN = 32'h1;
  localparam logic [31:0] CTRL_DETECT = 32'h2;
  localparam logic [31:0] CTRL_VERIFY = 32'h4;
  localparam logic [31:0] CTRL_RECORD = 32'h8;

  localparam logic [7:0] CMD_RUN_DETECTOR = 8'h01;
  localparam logic [7:0] CMD_RUN_VERIFIER = 8'h02;
  localparam logic [7:0] CMD_RELEASE      = 8'h04;
  localparam logic [7:0] CMD_CLEAR_ERRORS = 8'h08;

  localparam logic [31:0] ST_SEQ_BUSY       = 32'h001;
  localparam logic [31:0] ST_POST_BUSY      = 32'h002;
  localparam logic [31:0] ST_INIT_BUSY      = 32'h004;
  localparam logic [31:0] ST_WAKE           = 32'h008;
  localparam logic [31:0] ST_FROZEN         = 32'h010;
  localparam logic [31:0] ST_PRIVACY        = 32'h020;
  localparam logic [31:0] ST_ACCEPT         = 32'h040;
  localparam logic [31:0] ST_ERROR          = 32'h100;
  localparam logic [31:0] ST_CONFLICT       = 32'h200;
  localparam logic [31:0] ST_FRAME_DROPPED  = 32'h400;
  localparam logic [31:0] ST_SAMPLE_OVERRUN = 32'h800;
  localparam logic [31:0] ST_BUSY           = ST_SEQ_BUSY | ST_POST_BUSY;

  localparam logic [7:0] SPI_WRITE = 8'h02;
  localparam logic [7:0] SPI_READ  = 8'h03;

  // SCK at 25 MHz
  localparam real SCK_HALF_NS = 20.0;
  localparam real CS_GAP_NS   = 40.0;

  localparam int RB_SAMPLES = 8192;
  localparam string CASES = "tests/cases/";

  // Chip ports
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

  // Run settings
  real     period_ns;
  string   test_name;
  int      seed;
  real     watchdog_ns = 0.0;
  int      error_count = 0;
  bit      checks_armed = 1'b0;
  logic [31:0] random_state;

  // Test vectors from the reference model
  logic [127:0] w_image [0:2047];
  logic [63:0]  fb_coef [0:31];
  logic [255:0] f_preload [0:127];
  logic [15:0]  audio [0:199];
  logic [31:0]  workload [0:63];
  logic [7:0]   frame_expected [0:31];
  logic [7:0]   embedding_expected [0:63];
  logic [127:0] descriptor_errors [0:15];
  int           error_codes;
  logic [15:0]  stream_audio [0:319];
  logic [7:0]   stream_expected [0:127];
  logic [7:0]   pool_embedding_expected [0:127];
  logic [127:0] short_layers [0:63];
  logic [7:0]   short_input [0:255];
  logic [7:0]   short_expected [0:1023];

  // SPI host state
  logic [7:0] spi_tx [0:4095];
  logic [7:0] spi_rx [0:4095];
  logic [7:0] spi_status;
  bit         spi_expect_ready = 1'b1;
  bit         spi_quiet = 1'b0;
  logic       spi_miso_early;
  realtime    spi_cs_rise_time = 0.0;
  logic [31:0] reg_words [0:REG_WORDS-1];

  // I2S source state
  real         i2s_bit_ns;
  int          i2s_slot_bits;
  int          i2s_sent = 0;
  bit          i2s_busy = 1'b0;
  logic [15:0] i2s_log [0:16383];
  realtime     i2s_time [0:16383];
  int          value_index [0:65535];
  logic [15:0] rb_samples [0:8191];

  // Port monitors
  realtime wake_rise_time = 0.0;
  realtime wake_fall_time = 0.0;
  int      wake_rises = 0;
  int      wake_falls = 0;

  // ---------------------------------------------------------------------------
  // Clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 10.0;
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // ---------------------------------------------------------------------------
  // Checking

  // Mismatches are reported by one process, which keeps each check small
  string failure_queue [$];
  int    failure_count = 0;

  task automatic fail(input string message);
    failure_queue.push_back($sformatf("%s at %0.1f ns: %s", test_name, $realtime, message));
    failure_count++;
  endtask

  always @(failure_count) begin
    while (failure_queue.size() > 0) begin
      error_count++;
      $display("BENCH FAIL %s", failure_queue[0]);
      $error("%s", failure_queue.pop_front());
    end
  end

  task automatic expect_equal(input string what, input logic [63:0] seen, input logic [63:0] expected);
    if (seen !== expected) begin
      fail($sformatf("%s: expected 0x%0h, seen 0x%0h", what, expected, seen));
    end
  endtask

  task automatic expect_true(input bit condition, input string what);
    if (!condition) begin
      fail(what);
    end
  endtask

  // Watchdog
  initial begin
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    fail($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
    $display("BENCH FAIL");
    $finish;
  end

  // MISO is released whenever the chip is deselected
  always @(posedge spi_cs_n) begin
    #1;
    if (checks_armed && spi_cs_n === 1'b1 && spi_miso !== 1'bz) begin
      fail($sformatf("spi_miso is %b 1 ns after spi_cs_n rose, expected z", spi_miso));
    end
  end

  always @(spi_miso) begin
    if (checks_armed && spi_cs_n === 1'b1 && spi_miso !== 1'bz && $realtime - spi_cs_rise_time >= 1.0) begin
      fail($sformatf("spi_miso driven to %b while spi_cs_n is high", spi_miso));
    end
  end

  // Self-test outputs stay low in functional use
  always @(posedge mbist_done) begin
    if (checks_armed && mbist_en !== 1'b1) begin
      fail("mbist_done rose while mbist_en is low");
    end
  end

  // From the rise of mbist_done until mbist_en falls, mbist_done and
  // mbist_fail hold their values, and both are low again four cycles after
  // mbist_en falls. The constraints time both outputs as two-cycle paths,
  // which is safe only while this check passes.
  bit   self_test_held = 1'b0;
  logic self_test_fail;

  always @(posedge clk) begin
    if (checks_armed && mbist_en === 1'b1 && mbist_done === 1'b1 && !self_test_held) begin
      self_test_held = 1'b1;
      self_test_fail = mbist_fail;
    end else if (self_test_held && mbist_en === 1'b1) begin
      if (mbist_done !== 1'b1 || mbist_fail !== self_test_fail) begin
        fail($sformatf("mbist_done %b and mbist_fail %b changed before mbist_en fell (held %b)", mbist_done,
                       mbist_fail, self_test_fail));
        self_test_held = 1'b0;
      end
    end
  end

  always @(negedge mbist_en) begin
    if (checks_armed) begin
      self_test_held = 1'b0;
      repeat (4) @(posedge clk);
      #1;
      if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
        fail($sformatf("mbist_done %b and mbist_fail %b four cycles after mbist_en fell", mbist_done, mbist_fail));
      end
    end
  end

  always @(posedge mbist_fail) begin
    if (checks_armed) begin
      fail("mbist_fail rose");
    end
  end

  // wake is counted once the reset has acted, since a random start may set it
  always @(posedge wake) begin
    if (checks_armed) begin
      wake_rise_time = $realtime;
      wake_rises++;
    end
  end

  always @(negedge wake) begin
    if (checks_armed) begin
      wake_fall_time = $realtime;
      wake_falls++;
    end
  end

  // ---------------------------------------------------------------------------
  // Helpers

  function automatic logic [31:0] random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic logic [127:0] descriptor(
    input int op, input int source, input int destination, input int relu, input int posterior,
    input int cin, input int cout, input int taps, input int stride, input int steps,
    input int source_base, input int destination_base, input int weights, input int params);
    logic [127:0] line;
    line = '0;
    line[3:0] = op[3:0];
    line[5:4] = source[1:0];
    line[7:6] = destination[1:0];
    line[8] = relu[0];
    line[9] = posterior[0];
    line[19:10] = cin[9:0];
    line[29:20] = cout[9:0];
    line[33:30] = taps[3:0];
    line[35:34] = stride[1:0];
    line[43:36] = steps[7:0];
    line[55:44] = source_base[11:0];
    line[67:56] = destination_base[11:0];
    line[78:68] = weights[10:0];
    line[89:79] = params[10:0];
    return line;
  endfunction

  // ---------------------------------------------------------------------------
  // SPI host, mode 0

  task automatic spi_wait_gap();
    realtime ready_time;
    ready_time = spi_cs_rise_time + CS_GAP_NS;
    if ($realtime < ready_time) begin
      #(ready_time - $realtime);
    end
  endtask

  // The target launches MISO just after a rising edge and the host samples it
  // at the next one, so the value seen 10 ns after an edge must still be there
  // at the next edge. MISO means nothing before the status byte, and its
  // enable may take two SCK cycles after spi_cs_n falls.
  task automatic spi_bit(input logic mosi_bit, input int bit_index, input bit carries_data, output logic miso_bit);
    spi_mosi = mosi_bit;
    #(SCK_HALF_NS);
    miso_bit = spi_miso;
    if (bit_index >= 2 && spi_miso === 1'bz) begin
      fail("spi_miso is not driven while spi_cs_n is low");
    end else if (carries_data && miso_bit !== spi_miso_early) begin
      fail($sformatf("spi_miso changed in the second half of the SCK cycle before edge %0d", bit_index));
    end
    spi_sck = 1'b1;
    #(SCK_HALF_NS / 2.0);
    spi_miso_early = spi_miso;
    #(SCK_HALF_NS / 2.0);
    spi_sck = 1'b0;
  endtask

  // One frame: command, address, then data bytes from spi_tx (write) or into
  // spi_rx after the status byte (read). abort_bit >= 0 raises spi_cs_n after
  // that many bits. Frames run in one process so the host logic is built once.
  logic [7:0] frame_command;
  logic [23:0] frame_address;
  int          frame_count;
  int          frame_abort;
  bit          frame_pending = 1'b0;

  task automatic spi_frame(input logic [7:0] command, input logic [23:0] address,
                           input int count, input int abort_bit);
    frame_command = command;
    frame_address = address;
    frame_count = count;
    frame_abort = abort_bit;
    frame_pending = 1'b1;
    wait (!frame_pending);
  endtask

  initial begin : spi_host
    logic [7:0] out_byte;
    logic [7:0] in_byte;
    logic       in_bit;
    int         frame_bytes;
    int         bit_index;
    bit         aborted;
    bit         reading;
    bit         status_seen;
    forever begin
      wait (frame_pending);
      reading = (frame_command == SPI_READ);
      frame_bytes = 4 + frame_count + (reading ? 1 : 0);
      bit_index = 0;
      aborted = 1'b0;
      status_seen = 1'b0;

      spi_wait_gap();
      if (checks_armed && spi_miso !== 1'bz) begin
        fail($sformatf("spi_miso is %b before spi_cs_n falls, expected z", spi_miso));
      end
      spi_cs_n = 1'b0;

      for (int n = 0; n < frame_bytes; n++) begin
        if (n == 0) begin
          out_byte = frame_command;
        end else if (n == 1) begin
          out_byte = frame_address[23:16];
        end else if (n == 2) begin
          out_byte = frame_address[15:8];
        end else if (n == 3) begin
          out_byte = frame_address[7:0];
        end else if (reading) begin
          out_byte = 8'h00;
        end else begin
          out_byte = spi_tx[n - 4];
        end
        in_byte = 8'h00;
        for (int b = 7; b >= 0; b--) begin
          if (frame_abort >= 0 && bit_index == frame_abort) begin
            aborted = 1'b1;
          end
          if (!aborted) begin
            spi_bit(out_byte[b], bit_index, reading && n >= 4, in_bit);
            in_byte[b] = in_bit;
            bit_index++;
          end
        end
        if (aborted) begin
          break;
        end
        if (reading && n == 4) begin
          spi_status = in_byte;
          status_seen = 1'b1;
        end else if (reading && n > 4) begin
          spi_rx[n - 5] = in_byte;
        end
      end

      // spi_cs_n rises one SCK cycle after the last rising edge
      if (bit_index > 0) begin
        #(SCK_HALF_NS);
      end
      spi_cs_n = 1'b1;
      spi_cs_rise_time = $realtime;

      if (status_seen && !spi_quiet) begin
        if (spi_expect_ready) begin
          if (spi_status !== 8'h01) begin
            fail($sformatf("status byte 0x%02h reading 0x%06h, expected 0x01", spi_status, frame_address));
          end
        end else begin
          if (spi_status[0] !== 1'b0 || spi_status[7:3] !== 5'd0) begin
            fail($sformatf("status byte 0x%02h during a core reset, expected ready low", spi_status));
          end
          for (int n = 0; n < frame_count && !aborted; n++) begin
            if (spi_rx[n] !== 8'h00) begin
              fail($sformatf("data byte %0d read as 0x%02h while not ready", n, spi_rx[n]));
              break;
            end
          end
        end
      end
      frame_pending = 1'b0;
    end
  end

  task automatic spi_write(input logic [23:0] address, input int count);
    spi_frame(SPI_WRITE, address, count, -1);
  endtask

  task automatic spi_read(input logic [23:0] address, input int count);
    spi_frame(SPI_READ, address, count, -1);
  endtask

  task automatic spi_write_byte(input logic [23:0] address, input logic [7:0] value);
    spi_tx[0] = value;
    spi_write(address, 1);
  endtask

  task automatic spi_read_byte(input logic [23:0] address, output logic [7:0] value);
    spi_read(address, 1);
    value = spi_rx[0];
  endtask

  task automatic reg_write(input logic [7:0] offset, input logic [31:0] value);
    for (int i = 0; i < 4; i++) begin
      spi_tx[i] = value[8*i +: 8];
    end
    spi_write(REG_BASE + 24'(offset), 4);
  endtask

  task automatic reg_read(input logic [7:0] offset, output logic [31:0] value);
    spi_read(REG_BASE + 24'(offset), 4);
    value = {spi_rx[3], spi_rx[2], spi_rx[1], spi_rx[0]};
  endtask

  task automatic reg_expect(input logic [7:0] offset, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(offset, value);
    expect_equal(what, value, expected);
  endtask

  // Registers from offset 0 up to REG_WORDS in one burst
  task automatic reg_read_all();
    spi_read(REG_BASE, 4 * REG_WORDS);
    for (int r = 0; r < REG_WORDS; r++) begin
      reg_words[r] = {spi_rx[4*r + 3], spi_rx[4*r + 2], spi_rx[4*r + 1], spi_rx[4*r]};
    end
  endtask

  task automatic command(input logic [7:0] bits);
    spi_write_byte(REG_BASE + 24'(REG_COMMAND), bits);
  endtask

  task automatic status_read(output logic [31:0] status);
    reg_read(REG_STATUS, status);
  endtask

  task automatic clear_errors();
    command(CMD_CLEAR_ERRORS);
  endtask

  task automatic w_line_write(input int line, input logic [127:0] data);
    for (int i = 0; i < 16; i++) begin
      spi_tx[i] = data[8*i +: 8];
    end
    spi_write(W_BASE + 24'(16 * line), 16);
  endtask

  task automatic w_line_read(input int line, output logic [127:0] data);
    spi_read(W_BASE + 24'(16 * line), 16);
    for (int i = 0; i < 16; i++) begin
      data[8*i +: 8] = spi_rx[i];
    end
  endtask

  // RB samples first .. first + count - 1, modulo the buffer
  task automatic rb_read(input int first, input int count);
    int index;
    int done;
    int chunk;
    index = ((first % RB_SAMPLES) + RB_SAMPLES) % RB_SAMPLES;
    done = 0;
    while (done < count) begin
      chunk = count - done;
      if (chunk > RB_SAMPLES - index) begin
        chunk = RB_SAMPLES - index;
      end
      if (chunk > 2048) begin
        chunk = 2048;
      end
      spi_read(RB_BASE + 24'(2 * index), 2 * chunk);
      for (int j = 0; j < chunk; j++) begin
        rb_samples[done + j] = {spi_rx[2*j + 1], spi_rx[2*j]};
      end
      done += chunk;
      index = (index + chunk) % RB_SAMPLES;
    end
  endtask

  task automatic dump_state(input string reason);
    bit quiet;
    quiet = spi_quiet;
    spi_quiet = 1'b1;
    reg_read_all();
    spi_quiet = quiet;
    $display("STATE %s: STATUS 0x%08h CTRL 0x%08h FRAMES 0x%08h REWIND_PTR %0d REWIND_VALID %0d TRIGGER_POS %0d",
             reason, reg_words[3], reg_words[1], reg_words[9], reg_words[10], reg_words[11], reg_words[12]);
    $display("STATE %s: VERIFY_CYCLES %0d RESULT 0x%08h DET_RUNS %0d TRIGGERS 0x%08h SEQ_ERROR 0x%08h wake %b",
             reason, reg_words[13], reg_words[17], reg_words[23], reg_words[24], reg_words[26], wake);
  endtask

  // Poll STATUS until the masked bits are low
  task automatic wait_status_low(input logic [31:0] mask, input real timeout_ns, input string what);
    logic [31:0] status;
    realtime limit;
    limit = $realtime + timeout_ns;
    status_read(status);
    while ((status & mask) != 0) begin
      if ($realtime > limit) begin
        dump_state(what);
        fail($sformatf("%s: STATUS 0x%08h still has 0x%08h after %0.0f ns", what, status, mask, timeout_ns));
        break;
      end
      #(2000.0);
      status_read(status);
    end
  endtask

  task automatic wait_idle(input real timeout_ns, input string what);
    wait_status_low(ST_BUSY, timeout_ns, what);
  endtask

  task automatic wait_init();
    wait_status_low(ST_INIT_BUSY, 20000.0, "initial clear after reset");
  endtask

  task automatic wait_wake(input logic level, input real timeout_ns, input string what);
    realtime limit;
    limit = $realtime + timeout_ns;
    while (wake !== level && $realtime < limit) begin
      #(100.0);
    end
    if (wake !== level) begin
      dump_state(what);
      fail($sformatf("%s: wake did not reach %b within %0.0f ns", what, level, timeout_ns));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  task automatic core_reset(input real low_ns);
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
  endtask

  // Minimum low time is four cycles
  function automatic real reset_min_ns();
    return 4.0 * period_ns;
  endfunction

  task automatic check_reset_values(input string context_name, input bit after_init);
    logic [31:0] status_expected;
    reg_read_all();
    expect_equal({context_name, ": ID"}, reg_words[0], CHIP_ID);
    expect_equal({context_name, ": CTRL"}, reg_words[1], 32'h0);
    expect_equal({context_name, ": COMMAND"}, reg_words[2], 32'h0);
    status_expected = gpio_in ? ST_PRIVACY : 32'h0;
    if (after_init) begin
      expect_equal({context_name, ": STATUS"}, reg_words[3], status_expected);
    end else begin
      expect_equal({context_name, ": STATUS without init_busy"}, reg_words[3] & ~ST_INIT_BUSY, status_expected);
    end
    expect_equal({context_name, ": DET_SCHEDULE"}, reg_words[4], 32'h0);
    expect_equal({context_name, ": VER_SCHEDULE"}, reg_words[5], 32'h0);
    expect_equal({context_name, ": DET_FRAMES"}, reg_words[6], 32'd32);
    expect_equal({context_name, ": SMOOTH"}, reg_words[7], 32'h0040_0004);
    expect_equal({context_name, ": THETA"}, reg_words[8], 32'h0000_8000);
    expect_equal({context_name, ": FRAMES"}, reg_words[9], 32'h0);
    expect_equal({context_name, ": REWIND_PTR reserved bits"}, reg_words[10] & ~32'h1FFF, 32'h0);
    expect_equal({context_name, ": REWIND_VALID"}, reg_words[11], 32'h0);
    expect_equal({context_name, ": TRIGGER_POS reserved bits"}, reg_words[12] & ~32'h1FFF, 32'h0);
    expect_equal({context_name, ": VERIFY_CYCLES"}, reg_words[13], 32'h0);
    expect_equal({context_name, ": DENSE_BUSY"}, reg_words[14], 32'h0);
    expect_equal({context_name, ": DENSE_SLOTS"}, reg_words[15], 32'h0);
    expect_true(reg_words[16] == 32'd16 || reg_words[16] == 32'd8,
                $sformatf("%s: LANES is %0d, expected 8 or 16", context_name, reg_words[16]));
    expect_equal({context_name, ": RESULT reserved bits"}, reg_words[17] & 32'h0000_F0F0, 32'h0);
    expect_equal({context_name, ": DET_RUNS"}, reg_words[23], 32'h0);
    expect_equal({context_name, ": TRIGGERS"}, reg_words[24], 32'h0);
    expect_equal({context_name, ": MBIST"}, reg_words[25], 32'h0);
    expect_equal({context_name, ": SEQ_ERROR reserved bits"}, reg_words[26] & ~32'h7FFF, 32'h0);
  endtask

  // ---------------------------------------------------------------------------
  // I2S source

  localparam int I2S_REAL = 0;
  localparam int I2S_FASTEST = 1;
  localparam int I2S_FAST = 2;

  task automatic i2s_rate(input int rate);
    case (rate)
      I2S_FASTEST: begin
        // 4 MHz bit clock and 16-bit slots, 800 core cycles a sample
        i2s_bit_ns = 250.0;
        i2s_slot_bits = 16;
      end
      I2S_FAST: begin
        // 4 MHz bit clock and 32-bit slots, 1,600 core cycles a sample
        i2s_bit_ns = 250.0;
        i2s_slot_bits = 32;
      end
      default: begin
        // 1.024 MHz bit clock and 32-bit slots, 16 kHz
        i2s_bit_ns = 976.5625;
        i2s_slot_bits = 32;
      end
    endcase
  endtask

  task automatic i2s_lead_in();
    for (int k = 0; k < 2; k++) begin
      i2s_sck = 1'b0;
      i2s_ws = 1'b1;
      i2s_sd = 1'b0;
      #(i2s_bit_ns / 2.0);
      i2s_sck = 1'b1;
      #(i2s_bit_ns / 2.0);
    end
    i2s_sck = 1'b0;
  endtask

  // Left slot first; its MSB follows the fall of i2s_ws by one bit clock
  task automatic i2s_sample(input logic [15:0] value);
    for (int k = 0; k < 2 * i2s_slot_bits; k++) begin
      i2s_sck = 1'b0;
      i2s_ws = (k >= i2s_slot_bits);
      i2s_sd = (k >= 1 && k <= 16) ? value[16 - k] : 1'b0;
      #(i2s_bit_ns / 2.0);
      i2s_sck = 1'b1;
      if (k == 16) begin
        if (i2s_sent < 16384) begin
          i2s_log[i2s_sent] = value;
          i2s_time[i2s_sent] = $realtime;
        end
        value_index[value] = i2s_sent;
        i2s_sent++;
      end
      #(i2s_bit_ns / 2.0);
    end
    i2s_sck = 1'b0;
  endtask

  task automatic i2s_play_audio(input int first, input int count);
    i2s_busy = 1'b1;
    i2s_lead_in();
    for (int n = 0; n < count; n++) begin
      i2s_sample(audio[first + n]);
    end
    i2s_busy = 1'b0;
  endtask

  task automatic i2s_play_value(input logic [15:0] value, input int count);
    i2s_busy = 1'b1;
    i2s_lead_in();
    for (int n = 0; n < count; n++) begin
      i2s_sample(value + 16'(n));
    end
    i2s_busy = 1'b0;
  endtask

  logic [15:0] play_buffer [0:1023];

  task automatic i2s_play_buffer(input int count);
    i2s_busy = 1'b1;
    i2s_lead_in();
    for (int n = 0; n < count; n++) begin
      i2s_sample(play_buffer[n]);
    end
    i2s_busy = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Vectors and loading

  // W is laid out for the chip's lane count
  task automatic load_vectors();
    logic [31:0] lanes;
    reg_read(REG_LANES, lanes);
    if (lanes == 8) begin
      $readmemh({CASES, "w_image_lanes8.hex"}, w_image);
    end else begin
      $readmemh({CASES, "w_image.hex"}, w_image);
    end
    $readmemh({CASES, "fb_coef.hex"}, fb_coef);
    $readmemh({CASES, "f_preload.hex"}, f_preload);
    $readmemh({CASES, "audio.hex"}, audio);
    $readmemh({CASES, "workload.hex"}, workload);
    $readmemh({CASES, "frame_expected.hex"}, frame_expected);
    $readmemh({CASES, "embedding_expected.hex"}, embedding_expected);
    for (int code = 0; code < 16; code++) begin
      descriptor_errors[code] = '1;
    end
    $readmemh({CASES, "descriptor_errors.hex"}, descriptor_errors);
    error_codes = 0;
    while (error_codes < 16 && descriptor_errors[error_codes] !== '1) begin
      error_codes++;
    end
    expect_true(error_codes >= 7, $sformatf("%0d descriptor error lines", error_codes));
    $readmemh({CASES, "stream_audio.hex"}, stream_audio);
    $readmemh({CASES, "stream_expected.hex"}, stream_expected);
    $readmemh({CASES, "pool_embedding_expected.hex"}, pool_embedding_expected);
    $readmemh({CASES, "short_layers.hex"}, short_layers, 0, int'(workload[36]) - 1);
    $readmemh({CASES, "short_input.hex"}, short_input, 0, int'(workload[38]) - 1);
    $readmemh({CASES, "short_expected.hex"}, short_expected, 0, int'(workload[40] + workload[42] + workload[52]) - 1);
    expect_true(workload[0] > 0 && workload[0] <= 2048, $sformatf("workload word 0 (W lines) is %0d", workload[0]));
    expect_equal("workload word 18 (samples in a frame)", workload[18], 32'd160);
  endtask

  task automatic load_fb_coefficients();
    for (int k = 0; k < 32; k++) begin
      for (int i = 0; i < 8; i++) begin
        spi_tx[8*k + i] = fb_coef[k][8*i +: 8];
      end
    end
    spi_write(FB_BASE, 256);
  endtask

  task automatic load_w(input int lines);
    int line;
    int chunk;
    line = 0;
    while (line < lines) begin
      chunk = lines - line;
      if (chunk > 256) begin
        chunk = 256;
      end
      for (int l = 0; l < chunk; l++) begin
        for (int i = 0; i < 16; i++) begin
          spi_tx[16*l + i] = w_image[line + l][8*i +: 8];
        end
      end
      spi_write(W_BASE + 24'(16 * line), 16 * chunk);
      line += chunk;
    end
  endtask

  task automatic load_f_preload();
    for (int s = 0; s < 128; s++) begin
      for (int c = 0; c < 32; c++) begin
        spi_tx[32*s + c] = f_preload[s][8*c +: 8];
      end
    end
    spi_write(F_BASE, 4096);
  endtask

  task automatic check_w_lines(input int first, input int count, input string what);
    spi_read(W_BASE + 24'(16 * first), 16 * count);
    for (int l = 0; l < count; l++) begin
      for (int i = 0; i < 16; i++) begin
        if (spi_rx[16*l + i] !== w_image[first + l][8*i +: 8]) begin
          fail($sformatf("%s: W line %0d byte %0d is 0x%02h, expected 0x%02h", what, first + l, i,
                         spi_rx[16*l + i], w_image[first + l][8*i +: 8]));
          return;
        end
      end
    end
  endtask

  // Coefficients, W, the F preload and the workload registers
  task automatic program_workload();
    load_fb_coefficients();
    load_w(workload[0]);
    load_f_preload();
    check_w_lines(0, 8, "W readback");
    check_w_lines(workload[0] - 8, 8, "W readback");
    spi_read(F_BASE + 24'(32 * 126), 32);
    for (int c = 0; c < 32; c++) begin
      expect_equal($sformatf("F slot 126 byte %0d", c), spi_rx[c], f_preload[126][8*c +: 8]);
    end
    spi_read(FB_BASE, 8);
    for (int i = 0; i < 8; i++) begin
      expect_equal($sformatf("FB word 0 byte %0d", i), spi_rx[i], fb_coef[0][8*i +: 8]);
    end
    reg_write(REG_FRAMES, workload[6]);
    reg_write(REG_DET_SCHEDULE, workload[1]);
    reg_write(REG_VER_SCHEDULE, workload[2]);
    reg_write(REG_DET_FRAMES, workload[3]);
    reg_write(REG_SMOOTH, workload[4]);
    reg_write(REG_THETA, workload[5]);
    reg_expect(REG_FRAMES, workload[6] & 32'h7FFF, "FRAMES after the preload");
    reg_expect(REG_DET_SCHEDULE, workload[1] & 32'h7FF, "DET_SCHEDULE");
    reg_expect(REG_VER_SCHEDULE, workload[2] & 32'h7FF, "VER_SCHEDULE");
    reg_expect(REG_SMOOTH, workload[4] & 32'h0FFF_000F, "SMOOTH");
    reg_expect(REG_THETA, workload[5] & 32'hFFFF, "THETA");
  endtask

  // A detector job long enough to hold the sequencer for a while: one CONV
  // from F with 15 taps and 480 inputs per output over the given steps.
  task automatic start_long_run(input int line, input int steps);
    w_line_write(line, descriptor(1, 0, 1, 0, 0, 32, 16, 15, 1, steps, 0, 0, 0, 1008));
    w_line_write(line + 1, 128'h0);
    reg_write(REG_DET_SCHEDULE, line);
    command(CMD_RUN_DETECTOR);
  endtask

  // Features of a frame slot against the model's first frame
  task automatic check_frame_slot(input int slot, input string what);
    spi_read(F_BASE + 24'(32 * slot), 32);
    for (int c = 0; c < 32; c++) begin
      if (spi_rx[c] !== frame_expected[c]) begin
        fail($sformatf("%s: F slot %0d band %0d is 0x%02h, expected 0x%02h", what, slot, c, spi_rx[c],
                       frame_expected[c]));
        return;
      end
    end
  endtask

  // The newest count samples before REWIND_PTR against audio from first
  task automatic check_rewind_audio(input int pointer, input int count, input int first, input string what);
    rb_read(pointer - count, count);
    for (int n = 0; n < count; n++) begin
      if (rb_samples[n] !== audio[first + n]) begin
        fail($sformatf("%s: rewind sample %0d of %0d (RB index %0d) is 0x%04h, audio sample %0d is 0x%04h",
                       what, n, count, (pointer - count + n + RB_SAMPLES) % RB_SAMPLES, rb_samples[n],
                       first + n, audio[first + n]));
        return;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Workload: one keyword from audio to wake at the real sample rate

  task automatic test_workload();
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] result;
    logic [31:0] verify_cycles;
    logic [31:0] lanes;
    logic [31:0] dense_busy;
    logic [31:0] dense_slots;
    logic [31:0] pointer;
    logic [31:0] valid;
    logic [31:0] trigger_pos;
    logic [31:0] dense_expected;
    logic [31:0] start_pointer;
    logic [7:0]  posterior;
    logic [7:0]  sum_expected;
    realtime     listen_start;
    realtime     listen_end;
    realtime     frame_time;
    realtime     verify_start;
    int          window;
    int          sent_at_wake;
    int          trigger_offset;

    load_vectors();
    wait_init();
    program_workload();
    reg_read(REG_REWIND_PTR, start_pointer);

    reg_write(REG_CTRL, CTRL_LISTEN | CTRL_DETECT | CTRL_VERIFY | CTRL_RECORD);
    i2s_rate(I2S_REAL);
    fork
      i2s_play_audio(0, 200);
    join_none

    // pure listening, no host traffic and no run
    wait (i2s_sent >= 96);
    listen_start = $realtime;
    wait (i2s_sent >= 128);
    listen_end = $realtime;

    wait (i2s_sent >= 160);
    frame_time = i2s_time[159];
    wait_wake(1'b1, 6.25e6, "wake after the keyword frame");
    sent_at_wake = i2s_sent;

    // results
    status_read(status);
    expect_equal("STATUS after wake", status & 32'hFFF, ST_WAKE | ST_FROZEN | ST_ACCEPT);
    reg_read(REG_RESULT, result);
    posterior = workload[8][7:0];
    expect_equal("RESULT accept", result[0], workload[9][0]);
    expect_equal("RESULT match index", result[3:1], workload[10][2:0]);
    expect_equal("RESULT compared", result[11:8], workload[11][3:0]);
    expect_equal("RESULT posterior", result[23:16], posterior);
    // with a window of one the sum is the posterior; RESULT holds its bits 10:3
    window = workload[4][3:0];
    if (window <= 1) begin
      sum_expected = 8'($signed(posterior) >>> 3);
      expect_equal("RESULT smoothed sum bits 10:3", result[31:24], sum_expected);
    end
    for (int j = 0; j < 4; j++) begin
      if (j < workload[11]) begin
        reg_expect(REG_DOT0 + 8'(4 * j), workload[12 + j], $sformatf("DOT%0d", j));
      end
    end
    reg_expect(REG_EMB_NORM, workload[16], "EMB_NORM");
    reg_expect(REG_FRAMES, {17'd0, workload[7][6:0], 8'd128}, "FRAMES after the keyword frame");
    reg_expect(REG_DET_RUNS, 32'd1, "DET_RUNS");
    reg_expect(REG_TRIGGERS, 32'd1, "TRIGGERS");
    reg_expect(REG_SEQ_ERROR, 32'd0, "SEQ_ERROR");
    check_frame_slot(workload[7], "keyword frame");
    spi_read(workload[17][23:0], 64);
    for (int c = 0; c < 64; c++) begin
      if (spi_rx[c] !== embedding_expected[c]) begin
        fail($sformatf("embedding byte %0d at 0x%06h is 0x%02h, expected 0x%02h", c, workload[17] + c,
                       spi_rx[c], embedding_expected[c]));
        break;
      end
    end

    // counters
    reg_read(REG_VERIFY_CYCLES, verify_cycles);
    reg_read(REG_LANES, lanes);
    reg_read(REG_DENSE_BUSY, dense_busy);
    reg_read(REG_DENSE_SLOTS, dense_slots);
    expect_true(lanes == 16 || lanes == 8, $sformatf("LANES is %0d", lanes));
    dense_expected = (lanes == 16) ? workload[21] * 16 : workload[22] * 8;
    expect_equal("DENSE_BUSY (multiply-accumulates in dense layers)", dense_busy, dense_expected);
    expect_true(dense_slots >= dense_busy && dense_slots % lanes == 0,
                $sformatf("DENSE_SLOTS %0d against DENSE_BUSY %0d", dense_slots, dense_busy));
    expect_true(verify_cycles >= ((lanes == 16) ? workload[21] : workload[22]),
                $sformatf("VERIFY_CYCLES %0d below the dense multiply cycles", verify_cycles));
    expect_true(real'(verify_cycles) * period_ns <= wake_rise_time - frame_time,
                $sformatf("VERIFY_CYCLES %0d longer than the time from the frame to wake", verify_cycles));
    verify_start = wake_rise_time - real'(verify_cycles) * period_ns;

    // rewind snapshot from the trigger
    reg_read(REG_REWIND_PTR, pointer);
    reg_read(REG_REWIND_VALID, valid);
    reg_read(REG_TRIGGER_POS, trigger_pos);
    expect_true(valid >= 160 && valid <= sent_at_wake,
                $sformatf("REWIND_VALID %0d, expected 160 to %0d", valid, sent_at_wake));
    expect_equal("REWIND_PTR advance", (pointer - start_pointer) % RB_SAMPLES, valid % RB_SAMPLES);
    trigger_offset = (int'(trigger_pos) - int'(pointer) + int'(valid) + 2 * RB_SAMPLES) % RB_SAMPLES;
    expect_true(trigger_offset >= 160 && trigger_offset <= int'(valid),
                $sformatf("TRIGGER_POS %0d is %0d samples into the snapshot of %0d", trigger_pos, trigger_offset, valid));
    check_rewind_audio(pointer, valid, 0, "rewind after wake");

    // figures only from a verification that reached wake
    if (wake_rises > 0 && dense_slots != 0) begin
      $display("FIGURE verify_cycles %0d", verify_cycles);
      $display("FIGURE lanes %0d", lanes);
      $display("FIGURE dense_lane_busy_pct %0.3f", 100.0 * real'(dense_busy) / real'(dense_slots));
      $display("FIGURE listen_start_ns %0d", longint'(listen_start));
      $display("FIGURE listen_end_ns %0d", longint'(listen_end));
      $display("FIGURE verify_start_ns %0d", longint'(verify_start));
      $display("FIGURE verify_end_ns %0d", longint'(wake_rise_time));
      $display("NOTE trigger %0d samples after the snapshot start, %0d samples recorded before wake", trigger_offset, valid);
    end

    // snapshot holds while the rest of the audio arrives
    wait (!i2s_busy);
    reg_expect(REG_REWIND_PTR, pointer, "REWIND_PTR while frozen");
    reg_expect(REG_REWIND_VALID, valid, "REWIND_VALID while frozen");
    reg_expect(REG_TRIGGER_POS, trigger_pos, "TRIGGER_POS while frozen");

    // A trigger while frozen starts a verification that is accepted again;
    // wake stays high and the snapshot and TRIGGER_POS stay as they were.
    // Samples were recorded during the first verification, so TRIGGER_POS
    // differs from REWIND_PTR here.
    expect_true(trigger_pos != pointer, "no sample recorded between the trigger and the freeze");
    command(CMD_RUN_DETECTOR);
    #(2000.0);
    wait_idle(4.0e6, "verification while frozen");
    status_read(status);
    expect_equal("STATUS after a verification while frozen", status & 32'hFFF, ST_WAKE | ST_FROZEN | ST_ACCEPT);
    expect_equal("wake after a verification while frozen", wake, 1'b1);
    reg_expect(REG_TRIGGERS, 32'd2, "TRIGGERS after a trigger while frozen");
    reg_expect(REG_REWIND_PTR, pointer, "REWIND_PTR after a trigger while frozen");
    reg_expect(REG_REWIND_VALID, valid, "REWIND_VALID after a trigger while frozen");
    reg_expect(REG_TRIGGER_POS, trigger_pos, "TRIGGER_POS after a trigger while frozen");

    // release
    command(CMD_RELEASE);
    #(30.0 * period_ns);
    expect_equal("wake after release", wake, 1'b0);
    status_read(status);
    expect_equal("STATUS after release", status & (ST_WAKE | ST_FROZEN | ST_BUSY), 32'h0);
    reg_expect(REG_REWIND_VALID, 32'd0, "REWIND_VALID after release");
    i2s_play_audio(0, 16);
    #(20000.0);
    reg_expect(REG_REWIND_VALID, 32'd16, "REWIND_VALID after recording resumed");
    reg_read(REG_REWIND_PTR, value);
    expect_equal("REWIND_PTR after recording resumed", (value - pointer) % RB_SAMPLES, 32'd16);
    check_rewind_audio(value, 16, 0, "rewind after release");
    status_read(status);
    expect_equal("sticky STATUS bits", status & (ST_ERROR | ST_CONFLICT | ST_FRAME_DROPPED | ST_SAMPLE_OVERRUN), 32'h0);
    expect_equal("wake rises", wake_rises, 1);
  endtask

  // ---------------------------------------------------------------------------
  // SPI target, registers and memory regions

  task automatic rw_register_check(input logic [7:0] offset, input logic [31:0] mask, input logic [31:0] reset_value,
                                   input logic [31:0] pattern_a, input logic [31:0] pattern_b, input string name);
    logic [31:0] patterns [0:3];
    patterns[0] = pattern_a;
    patterns[1] = pattern_b;
    patterns[2] = pattern_a ^ pattern_b;
    patterns[3] = 32'h0;
    for (int p = 0; p < 4; p++) begin
      reg_write(offset, patterns[p]);
      reg_expect(offset, patterns[p] & mask, $sformatf("%s after writing 0x%08h", name, patterns[p]));
    end
    reg_write(offset, reset_value);
    reg_expect(offset, reset_value, {name, " restored"});
  endtask

  task automatic spi_register_checks();
    logic [31:0] saved [0:REG_WORDS-1];
    logic [31:0] value;
    logic [7:0]  offset;

    // read and write
    rw_register_check(REG_CTRL, 32'hF, 32'h0, 32'hFFFF_FFFF, 32'hA5A5_A5A5, "CTRL");
    rw_register_check(REG_DET_SCHEDULE, 32'h7FF, 32'h0, 32'hFFFF_FFFF, 32'hA5A5_A5A5, "DET_SCHEDULE");
    rw_register_check(REG_VER_SCHEDULE, 32'h7FF, 32'h0, 32'hFFFF_FFFF, 32'h5A5A_5A5A, "VER_SCHEDULE");
    rw_register_check(REG_DET_FRAMES, 32'hFF, 32'd32, 32'hFFFF_FFFF, 32'hA5A5_A5A5, "DET_FRAMES");
    rw_register_check(REG_SMOOTH, 32'h0FFF_000F, 32'h0040_0004, 32'hFFFF_FFFF, 32'hA5A5_A5A5, "SMOOTH");
    rw_register_check(REG_THETA, 32'hFFFF, 32'h8000, 32'hFFFF_FFFF, 32'h5A5A_A5A5, "THETA");
    // valid frames stay within 0 to 128
    rw_register_check(REG_FRAMES, 32'h7FFF, 32'h0, 32'hFFFF_FF2A, 32'hFFFF_D555, "FRAMES");
    reg_write(REG_FRAMES, 32'h0000_7F80);
    reg_expect(REG_FRAMES, 32'h0000_7F80, "FRAMES with 128 valid frames");
    reg_write(REG_FRAMES, 32'h0);

    // read-only registers ignore writes
    reg_read_all();
    for (int r = 0; r < REG_WORDS; r++) begin
      saved[r] = reg_words[r];
    end
    for (int r = 0; r < REG_WORDS; r++) begin
      offset = 8'(4 * r);
      if (offset != REG_CTRL && offset != REG_COMMAND && !(offset >= REG_DET_SCHEDULE && offset <= REG_FRAMES)) begin
        reg_write(offset, 32'hFFFF_FFFF);
        reg_write(offset, 32'h5A5A_A5A5);
      end
    end
    reg_read_all();
    for (int r = 0; r < REG_WORDS; r++) begin
      expect_equal($sformatf("register at 0x%02h after writes to read-only registers", 4 * r), reg_words[r], saved[r]);
    end

    // byte access
    spi_write_byte(REG_BASE + 24'(REG_THETA) + 1, 8'h12);
    reg_expect(REG_THETA, 32'h0000_1200, "THETA after a write to byte 1");
    spi_write_byte(REG_BASE + 24'(REG_THETA), 8'h34);
    reg_expect(REG_THETA, 32'h0000_1234, "THETA after a write to byte 0");
    spi_write_byte(REG_BASE + 24'(REG_THETA) + 2, 8'hFF);
    reg_expect(REG_THETA, 32'h0000_1234, "THETA after a write to reserved byte 2");
    spi_write_byte(REG_BASE + 24'(REG_SMOOTH) + 2, 8'hAB);
    spi_write_byte(REG_BASE + 24'(REG_SMOOTH) + 3, 8'hFF);
    reg_expect(REG_SMOOTH, 32'h0FAB_0004, "SMOOTH after writes to bytes 2 and 3");
    for (int i = 0; i < 4; i++) begin
      spi_read_byte(REG_BASE + 24'(i), value[7:0]);
      expect_equal($sformatf("ID byte %0d", i), value[7:0], CHIP_ID[8*i +: 8]);
    end
    spi_read(REG_BASE + 1, 2);
    expect_equal("ID bytes 1 and 2", {spi_rx[1], spi_rx[0]}, CHIP_ID[23:8]);
    reg_write(REG_THETA, 32'h8000);
    reg_write(REG_SMOOTH, 32'h0040_0004);

    // COMMAND reads as zero
    command(CMD_CLEAR_ERRORS);
    reg_expect(REG_COMMAND, 32'h0, "COMMAND");
  endtask

  task automatic spi_unmapped_checks();
    logic [23:0] addresses [0:12];
    logic [127:0] line;
    addresses[0] = 24'h00B200;
    addresses[1] = 24'h00BFFC;
    addresses[2] = 24'h00C000;
    addresses[3] = 24'h00FFFC;
    addresses[4] = 24'h014000;
    addresses[5] = 24'h01FFFC;
    addresses[6] = 24'h02006C;
    addresses[7] = 24'h0200FC;
    addresses[8] = 24'h020100;
    addresses[9] = 24'h030000;
    addresses[10] = 24'h408000;
    addresses[11] = 24'h800000;
    addresses[12] = 24'hFFFFF0;

    w_line_write(0, 128'h0F0E0D0C_0B0A0908_07060504_03020100);
    for (int i = 0; i < 16; i++) begin
      spi_tx[i] = 8'(8'h80 + i);
    end
    spi_write(A0_BASE, 16);
    reg_write(REG_THETA, 32'h0000_4321);

    for (int a = 0; a < 13; a++) begin
      spi_tx[0] = 8'h02;
      spi_tx[1] = 8'h0F;
      spi_tx[2] = 8'hA5;
      spi_tx[3] = 8'h5A;
      spi_write(addresses[a], 4);
      spi_read(addresses[a], 4);
      for (int i = 0; i < 4; i++) begin
        expect_equal($sformatf("unmapped byte 0x%06h", addresses[a] + i), spi_rx[i], 8'h00);
      end
    end

    // no aliasing into the mapped regions
    w_line_read(0, line);
    expect_equal("W line 0 after writes to unmapped addresses", line, 128'h0F0E0D0C_0B0A0908_07060504_03020100);
    spi_read(A0_BASE, 16);
    for (int i = 0; i < 16; i++) begin
      expect_equal($sformatf("A0 byte %0d after writes to unmapped addresses", i), spi_rx[i], 8'(8'h80 + i));
    end
    reg_expect(REG_THETA, 32'h0000_4321, "THETA after writes to unmapped addresses");
    reg_expect(REG_CTRL, 32'h0, "CTRL after writes to unmapped addresses");

    // frames with other commands are ignored
    for (int c = 0; c < 6; c++) begin
      logic [7:0] other;
      other = (c == 0) ? 8'h00 : (c == 1) ? 8'h01 : (c == 2) ? 8'h0B : (c == 3) ? 8'h82 : (c == 4) ? 8'h83 : 8'hFF;
      spi_tx[0] = 8'h11;
      spi_tx[1] = 8'h22;
      spi_tx[2] = 8'h33;
      spi_tx[3] = 8'h44;
      spi_frame(other, REG_BASE + 24'(REG_THETA), 4, -1);
      reg_expect(REG_THETA, 32'h0000_4321, $sformatf("THETA after a frame with command 0x%02h", other));
    end
    reg_write(REG_THETA, 32'h8000);

    // address wraps within 24 bits and crosses region boundaries
    spi_read(24'hFFFFFF, 2);
    expect_equal("read wrapping from 0xFFFFFF, unmapped byte", spi_rx[0], 8'h00);
    expect_equal("read wrapping from 0xFFFFFF, W byte 0", spi_rx[1], 8'h00);
    spi_tx[0] = 8'h77;
    spi_tx[1] = 8'h3E;
    spi_write(24'hFFFFFF, 2);
    spi_read(W_BASE, 2);
    expect_equal("W byte 0 after a write wrapping from 0xFFFFFF", spi_rx[0], 8'h3E);
    expect_equal("W byte 1 after a write wrapping from 0xFFFFFF", spi_rx[1], 8'h01);
    spi_tx[0] = 8'hC1;
    spi_tx[1] = 8'hC2;
    spi_write(24'h007FFE, 2);
    spi_read(24'h007FFE, 4);
    expect_equal("W byte 32766", spi_rx[0], 8'hC1);
    expect_equal("W byte 32767", spi_rx[1], 8'hC2);
    expect_equal("A0 byte 0 read across the W boundary", spi_rx[2], 8'h80);
    expect_equal("A0 byte 1 read across the W boundary", spi_rx[3], 8'h81);
    spi_read(REG_BASE + 24'h0000FE, 4);
    for (int i = 0; i < 4; i++) begin
      expect_equal($sformatf("byte %0d read across the register block end", i), spi_rx[i], 8'h00);
    end
  endtask

  function automatic logic [7:0] pattern_byte(input int address, input int salt);
    logic [31:0] mixed;
    mixed = 32'(address) * 32'h9E37_79B1 + 32'(salt) * 32'h85EB_CA6B;
    return mixed[31:24] ^ mixed[7:0];
  endfunction

  task automatic spi_memory_checks();
    int lines [0:5];
    int regions [0:7];
    int lengths [0:7];
    logic [15:0] rb_before [0:31];

    // W at both macro pairs and their edges
    lines[0] = 0;
    lines[1] = 1;
    lines[2] = 1023;
    lines[3] = 1024;
    lines[4] = 1025;
    lines[5] = 2047;
    for (int l = 0; l < 6; l++) begin
      for (int i = 0; i < 16; i++) begin
        spi_tx[i] = pattern_byte(16 * lines[l] + i, 1);
      end
      spi_write(W_BASE + 24'(16 * lines[l]), 16);
    end
    for (int l = 0; l < 6; l++) begin
      spi_read(W_BASE + 24'(16 * lines[l]), 16);
      for (int i = 0; i < 16; i++) begin
        expect_equal($sformatf("W line %0d byte %0d", lines[l], i), spi_rx[i], pattern_byte(16 * lines[l] + i, 1));
      end
    end

    // one burst across the W0/W1 to W2/W3 boundary
    for (int i = 0; i < 64; i++) begin
      spi_tx[i] = pattern_byte(16 * 1022 + i, 2);
    end
    spi_write(W_BASE + 24'(16 * 1022), 64);
    spi_read(W_BASE + 24'(16 * 1022), 64);
    for (int i = 0; i < 64; i++) begin
      expect_equal($sformatf("W burst across line 1024, byte %0d", i), spi_rx[i], pattern_byte(16 * 1022 + i, 2));
    end

    // A0, A1, F and FB at their first and last words
    regions[0] = A0_BASE;          lengths[0] = 32;
    regions[1] = A0_BASE + 4064;   lengths[1] = 32;
    regions[2] = A1_BASE;          lengths[2] = 32;
    regions[3] = A1_BASE + 4064;   lengths[3] = 32;
    regions[4] = F_BASE;           lengths[4] = 64;
    regions[5] = F_BASE + 4032;    lengths[5] = 64;
    regions[6] = FB_BASE;          lengths[6] = 16;
    regions[7] = FB_BASE + 496;    lengths[7] = 16;
    for (int r = 0; r < 8; r++) begin
      for (int i = 0; i < lengths[r]; i++) begin
        spi_tx[i] = pattern_byte(regions[r] + i, 3);
      end
      spi_write(24'(regions[r]), lengths[r]);
    end
    for (int r = 0; r < 8; r++) begin
      spi_read(24'(regions[r]), lengths[r]);
      for (int i = 0; i < lengths[r]; i++) begin
        expect_equal($sformatf("byte at 0x%06h", regions[r] + i), spi_rx[i], pattern_byte(regions[r] + i, 3));
      end
    end
    // FB state words 32 and 63 too
    for (int i = 0; i < 8; i++) begin
      spi_tx[i] = pattern_byte(FB_BASE + 256 + i, 4);
    end
    spi_write(FB_BASE + 256, 8);
    spi_read(FB_BASE + 256, 8);
    for (int i = 0; i < 8; i++) begin
      expect_equal($sformatf("FB word 32 byte %0d", i), spi_rx[i], pattern_byte(FB_BASE + 256 + i, 4));
    end

    // RB reads at any time, writes are ignored
    rb_read(0, 16);
    for (int n = 0; n < 16; n++) begin
      rb_before[n] = rb_samples[n];
    end
    rb_read(RB_SAMPLES - 16, 16);
    for (int n = 0; n < 16; n++) begin
      rb_before[16 + n] = rb_samples[n];
    end
    for (int i = 0; i < 32; i++) begin
      spi_tx[i] = ~pattern_byte(i, 5);
    end
    spi_write(RB_BASE, 32);
    spi_write(RB_BASE + 24'(2 * (RB_SAMPLES - 16)), 32);
    rb_read(0, 16);
    for (int n = 0; n < 16; n++) begin
      expect_equal($sformatf("RB sample %0d after a write", n), rb_samples[n], rb_before[n]);
    end
    rb_read(RB_SAMPLES - 16, 16);
    for (int n = 0; n < 16; n++) begin
      expect_equal($sformatf("RB sample %0d after a write", RB_SAMPLES - 16 + n), rb_samples[n], rb_before[16 + n]);
    end
  endtask

  // Accesses refused while a run holds the sequencer
  task automatic spi_refusal_checks();
    logic [31:0] status;
    logic [127:0] line;
    logic [7:0] value;

    w_line_write(1500, 128'h1111_2222_3333_4444_5555_6666_7777_8888);
    for (int i = 0; i < 8; i++) begin
      spi_tx[i] = 8'(8'hF0 + i);
    end
    spi_write(FB_BASE + 8, 8);
    clear_errors();
    start_long_run(1100, 40);
    status_read(status);
    expect_equal("seq_busy during the long run", status & ST_SEQ_BUSY, ST_SEQ_BUSY);

    // write to W
    w_line_write(1500, ~128'h0);
    status_read(status);
    expect_equal("conflict after a W write during a run", status & ST_CONFLICT, ST_CONFLICT);
    clear_errors();
    status_read(status);
    expect_equal("conflict after clear_errors", status & ST_CONFLICT, 32'h0);

    // reads of W, A0, A1 and F
    spi_read_byte(W_BASE + 24'(16 * 1500), value);
    expect_equal("refused W read", value, 8'h00);
    status_read(status);
    expect_equal("conflict after a W read during a run", status & ST_CONFLICT, ST_CONFLICT);
    clear_errors();
    spi_read_byte(A0_BASE + 100, value);
    status_read(status);
    expect_equal("conflict after an A0 read during a run", status & ST_CONFLICT, ST_CONFLICT);
    clear_errors();
    spi_read_byte(A1_BASE + 100, value);
    status_read(status);
    expect_equal("conflict after an A1 read during a run", status & ST_CONFLICT, ST_CONFLICT);
    clear_errors();
    spi_read_byte(F_BASE + 100, value);
    status_read(status);
    expect_equal("conflict after an F read during a run", status & ST_CONFLICT, ST_CONFLICT);
    clear_errors();

    // FB and RB stay open
    spi_read(FB_BASE + 8, 8);
    for (int i = 0; i < 8; i++) begin
      expect_equal($sformatf("FB word 1 byte %0d during a run", i), spi_rx[i], 8'(8'hF0 + i));
    end
    rb_read(0, 4);
    status_read(status);
    expect_equal("STATUS after FB and RB reads during a run", status & (ST_CONFLICT | ST_SEQ_BUSY), ST_SEQ_BUSY);

    // a request during the run is held
    command(CMD_RUN_DETECTOR);
    wait_idle(2.0e6, "long runs");
    reg_expect(REG_DET_RUNS, 32'd2, "DET_RUNS after a held run_detector");
    w_line_read(1500, line);
    expect_equal("W line 1500 after the refused write", line, 128'h1111_2222_3333_4444_5555_6666_7777_8888);
    status_read(status);
    expect_equal("STATUS after the long runs", status & 32'hFFF, 32'h0);
  endtask

  // DR-1: CS rises at the earliest edge after a write, in each phase of clk
  task automatic spi_cs_phase_sweep();
    logic [31:0] value;
    for (int phase = 0; phase < 10; phase++) begin
      #(200.0);
      @(posedge clk);
      #(real'(phase) * period_ns / 10.0);
      value = 32'h0000_1000 + 32'(phase * 32'h111);
      reg_write(REG_THETA, value);
      reg_expect(REG_THETA, value, $sformatf("THETA written with spi_cs_n rising at phase %0d", phase));
      #(200.0);
      @(posedge clk);
      #(real'(phase) * period_ns / 10.0);
      for (int i = 0; i < 16; i++) begin
        spi_tx[i] = pattern_byte(16 * (200 + phase) + i, 6);
      end
      spi_write(W_BASE + 24'(16 * (200 + phase)), 16);
      spi_read(W_BASE + 24'(16 * (200 + phase)), 16);
      for (int i = 0; i < 16; i++) begin
        expect_equal($sformatf("W line %0d byte %0d written with spi_cs_n rising at phase %0d", 200 + phase, i, phase),
                     spi_rx[i], pattern_byte(16 * (200 + phase) + i, 6));
      end
      // a single byte as the whole data phase
      #(200.0);
      @(posedge clk);
      #(real'(phase) * period_ns / 10.0);
      spi_write_byte(REG_BASE + 24'(REG_DET_FRAMES), 8'(phase + 1));
      reg_expect(REG_DET_FRAMES, 32'(phase + 1), $sformatf("DET_FRAMES written alone at phase %0d", phase));
    end
    reg_write(REG_THETA, 32'h8000);
    reg_write(REG_DET_FRAMES, 32'd32);
  endtask

  // A0 and A1 take the first accesses after power-up, before anything else
  // clocks the array branch, so that a pipeline flop which the reset missed
  // shows as a write of its own
  task automatic power_up_checks();
    for (int bank = 0; bank < 2; bank++) begin
      for (int i = 0; i < 16; i++) begin
        spi_tx[i] = 8'(8'hA1 + 8'(16 * bank + i));
      end
      spi_write((bank == 0) ? A0_BASE : A1_BASE, 16);
    end
    for (int bank = 0; bank < 2; bank++) begin
      spi_read((bank == 0) ? A0_BASE : A1_BASE, 16);
      for (int i = 0; i < 16; i++) begin
        expect_equal($sformatf("A%0d byte %0d written first after power-up", bank, i), spi_rx[i],
                     8'(8'hA1 + 8'(16 * bank + i)));
      end
    end
  endtask

  // In test_mode the SPI flops shift on clk and their frame runs from the
  // release of rst_n to the next reset, whatever spi_cs_n does. Each MOSI bit
  // is held only from 3 ns before to 2 ns after its rising edge, with its
  // inverse in between, so flops that sampled on the falling edge would see
  // another command and write nothing.
  task automatic test_mode_write();
    logic [127:0] line;
    logic [127:0] expected;
    logic [7:0]   frame_bytes [0:9];
    logic [23:0]  address;
    logic         mosi_bit;
    int           line_index;

    line_index = 1999;
    line = 128'h0F1E_2D3C_4B5A_6978_8796_A5B4_C3D2_E1F0;
    w_line_write(line_index, line);
    address = W_BASE + 24'(16 * line_index);
    frame_bytes[0] = SPI_WRITE;
    frame_bytes[1] = address[23:16];
    frame_bytes[2] = address[15:8];
    frame_bytes[3] = address[7:0];
    frame_bytes[4] = ~line[7:0];
    // the bytes after the first carry the values already there, since a
    // byte that comes before the core has finished the last one is dropped
    for (int i = 1; i < 6; i++) begin
      frame_bytes[4 + i] = line[8*i +: 8];
    end

    // the last byte of the frame above must be performed before the reset
    #(2000.0);
    @(posedge clk);
    rst_n = 1'b0;
    #(reset_min_ns());
    test_mode = 1'b1;
    @(posedge clk);
    #(period_ns - 3.0);
    spi_mosi = frame_bytes[0][7];
    #(1.0);
    rst_n = 1'b1;
    for (int n = 0; n < 80; n++) begin
      mosi_bit = frame_bytes[n / 8][7 - n % 8];
      spi_mosi = mosi_bit;
      @(posedge clk);
      #(2.0);
      spi_mosi = ~mosi_bit;
      #(period_ns - 5.0);
    end
    spi_mosi = 1'b0;
    rst_n = 1'b0;
    #(reset_min_ns());
    test_mode = 1'b0;
    #(reset_min_ns());
    rst_n = 1'b1;
    wait_init();

    expected = line;
    expected[7:0] = ~line[7:0];
    w_line_read(line_index, line);
    expect_equal("W line written by a frame in test_mode, bytes 0 to 7", line[63:0], expected[63:0]);
    expect_equal("W line written by a frame in test_mode, bytes 8 to 15", line[127:64], expected[127:64]);
    check_reset_values("after the test_mode frame and a reset", 1'b1);
  endtask

  task automatic test_spi();
    power_up_checks();
    wait_init();
    check_reset_values("after reset", 1'b1);
    spi_register_checks();
    spi_unmapped_checks();
    spi_memory_checks();
    spi_refusal_checks();
    spi_cs_phase_sweep();
    test_mode_write();
  endtask

  // ---------------------------------------------------------------------------
  // Resets: spi_cs_n alone

  task automatic test_resets_spi();
    logic [127:0] line;
    logic [31:0] value;
    logic [7:0] byte_value;

    wait_init();

    // raised in the address phase
    for (int i = 0; i < 4; i++) begin
      spi_tx[i] = 8'h5A;
    end
    spi_frame(SPI_WRITE, REG_BASE + 24'(REG_THETA), 4, 13);
    reg_expect(REG_THETA, 32'h8000, "THETA after a frame cut in its address");

    // raised inside the third data byte
    spi_tx[0] = 8'h11;
    spi_tx[1] = 8'h22;
    spi_tx[2] = 8'h33;
    spi_tx[3] = 8'h44;
    spi_frame(SPI_WRITE, REG_BASE + 24'(REG_THETA), 4, 32 + 16 + 3);
    reg_expect(REG_THETA, 32'h0000_2211, "THETA after a frame cut in its third data byte");

    // raised right after a data byte
    spi_tx[0] = 8'h66;
    spi_tx[1] = 8'h77;
    spi_frame(SPI_WRITE, REG_BASE + 24'(REG_THETA), 4, 32 + 8);
    reg_expect(REG_THETA, 32'h0000_2266, "THETA after a frame cut after its first data byte");

    // raised inside a read
    spi_frame(SPI_READ, REG_BASE, 8, 40 + 12);
    reg_expect(REG_ID, CHIP_ID, "ID after a cut read");

    // raised inside a W burst
    for (int i = 0; i < 64; i++) begin
      spi_tx[i] = pattern_byte(160 + i, 7);
    end
    spi_write(W_BASE + 160, 64);
    for (int i = 0; i < 64; i++) begin
      spi_tx[i] = ~pattern_byte(160 + i, 7);
    end
    spi_frame(SPI_WRITE, W_BASE + 160, 64, 32 + 37 * 8 + 5);
    spi_read(W_BASE + 160, 64);
    for (int i = 0; i < 64; i++) begin
      expect_equal($sformatf("W byte %0d after a burst cut in byte 37", 160 + i), spi_rx[i],
                   (i < 37) ? 8'(~pattern_byte(160 + i, 7)) : pattern_byte(160 + i, 7));
    end

    // back-to-back frames at the minimum gap, random phase
    for (int n = 0; n < 24; n++) begin
      #(real'(random_range(0, 9)));
      value = random_next();
      case (n % 3)
        0: begin
          reg_write(REG_THETA, value);
          reg_expect(REG_THETA, value & 32'hFFFF, "THETA in back-to-back frames");
        end
        1: begin
          spi_write_byte(REG_BASE + 24'(REG_DET_FRAMES), value[7:0]);
          spi_read_byte(REG_BASE + 24'(REG_DET_FRAMES), byte_value);
          expect_equal("DET_FRAMES in back-to-back frames", byte_value, value[7:0]);
        end
        default: begin
          w_line_write(300 + n, {value, ~value, value ^ 32'h5555_5555, value + 1});
          w_line_read(300 + n, line);
          expect_equal("W line in back-to-back frames", line, {value, ~value, value ^ 32'h5555_5555, value + 1});
        end
      endcase
    end

    // an odd number of byte requests, then spi_cs_n high alone: nothing replays
    for (int count = 1; count <= 5; count += 2) begin
      w_line_write(0, 128'hA5A5_A5A5_A5A5_A5A5_A5A5_A5A5_A5A5_A5A5);
      w_line_write(1, 128'h0);
      for (int i = 0; i < count; i++) begin
        spi_tx[i] = 8'(8'h30 + i);
      end
      spi_write(W_BASE + 16, count);
      #(2000.0);
      w_line_read(0, line);
      expect_equal($sformatf("W line 0 after %0d bytes written to line 1", count), line,
                   128'hA5A5_A5A5_A5A5_A5A5_A5A5_A5A5_A5A5_A5A5);
      spi_read(W_BASE + 16, 6);
      for (int i = 0; i < 6; i++) begin
        expect_equal($sformatf("W line 1 byte %0d after %0d bytes", i, count), spi_rx[i], (i < count) ? 8'(8'h30 + i) : 8'h00);
      end
    end
    reg_expect(REG_CTRL, 32'h0, "CTRL after the spi_cs_n checks");
    reg_expect(REG_SMOOTH, 32'h0040_0004, "SMOOTH after the spi_cs_n checks");
    reg_expect(REG_ID, CHIP_ID, "ID after the spi_cs_n checks");
  endtask

  // ---------------------------------------------------------------------------
  // Resets: rst_n alone, mid-traffic, together with spi_cs_n, DR-2

  task automatic random_traffic(input int actions);
    logic [31:0] value;
    for (int n = 0; n < actions; n++) begin
      value = random_next();
      case (random_range(0, 7))
        0: reg_write(REG_THETA, value);
        1: reg_write(REG_SMOOTH, value);
        2: reg_write(REG_DET_FRAMES, value);
        3: reg_write(REG_FRAMES, {17'd0, value[14:8], 8'(value[7:0] % 129)});
        4: reg_write(REG_CTRL, value & (CTRL_LISTEN | CTRL_RECORD));
        5: begin
          for (int i = 0; i < 32; i++) begin
            spi_tx[i] = 8'(random_next());
          end
          spi_write(F_BASE + 24'(32 * random_range(0, 127)), 32);
        end
        6: begin
          for (int i = 0; i < 8; i++) begin
            spi_tx[i] = 8'(random_next());
          end
          spi_write(FB_BASE + 24'(8 * random_range(32, 63)), 8);
        end
        default: begin
          reg_write(REG_DET_SCHEDULE, value);
          reg_write(REG_VER_SCHEDULE, ~value);
        end
      endcase
    end
  endtask

  logic [7:0] fb_coef_byte0;
  logic [7:0] burst [0:4095];

  // Called right after a core reset: FB and F are refused while init_busy is
  // high, and a second reset repeats the clear for the F check.
  task automatic check_cleared_after_reset(input string context_name);
    logic [31:0] status;
    spi_write_byte(FB_BASE, 8'hEE);
    status_read(status);
    expect_equal({context_name, ": STATUS after an FB write 160 cycles into the clear"}, status & (ST_INIT_BUSY | ST_CONFLICT),
                 ST_INIT_BUSY | ST_CONFLICT);
    wait_init();
    core_reset(reset_min_ns());
    spi_read(F_BASE + 24'(32 * random_range(0, 127)), 4);
    status_read(status);
    expect_equal({context_name, ": STATUS after an F read 130 cycles into the clear"}, status & (ST_INIT_BUSY | ST_CONFLICT),
                 ST_INIT_BUSY | ST_CONFLICT);
    wait_init();
    clear_errors();
    spi_read(FB_BASE, 1);
    expect_equal({context_name, ": FB byte 0 after the refused write"}, spi_rx[0], fb_coef_byte0);
    // cleared state words and frames
    spi_read(FB_BASE + 256, 256);
    for (int i = 0; i < 256; i++) begin
      if (spi_rx[i] !== 8'h00) begin
        fail($sformatf("%s: FB state byte %0d is 0x%02h after the clear", context_name, i, spi_rx[i]));
        break;
      end
    end
    spi_read(F_BASE, 4096);
    for (int i = 0; i < 4096; i++) begin
      if (spi_rx[i] !== 8'h00) begin
        fail($sformatf("%s: F byte %0d is 0x%02h after the clear", context_name, i, spi_rx[i]));
        break;
      end
    end
  endtask

  task automatic test_resets_core();
    logic [127:0] line;
    logic [31:0] value;
    int          reset_bit;

    wait_init();
    fb_coef_byte0 = 8'h6D;
    spi_write_byte(FB_BASE, fb_coef_byte0);

    // from a random start state, at the minimum length
    w_line_write(700, 128'hFEDC_BA98_7654_3210_0123_4567_89AB_CDEF);
    for (int i = 0; i < 16; i++) begin
      spi_tx[i] = 8'(8'hD0 + i);
    end
    spi_write(A1_BASE + 512, 16);
    random_traffic(12);
    core_reset(reset_min_ns());
    check_cleared_after_reset("random start state");
    check_reset_values("after a minimum reset from a random state", 1'b1);
    w_line_read(700, line);
    expect_equal("W line 700 kept over a reset", line, 128'hFEDC_BA98_7654_3210_0123_4567_89AB_CDEF);
    spi_read(A1_BASE + 512, 16);
    for (int i = 0; i < 16; i++) begin
      expect_equal($sformatf("A1 byte %0d kept over a reset", 512 + i), spi_rx[i], 8'(8'hD0 + i));
    end

    // in the middle of a register burst and of a W burst
    for (int round = 0; round < 2; round++) begin
      random_traffic(4);
      for (int i = 0; i < 64; i++) begin
        spi_tx[i] = pattern_byte(800 * 16 + i, 8 + round);
      end
      reset_bit = random_range(0, 64 * 8 + 31);
      spi_quiet = 1'b1;
      spi_wait_gap();
      fork
        begin
          if (round == 0) begin
            spi_read(REG_BASE, 64);
          end else begin
            spi_write(W_BASE + 24'(800 * 16), 64);
          end
        end
        begin
          #(SCK_HALF_NS + 40.0 * real'(reset_bit) + 3.0);
          core_reset(reset_min_ns());
        end
      join
      spi_quiet = 1'b0;
      reg_expect(REG_ID, CHIP_ID, "ID in the frame after a reset inside a burst");
      check_reset_values($sformatf("after a reset at bit %0d of a burst", reset_bit), 1'b0);
      wait_init();
    end

    // frames inside a long reset are not carried out
    rst_n = 1'b0;
    #(500.0);
    spi_expect_ready = 1'b0;
    spi_read(REG_BASE, 8);
    reg_write(REG_THETA, 32'h0000_1357);
    spi_expect_ready = 1'b1;
    rst_n = 1'b1;
    reg_expect(REG_THETA, 32'h8000, "THETA written during a reset");

    // a frame that starts in reset and ends after it
    rst_n = 1'b0;
    fork
      reg_write(REG_THETA, 32'h0000_2468);
      begin
        #(300.0);
        rst_n = 1'b1;
      end
    join
    reg_expect(REG_THETA, 32'h8000, "THETA written by a frame that started in reset");

    // the first access after the reset ends
    for (int offset = 5; offset <= 30; offset += 5) begin
      #(100.0);
      @(posedge clk);
      #(real'(random_range(0, 9)) * period_ns / 10.0);
      rst_n = 1'b0;
      #(reset_min_ns());
      rst_n = 1'b1;
      #(real'(offset));
      value = 32'(offset * 32'h101);
      reg_write(REG_THETA, value);
      reg_expect(REG_THETA, value, $sformatf("THETA written by a frame starting %0d ns after rst_n rose", offset));
      reg_expect(REG_ID, CHIP_ID, "ID after the first access");
    end
    wait_init();

    // both resets at their minimum lengths together
    for (int n = 0; n < 4; n++) begin
      #(real'(random_range(0, 9)));
      spi_wait_gap();
      // eight bytes: the last edge is at 2540 ns and spi_cs_n rises at 2560 ns
      fork
        reg_write(REG_DET_FRAMES, 32'(8'h40 + n));
        begin
          #(2560.0 - 1.0);
          core_reset(reset_min_ns());
        end
      join
      reg_expect(REG_ID, CHIP_ID, "ID after both resets together");
      reg_expect(REG_DET_FRAMES, 32'd32, "DET_FRAMES after both resets together");
    end
    wait_init();

    dr2_burst_reset();
  endtask

  // DR-2: a core reset in byte 100 of a 4 KB burst. The burst data looks like
  // frames writing CTRL and W, so a bit counter that restarts mid-frame shows.
  task automatic dr2_burst_reset();
    logic [127:0] line;
    int reset_bit;

    w_line_write(0, 128'h0123_4567_89AB_CDEF_0123_4567_89AB_CDEF);
    for (int i = 0; i < 512; i++) begin
      spi_tx[i] = pattern_byte(i, 10);
    end
    spi_write(A0_BASE, 512);
    for (int i = 0; i < 512; i++) begin
      spi_tx[i] = pattern_byte(3584 + i, 10);
    end
    spi_write(A0_BASE + 3584, 512);

    for (int i = 0; i < 4096; i++) begin
      case (i % 10)
        0: burst[i] = 8'h02;
        1: burst[i] = 8'h02;
        2: burst[i] = 8'h00;
        3: burst[i] = 8'h04;
        4: burst[i] = 8'h0F;
        5: burst[i] = 8'h02;
        6: burst[i] = 8'h00;
        7: burst[i] = 8'h00;
        8: burst[i] = 8'h00;
        default: burst[i] = 8'h99;
      endcase
      spi_tx[i] = burst[i];
    end
    reset_bit = 32 + 100 * 8 + random_range(0, 7);
    spi_wait_gap();
    fork
      spi_write(A0_BASE, 4096);
      begin
        #(SCK_HALF_NS + 40.0 * real'(reset_bit) + 7.0);
        core_reset(reset_min_ns());
      end
    join

    // the next frame works and nothing after the reset was carried out
    reg_expect(REG_ID, CHIP_ID, "ID in the frame after the 4 KB burst");
    reg_write(REG_THETA, 32'h0000_0BEE);
    reg_expect(REG_THETA, 32'h0000_0BEE, "THETA written in the frame after the 4 KB burst");
    reg_write(REG_THETA, 32'h8000);
    check_reset_values("after the 4 KB burst", 1'b0);
    w_line_read(0, line);
    expect_equal("W line 0 after the 4 KB burst", line, 128'h0123_4567_89AB_CDEF_0123_4567_89AB_CDEF);
    spi_read(A0_BASE, 512);
    for (int i = 0; i < 512; i++) begin
      if (i < 99) begin
        expect_equal($sformatf("A0 byte %0d before the reset", i), spi_rx[i], burst[i]);
      end else if (i > 100) begin
        expect_equal($sformatf("A0 byte %0d after the reset", i), spi_rx[i], pattern_byte(i, 10));
      end else begin
        expect_true(spi_rx[i] === burst[i] || spi_rx[i] === pattern_byte(i, 10),
                    $sformatf("A0 byte %0d at the reset is 0x%02h", i, spi_rx[i]));
      end
    end
    spi_read(A0_BASE + 3584, 512);
    for (int i = 0; i < 512; i++) begin
      expect_equal($sformatf("A0 byte %0d at the burst end", 3584 + i), spi_rx[i], pattern_byte(3584 + i, 10));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets: each cycle of a byte hand-off

  task automatic test_resets_handoff();
    logic [7:0]   old_value;
    logic [7:0]   new_value;
    logic [7:0]   seen;
    realtime      last_edge;
    int           performed;

    wait_init();

    // register target: the reset always leaves the reset value
    for (int step = -4; step <= 24; step++) begin
      #(200.0);
      @(posedge clk);
      #(real'(random_range(0, 9)) * period_ns / 10.0);
      spi_wait_gap();
      // the data byte's last bit is sampled at edge 39 of the frame
      last_edge = SCK_HALF_NS + 39.0 * 2.0 * SCK_HALF_NS;
      fork
        spi_write_byte(REG_BASE + 24'(REG_DET_FRAMES), 8'(8'h40 + step + 4));
        begin
          #(last_edge + 10.0 * real'(step));
          core_reset(reset_min_ns());
        end
      join
      reg_expect(REG_DET_FRAMES, 32'd32, $sformatf("DET_FRAMES with the reset %0d ns after the last edge", 10 * step));
      reg_expect(REG_ID, CHIP_ID, "ID after a hand-off reset");
    end

    // memory target: performed once or not at all
    performed = 0;
    for (int step = -4; step <= 24; step++) begin
      int address;
      address = 16 * 2000 + step + 4;
      old_value = pattern_byte(address, 11);
      new_value = ~old_value;
      spi_tx[0] = pattern_byte(address - 1, 11);
      spi_tx[1] = old_value;
      spi_tx[2] = pattern_byte(address + 1, 11);
      spi_write(W_BASE + 24'(address - 1), 3);
      #(200.0);
      @(posedge clk);
      #(real'(random_range(0, 9)) * period_ns / 10.0);
      spi_wait_gap();
      last_edge = SCK_HALF_NS + 39.0 * 2.0 * SCK_HALF_NS;
      fork
        spi_write_byte(W_BASE + 24'(address), new_value);
        begin
          #(last_edge + 10.0 * real'(step));
          core_reset(reset_min_ns());
        end
      join
      spi_read(W_BASE + 24'(address - 1), 3);
      expect_equal("W byte before the hand-off byte", spi_rx[0], pattern_byte(address - 1, 11));
      expect_equal("W byte after the hand-off byte", spi_rx[2], pattern_byte(address + 1, 11));
      seen = spi_rx[1];
      expect_true(seen === old_value || seen === new_value,
                  $sformatf("W byte %0d is 0x%02h with the reset %0d ns after the last edge, expected 0x%02h or 0x%02h",
                            address, seen, 10 * step, old_value, new_value));
      if (step < 0) begin
        expect_equal("W byte with the reset before its last edge", seen, old_value);
      end
      if (seen === new_value) begin
        performed++;
      end
    end
    $display("NOTE hand-off sweep: %0d of 29 reset positions left the byte written", performed);

    // an odd number of requests, then a core reset: the last write must not replay
    for (int count = 1; count <= 3; count += 2) begin
      for (int i = 0; i < count; i++) begin
        spi_tx[i] = 8'(8'h55 + i);
      end
      spi_write(REG_BASE + 24'(REG_SMOOTH), count);
      #(2000.0);
      core_reset(reset_min_ns());
      #(200.0);
      reg_expect(REG_SMOOTH, 32'h0040_0004, $sformatf("SMOOTH after %0d write requests and a reset", count));
      spi_write_byte(REG_BASE + 24'(REG_DET_FRAMES), 8'h21);
      core_reset(reset_min_ns());
      #(2000.0);
      reg_expect(REG_DET_FRAMES, 32'd32, "DET_FRAMES after one write request and a reset");
    end
    wait_init();
    check_reset_values("after the hand-off sweep", 1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // Resets: rst_n released at the start of a frame

  localparam int RACE_NEVER = 0;
  localparam int RACE_ALWAYS = 1;
  localparam int RACE_EITHER = 2;

  // rst_n falls before spi_cs_n and rises release_ns after the frame's first
  // rising edge, so a negative release_ns comes ahead of that edge
  task automatic race_frame(input real release_ns, input int count);
    real lead_ns;
    lead_ns = reset_min_ns() + 20.0;
    spi_wait_gap();
    rst_n = 1'b0;
    fork
      begin
        #(lead_ns);
        spi_write(REG_BASE + 24'(REG_DET_FRAMES), count);
      end
      begin
        #(lead_ns + SCK_HALF_NS + release_ns);
        rst_n = 1'b1;
      end
    join
  endtask

  // One frame from spi_tx to DET_FRAMES, then the register read back in a
  // clean frame and every other register at its reset value. A written value
  // is put back to 32 before the full check.
  task automatic race_case(input real release_ns, input int count, input logic [7:0] value, input int rule,
                           inout int written, inout int failed);
    logic [7:0] seen;
    string      what;
    int         failures_before;
    failures_before = failure_count;
    what = $sformatf("rst_n released %0.0f ns from the first edge of a %0d-byte write", release_ns, count + 4);

    #(200.0);
    race_frame(release_ns, count);
    spi_read_byte(REG_BASE + 24'(REG_DET_FRAMES), seen);
    if (seen !== value && seen !== 8'd32) begin
      fail($sformatf("%s: DET_FRAMES is 0x%02h, expected 0x%02h or the reset value", what, seen, value));
    end else if (rule == RACE_ALWAYS && seen !== value) begin
      fail($sformatf("%s: DET_FRAMES kept its reset value, expected the write of 0x%02h", what, value));
    end else if (rule == RACE_NEVER && seen === value) begin
      fail($sformatf("%s: DET_FRAMES took the write of 0x%02h, expected the reset value", what, value));
    end
    if (seen === value) begin
      written++;
      spi_write_byte(REG_BASE + 24'(REG_DET_FRAMES), 8'd32);
    end
    check_reset_values(what, 1'b0);
    if (failure_count != failures_before) begin
      failed++;
    end
  endtask

  task automatic test_reset_race();
    logic [7:0] value;
    logic [7:0] frame_pattern [0:4];
    int         failed;
    int         early_cases;
    int         early_written;
    int         edge_cases;
    int         edge_written;
    int         late_cases;
    int         late_written;

    wait_init();
    failed = 0;
    early_cases = 0;
    early_written = 0;
    edge_cases = 0;
    edge_written = 0;
    late_cases = 0;
    late_written = 0;

    // One data byte, released in 1 ns steps from 10 ns before spi_cs_n falls
    // to 10 ns past the third rising edge. The bench has no delays, so the
    // write must land for every release before the first edge and for none
    // after it; a release on the edge itself may go either way.
    for (int offset = -30; offset <= 90; offset++) begin
      value = 8'h80 | 8'(offset + 30);
      spi_tx[0] = value;
      if (offset < 0) begin
        race_case(real'(offset), 1, value, RACE_ALWAYS, early_written, failed);
        early_cases++;
      end else if (offset == 0) begin
        race_case(real'(offset), 1, value, RACE_EITHER, edge_written, failed);
        edge_cases++;
      end else begin
        race_case(real'(offset), 1, value, RACE_NEVER, late_written, failed);
        late_cases++;
      end
    end

    // the whole frame inside the reset, released 40 ns after spi_cs_n rises
    value = 8'h7F;
    spi_tx[0] = value;
    race_case(1640.0, 1, value, RACE_NEVER, late_written, failed);
    late_cases++;

    // Every byte of this frame also reads as the start of a write of V to
    // DET_FRAMES, so frame logic that restarted its count after a release
    // would find that write in byte 5. One release in each SCK cycle of the
    // first six bytes, 10 ns after the edge.
    for (int cycle = 0; cycle < 48; cycle++) begin
      value = 8'hC0 | 8'(cycle);
      frame_pattern[0] = SPI_WRITE;
      frame_pattern[1] = REG_BASE[23:16];
      frame_pattern[2] = REG_BASE[15:8];
      frame_pattern[3] = REG_DET_FRAMES;
      frame_pattern[4] = value;
      for (int i = 0; i < 12; i++) begin
        spi_tx[i] = frame_pattern[(i + 4) % 5];
      end
      race_case(40.0 * real'(cycle) + 10.0, 12, value, RACE_NEVER, late_written, failed);
      late_cases++;
    end

    $display("NOTE reset race: %0d cases, %0d failed; written by %0d of %0d releases before the first edge, %0d of %0d on it, %0d of %0d after it",
             early_cases + edge_cases + late_cases, failed, early_written, early_cases, edge_written, edge_cases,
             late_written, late_cases);
    wait_init();
    check_reset_values("after the reset race", 1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // Memory self-test

  task automatic run_self_test(input string what);
    realtime start;
    real     cycles;
    logic [31:0] value;
    mbist_en = 1'b1;
    start = $realtime;
    while (mbist_done !== 1'b1 && $realtime - start < 20000.0 * period_ns) begin
      @(posedge clk);
    end
    cycles = ($realtime - start) / period_ns;
    expect_equal({what, ": mbist_done"}, mbist_done, 1'b1);
    expect_equal({what, ": mbist_fail"}, mbist_fail, 1'b0);
    expect_true(cycles >= 10240.0 && cycles <= 10600.0, $sformatf("%s: self-test took %0.0f cycles", what, cycles));
    $display("NOTE %s: self-test took %0.0f cycles", what, cycles);
    reg_read(REG_MBIST, value);
    expect_equal({what, ": MBIST register with mbist_done high"}, value, 32'h0001_0000);
    expect_equal({what, ": mbist_done held"}, mbist_done, 1'b1);
    mbist_en = 1'b0;
    wait_cycles(5);
    expect_equal({what, ": mbist_done after mbist_en fell"}, mbist_done, 1'b0);
    expect_equal({what, ": mbist_fail after mbist_en fell"}, mbist_fail, 1'b0);
    // the per-memory result and the fail bit stay until the next self-test or reset
    reg_read(REG_MBIST, value);
    expect_equal({what, ": MBIST failed memories and fail bit after mbist_en fell"}, value & 32'h0002_03FF, 32'h0);
  endtask

  task automatic test_mbist();
    logic [127:0] line;
    logic [31:0] value;
    wait_init();

    // self-test cut short
    mbist_en = 1'b1;
    wait_cycles(3000);
    mbist_en = 1'b0;
    for (int n = 0; n < 100 && mbist_done === 1'b0; n++) begin
      @(posedge clk);
    end
    expect_equal("mbist_done after a self-test cut short", mbist_done, 1'b0);
    reg_read(REG_MBIST, value);
    expect_equal("MBIST done bit after a self-test cut short", value[16], 1'b0);
    core_reset(reset_min_ns());
    wait_init();

    run_self_test("self-test from idle");
    core_reset(reset_min_ns());
    wait_init();
    check_reset_values("after the self-test and a reset", 1'b1);
    w_line_write(42, 128'h0011_2233_4455_6677_8899_AABB_CCDD_EEFF);
    w_line_read(42, line);
    expect_equal("W line 42 after the self-test", line, 128'h0011_2233_4455_6677_8899_AABB_CCDD_EEFF);

    // the self-test takes the memories from a running job
    start_long_run(1100, 40);
    #(30000.0);
    run_self_test("self-test during a run");
    core_reset(reset_min_ns());
    wait_init();
    check_reset_values("after the self-test during a run and a reset", 1'b1);
    w_line_write(43, 128'hFFEE_DDCC_BBAA_9988_7766_5544_3322_1100);
    w_line_read(43, line);
    expect_equal("W line 43 after the second self-test", line, 128'hFFEE_DDCC_BBAA_9988_7766_5544_3322_1100);
  endtask

  // ---------------------------------------------------------------------------
  // Privacy

  task automatic wait_frames_valid(input int expected, input string what);
    logic [31:0] value;
    #(30000.0);
    reg_read(REG_FRAMES, value);
    expect_equal({what, ": FRAMES valid count"}, value[7:0], 8'(expected));
  endtask

  task automatic test_privacy();
    logic [31:0] status;
    logic [31:0] pointer;
    logic [31:0] frames;
    int          newest;

    load_vectors();
    wait_init();
    load_fb_coefficients();
    reg_write(REG_CTRL, CTRL_LISTEN | CTRL_RECORD);
    i2s_rate(I2S_FASTEST);

    // a first frame from cleared state
    i2s_play_audio(0, 160);
    wait_frames_valid(1, "first frame");
    reg_read(REG_FRAMES, frames);
    newest = frames[14:8];
    expect_equal("newest slot after the first frame", newest, 1);
    check_frame_slot(newest, "first frame");
    reg_expect(REG_REWIND_VALID, 32'd160, "REWIND_VALID after the first frame");

    // part of a second frame, then privacy
    i2s_play_audio(160, 40);
    #(2000.0);
    reg_read(REG_REWIND_PTR, pointer);
    reg_expect(REG_REWIND_VALID, 32'd200, "REWIND_VALID before privacy");
    gpio_in = 1'b1;
    #(200.0);
    status_read(status);
    expect_equal("STATUS.privacy", status & ST_PRIVACY, ST_PRIVACY);
    i2s_play_value(16'h7A00, 50);
    #(30000.0);
    reg_expect(REG_REWIND_PTR, pointer, "REWIND_PTR during privacy");
    reg_expect(REG_REWIND_VALID, 32'd200, "REWIND_VALID during privacy");
    reg_expect(REG_FRAMES, frames, "FRAMES during privacy");

    // release: the counts restart and no earlier audio is spliced in
    gpio_in = 1'b0;
    #(200.0);
    status_read(status);
    expect_equal("STATUS.privacy after release", status & ST_PRIVACY, 32'h0);
    reg_expect(REG_REWIND_VALID, 32'd0, "REWIND_VALID after privacy");
    reg_expect(REG_FRAMES, {17'd0, 7'(newest), 8'd0}, "FRAMES after privacy");
    i2s_play_audio(0, 159);
    wait_frames_valid(0, "159 samples after privacy");
    i2s_play_audio(159, 1);
    wait_frames_valid(1, "160 samples after privacy");
    reg_expect(REG_FRAMES, {17'd0, 7'(newest + 1), 8'd1}, "FRAMES after the first frame after privacy");
    check_frame_slot(newest + 1, "first frame after privacy");
    reg_expect(REG_REWIND_VALID, 32'd160, "REWIND_VALID after privacy and 160 samples");
    reg_expect(REG_REWIND_PTR, (pointer + 160) % RB_SAMPLES, "REWIND_PTR after privacy and 160 samples");
    check_rewind_audio(pointer + 160, 160, 0, "rewind after privacy");
    status_read(status);
    expect_equal("frame_dropped after privacy", status & ST_FRAME_DROPPED, 32'h0);

    quiet_and_dropped_frames();
  endtask

  // Frame slot against the model's stream
  task automatic check_stream_slot(input int slot, input int frame, input string what);
    spi_read(F_BASE + 24'(32 * slot), 32);
    for (int c = 0; c < 32; c++) begin
      if (spi_rx[c] !== stream_expected[32 * frame + c]) begin
        fail($sformatf("%s: F slot %0d band %0d is 0x%02h, expected 0x%02h", what, slot, c, spi_rx[c],
                       stream_expected[32 * frame + c]));
        return;
      end
    end
  endtask

  // Quiet frame, then a held frame replaced by the next, and a frame that
  // completes while the replacing frame is written
  localparam int LONG_RUN_LINE = 1100;
  localparam int LONG_RUN_STEPS = 216;

  // The held frame is written in five cycles right after the job ends, and
  // no latency around that write is specified to the cycle, so the command
  // is placed from RTL runs. It goes out the job's length less 1,030 ns
  // before the I2S edge of the loud frame's 160th sample, and the loud frame
  // then completes in the third cycle of the write. From 1,020 to 1,050 ns
  // it completes with a write cycle still to go. At 1,010 ns and below it
  // completes in the write's last cycle or after it, which the run cannot
  // tell from a hit, and at 1,060 ns it replaces the held frame and the run
  // fails.
  localparam real LONG_RUN_END_NS = 1030.0;

  // CONV from F, 480 inputs per output, three groups of LANES channels
  task automatic long_run_line(input int steps, input logic [31:0] lanes);
    w_line_write(LONG_RUN_LINE, descriptor(1, 0, 1, 0, 0, 32, 3 * int'(lanes), 15, 1, steps, 0, 0, 0, 1008));
  endtask

  task automatic long_run_cycles(input int steps, input logic [31:0] lanes, output logic [31:0] cycles);
    long_run_line(steps, lanes);
    command(CMD_RUN_VERIFIER);
    wait_idle(100000.0, $sformatf("verifier run of %0d steps", steps));
    reg_read(REG_VERIFY_CYCLES, cycles);
  endtask

  task automatic quiet_and_dropped_frames();
    logic [31:0] status;
    logic [31:0] frames;
    logic [31:0] lanes;
    logic [31:0] cycles_one;
    logic [31:0] cycles_two;
    logic [31:0] planned;
    realtime     sample_ns;
    realtime     start;
    realtime     latest;
    int          slot;
    int          first;

    // filter state cleared by privacy
    gpio_in = 1'b1;
    #(2000.0);
    gpio_in = 1'b0;
    #(2000.0);
    reg_read(REG_FRAMES, frames);
    expect_equal("FRAMES valid count after privacy", frames[7:0], 8'd0);
    slot = frames[14:8];

    // The long job runs as a verifier schedule without POOL, so that
    // VERIFY_CYCLES gives its length. Runs of one and two steps give the
    // cycles of the long one.
    reg_read(REG_LANES, lanes);
    w_line_write(LONG_RUN_LINE + 1, 128'h0);
    reg_write(REG_VER_SCHEDULE, LONG_RUN_LINE);
    long_run_cycles(1, lanes, cycles_one);
    long_run_cycles(2, lanes, cycles_two);
    planned = cycles_one + (LONG_RUN_STEPS - 1) * (cycles_two - cycles_one);
    long_run_line(LONG_RUN_STEPS, lanes);

    for (int n = 0; n < 160; n++) begin
      play_buffer[n] = stream_audio[n];
      play_buffer[160 + n] = audio[n];
      play_buffer[320 + n] = audio[n];
      play_buffer[480 + n] = stream_audio[160 + n];
    end

    // I2S and SCK edges fall 1 ns after a clk edge, so that RTL and netlist
    // runs synchronize them in the same cycle
    @(negedge clk);
    #(1.0);
    first = i2s_sent;
    fork
      i2s_play_buffer(640);
    join_none

    // The quiet frame is written by now. The job holds the next frame, which
    // the one after replaces, and ends as the loud frame completes.
    wait (i2s_sent >= first + 200);
    sample_ns = 2.0 * real'(i2s_slot_bits) * i2s_bit_ns;
    start = i2s_time[first + 199] + 440.0 * sample_ns - real'(planned) * period_ns + LONG_RUN_END_NS;
    latest = i2s_time[first + 199] + 100.0 * sample_ns;
    expect_true(start > $realtime && start < latest,
                $sformatf("a job of %0d cycles cannot start between the second and third frame ends", planned));
    if (start > $realtime) begin
      #(start - $realtime);
    end
    command(CMD_RUN_VERIFIER);
    status_read(status);
    expect_equal("seq_busy across two frame ends", status & ST_SEQ_BUSY, ST_SEQ_BUSY);
    fb_reads_while_listening();
    wait (i2s_sent >= first + 482);
    status_read(status);
    expect_equal("seq_busy after the second frame end", status & ST_SEQ_BUSY, ST_SEQ_BUSY);
    wait (!i2s_busy);
    wait_idle(1.0e6, "long job across two frame ends");
    #(2000.0);

    reg_expect(REG_VERIFY_CYCLES, planned, "VERIFY_CYCLES of the long job, planned from one and two steps");
    status_read(status);
    expect_equal("STATUS.frame_dropped after a held frame was replaced", status & ST_FRAME_DROPPED, ST_FRAME_DROPPED);
    reg_expect(REG_FRAMES, {17'd0, 7'(slot + 3), 8'd2}, "FRAMES after the replacing frame and the loud frame");
    check_stream_slot((slot + 1) % 128, 0, "quiet frame");
    check_stream_slot((slot + 2) % 128, 2, "frame that replaced a held frame");
    check_stream_slot((slot + 3) % 128, 3, "loud frame, complete while the frame before was written");
    clear_errors();
    status_read(status);
    expect_equal("STATUS.frame_dropped after clear_errors", status & ST_FRAME_DROPPED, 32'h0);

    fb_reads_not_listening();
  endtask

  // With CTRL.listen clear the filterbank takes no sample, so FB is never
  // refused. The reads are placed so that their requests sweep in 10 ns steps
  // across the arrival of a sample.
  task automatic fb_reads_not_listening();
    logic [31:0] status;
    logic [7:0]  value;
    realtime     arrival;
    realtime     start;
    int          performed;

    reg_write(REG_CTRL, CTRL_RECORD);
    clear_errors();
    for (int n = 0; n < 104; n++) begin
      play_buffer[n] = 16'(16'h1357 * n);
    end
    fork
      i2s_play_buffer(104);
    join_none
    performed = 0;
    for (int step = 0; step < 50; step++) begin
      // a read and a STATUS read take about one sample period, so each step
      // waits for a sample and aims at the next; the read request leaves at
      // the 32nd rising edge of SCK, 1,260 ns after spi_cs_n falls
      wait (i2s_sent % 2 == 0);
      @(i2s_sent);
      arrival = $realtime + 32.0 * i2s_bit_ns;
      start = arrival - 1260.0 + 10.0 * real'(step - 20);
      #(start - $realtime);
      spi_read_byte(FB_BASE, value);
      status_read(status);
      if (value === fb_coef[0][7:0] && (status & ST_CONFLICT) == 0) begin
        performed++;
      end else begin
        fail($sformatf("FB read %0d ns from a sample arrival with listen clear: 0x%02h, STATUS 0x%08h",
                       10 * (step - 20), value, status));
        clear_errors();
      end
    end
    wait (!i2s_busy);
    expect_equal("FB reads performed with listen clear", performed, 50);
  endtask

  // FB reads while samples are filtered. A read frame also asks for the
  // byte after the one it reads, so a conflict may come with a good byte.
  task automatic fb_reads_while_listening();
    logic [31:0] status;
    logic [7:0]  value;
    int          refused;
    int          performed;

    refused = 0;
    performed = 0;
    clear_errors();
    for (int n = 0; n < 24; n++) begin
      #(real'(random_range(0, 200)) * period_ns);
      spi_read_byte(FB_BASE, value);
      status_read(status);
      if (value === 8'h00) begin
        expect_equal("STATUS.conflict after an FB read that returned zero", status & ST_CONFLICT, ST_CONFLICT);
        refused++;
      end else begin
        expect_equal("FB byte 0 read while listening", value, fb_coef[0][7:0]);
        performed++;
      end
      clear_errors();
    end
    $display("NOTE FB reads while listening: %0d refused, %0d performed", refused, performed);
    expect_true(refused > 0 && performed > 0, $sformatf("FB reads while listening: %0d refused, %0d performed",
                                                         refused, performed));
  endtask

  // ---------------------------------------------------------------------------
  // Frames and jobs caught by privacy

  localparam int          PRIVACY_DETECTOR_LINE = 1200;
  localparam int          PRIVACY_VERIFIER_LINE = 1202;
  localparam int          PRIVACY_POOL_LINE = 1204;
  localparam int          PRIVACY_VOICEPRINT_LINE = 1208;
  localparam logic [11:0] PRIVACY_H_ADDRESS = 12'h000;
  localparam logic [11:0] PRIVACY_EMBEDDING_ADDRESS = 12'h040;

  // A frame from cleared filter state, written to slot and followed by its
  // detector run
  task automatic privacy_counted_frame(input int slot, input logic [31:0] runs, input string what);
    i2s_play_audio(0, 160);
    #(30000.0);
    reg_expect(REG_FRAMES, {17'd0, 7'(slot), 8'd1}, {what, ": FRAMES"});
    reg_expect(REG_DET_RUNS, runs, {what, ": DET_RUNS"});
    check_frame_slot(slot, what);
  endtask

  // Slots that no frame reached since reset still hold the clear
  task automatic check_slot_cleared(input int slot, input string what);
    spi_read(F_BASE + 24'(32 * slot), 32);
    for (int c = 0; c < 32; c++) begin
      if (spi_rx[c] !== 8'h00) begin
        fail($sformatf("%s: F slot %0d band %0d is 0x%02h, expected the clear", what, slot, c, spi_rx[c]));
        return;
      end
    end
  endtask

  // A written frame differs from the clear in some band
  task automatic check_slot_written(input int slot, input string what);
    spi_read(F_BASE + 24'(32 * slot), 32);
    for (int c = 0; c < 32; c++) begin
      if (spi_rx[c] !== 8'h00) begin
        return;
      end
    end
    fail($sformatf("%s: F slot %0d still holds the clear after its frame was counted", what, slot));
  endtask

  // Starts a frame in the background; first is the index of its first sample
  task automatic frame_start(output int first);
    first = i2s_sent;
    fork
      i2s_play_audio(0, 160);
    join_none
  endtask

  // gpio_in rises at a falling clk edge, so that RTL and netlist runs
  // synchronize it in the same cycle
  task automatic privacy_on();
    @(negedge clk);
    gpio_in = 1'b1;
  endtask

  // Plays a frame and raises gpio_in delay_ns after the I2S edge of its
  // 160th sample
  task automatic privacy_at_frame_end(input real delay_ns);
    int first;
    frame_start(first);
    wait (i2s_sent == first + 160);
    #(delay_ns);
    privacy_on();
  endtask

  task automatic wait_frames(input logic [31:0] expected, input real timeout_ns, input string what);
    logic [31:0] frames;
    realtime     limit;
    limit = $realtime + timeout_ns;
    reg_read(REG_FRAMES, frames);
    while (frames !== expected && $realtime < limit) begin
      reg_read(REG_FRAMES, frames);
    end
    expect_equal({what, ": FRAMES"}, frames, expected);
  endtask

  // A POOL over one step returns h itself as the embedding, so h and the
  // voiceprint of all 16s give a positive dot product and an acceptance at
  // any THETA.
  task automatic load_accepting_pool();
    logic [127:0] line;
    line = descriptor(3, 2, 1, 0, 0, 64, 0, 0, 0, 1, PRIVACY_H_ADDRESS, 0, PRIVACY_VOICEPRINT_LINE, 0);
    line[90:79] = PRIVACY_EMBEDDING_ADDRESS;
    line[94:91] = 4'd1;
    w_line_write(PRIVACY_POOL_LINE, line);
    w_line_write(PRIVACY_POOL_LINE + 1, 128'h0);
    for (int q = 0; q < 4; q++) begin
      w_line_write(PRIVACY_VOICEPRINT_LINE + q, {16{8'h10}});
    end
    for (int c = 0; c < 64; c++) begin
      spi_tx[c] = 8'h10;
    end
    spi_write(A1_BASE + 24'(PRIVACY_H_ADDRESS), 64);
  endtask

  task automatic test_privacy_frames();
    logic [31:0] lanes;
    logic [31:0] status;
    logic [31:0] frames;
    logic [31:0] runs;
    logic [31:0] triggers;
    logic [31:0] cycles;
    logic [31:0] position;
    logic [31:0] pointer;
    logic [31:0] value;
    real         delays [0:5];
    real         pulses [0:5][0:1];
    int          first;
    int          slot;
    int          valid;
    int          rises;
    string       what;

    load_vectors();
    wait_init();
    load_fb_coefficients();

    // detector of one tap over the newest frame, and a verifier run of two
    // groups of 480 inputs over 20 steps (about 19,200 cycles)
    reg_read(REG_LANES, lanes);
    w_line_write(PRIVACY_DETECTOR_LINE, descriptor(1, 0, 1, 0, 1, 32, lanes, 1, 1, 1, 0, 0, 0, 1008));
    w_line_write(PRIVACY_DETECTOR_LINE + 1, 128'h0);
    w_line_write(PRIVACY_VERIFIER_LINE, descriptor(1, 0, 1, 0, 0, 32, 2 * lanes, 15, 1, 20, 0, 0, 0, 1008));
    w_line_write(PRIVACY_VERIFIER_LINE + 1, 128'h0);
    load_accepting_pool();
    reg_write(REG_DET_SCHEDULE, PRIVACY_DETECTOR_LINE);
    reg_write(REG_VER_SCHEDULE, PRIVACY_VERIFIER_LINE);
    reg_write(REG_DET_FRAMES, 32'd1);

    // A window of one and the lowest threshold make every detector run
    // trigger, so a frame that reached the detector would also start a
    // verification once CTRL.verify is set.
    reg_write(REG_SMOOTH, 32'h0800_0001);
    reg_write(REG_CTRL, CTRL_LISTEN | CTRL_DETECT | CTRL_RECORD);
    i2s_rate(I2S_FASTEST);

    privacy_counted_frame(1, 1, "first frame");
    reg_expect(REG_TRIGGERS, 32'd1, "TRIGGERS after the first frame");

    // Privacy over the end of a frame, sequencer idle. From 300 to 2,500 ns
    // the last sample is still filtered and its features formed, and at
    // 2,660 ns the frame is a few cycles from its write. At 2,720 ns the
    // write is under way in RTL runs. The ports do not show where a write
    // starts, so the frame may be dropped or counted there, but it must not
    // run the detector.
    slot = 1;
    valid = 1;
    delays = '{300.0, 1000.0, 1800.0, 2500.0, 2660.0, 2720.0};
    foreach (delays[i]) begin
      what = $sformatf("gpio_in %0.0f ns after the 160th sample", delays[i]);
      privacy_at_frame_end(delays[i]);
      #(30000.0);
      status_read(status);
      expect_equal({what, ": STATUS"}, status & (ST_PRIVACY | ST_BUSY), ST_PRIVACY);
      reg_read(REG_FRAMES, frames);
      if (i == $high(delays) && frames == {17'd0, 7'(slot + 1), 8'(valid + 1)}) begin
        $display("NOTE %s: the frame was counted", what);
        check_slot_written(slot + 1, what);
        slot++;
      end else begin
        expect_equal({what, ": FRAMES"}, frames, {17'd0, 7'(slot), 8'(valid)});
        check_slot_cleared(slot + 1, what);
      end
      reg_expect(REG_DET_RUNS, 32'd1, {what, ": DET_RUNS"});
      reg_expect(REG_TRIGGERS, 32'd1, {what, ": TRIGGERS"});

      gpio_in = 1'b0;
      #(200.0);
      reg_expect(REG_FRAMES, {17'd0, 7'(slot), 8'd0}, {what, ": FRAMES after privacy"});
      reg_expect(REG_REWIND_VALID, 32'd0, {what, ": REWIND_VALID after privacy"});
      valid = 0;
    end
    // Privacy pulses inside a frame's last sample: gpio_in rises 200 to
    // 1,000 ns after the I2S edge of the 160th sample and falls 100 to
    // 1,000 ns later, while the filterbank still works on that sample. The
    // frame reaches the feature window after privacy has ended and must
    // still be dropped: the count stays at zero and no detector runs.
    pulses = '{'{200.0, 100.0}, '{350.0, 1000.0}, '{500.0, 250.0}, '{650.0, 700.0}, '{800.0, 150.0},
               '{1000.0, 500.0}};
    foreach (pulses[i]) begin
      what = $sformatf("privacy pulse of %0.0f ns, %0.0f ns after the 160th sample", pulses[i][1], pulses[i][0]);
      privacy_at_frame_end(pulses[i][0]);
      #(pulses[i][1]);
      @(negedge clk);
      gpio_in = 1'b0;
      #(30000.0);
      status_read(status);
      expect_equal({what, ": STATUS"}, status & (ST_PRIVACY | ST_BUSY), 32'h0);
      reg_expect(REG_FRAMES, {17'd0, 7'(slot), 8'd0}, {what, ": FRAMES"});
      reg_expect(REG_DET_RUNS, 32'd1, {what, ": DET_RUNS"});
      reg_expect(REG_TRIGGERS, 32'd1, {what, ": TRIGGERS"});
      check_slot_cleared(slot + 1, what);
    end

    // A one-cycle pulse of gpio_in 2,698 ns after the 160th sample catches
    // the frame's write in its first cycle (in RTL runs; at 2,694 ns the
    // frame is dropped). The write ends after privacy has ended but before
    // the filterbank's restart has finished: the frame is in F and newest
    // moves, but the restarted count leaves it out and no detector runs.
    what = "one-cycle privacy pulse as a frame write begins";
    privacy_at_frame_end(2698.0);
    @(negedge clk);
    gpio_in = 1'b0;
    #(30000.0);
    reg_expect(REG_FRAMES, {17'd0, 7'(slot + 1), 8'd0}, {what, ": FRAMES"});
    reg_expect(REG_DET_RUNS, 32'd1, {what, ": DET_RUNS"});
    reg_expect(REG_TRIGGERS, 32'd1, {what, ": TRIGGERS"});
    check_slot_written(slot + 1, what);
    slot++;

    slot++;
    privacy_counted_frame(slot, 2, "first frame after privacy");
    reg_expect(REG_TRIGGERS, 32'd2, "TRIGGERS after the first frame after privacy");

    // privacy over a frame held during a verifier run
    what = "frame held during a verifier run";
    reg_write(REG_CTRL, CTRL_LISTEN | CTRL_DETECT | CTRL_VERIFY | CTRL_RECORD);
    frame_start(first);
    wait (i2s_sent == first + 150);
    command(CMD_RUN_VERIFIER);
    wait (i2s_sent == first + 160);
    #(20000.0);
    privacy_on();
    status_read(status);
    expect_equal({what, ": STATUS as privacy begins"}, status & (ST_PRIVACY | ST_SEQ_BUSY), ST_PRIVACY | ST_SEQ_BUSY);
    reg_expect(REG_FRAMES, {17'd0, 7'(slot), 8'd1}, {what, ": FRAMES as privacy begins"});
    wait_idle(1.0e6, what);
    #(20000.0);
    status_read(status);
    expect_equal({what, ": STATUS after the run"}, status & (ST_PRIVACY | ST_BUSY | ST_WAKE), ST_PRIVACY);
    reg_expect(REG_FRAMES, {17'd0, 7'(slot), 8'd1}, {what, ": FRAMES after the run"});
    reg_expect(REG_DET_RUNS, 32'd2, {what, ": DET_RUNS after the run"});
    reg_expect(REG_TRIGGERS, 32'd2, {what, ": TRIGGERS after the run"});
    check_slot_cleared(slot + 1, what);

    gpio_in = 1'b0;
    #(200.0);
    reg_expect(REG_FRAMES, {17'd0, 7'(slot), 8'd0}, {what, ": FRAMES after privacy"});
    reg_expect(REG_REWIND_VALID, 32'd0, {what, ": REWIND_VALID after privacy"});

    // A frame held by one verifier run is written when it ends, and its
    // detector request then waits behind a second run that the host queued,
    // because the verifier goes first. gpio_in rises during the second run.
    what = "detector request waiting as privacy begins";
    reg_write(REG_CTRL, CTRL_LISTEN | CTRL_DETECT | CTRL_RECORD);
    reg_read(REG_DET_RUNS, runs);
    reg_read(REG_TRIGGERS, triggers);
    frame_start(first);
    wait (i2s_sent == first + 150);
    command(CMD_RUN_VERIFIER);
    command(CMD_RUN_VERIFIER);
    wait_frames({17'd0, 7'(slot + 1), 8'd1}, 400000.0, {what, ": frame written after the first run"});
    privacy_on();
    status_read(status);
    expect_equal({what, ": STATUS as privacy begins"}, status & (ST_PRIVACY | ST_SEQ_BUSY), ST_PRIVACY | ST_SEQ_BUSY);
    reg_expect(REG_DET_RUNS, runs, {what, ": DET_RUNS as privacy begins"});
    wait_idle(1.0e6, what);
    #(20000.0);
    status_read(status);
    expect_equal({what, ": STATUS after the run"}, status & (ST_PRIVACY | ST_BUSY), ST_PRIVACY);
    reg_expect(REG_DET_RUNS, runs, {what, ": DET_RUNS after the run"});
    reg_expect(REG_TRIGGERS, triggers, {what, ": TRIGGERS after the run"});
    reg_expect(REG_FRAMES, {17'd0, 7'(slot + 1), 8'd1}, {what, ": FRAMES after the run"});
    check_frame_slot(slot + 1, what);
    slot++;

    // Host commands during privacy. The detector run triggers, and a
    // verification of the POOL schedule would accept.
    what = "detector run commanded during privacy";
    reg_write(REG_VER_SCHEDULE, PRIVACY_POOL_LINE);
    reg_write(REG_CTRL, CTRL_LISTEN | CTRL_DETECT | CTRL_VERIFY | CTRL_RECORD);
    reg_read(REG_DET_RUNS, runs);
    reg_read(REG_TRIGGERS, triggers);
    reg_read(REG_VERIFY_CYCLES, cycles);
    reg_read(REG_TRIGGER_POS, position);
    reg_read(REG_REWIND_PTR, pointer);
    expect_true(position != pointer, $sformatf("%s: TRIGGER_POS already equals REWIND_PTR (%0d)", what, pointer));
    rises = wake_rises;
    command(CMD_RUN_DETECTOR);
    wait_idle(1.0e6, what);
    #(20000.0);
    status_read(status);
    expect_equal({what, ": STATUS"}, status & (ST_PRIVACY | ST_BUSY | ST_WAKE | ST_FROZEN | ST_ACCEPT), ST_PRIVACY);
    reg_expect(REG_DET_RUNS, runs + 32'd1, {what, ": DET_RUNS"});
    reg_expect(REG_TRIGGERS, triggers + 32'd1, {what, ": TRIGGERS"});
    reg_expect(REG_VERIFY_CYCLES, cycles, {what, ": VERIFY_CYCLES"});
    reg_expect(REG_TRIGGER_POS, position, {what, ": TRIGGER_POS"});
    expect_equal({what, ": wake rises"}, wake_rises, rises);

    // the same verifier schedule started by the host accepts
    what = "verifier run commanded during privacy";
    command(CMD_RUN_VERIFIER);
    wait_wake(1'b1, 100000.0, what);
    wait_idle(1.0e6, what);
    status_read(status);
    expect_equal({what, ": STATUS"}, status & (ST_PRIVACY | ST_BUSY | ST_WAKE | ST_FROZEN | ST_ACCEPT),
                 ST_PRIVACY | ST_WAKE | ST_FROZEN | ST_ACCEPT);
    reg_read(REG_VERIFY_CYCLES, value);
    expect_true(value != cycles, $sformatf("%s: VERIFY_CYCLES is %0d as after the CONV runs", what, value));
    expect_equal({what, ": wake rises"}, wake_rises, rises + 1);
    command(CMD_RELEASE);
    #(30.0 * period_ns);
    expect_equal({what, ": wake after release"}, wake, 1'b0);

    gpio_in = 1'b0;
    #(200.0);
    reg_expect(REG_FRAMES, {17'd0, 7'(slot), 8'd0}, "FRAMES after the last privacy");
    reg_expect(REG_REWIND_VALID, 32'd0, "REWIND_VALID after the last privacy");
    expect_equal("wake rises", wake_rises, 1);
  endtask

  // ---------------------------------------------------------------------------
  // Design-review cases

  task automatic run_error_case(input int line, input logic [127:0] descriptor_line, input int code,
                                input bit verifier, input string what);
    logic [31:0] status;
    logic [31:0] result;
    w_line_write(line, descriptor_line);
    w_line_write(line + 1, 128'h0);
    clear_errors();
    if (verifier) begin
      reg_write(REG_VER_SCHEDULE, line);
      command(CMD_RUN_VERIFIER);
    end else begin
      reg_write(REG_DET_SCHEDULE, line);
      command(CMD_RUN_DETECTOR);
    end
    #(2000.0);
    wait_idle(2.0e6, what);
    status_read(status);
    if (code == 0) begin
      expect_equal({what, ": STATUS.error"}, status & ST_ERROR, 32'h0);
      reg_expect(REG_SEQ_ERROR, 32'h0, {what, ": SEQ_ERROR"});
    end else begin
      expect_equal({what, ": STATUS.error"}, status & ST_ERROR, ST_ERROR);
      reg_expect(REG_SEQ_ERROR, 32'(line << 4) | 32'(code), {what, ": SEQ_ERROR"});
    end
    if (verifier) begin
      reg_read(REG_RESULT, result);
      expect_equal({what, ": RESULT accept"}, result[0], 1'b0);
      expect_equal({what, ": STATUS.accept"}, status & ST_ACCEPT, 32'h0);
      expect_equal({what, ": wake"}, wake, 1'b0);
    end
  endtask

  // One-input schedule against the model
  task automatic short_schedule_run(input string what);
    int lines;
    int first_bytes;
    logic [31:0] status;

    lines = workload[36];
    for (int l = 0; l < lines; l++) begin
      for (int i = 0; i < 16; i++) begin
        spi_tx[16*l + i] = short_layers[l][8*i +: 8];
      end
    end
    spi_write(W_BASE + 24'(16 * workload[35]), 16 * lines);
    for (int i = 0; i < workload[38]; i++) begin
      spi_tx[i] = short_input[i];
    end
    spi_write(A0_BASE + 24'(workload[37]), workload[38]);
    clear_errors();
    reg_write(REG_DET_SCHEDULE, workload[35]);
    command(CMD_RUN_DETECTOR);
    #(2000.0);
    wait_idle(2.0e6, what);
    status_read(status);
    expect_equal({what, ": STATUS.error"}, status & ST_ERROR, 32'h0);

    first_bytes = workload[40];
    spi_read(A1_BASE + 24'(workload[39]), first_bytes);
    for (int i = 0; i < first_bytes; i++) begin
      if (spi_rx[i] !== short_expected[i]) begin
        fail($sformatf("%s: one-input CONV output byte %0d is 0x%02h, expected 0x%02h", what, i, spi_rx[i],
                       short_expected[i]));
        break;
      end
    end
    spi_read(A0_BASE + 24'(workload[41]), workload[42]);
    for (int i = 0; i < workload[42]; i++) begin
      if (spi_rx[i] !== short_expected[first_bytes + i]) begin
        fail($sformatf("%s: one-tap DEPTHWISE output byte %0d is 0x%02h, expected 0x%02h", what, i, spi_rx[i],
                       short_expected[first_bytes + i]));
        break;
      end
    end
    first_bytes += workload[42];
    spi_read(A1_BASE + 24'(workload[51]), workload[52]);
    for (int i = 0; i < workload[52]; i++) begin
      if (spi_rx[i] !== short_expected[first_bytes + i]) begin
        fail($sformatf("%s: output byte %0d of the CONV with no inputs is 0x%02h, expected 0x%02h", what, i,
                       spi_rx[i], short_expected[first_bytes + i]));
        break;
      end
    end
  endtask

  // Output channels off a multiple of LANES
  task automatic output_channel_cases(input int line);
    int counts [0:4];
    int lanes;
    logic [31:0] value;

    reg_read(REG_LANES, value);
    lanes = value;
    counts = '{9, 10, 12, 17, 24};
    for (int i = 0; i < 5; i++) begin
      run_error_case(line, descriptor(1, 1, 2, 1, 0, 16, counts[i], 1, 1, 13, 0, 0, 0, 1008),
                     (counts[i] % lanes == 0) ? 0 : 3, 1'b0, $sformatf("CONV with %0d output channels", counts[i]));
    end
  endtask

  // POOL from the workload words against the model
  task automatic pool_check(input int index);
    logic [127:0] line;
    logic [31:0]  status;
    logic [31:0]  result;
    logic [31:0]  expected [0:3];
    int           first;
    string        what;

    first = (index == 0) ? 25 : 43;
    for (int i = 0; i < 4; i++) begin
      expected[i] = workload[((index == 0) ? 31 : 47) + i];
    end
    what = $sformatf("POOL over %0d steps", workload[first]);
    line = descriptor(3, 1, 2, 0, 0, 64, 0, 0, 0, workload[first], workload[first + 1], workload[first + 2],
                      workload[29], 0);
    line[90:79] = workload[first + 3][11:0];
    line[94:91] = workload[30][3:0];
    w_line_write(workload[24], line);
    w_line_write(workload[24] + 1, 128'h0);
    reg_write(REG_VER_SCHEDULE, workload[24]);
    reg_write(REG_THETA, workload[5]);
    clear_errors();
    command(CMD_RUN_VERIFIER);
    #(2000.0);
    wait_idle(4.0e6, what);

    status_read(status);
    expect_equal({what, ": STATUS.error"}, status & ST_ERROR, 32'h0);
    expect_equal({what, ": STATUS.accept"}, (status & ST_ACCEPT) != 0, expected[0][0]);
    reg_read(REG_RESULT, result);
    expect_equal({what, ": RESULT bits 11:0"}, result[11:0], expected[0][11:0]);
    reg_expect(REG_DOT0, expected[1], {what, ": DOT0"});
    reg_expect(REG_DOT0 + 8'd4, expected[2], {what, ": DOT1"});
    reg_expect(REG_DOT0 + 8'd8, 32'h0, {what, ": DOT2"});
    reg_expect(REG_DOT0 + 8'd12, 32'h0, {what, ": DOT3"});
    reg_expect(REG_EMB_NORM, expected[3], {what, ": EMB_NORM"});
    spi_read(A0_BASE + 24'(workload[first + 3]), 64);
    for (int c = 0; c < 64; c++) begin
      if (spi_rx[c] !== pool_embedding_expected[64 * index + c]) begin
        fail($sformatf("%s: embedding byte %0d is 0x%02h, expected 0x%02h", what, c, spi_rx[c],
                       pool_embedding_expected[64 * index + c]));
        break;
      end
    end
    if (expected[0][0]) begin
      command(CMD_RELEASE);
    end
  endtask

  // SMOOTH windows over repeated detector runs. Each run on the same frames
  // gives the same posterior, so the sum is the posterior times the entries.
  task automatic smoother_windows();
    logic [31:0] result;
    logic [31:0] triggers;
    logic [15:0] triggers_expected;
    logic [15:0] triggers_start;
    int          posterior;
    int          entries;
    int          sum;
    int          windows [0:2];
    int          thresholds [0:2];
    int          runs [0:2];

    posterior = int'($signed(workload[8]));
    expect_true(posterior > 0 && 8 * posterior < 2048, $sformatf("posterior %0d for the smoother cases", posterior));
    reg_write(REG_CTRL, CTRL_LISTEN | CTRL_RECORD);
    reg_write(REG_DET_SCHEDULE, workload[1]);
    reg_read(REG_TRIGGERS, triggers);
    triggers_start = triggers[15:0];
    triggers_expected = triggers_start;

    // window 8 one above eight posteriors, then at eight, then window 6
    windows = '{8, 8, 6};
    thresholds = '{8 * posterior + 1, 8 * posterior, 6 * posterior};
    runs = '{9, 1, 6};
    entries = 0;
    for (int phase = 0; phase < 3; phase++) begin
      reg_write(REG_SMOOTH, 32'(windows[phase]) | (32'(thresholds[phase]) << 16));
      for (int run = 1; run <= runs[phase]; run++) begin
        command(CMD_RUN_DETECTOR);
        #(2000.0);
        wait_idle(1.0e6, "smoother detector run");
        #(200.0);
        entries = (entries < windows[phase]) ? entries + 1 : windows[phase];
        sum = entries * posterior;
        reg_read(REG_RESULT, result);
        expect_equal($sformatf("RESULT smoothed sum bits 10:3, window %0d, run %0d", windows[phase], run),
                     result[31:24], 8'(sum >> 3));
        expect_equal("RESULT posterior", result[23:16], 8'(posterior));
        if (entries == windows[phase] && sum >= thresholds[phase]) begin
          triggers_expected++;
          entries = 0;
        end
        reg_read(REG_TRIGGERS, triggers);
        expect_equal($sformatf("TRIGGERS after window %0d run %0d", windows[phase], run), triggers[15:0],
                     triggers_expected);
      end
    end
    expect_equal("triggers over the smoother cases", triggers[15:0] - triggers_start, 16'd2);
    reg_write(REG_SMOOTH, 32'h0040_0004);
  endtask

  task automatic test_review();
    logic [31:0] status;
    logic [31:0] result;
    logic [31:0] pointer;
    logic [31:0] start_pointer;
    logic [31:0] first_trigger;
    logic [31:0] det_runs;
    logic [31:0] lanes;
    int          expected_code;
    int          offset;
    int          free_line;

    load_vectors();
    short_schedule_run("one-input layers as the first job after power-up");
    wait_init();
    program_workload();
    free_line = 2000;
    expect_true(workload[0] <= free_line, "the W image reaches the lines used for the error cases");

    // DR-9: 512 inputs per output is refused and writes nothing
    for (int i = 0; i < 16; i++) begin
      spi_tx[i] = 8'(8'hB0 + i);
    end
    spi_write(A1_BASE, 16);
    run_error_case(free_line, descriptor(1, 1, 2, 0, 0, 512, 16, 1, 1, 1, 0, 0, 0, 1008), 2, 1'b0,
                   "CONV with 512 inputs per output");
    run_error_case(free_line, descriptor(1, 1, 2, 0, 0, 256, 16, 2, 1, 1, 0, 0, 0, 1008), 2, 1'b0,
                   "CONV with 2 taps of 256 channels");
    spi_read(A1_BASE, 16);
    for (int i = 0; i < 16; i++) begin
      expect_equal($sformatf("A1 byte %0d after refused layers", i), spi_rx[i], 8'(8'hB0 + i));
    end
    run_error_case(free_line, descriptor(1, 1, 2, 0, 0, 511, 16, 1, 1, 1, 0, 0, 0, 1008), 0, 1'b0,
                   "CONV with 511 inputs per output");

    // every error code from the model; a code 3 line whose output channels
    // suit this lane count is a legal layer
    reg_read(REG_LANES, lanes);
    for (int code = 1; code <= error_codes; code++) begin
      expected_code = code;
      if (code == 3 && descriptor_errors[code - 1][3:0] == 4'd1 && descriptor_errors[code - 1][29:20] % lanes == 0) begin
        expected_code = 0;
      end
      run_error_case(free_line + 2 * code, descriptor_errors[code - 1], expected_code, 1'b0,
                     $sformatf("detector descriptor error %0d", code));
    end
    run_error_case(free_line + 20, descriptor_errors[1], 2, 1'b1, "verifier descriptor error 2");
    output_channel_cases(free_line + 22);
    clear_errors();

    // a rejected verification leaves recording running
    reg_read(REG_DET_RUNS, det_runs);
    reg_write(REG_DET_SCHEDULE, workload[1]);
    reg_write(REG_VER_SCHEDULE, workload[2]);
    reg_write(REG_THETA, workload[23]);
    reg_read(REG_REWIND_PTR, start_pointer);
    reg_write(REG_CTRL, CTRL_LISTEN | CTRL_DETECT | CTRL_VERIFY | CTRL_RECORD);
    i2s_rate(I2S_FASTEST);
    i2s_play_audio(0, 200);
    #(5000.0);
    wait_idle(4.0e6, "rejected verification");
    expect_equal("wake after a rejected verification", wake, 1'b0);
    status_read(status);
    expect_equal("STATUS after a rejected verification", status & 32'hFFF, 32'h0);
    reg_read(REG_RESULT, result);
    expect_equal("RESULT accept after rejection", result[0], 1'b0);
    expect_equal("RESULT match index after rejection", result[3:1], 3'd7);
    expect_equal("RESULT compared after rejection", result[11:8], workload[11][3:0]);
    expect_equal("RESULT posterior after rejection", result[23:16], workload[8][7:0]);
    for (int j = 0; j < 4; j++) begin
      if (j < workload[11]) begin
        reg_expect(REG_DOT0 + 8'(4 * j), workload[12 + j], $sformatf("DOT%0d after rejection", j));
      end
    end
    reg_expect(REG_EMB_NORM, workload[16], "EMB_NORM after rejection");
    reg_expect(REG_TRIGGERS, 32'd1, "TRIGGERS after rejection");
    reg_expect(REG_REWIND_VALID, 32'd200, "REWIND_VALID runs on through a rejection");
    reg_read(REG_REWIND_PTR, pointer);
    expect_equal("REWIND_PTR runs on through a rejection", (pointer - start_pointer) % RB_SAMPLES, 32'd200);
    reg_read(REG_TRIGGER_POS, first_trigger);
    offset = (int'(first_trigger) - int'(start_pointer) + RB_SAMPLES) % RB_SAMPLES;
    expect_true(offset >= 160 && offset <= 200, $sformatf("TRIGGER_POS %0d samples after the start", offset));

    // the same window accepted: the buffer freezes at this trigger
    reg_write(REG_THETA, workload[5]);
    command(CMD_RUN_DETECTOR);
    wait_wake(1'b1, 2.0e6, "accepted verification");
    wait_idle(1.0e6, "accepted verification");
    status_read(status);
    expect_equal("STATUS after an accepted verification", status & 32'hFFF, ST_WAKE | ST_FROZEN | ST_ACCEPT);
    reg_read(REG_RESULT, result);
    expect_equal("RESULT match index after acceptance", result[3:1], workload[10][2:0]);
    reg_expect(REG_TRIGGER_POS, pointer, "TRIGGER_POS at the second trigger");
    reg_expect(REG_REWIND_VALID, 32'd200, "REWIND_VALID at the freeze");
    reg_expect(REG_TRIGGERS, 32'd2, "TRIGGERS after the second trigger");
    reg_expect(REG_DET_RUNS, det_runs + 2, "DET_RUNS after the second trigger");
    check_rewind_audio(pointer, 200, 0, "rewind after acceptance");
    i2s_play_audio(0, 8);
    #(10000.0);
    reg_expect(REG_REWIND_PTR, pointer, "REWIND_PTR while frozen");
    reg_expect(REG_REWIND_VALID, 32'd200, "REWIND_VALID while frozen");
    command(CMD_RELEASE);
    #(30.0 * period_ns);
    expect_equal("wake after release", wake, 1'b0);
    reg_expect(REG_REWIND_VALID, 32'd0, "REWIND_VALID after release");

    // the end of A1, which no reference layer writes, holds zeros in the model
    for (int i = 0; i < 128; i++) begin
      spi_tx[i] = 8'h00;
    end
    spi_write(A1_BASE + 24'd3968, 128);
    pool_check(0);
    pool_check(1);
    smoother_windows();

    // same job after a core reset
    core_reset(reset_min_ns());
    wait_init();
    short_schedule_run("one-input layers right after a core reset");
  endtask

  // ---------------------------------------------------------------------------
  // Rarity-guided random run. Following "Semi-Formal Verification", section
  // "Rarity-guided Simulation", the run counts visits of a small abstract
  // state {wake, frozen, busy, host reading RB, privacy} and weights each
  // next action by 1 / count^2 of the states that it has led to, so that the
  // stimulus drifts toward the states seen least.

  localparam int ACTIONS = 12;
  localparam int ACT_STREAM = 0;
  localparam int ACT_READ_RB = 1;
  localparam int ACT_RUN_DETECTOR = 2;
  localparam int ACT_RUN_VERIFIER = 3;
  localparam int ACT_RELEASE = 4;
  localparam int ACT_PRIVACY = 5;
  localparam int ACT_THETA = 6;
  localparam int ACT_TRIGGER_IN_READ = 7;
  localparam int ACT_RELEASE_IN_VERIFY = 8;
  localparam int ACT_WRITE_W = 9;
  localparam int ACT_CTRL = 10;
  localparam int ACT_WAIT = 11;

  localparam int HITS = 8;
  localparam int HIT_TRIGGER_IN_READ = 0;
  localparam int HIT_TRIGGER_IN_FROZEN_READ = 1;
  localparam int HIT_RELEASE_IN_VERIFY = 2;
  localparam int HIT_ACCEPT_WHILE_FROZEN = 3;
  localparam int HIT_TRIGGER_IGNORED = 4;
  localparam int HIT_PRIVACY_IN_RUN = 5;
  localparam int HIT_REFUSED_W_WRITE = 6;
  localparam int HIT_WAKE = 7;

  int          rarity_visits [0:31];
  int          rarity_moves [0:31][0:ACTIONS-1][0:31];
  int          rarity_hits [0:HITS-1];
  int          rarity_actions [0:ACTIONS-1];
  bit          stream_on = 1'b0;
  logic [15:0] stream_lfsr;
  logic [31:0] ctrl_value;
  logic [15:0] theta_value;
  logic [15:0] theta_since_check [$];
  logic [207:0] result_signature = '0;
  int          pool_weights;
  logic signed [7:0] voiceprints [0:3][0:63];
  longint      voiceprint_norm [0:3];
  int          free_w_line;
  logic [7:0]  w_probe_value;
  bit          w_probe_known = 1'b0;

  // observation from the previous step
  logic [31:0] seen_status;
  logic [31:0] seen_pointer;
  logic [31:0] seen_valid;
  logic [31:0] seen_triggers;
  bit          snapshot_held = 1'b0;
  logic [31:0] snapshot_pointer;
  logic [31:0] snapshot_valid;
  logic [31:0] snapshot_trigger_pos;
  bit          interval_release = 1'b0;
  bit          interval_recording = 1'b0;
  bit          interval_restart = 1'b0;
  int          observations = 0;
  realtime     gpio_change_time = 0.0;

  function automatic string hit_name(input int hit);
    case (hit)
      HIT_TRIGGER_IN_READ: return "trigger_during_rewind_read";
      HIT_TRIGGER_IN_FROZEN_READ: return "trigger_during_frozen_rewind_read";
      HIT_RELEASE_IN_VERIFY: return "release_during_verification";
      HIT_ACCEPT_WHILE_FROZEN: return "accept_while_frozen";
      HIT_TRIGGER_IGNORED: return "trigger_ignored_during_verification";
      HIT_PRIVACY_IN_RUN: return "privacy_during_run";
      HIT_REFUSED_W_WRITE: return "refused_w_write";
      default: return "wake";
    endcase
  endfunction

  function automatic string action_name(input int action);
    case (action)
      ACT_STREAM: return "stream";
      ACT_READ_RB: return "read_rb";
      ACT_RUN_DETECTOR: return "run_detector";
      ACT_RUN_VERIFIER: return "run_verifier";
      ACT_RELEASE: return "release";
      ACT_PRIVACY: return "privacy";
      ACT_THETA: return "theta";
      ACT_TRIGGER_IN_READ: return "trigger_in_read";
      ACT_RELEASE_IN_VERIFY: return "release_in_verify";
      ACT_WRITE_W: return "write_w";
      ACT_CTRL: return "ctrl";
      ACT_WAIT: return "wait";
      default: return "unknown";
    endcase
  endfunction

  function automatic int triggers_total(input logic [31:0] triggers);
    return int'(triggers[15:0]);
  endfunction

  // Unique 16-bit audio, so each sample read back names its own position
  task automatic rarity_streamer();
    forever begin
      wait (stream_on);
      stream_lfsr = {1'b0, stream_lfsr[15:1]} ^ (stream_lfsr[0] ? 16'hB400 : 16'h0000);
      i2s_busy = 1'b1;
      i2s_sample(stream_lfsr);
      i2s_busy = 1'b0;
    end
  endtask

  // accept_j = dot_j > 0 and dot_j^2 * 2^16 >= THETA * ee * vv_j
  function automatic bit accept_rule(input logic signed [31:0] dot, input logic [31:0] norm,
                                     input longint voiceprint_norm_value, input logic [15:0] theta);
    longint left;
    longint right;
    left = longint'(dot) * longint'(dot) * 65536;
    right = longint'(theta) * longint'(norm) * voiceprint_norm_value;
    return dot > 0 && left >= right;
  endfunction

  function automatic bit result_matches(input logic [31:0] result, input logic [31:0] dots [0:3],
                                        input logic [31:0] norm, input logic [15:0] theta);
    int first;
    first = 7;
    for (int j = 3; j >= 0; j--) begin
      if (accept_rule(dots[j], norm, voiceprint_norm[j], theta)) begin
        first = j;
      end
    end
    return result[0] == (first != 7) && result[3:1] == 3'(first) && result[11:8] == 4'd4;
  endfunction

  task automatic rarity_setup();
    logic [127:0] line;
    int pool_line;

    load_vectors();
    wait_init();
    program_workload();

    // the POOL descriptor compares four voiceprints, the last two opposite
    pool_line = -1;
    for (int l = workload[2]; l < workload[2] + 16 && pool_line < 0; l++) begin
      if (w_image[l][3:0] == 4'd3) begin
        pool_line = l;
      end
    end
    expect_true(pool_line >= 0, "no POOL descriptor in the verifier schedule");
    pool_weights = w_image[pool_line][78:68];
    line = w_image[pool_line];
    line[94:91] = 4'd4;
    w_line_write(pool_line, line);
    for (int j = 0; j < 4; j++) begin
      voiceprint_norm[j] = 0;
      for (int c = 0; c < 64; c++) begin
        if (j < 2) begin
          voiceprints[j][c] = w_image[pool_weights + 4 * j + c / 16][8 * (c % 16) +: 8];
        end else if (j == 2) begin
          voiceprints[j][c] = 8'(random_range(1, 100) * ((random_next() & 1) ? 1 : -1));
        end else begin
          voiceprints[j][c] = -voiceprints[2][c];
        end
        voiceprint_norm[j] += longint'(voiceprints[j][c]) * longint'(voiceprints[j][c]);
      end
    end
    for (int j = 2; j < 4; j++) begin
      for (int q = 0; q < 4; q++) begin
        for (int i = 0; i < 16; i++) begin
          line[8*i +: 8] = voiceprints[j][16 * q + i];
        end
        w_line_write(pool_weights + 4 * j + q, line);
      end
    end

    free_w_line = 2047;
    expect_true(workload[0] <= free_w_line, "the W image reaches the probe line");
    w_probe_value = 8'h3C;
    spi_write_byte(W_BASE + 24'(16 * free_w_line), w_probe_value);
    w_probe_known = 1'b1;

    // every posterior triggers, every frame runs the detector
    reg_write(REG_SMOOTH, 32'h0800_0001);
    reg_write(REG_DET_FRAMES, 32'd1);
    theta_value = 16'h0000;
    theta_since_check.push_back(theta_value);
    reg_write(REG_THETA, 32'(theta_value));
    ctrl_value = CTRL_LISTEN | CTRL_DETECT | CTRL_VERIFY | CTRL_RECORD;
    reg_write(REG_CTRL, ctrl_value);

    for (int v = 0; v < 65536; v++) begin
      value_index[v] = -1;
    end
    for (int s = 0; s < 32; s++) begin
      rarity_visits[s] = 0;
      for (int a = 0; a < ACTIONS; a++) begin
        rarity_moves[s][a] = '{default: 0};
      end
    end
    rarity_hits = '{default: 0};
    rarity_actions = '{default: 0};
    // a frame (2.56 ms) outlasts a verification at 8 lanes (1.42 ms), so the
    // sequencer still goes idle between frames
    stream_lfsr = 16'hACE1;
    i2s_rate(I2S_FAST);
    i2s_lead_in();
    fork
      rarity_streamer();
    join_none
    stream_on = 1'b1;
    interval_recording = 1'b1;
    gpio_change_time = 0.0;
  endtask

  // Registers, invariants and the abstract state after an action
  task automatic rarity_observe(input bit reading, output int state);
    logic [31:0] status_before;
    logic [31:0] status_after;
    logic [31:0] pointer;
    logic [31:0] valid;
    logic [31:0] trigger_pos;
    logic [31:0] det_runs;
    logic [31:0] triggers;
    logic [31:0] result;
    logic [31:0] dots [0:3];
    logic [31:0] norm;
    logic [31:0] verify_cycles;
    bit idle;
    realtime start;
    logic [7:0] sum_expected;

    start = $realtime;
    status_read(status_before);
    spi_read(REG_BASE + 24'(REG_REWIND_PTR), 12);
    pointer = {spi_rx[3], spi_rx[2], spi_rx[1], spi_rx[0]};
    valid = {spi_rx[7], spi_rx[6], spi_rx[5], spi_rx[4]};
    trigger_pos = {spi_rx[11], spi_rx[10], spi_rx[9], spi_rx[8]};
    spi_read(REG_BASE + 24'(REG_DET_RUNS), 8);
    det_runs = {spi_rx[3], spi_rx[2], spi_rx[1], spi_rx[0]};
    triggers = {spi_rx[7], spi_rx[6], spi_rx[5], spi_rx[4]};
    status_read(status_after);
    idle = ((status_before | status_after) & ST_BUSY) == 0;

    // wake and the freeze come and go together
    expect_equal("STATUS.wake against STATUS.frozen", status_before[3], status_before[4]);
    expect_equal("STATUS.wake against STATUS.frozen", status_after[3], status_after[4]);
    if (wake_rise_time < start && wake_fall_time < start) begin
      expect_equal("wake pin against STATUS.wake", wake, status_after[3]);
    end
    if ($realtime - gpio_change_time > 1000.0) begin
      expect_equal("STATUS.privacy against gpio_in", status_before[5], gpio_in);
    end
    expect_true(valid <= RB_SAMPLES && pointer < RB_SAMPLES && trigger_pos < RB_SAMPLES,
                $sformatf("rewind registers out of range: %0d %0d %0d", pointer, valid, trigger_pos));

    // a frozen snapshot holds until release
    if ((status_before & status_after & ST_FROZEN) != 0) begin
      // The end of privacy restarts REWIND_VALID; what it does to a frozen
      // snapshot is not specified, so only the pointers are held then.
      if (snapshot_held && !interval_release) begin
        expect_equal("REWIND_PTR of a frozen snapshot", pointer, snapshot_pointer);
        if (!interval_restart) begin
          expect_equal("REWIND_VALID of a frozen snapshot", valid, snapshot_valid);
        end
        snapshot_valid = valid;
        expect_equal("TRIGGER_POS of a frozen snapshot", trigger_pos, snapshot_trigger_pos);
      end else begin
        snapshot_held = 1'b1;
        snapshot_pointer = pointer;
        snapshot_valid = valid;
        snapshot_trigger_pos = trigger_pos;
      end
    end else if ((status_after & ST_FROZEN) == 0) begin
      snapshot_held = 1'b0;
    end

    // nothing is recorded while recording cannot happen
    if (observations == 0) begin
      // the first observation only sets the reference values
    end else if (!interval_recording || ((seen_status & ST_FROZEN) != 0 && !interval_release)) begin
      expect_equal("REWIND_PTR while not recording", pointer, seen_pointer);
      if (!interval_restart && !interval_release) begin
        expect_equal("REWIND_VALID while not recording", valid, seen_valid);
      end
    end else if (!interval_restart && !interval_release) begin
      expect_true(valid >= seen_valid, $sformatf("REWIND_VALID fell from %0d to %0d", seen_valid, valid));
    end

    // one trigger for every detector run
    if (idle) begin
      expect_true(triggers_total(triggers) == int'(det_runs) ||
                  triggers_total(triggers) + int'(triggers[31:16]) == int'(det_runs),
                  $sformatf("TRIGGERS 0x%08h against DET_RUNS %0d", triggers, det_runs));
    end
    if (observations > 0 && triggers[31:16] != seen_triggers[31:16]) begin
      rarity_hits[HIT_TRIGGER_IGNORED]++;
    end

    // the last verification follows the accept rule
    reg_read(REG_VERIFY_CYCLES, verify_cycles);
    if (idle && verify_cycles != 0) begin
      spi_read(REG_BASE + 24'(REG_RESULT), 24);
      result = {spi_rx[3], spi_rx[2], spi_rx[1], spi_rx[0]};
      for (int j = 0; j < 4; j++) begin
        dots[j] = {spi_rx[4*j + 7], spi_rx[4*j + 6], spi_rx[4*j + 5], spi_rx[4*j + 4]};
      end
      norm = {spi_rx[23], spi_rx[22], spi_rx[21], spi_rx[20]};
      status_read(status_after);
      // A new verification used one of the THETA values held since the last
      // check. Detector runs renew only RESULT bits 31:16.
      if ((status_after & ST_BUSY) == 0) begin
        // with a window of one the smoothed sum is the posterior
        sum_expected = 8'($signed(result[23:16]) >>> 3);
        expect_equal("RESULT smoothed sum bits 10:3 against the posterior", result[31:24], sum_expected);
        if ({verify_cycles, result[15:0], dots[0], dots[1], dots[2], dots[3], norm} != result_signature) begin
          bit matched;
          matched = 1'b0;
          foreach (theta_since_check[t]) begin
            matched = matched || result_matches(result, dots, norm, theta_since_check[t]);
          end
          expect_equal("DOT2 against -DOT3", dots[2], 32'(-dots[3]));
          expect_true(matched, $sformatf("RESULT 0x%08h against DOT %0d %0d %0d %0d, EMB_NORM %0d, THETA 0x%04h",
                                         result, $signed(dots[0]), $signed(dots[1]), $signed(dots[2]),
                                         $signed(dots[3]), norm, theta_value));
          result_signature = {verify_cycles, result[15:0], dots[0], dots[1], dots[2], dots[3], norm};
        end
        expect_equal("STATUS.accept against RESULT", (status_after & ST_ACCEPT) != 0, result[0]);
        theta_since_check.delete();
        theta_since_check.push_back(theta_value);
      end
    end

    observations++;
    seen_status = status_after;
    seen_pointer = pointer;
    seen_valid = valid;
    seen_triggers = triggers;
    interval_release = 1'b0;
    interval_restart = 1'b0;
    interval_recording = stream_on && (ctrl_value & CTRL_RECORD) != 0 && !gpio_in;

    state = {status_after[3], status_after[4], (status_after & ST_BUSY) != 0, reading, gpio_in};
  endtask

  // Count samples read back before REWIND_PTR and check their order
  task automatic rarity_read_rb(input int count, output bit triggered);
    logic [31:0] status_before;
    logic [31:0] status_after;
    logic [31:0] triggers_before;
    logic [31:0] triggers_after;
    logic [31:0] pointer;
    logic [31:0] valid;
    logic [31:0] pointer_after;
    logic [31:0] valid_after;
    int checked;
    int margin;
    int last_index;
    int index;
    bit frozen;

    status_read(status_before);
    reg_read(REG_TRIGGERS, triggers_before);
    reg_read(REG_REWIND_PTR, pointer);
    reg_read(REG_REWIND_VALID, valid);
    rb_read(int'(pointer) - count, count);
    reg_read(REG_REWIND_PTR, pointer_after);
    reg_read(REG_REWIND_VALID, valid_after);
    reg_read(REG_TRIGGERS, triggers_after);
    status_read(status_after);
    triggered = triggers_total(triggers_after) > triggers_total(triggers_before);
    frozen = (status_before & status_after & ST_FROZEN) != 0 && !interval_release;
    checked = (count < int'(valid)) ? count : int'(valid);

    if (triggered) begin
      rarity_hits[HIT_TRIGGER_IN_READ]++;
    end
    if (frozen) begin
      // the snapshot is exactly the recorded audio before REWIND_PTR
      expect_equal("REWIND_PTR over a frozen read", pointer_after, pointer);
      expect_equal("REWIND_VALID over a frozen read", valid_after, valid);
      if (triggered) begin
        rarity_hits[HIT_TRIGGER_IN_FROZEN_READ]++;
      end
      if (checked > 0) begin
        last_index = value_index[rb_samples[count - 1]];
        expect_true(last_index >= checked - 1,
                    $sformatf("newest frozen sample 0x%04h was never sent", rb_samples[count - 1]));
        for (int m = 0; m < checked && last_index >= checked - 1; m++) begin
          if (rb_samples[count - 1 - m] !== i2s_log[last_index - m]) begin
            fail($sformatf("frozen rewind sample %0d before REWIND_PTR %0d is 0x%04h, expected 0x%04h",
                           m + 1, pointer, rb_samples[count - 1 - m], i2s_log[last_index - m]));
            break;
          end
        end
      end
    end else if (!interval_release && !interval_restart && (status_before & ST_FROZEN) == 0) begin
      // Recording runs on ahead of REWIND_PTR, outside the window read. Only
      // the newest samples may race with the pointer, since the order is free.
      margin = 2;
      last_index = -1;
      for (int m = margin; m < checked - margin; m++) begin
        index = value_index[rb_samples[count - 1 - m]];
        if (index < 0) begin
          fail($sformatf("rewind sample %0d before REWIND_PTR %0d is 0x%04h, which was never sent",
                         m + 1, pointer, rb_samples[count - 1 - m]));
          break;
        end
        if (last_index >= 0 && index != last_index - 1) begin
          fail($sformatf("rewind sample %0d before REWIND_PTR %0d is audio sample %0d after sample %0d",
                         m + 1, pointer, index, last_index));
          break;
        end
        last_index = index;
      end
    end
  endtask

  task automatic rarity_release();
    realtime request_time;
    bit was_high;
    was_high = (wake === 1'b1);
    request_time = $realtime;
    command(CMD_RELEASE);
    interval_release = 1'b1;
    snapshot_held = 1'b0;
    #(30.0 * period_ns);
    if (was_high) begin
      expect_true(wake_falls > 0 && wake_fall_time >= request_time, "wake did not fall after release");
    end
  endtask

  task automatic rarity_write_w();
    logic [31:0] status_before;
    logic [31:0] status_after;
    logic [7:0] value;
    logic [7:0] seen;
    clear_errors();
    status_read(status_before);
    value = 8'(random_next());
    spi_write_byte(W_BASE + 24'(16 * free_w_line), value);
    status_read(status_after);
    if ((status_before & status_after & ST_SEQ_BUSY) != 0) begin
      expect_equal("conflict after a W write during a run", status_after & ST_CONFLICT, ST_CONFLICT);
      rarity_hits[HIT_REFUSED_W_WRITE]++;
    end else if (((status_before | status_after) & ST_SEQ_BUSY) == 0) begin
      expect_equal("conflict after a W write while idle", status_after & ST_CONFLICT, 32'h0);
      w_probe_value = value;
      w_probe_known = 1'b1;
    end else begin
      w_probe_known = 1'b0;
    end
    clear_errors();
    // read back while idle
    spi_read_byte(W_BASE + 24'(16 * free_w_line), seen);
    status_read(status_after);
    if ((status_after & (ST_CONFLICT | ST_SEQ_BUSY)) == 0 && w_probe_known) begin
      expect_equal("W probe byte", seen, w_probe_value);
    end else if ((status_after & (ST_CONFLICT | ST_SEQ_BUSY)) == 0) begin
      w_probe_value = seen;
      w_probe_known = 1'b1;
    end
    clear_errors();
  endtask

  task automatic rarity_act(input int action, output bit reading);
    logic [31:0] status;
    logic [31:0] result;
    bit triggered;
    bit was_frozen;
    int wake_falls_before;
    reading = 1'b0;
    case (action)
      ACT_STREAM: begin
        stream_on = !stream_on;
        if (stream_on) begin
          interval_recording = interval_recording || ((ctrl_value & CTRL_RECORD) != 0 && !gpio_in);
        end else begin
          wait (!i2s_busy);
          #(200.0);
        end
        #(real'(random_range(2, 40)) * 1000.0);
      end
      ACT_READ_RB: begin
        rarity_read_rb(random_range(64, 256), triggered);
        reading = 1'b1;
      end
      ACT_RUN_DETECTOR: begin
        command(CMD_RUN_DETECTOR);
        #(real'(random_range(0, 60)) * 1000.0);
      end
      ACT_RUN_VERIFIER: begin
        status_read(status);
        was_frozen = (status & ST_FROZEN) != 0;
        wake_falls_before = wake_falls;
        command(CMD_RUN_VERIFIER);
        #(real'(random_range(0, 200)) * 1000.0);
        if (was_frozen) begin
          wait_idle(12.0e6, "verification while frozen");
          reg_read(REG_RESULT, result);
          if (result[0] && !interval_release) begin
            rarity_hits[HIT_ACCEPT_WHILE_FROZEN]++;
            expect_equal("wake falls during an accepted verification while frozen", wake_falls, wake_falls_before);
            expect_equal("wake after an accepted verification while frozen", wake, 1'b1);
          end
        end
      end
      ACT_RELEASE: begin
        rarity_release();
      end
      ACT_PRIVACY: begin
        status_read(status);
        if ((status & ST_BUSY) != 0 && !gpio_in) begin
          rarity_hits[HIT_PRIVACY_IN_RUN]++;
        end
        if (gpio_in) begin
          interval_restart = 1'b1;
        end
        gpio_in = !gpio_in;
        gpio_change_time = $realtime;
        if (!gpio_in) begin
          interval_recording = interval_recording || (stream_on && (ctrl_value & CTRL_RECORD) != 0);
        end
        #(real'(random_range(1, 60)) * 1000.0);
      end
      ACT_THETA: begin
        theta_value = (theta_value == 16'h0000) ? 16'hFFFF : 16'h0000;
        theta_since_check.push_back(theta_value);
        reg_write(REG_THETA, 32'(theta_value));
      end
      ACT_TRIGGER_IN_READ: begin
        // no privacy and an idle sequencer, so the run starts at once
        if (gpio_in) begin
          gpio_in = 1'b0;
          gpio_change_time = $realtime;
          interval_restart = 1'b1;
          interval_recording = interval_recording || (stream_on && (ctrl_value & CTRL_RECORD) != 0);
          #(2000.0);
        end
        wait_idle(12.0e6, "sequencer before a trigger during a read");
        command(CMD_RUN_DETECTOR);
        rarity_read_rb(512, triggered);
        reading = 1'b1;
      end
      ACT_RELEASE_IN_VERIFY: begin
        wait_idle(12.0e6, "sequencer before a release during a verification");
        command(CMD_RUN_VERIFIER);
        #(real'(random_range(5, 1000)) * 1000.0);
        status_read(status);
        if ((status & ST_BUSY) != 0) begin
          rarity_hits[HIT_RELEASE_IN_VERIFY]++;
          rarity_release();
          wait_idle(12.0e6, "verification after a release");
          reg_read(REG_RESULT, result);
          status_read(status);
          // no release follows the decision, so an accept leaves wake high
          if (result[0]) begin
            expect_equal("wake after a verification accepted after release", status & ST_WAKE, ST_WAKE);
          end
        end else begin
          rarity_release();
        end
      end
      ACT_WRITE_W: begin
        rarity_write_w();
      end
      ACT_CTRL: begin
        case (random_range(0, 2))
          0: ctrl_value ^= CTRL_DETECT;
          1: ctrl_value ^= CTRL_VERIFY;
          default: begin
            ctrl_value ^= CTRL_RECORD;
            interval_restart = 1'b1;
            if ((ctrl_value & CTRL_RECORD) != 0) begin
              interval_recording = interval_recording || (stream_on && !gpio_in);
            end
          end
        endcase
        reg_write(REG_CTRL, ctrl_value);
      end
      ACT_WAIT: begin
        #(real'(random_range(20, 400)) * 1000.0);
      end
      default: begin
        fail($sformatf("unknown rarity action %0d", action));
      end
    endcase
  endtask

  task automatic test_rarity();
    int   state;
    int   next_state;
    int   action;
    int   steps;
    real  scores [0:ACTIONS-1];
    real  total;
    real  pick;
    real  budget_ns;
    int   moves;
    bit   reading;
    realtime start;

    rarity_setup();
    rarity_observe(1'b0, state);
    rarity_visits[state]++;
    start = $realtime;
    budget_ns = 14.0e6;
    steps = 0;

    while (steps < 160 && $realtime - start < budget_ns) begin
      // weight each action by the rarity of the states it has reached
      total = 0.0;
      for (int a = 0; a < ACTIONS; a++) begin
        moves = 0;
        scores[a] = 0.0;
        for (int s = 0; s < 32; s++) begin
          moves += rarity_moves[state][a][s];
        end
        if (moves == 0) begin
          scores[a] = 1.0;
        end else begin
          for (int s = 0; s < 32; s++) begin
            if (rarity_moves[state][a][s] != 0) begin
              scores[a] += (real'(rarity_moves[state][a][s]) / real'(moves)) /
                           (real'(rarity_visits[s]) * real'(rarity_visits[s]));
            end
          end
        end
        scores[a] += 0.01;
      end

      // the rare handoffs count as states too, so the actions aimed at them
      // weigh most until they have been reached
      scores[ACT_TRIGGER_IN_READ] += 2.0 / (1.0 + real'(rarity_hits[HIT_TRIGGER_IN_READ] * rarity_hits[HIT_TRIGGER_IN_READ]));
      scores[ACT_TRIGGER_IN_READ] += 1.0 / (1.0 + real'(rarity_hits[HIT_TRIGGER_IN_FROZEN_READ] * rarity_hits[HIT_TRIGGER_IN_FROZEN_READ]));
      scores[ACT_RELEASE_IN_VERIFY] += 2.0 / (1.0 + real'(rarity_hits[HIT_RELEASE_IN_VERIFY] * rarity_hits[HIT_RELEASE_IN_VERIFY]));
      for (int a = 0; a < ACTIONS; a++) begin
        total += scores[a];
      end
      pick = total * real'(random_next() % 32'd1000000) / 1.0e6;
      action = ACTIONS - 1;
      for (int a = 0; a < ACTIONS; a++) begin
        if (pick < scores[a]) begin
          action = a;
          break;
        end
        pick -= scores[a];
      end

      rarity_act(action, reading);
      rarity_observe(reading, next_state);
      $display("RARITY step %0d at %0.0f ns: %s, state %05b", steps, $realtime, action_name(action), next_state);
      rarity_actions[action]++;
      rarity_moves[state][action][next_state]++;
      rarity_visits[next_state]++;
      if ((next_state & 16) != 0) begin
        rarity_hits[HIT_WAKE]++;
      end
      state = next_state;
      steps++;
    end

    // final probe of W, once everything is idle
    stream_on = 1'b0;
    gpio_in = 1'b0;
    wait_idle(12.0e6, "end of the rarity run");
    if (w_probe_known) begin
      spi_read(W_BASE + 24'(16 * free_w_line), 1);
      expect_equal("W probe byte at the end", spi_rx[0], w_probe_value);
    end

    $display("RARITY steps %0d over %0.0f ns", steps, $realtime - start);
    for (int a = 0; a < ACTIONS; a++) begin
      $display("RARITY action %s %0d", action_name(a), rarity_actions[a]);
    end
    for (int s = 0; s < 32; s++) begin
      if (rarity_visits[s] != 0) begin
        $display("RARITY state wake=%0d frozen=%0d busy=%0d reading_rb=%0d privacy=%0d visits %0d",
                 (s >> 4) & 1, (s >> 3) & 1, (s >> 2) & 1, (s >> 1) & 1, s & 1, rarity_visits[s]);
      end
    end
    for (int h = 0; h < HITS; h++) begin
      $display("RARITY hit %s %0d", hit_name(h), rarity_hits[h]);
    end
    expect_true(rarity_hits[HIT_TRIGGER_IN_READ] > 0, "no trigger landed during a rewind read");
    expect_true(rarity_hits[HIT_RELEASE_IN_VERIFY] > 0, "no release landed during a verification");
  endtask

  // ---------------------------------------------------------------------------
  // Main

  // One process for each run keeps each body a separate function
  bit test_started = 1'b0;
  bit test_finished = 1'b0;

  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "spi") begin
      test_spi();
      test_finished = 1'b1;
    end
  end

  // odd seeds: spi_cs_n resets and the hand-off sweep; even seeds: core resets
  initial begin
    wait (test_started);
    if (test_name == "resets" && seed % 2 == 1) begin
      test_resets_spi();
      test_resets_handoff();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "resets" && seed % 2 == 0) begin
      test_resets_core();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_race") begin
      test_reset_race();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "rarity") begin
      test_rarity();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "mbist") begin
      test_mbist();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "privacy") begin
      test_privacy();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "privacy_frames") begin
      test_privacy_frames();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "review") begin
      test_review();
      test_finished = 1'b1;
    end
  end

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 10.0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0) begin
      random_state = 32'h1;
    end

    rst_n = 1'b1;
    i2s_sck = 1'b0;
    i2s_ws = 1'b1;
    i2s_sd = 1'b0;
    gpio_in = 1'b0;
    spi_sck = 1'b0;
    spi_cs_n = 1'b0;
    spi_mosi = 1'b0;
    scan_in = 8'h00;
    scan_en = 1'b0;
    test_mode = 1'b0;
    mbist_en = 1'b0;
    spi_expect_ready = 1'b1;
    spi_cs_rise_time = 0.0;
    i2s_rate(I2S_REAL);

    case (test_name)
      "workload": watchdog_ns = 40.0e6;
      "rarity": watchdog_ns = 60.0e6;
      "review": watchdog_ns = 30.0e6;
      "privacy": watchdog_ns = 20.0e6;
      "privacy_frames": watchdog_ns = 30.0e6;
      "reset_race": watchdog_ns = 15.0e6;
      default: watchdog_ns = 10.0e6;
    endcase

    // rst_n falls and spi_cs_n rises after time 0, so that the asynchronous
    // resets and sets act from any start state, also in flops whose clock
    // does not run during the reset
    #(1.0);
    rst_n = 1'b0;
    spi_cs_n = 1'b1;
    #(10.0 * period_ns);
    rst_n = 1'b1;
    #(5.0 * period_ns);
    checks_armed = 1'b1;
    if (spi_miso !== 1'bz) begin
      fail("spi_miso is driven after reset with spi_cs_n high");
    end

    case (test_name)
      "workload", "spi", "resets", "reset_race", "rarity", "mbist", "privacy", "privacy_frames", "review": begin
        test_started = 1'b1;
        wait (test_finished);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    #(1000.0);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  end

endmodule

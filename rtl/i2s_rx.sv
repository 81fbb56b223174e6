// I2S receiver for the left-slot 16-bit PCM sample
module i2s_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        i2s_sck,
  input  logic        i2s_ws,
  input  logic        i2s_sd,
  input  logic        sample_taken,
  output logic [15:0] sample,
  output logic        sample_strobe,
  output logic        sample_pending,
  output logic        sample_overrun
);

  logic        sck_sync;
  logic        ws_sync;
  logic        sd_sync;
  logic        sck_last;
  logic        sck_rise;
  logic        ws_last;
  logic        slot_start;
  logic        slot_active;
  logic [3:0]  bit_count;
  logic [14:0] shift;
  logic        sample_done;

  // input synchronizers
  synchronizer u_sync_sck (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (i2s_sck),
    .q     (sck_sync)
  );

  synchronizer u_sync_ws (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (i2s_ws),
    .q     (ws_sync)
  );

  synchronizer u_sync_sd (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (i2s_sd),
    .q     (sd_sync)
  );

  // bit clock edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sck_last <= 1'b0;
    end else begin
      sck_last <= sck_sync;
    end
  end

  assign sck_rise = sck_sync & ~sck_last;

  // The left slot starts one bit after the fall of ws, so a fall seen at
  // one rising edge makes the next rising edge carry the MSB.
  assign slot_start = ws_last & ~ws_sync;
  assign sample_done = sck_rise & slot_active & (bit_count == 4'd15);

  // slot framing and shift
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ws_last <= 1'b0;
      slot_active <= 1'b0;
      bit_count <= 4'd0;
      shift <= 15'd0;
    end else if (sck_rise) begin
      ws_last <= ws_sync;
      if (slot_start) begin
        slot_active <= 1'b1;
        bit_count <= 4'd0;
      end else if (slot_active) begin
        shift <= {shift[13:0], sd_sync};
        bit_count <= bit_count + 4'd1;
        if (bit_count == 4'd15) begin
          slot_active <= 1'b0;
        end
      end
    end
  end

  // sample hand-off
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= 16'd0;
    end else if (sample_done) begin
      sample <= {shift, sd_sync};
    end
  end

  // The filterbank reads sample in the cycle its sample_taken is high, so a
  // sample completing in that same cycle is a new pending one, not an overrun.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_strobe <= 1'b0;
      sample_pending <= 1'b0;
      sample_overrun <= 1'b0;
    end else begin
      sample_strobe <= sample_done;
      sample_overrun <= sample_done & sample_pending & ~sample_taken;
      if (sample_done) begin
        sample_pending <= 1'b1;
      end else if (sample_taken) begin
        sample_pending <= 1'b0;
      end
    end
  end

endmodule

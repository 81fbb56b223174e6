// Filterbank: 32 band-pass biquads in direct form I with b1 = 0 and b2 = -b0,
// and the band energies. Coefficients and state live in FB, and one 17 x 16
// multiplier in two stages (partial products, then their sum) is shared by
// all bands. A new band starts every 8 cycles and takes 14 cycles from its
// coefficient read to its state write, so two bands overlap in a fixed
// schedule with no conflict on the memory port, the multiplier or a register.
module filterbank (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] sample,
  input  logic        sample_pending,
  input  logic        listen,
  input  logic        restart_req,
  output logic        sample_taken,
  output logic        restart_ack,
  output logic        energy_valid,
  output logic [4:0]  energy_band,
  output logic [31:0] energy_value,
  output logic        frame_end,
  output logic        busy,
  output logic        init_busy,

  input  logic        host_req,
  input  logic        host_we,
  input  logic [8:0]  host_addr,
  input  logic [7:0]  host_wdata,
  output logic        host_ack,
  output logic [7:0]  host_rdata,
  output logic        host_refused,

  input  logic        bist_hold,
  input  logic        bist_en,
  input  logic        bist_op,
  input  logic        bist_write,
  input  logic [9:0]  bist_addr,
  input  logic        bist_data,
  output logic        bist_fail
);

  localparam logic [7:0] FRAME_SAMPLES = 8'd160;
  localparam logic [8:0] SAMPLE_STEPS = 9'd263;

  typedef enum logic [2:0] {
    ST_CLEAR,
    ST_IDLE,
    ST_TAKE,
    ST_RUN,
    ST_DRAIN,
    ST_HOST
  } state_t;

  state_t      state;
  logic        restart_clear;
  logic [4:0]  clear_index;
  logic        take_keep;
  logic [1:0]  drain_count;
  logic [1:0]  host_count;

  logic        restart_go;
  logic        sample_go;
  logic        host_go;
  logic        host_refuse;
  logic        working;

  logic signed [15:0] x1;
  logic signed [15:0] x2;
  logic signed [16:0] x_diff;
  logic [7:0]  sample_count;
  logic        frame_last;

  logic [8:0]  step;
  logic [8:0]  write_step;
  logic        band_issue;
  logic [13:0] band_pipe;

  logic signed [15:0] coef_a1;
  logic signed [15:0] coef_a2;
  logic signed [15:0] y1;
  logic [31:0] energy;
  logic signed [16:0] mult_a;
  logic signed [15:0] mult_b;
  logic signed [25:0] partial_low;
  logic signed [24:0] partial_high;
  logic signed [32:0] product;
  logic signed [34:0] acc;
  logic signed [20:0] rounded;
  logic signed [15:0] y;
  logic [32:0] energy_sum;
  logic [31:0] energy_next;

  logic        mem_men;
  logic        mem_wen;
  logic        mem_ren;
  logic [5:0]  mem_addr;
  logic [63:0] mem_din;
  logic [7:0]  mem_bytes;
  logic [63:0] mem_bm;
  logic [63:0] mem_dout;

  // Requests are levels that drop one cycle after their acknowledge, so a
  // request seen together with its own acknowledge is not a new one.
  assign restart_go = restart_req & ~restart_ack;
  assign sample_go = sample_pending & ~sample_taken;
  assign host_go = host_req & ~host_ack & (state != ST_HOST);

  assign working = (state == ST_CLEAR) | (state == ST_RUN) | (state == ST_DRAIN) | ((state == ST_TAKE) & take_keep);
  assign host_refuse = working | ((state == ST_IDLE) & (restart_go | (sample_go & listen)));

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ST_CLEAR;
      init_busy <= 1'b1;
      restart_clear <= 1'b0;
      clear_index <= 5'd0;
      take_keep <= 1'b0;
      drain_count <= 2'd0;
      host_count <= 2'd0;
      step <= 9'd0;
      sample_taken <= 1'b0;
      restart_ack <= 1'b0;
      frame_end <= 1'b0;
    end else begin
      sample_taken <= 1'b0;
      restart_ack <= 1'b0;
      frame_end <= 1'b0;

      case (state)
        ST_CLEAR: begin
          clear_index <= clear_index + 5'd1;
          if (clear_index == 5'd31) begin
            state <= ST_IDLE;
            init_busy <= 1'b0;
            restart_clear <= 1'b0;
            restart_ack <= restart_clear;
          end
        end

        ST_IDLE: begin
          if (restart_go) begin
            state <= ST_CLEAR;
            restart_clear <= 1'b1;
            clear_index <= 5'd0;
          end else if (sample_go & listen) begin
            state <= ST_TAKE;
            take_keep <= 1'b1;
            sample_taken <= 1'b1;
          end else if (host_go) begin
            state <= ST_HOST;
            host_count <= 2'd0;
          end else if (sample_go) begin
            state <= ST_TAKE;
            take_keep <= 1'b0;
            sample_taken <= 1'b1;
          end
        end

        ST_TAKE: begin
          step <= 9'd0;
          if (take_keep) begin
            state <= ST_RUN;
          end else begin
            state <= ST_IDLE;
          end
        end

        ST_RUN: begin
          step <= step + 9'd1;
          if (step == SAMPLE_STEPS) begin
            frame_end <= frame_last;
            drain_count <= 2'd2;
            if (frame_last) begin
              state <= ST_DRAIN;
            end else begin
              state <= ST_IDLE;
            end
          end
        end

        // keeps the window clock for the features behind frame_end
        ST_DRAIN: begin
          drain_count <= drain_count - 2'd1;
          if (drain_count == 2'd1) begin
            state <= ST_IDLE;
          end
        end

        ST_HOST: begin
          host_count <= host_count + 2'd1;
          if (host_we | (host_count == 2'd2)) begin
            state <= ST_IDLE;
          end
        end

        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  assign busy = (state != ST_IDLE) | sample_taken | restart_ack | energy_valid | frame_end | host_ack;

  // host port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_ack <= 1'b0;
      host_refused <= 1'b0;
      host_rdata <= 8'd0;
    end else begin
      host_ack <= 1'b0;
      host_refused <= 1'b0;
      host_rdata <= 8'd0;
      if (host_go & host_refuse) begin
        host_ack <= 1'b1;
        host_refused <= 1'b1;
      end else if ((state == ST_HOST) & (host_we | (host_count == 2'd2))) begin
        host_ack <= 1'b1;
        if (!host_we) begin
          host_rdata <= mem_dout[{host_addr[2:0], 3'b000} +: 8];
        end
      end
    end
  end

  // input history and frame position, taken with the sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x1 <= 16'sd0;
      x2 <= 16'sd0;
      x_diff <= 17'sd0;
      sample_count <= 8'd0;
      frame_last <= 1'b0;
    end else if ((state == ST_IDLE) & restart_go) begin
      x1 <= 16'sd0;
      x2 <= 16'sd0;
      sample_count <= 8'd0;
    end else if ((state == ST_TAKE) & take_keep) begin
      x_diff <= 17'(signed'(sample)) - 17'(x2);
      x2 <= x1;
      x1 <= signed'(sample);
      frame_last <= (sample_count == FRAME_SAMPLES - 8'd1);
      if (sample_count == FRAME_SAMPLES - 8'd1) begin
        sample_count <= 8'd0;
      end else begin
        sample_count <= sample_count + 8'd1;
      end
    end
  end

  // Band k reads its coefficients at step 8k and band_pipe[i] marks its
  // step 8k + 1 + i. The state word stays in the read register from
  // band_pipe[3] to band_pipe[9], until the next band's coefficients arrive.
  assign band_issue = (state == ST_RUN) & ~step[8] & (step[2:0] == 3'd0);
  assign write_step = step - 9'd14;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_pipe <= 14'd0;
    end else begin
      band_pipe <= {band_pipe[12:0], band_issue};
    end
  end

  // biquad and energy datapath
  assign rounded = 21'((acc + 35'sd8192) >>> 14);
  assign energy_sum = {1'b0, energy} + {9'd0, product[31:8]};
  assign energy_next = energy_sum[32] ? 32'hFFFF_FFFF : energy_sum[31:0];

  // multiplier, product three cycles after its operands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_low <= 26'sd0;
      partial_high <= 25'sd0;
      product <= 33'sd0;
    end else begin
      partial_low <= mult_a * signed'({1'b0, mult_b[7:0]});
      partial_high <= mult_a * signed'(mult_b[15:8]);
      product <= (33'(partial_high) <<< 8) + 33'(partial_low);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_a1 <= 16'sd0;
      coef_a2 <= 16'sd0;
      y1 <= 16'sd0;
      energy <= 32'd0;
      mult_a <= 17'sd0;
      mult_b <= 16'sd0;
      acc <= 35'sd0;
      y <= 16'sd0;
    end else begin
      // coefficients arrive, b0 * (x - x2)
      if (band_pipe[2]) begin
        coef_a1 <= signed'(mem_dout[31:16]);
        coef_a2 <= signed'(mem_dout[47:32]);
        mult_a <= x_diff;
        mult_b <= signed'(mem_dout[15:0]);
      end

      // state arrives, a1 * y1
      if (band_pipe[3]) begin
        mult_a <= 17'(signed'(mem_dout[15:0]));
        mult_b <= coef_a1;
      end

      // a2 * y2
      if (band_pipe[4]) begin
        mult_a <= 17'(signed'(mem_dout[31:16]));
        mult_b <= coef_a2;
      end

      if (band_pipe[5]) begin
        acc <= 35'(product);
      end

      if (band_pipe[6] | band_pipe[7]) begin
        acc <= acc - 35'(product);
      end

      // round and saturate
      if (band_pipe[8]) begin
        if (rounded > 21'sd32767) begin
          y <= 16'sh7FFF;
        end else if (rounded < -21'sd32768) begin
          y <= 16'sh8000;
        end else begin
          y <= 16'(rounded);
        end
      end

      // y * y for the energy, and the rest of the state word
      if (band_pipe[9]) begin
        mult_a <= 17'(y);
        mult_b <= y;
        y1 <= signed'(mem_dout[15:0]);
        energy <= mem_dout[63:32];
      end
    end
  end

  // energy, hand-off at the end of a frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_valid <= 1'b0;
      energy_band <= 5'd0;
      energy_value <= 32'd0;
    end else begin
      energy_valid <= band_pipe[13] & frame_last;
      if (band_pipe[12]) begin
        energy_value <= energy_next;
      end
      if (band_pipe[13]) begin
        energy_band <= write_step[7:3];
      end
    end
  end

  // memory port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_men <= 1'b0;
      mem_wen <= 1'b0;
      mem_ren <= 1'b0;
      mem_addr <= 6'd0;
      mem_din <= 64'd0;
      mem_bytes <= 8'd0;
    end else begin
      mem_men <= 1'b0;
      mem_wen <= 1'b0;
      mem_ren <= 1'b0;

      if (state == ST_CLEAR) begin
        mem_men <= 1'b1;
        mem_wen <= 1'b1;
        mem_addr <= {1'b1, clear_index};
        mem_din <= 64'd0;
        mem_bytes <= 8'hFF;
      end else if (band_issue) begin
        mem_men <= 1'b1;
        mem_ren <= 1'b1;
        mem_addr <= {1'b0, step[7:3]};
      end else if (band_pipe[0]) begin
        mem_men <= 1'b1;
        mem_ren <= 1'b1;
        mem_addr <= {1'b1, step[7:3]};
      end else if (band_pipe[13]) begin
        mem_men <= 1'b1;
        mem_wen <= 1'b1;
        mem_addr <= {1'b1, write_step[7:3]};
        mem_din <= {(frame_last ? 32'd0 : energy_value), y1, y};
        mem_bytes <= 8'hFF;
      end else if ((state == ST_IDLE) & host_go & ~host_refuse) begin
        mem_men <= 1'b1;
        mem_wen <= host_we;
        mem_ren <= ~host_we;
        mem_addr <= host_addr[8:3];
        mem_din <= {8{host_wdata}};
        mem_bytes <= 8'd1 << host_addr[2:0];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      mem_bm[8 * b +: 8] = {8{mem_bytes[b]}};
    end
  end

  sram_64x64 u_fb (
    .clk        (clk),
    .rst_n      (rst_n),
    .men        (mem_men),
    .wen        (mem_wen),
    .ren        (mem_ren),
    .addr       (mem_addr),
    .din        (mem_din),
    .bm         (mem_bm),
    .dout       (mem_dout),
    .bist_hold  (bist_hold),
    .bist_en    (bist_en),
    .bist_op    (bist_op),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_fail  (bist_fail)
  );

endmodule

// Feature window: F as a ring of 128 frames of 32 features. Features are
// gathered into a frame buffer, copied to a hold buffer at frame_done and
// written as four words to slot newest + 1 once the sequencer is idle. The
// sequencer's reads go straight to the macro and win the port, so our own
// clear and frame writes are issued again when a read displaces them.
// While frame_block is high (privacy, and after it until the filterbank has
// restarted), a frame that has not started its write is dropped.
module feature_window (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        feature_valid,
  input  logic [4:0]  feature_band,
  input  logic [7:0]  feature,
  input  logic        frame_done,
  input  logic [6:0]  newest_slot,
  input  logic        frame_block,
  input  logic        seq_busy,
  input  logic        f_rd_en,
  input  logic [8:0]  f_rd_addr,
  output logic [63:0] f_rd_data,
  output logic        frame_written,
  output logic        frame_dropped,
  output logic        busy,
  output logic        init_busy,

  input  logic        host_req,
  input  logic        host_we,
  input  logic [11:0] host_addr,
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

  logic [255:0] gather;
  logic [255:0] hold;
  logic         held;
  logic         copy_wait;
  logic         copy_go;

  logic [9:0]   clear_addr;
  logic         clear_issue;

  logic         writing;
  logic [2:0]   write_word;
  logic [6:0]   write_slot;
  logic         write_start;
  logic         write_issue;
  logic         write_finish;

  logic         host_active;
  logic         host_issue;
  logic [1:0]   host_read_pipe;
  logic         host_go;
  logic         host_refuse;
  logic         host_done;
  logic         host_lost;

  logic         op_men;
  logic         op_wen;
  logic         op_ren;
  logic         op_host;
  logic [8:0]   op_addr;
  logic [63:0]  op_din;
  logic [7:0]   op_bytes;
  logic [63:0]  op_bm;
  logic         displaced;
  logic         op_free;

  logic         mem_men;
  logic         mem_wen;
  logic         mem_ren;
  logic [8:0]   mem_addr;
  logic [63:0]  mem_dout;

  // feature gather
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gather <= 256'd0;
    end else if (feature_valid) begin
      for (int band = 0; band < 32; band++) begin
        if (feature_band == 5'(band)) begin
          gather[8 * band +: 8] <= feature;
        end
      end
    end
  end

  // A frame that completes during a frame write waits for the write to end,
  // because the hold buffer is still being read.
  assign copy_go = (frame_done | copy_wait) & ~writing & ~frame_block;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 256'd0;
      copy_wait <= 1'b0;
      frame_dropped <= 1'b0;
    end else begin
      copy_wait <= (frame_done | copy_wait) & writing & ~frame_block;
      frame_dropped <= copy_go & held;
      if (copy_go) begin
        hold <= gather;
      end
    end
  end

  // own port: the op register keeps an op until a cycle without a sequencer read
  assign displaced = op_men & f_rd_en;
  assign op_free = ~displaced;

  // post-reset clear of all 512 words
  assign clear_issue = init_busy & ~clear_addr[9];

  // frame write
  assign write_start = held & ~frame_block & ~writing & ~seq_busy & ~init_busy & ~host_active & ~frame_written & ~frame_done & ~copy_wait;
  assign write_issue = writing & ~write_word[2];
  assign write_finish = writing & write_word[2] & op_free;

  // Once started, a frame write runs to its end even if the sequencer starts
  // meanwhile, so the slot is never left half written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
      clear_addr <= 10'd0;
      held <= 1'b0;
      writing <= 1'b0;
      write_word <= 3'd0;
      write_slot <= 7'd0;
      frame_written <= 1'b0;
    end else begin
      frame_written <= 1'b0;

      if (clear_issue & op_free) begin
        clear_addr <= clear_addr + 10'd1;
      end
      if (init_busy & clear_addr[9] & op_free) begin
        init_busy <= 1'b0;
      end

      if (write_start) begin
        writing <= 1'b1;
        write_word <= 3'd0;
        write_slot <= newest_slot + 7'd1;
      end else if (write_issue & op_free) begin
        write_word <= write_word + 3'd1;
      end else if (write_finish) begin
        writing <= 1'b0;
        frame_written <= 1'b1;
      end

      if (copy_go) begin
        held <= 1'b1;
      end else if (write_finish | (frame_block & ~writing)) begin
        held <= 1'b0;
      end
    end
  end

  // host port
  assign host_go = host_req & ~host_ack & ~host_active;
  assign host_refuse = init_busy | seq_busy | held | writing | copy_wait | frame_done;
  assign host_lost = op_host & displaced;
  assign host_done = op_host & ~displaced;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_active <= 1'b0;
      host_issue <= 1'b0;
      host_read_pipe <= 2'd0;
      host_ack <= 1'b0;
      host_refused <= 1'b0;
      host_rdata <= 8'd0;
    end else begin
      host_ack <= 1'b0;
      host_refused <= 1'b0;
      host_rdata <= 8'd0;
      host_issue <= 1'b0;
      host_read_pipe <= {host_read_pipe[0], host_done & ~host_we};

      if (host_go & host_refuse) begin
        host_ack <= 1'b1;
        host_refused <= 1'b1;
      end else if (host_go) begin
        host_active <= 1'b1;
        host_issue <= 1'b1;
      end

      // a sequencer read that takes the port turns the access into a refusal
      if (host_lost) begin
        host_active <= 1'b0;
        host_ack <= 1'b1;
        host_refused <= 1'b1;
      end else if (host_done & host_we) begin
        host_active <= 1'b0;
        host_ack <= 1'b1;
      end

      if (host_read_pipe[1]) begin
        host_active <= 1'b0;
        host_ack <= 1'b1;
        host_rdata <= mem_dout[{host_addr[2:0], 3'b000} +: 8];
      end
    end
  end

  // own port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_men <= 1'b0;
      op_wen <= 1'b0;
      op_ren <= 1'b0;
      op_host <= 1'b0;
      op_addr <= 9'd0;
      op_din <= 64'd0;
      op_bytes <= 8'd0;
    end else if (host_lost) begin
      op_men <= 1'b0;
      op_wen <= 1'b0;
      op_ren <= 1'b0;
      op_host <= 1'b0;
    end else if (op_free) begin
      op_men <= 1'b0;
      op_wen <= 1'b0;
      op_ren <= 1'b0;
      op_host <= 1'b0;
      if (clear_issue) begin
        op_men <= 1'b1;
        op_wen <= 1'b1;
        op_addr <= clear_addr[8:0];
        op_din <= 64'd0;
        op_bytes <= 8'hFF;
      end else if (write_issue) begin
        op_men <= 1'b1;
        op_wen <= 1'b1;
        op_addr <= {write_slot, write_word[1:0]};
        op_din <= hold[{write_word[1:0], 6'd0} +: 64];
        op_bytes <= 8'hFF;
      end else if (host_issue) begin
        op_men <= 1'b1;
        op_wen <= host_we;
        op_ren <= ~host_we;
        op_host <= 1'b1;
        op_addr <= host_addr[11:3];
        op_din <= {8{host_wdata}};
        op_bytes <= 8'd1 << host_addr[2:0];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      op_bm[8 * b +: 8] = {8{op_bytes[b]}};
    end
  end

  // sequencer read wins the macro port
  assign mem_men = f_rd_en | op_men;
  assign mem_wen = ~f_rd_en & op_wen;
  assign mem_ren = f_rd_en | op_ren;
  assign mem_addr = f_rd_en ? f_rd_addr : op_addr;

  assign f_rd_data = mem_dout;

  assign busy = init_busy | held | writing | copy_wait | host_active | frame_written | frame_dropped | host_ack;

  sram_512x64 u_f (
    .clk        (clk),
    .rst_n      (rst_n),
    .men        (mem_men),
    .wen        (mem_wen),
    .ren        (mem_ren),
    .addr       (mem_addr),
    .din        (op_din),
    .bm         (op_bm),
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

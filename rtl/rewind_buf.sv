// Rewind buffer: circular recording of samples into RB0 and RB1, with freeze
// and trigger position. Each sample is written with a 16-bit mask into field
// n mod 4 of word n / 4, words 0 to 1023 in RB0 and 1024 to 2047 in RB1. The
// host only reads, and a host read that meets a sample write waits one cycle.
module rewind_buf (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] sample,
  input  logic        sample_strobe,
  input  logic        record,
  input  logic        trigger,
  input  logic        accept,
  input  logic        release_cmd,
  input  logic        restart,
  output logic [12:0] rewind_ptr,
  output logic [13:0] rewind_valid,
  output logic [12:0] trigger_pos,
  output logic        frozen,

  input  logic        host_req,
  input  logic        host_we,
  input  logic [13:0] host_addr,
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
  output logic [1:0]  bist_fail
);

  logic        record_last;
  logic        record_resume;
  logic        sample_write;

  logic        host_start;
  logic        host_read_start;
  logic        read_wait;
  logic        read_issue;
  logic [2:0]  read_pipe;
  logic [63:0] read_word;

  logic        mem_men0;
  logic        mem_men1;
  logic        mem_wen;
  logic        mem_ren;
  logic [9:0]  mem_addr;
  logic [63:0] mem_din;
  logic [3:0]  mem_fields;
  logic [63:0] mem_bm;
  logic [63:0] rb0_dout;
  logic [63:0] rb1_dout;

  assign sample_write = sample_strobe & record & ~frozen;

  // Recording that resumes after record was low starts a new valid count, so
  // the host never sees audio spliced across the gap.
  assign record_resume = record & ~record_last & ~frozen;

  // pointer, valid count, freeze
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_last <= 1'b0;
      rewind_ptr <= 13'd0;
      rewind_valid <= 14'd0;
      trigger_pos <= 13'd0;
      frozen <= 1'b0;
    end else begin
      record_last <= record;

      if (sample_write) begin
        rewind_ptr <= rewind_ptr + 13'd1;
      end

      // a frozen snapshot keeps its count through privacy until release
      if (release_cmd | (restart & ~frozen) | record_resume) begin
        rewind_valid <= 14'd0;
      end else if (sample_write & ~rewind_valid[13]) begin
        rewind_valid <= rewind_valid + 14'd1;
      end

      if (trigger & ~frozen) begin
        trigger_pos <= rewind_ptr;
      end

      if (accept) begin
        frozen <= 1'b1;
      end else if (release_cmd) begin
        frozen <= 1'b0;
      end
    end
  end

  // host port
  assign host_start = host_req & ~host_ack & ~read_wait & ~(|read_pipe);
  assign host_read_start = host_start & ~host_we;
  assign read_issue = (host_read_start | read_wait) & ~sample_write;
  assign host_refused = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wait <= 1'b0;
      read_pipe <= 3'd0;
    end else begin
      read_wait <= (host_read_start | read_wait) & sample_write;
      read_pipe <= {read_pipe[1:0], read_issue};
    end
  end

  assign read_word = host_addr[13] ? rb1_dout : rb0_dout;

  // host writes are acknowledged and dropped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_ack <= 1'b0;
      host_rdata <= 8'd0;
    end else begin
      host_ack <= (host_start & host_we) | read_pipe[2];
      if (read_pipe[2]) begin
        host_rdata <= read_word[{host_addr[2:0], 3'b000} +: 8];
      end else begin
        host_rdata <= 8'd0;
      end
    end
  end

  // memory port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_men0 <= 1'b0;
      mem_men1 <= 1'b0;
      mem_wen <= 1'b0;
      mem_ren <= 1'b0;
      mem_addr <= 10'd0;
      mem_din <= 64'd0;
      mem_fields <= 4'd0;
    end else if (sample_write) begin
      mem_men0 <= ~rewind_ptr[12];
      mem_men1 <= rewind_ptr[12];
      mem_wen <= 1'b1;
      mem_ren <= 1'b0;
      mem_addr <= rewind_ptr[11:2];
      mem_din <= {4{sample}};
      mem_fields <= 4'd1 << rewind_ptr[1:0];
    end else if (read_issue) begin
      mem_men0 <= ~host_addr[13];
      mem_men1 <= host_addr[13];
      mem_wen <= 1'b0;
      mem_ren <= 1'b1;
      mem_addr <= host_addr[12:3];
    end else begin
      mem_men0 <= 1'b0;
      mem_men1 <= 1'b0;
      mem_wen <= 1'b0;
      mem_ren <= 1'b0;
    end
  end

  always_comb begin
    for (int f = 0; f < 4; f++) begin
      mem_bm[16 * f +: 16] = {16{mem_fields[f]}};
    end
  end

  sram_1024x64 u_rb0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .men        (mem_men0),
    .wen        (mem_wen),
    .ren        (mem_ren),
    .addr       (mem_addr),
    .din        (mem_din),
    .bm         (mem_bm),
    .dout       (rb0_dout),
    .bist_hold  (bist_hold),
    .bist_en    (bist_en),
    .bist_op    (bist_op),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_fail  (bist_fail[0])
  );

  sram_1024x64 u_rb1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .men        (mem_men1),
    .wen        (mem_wen),
    .ren        (mem_ren),
    .addr       (mem_addr),
    .din        (mem_din),
    .bm         (mem_bm),
    .dout       (rb1_dout),
    .bist_hold  (bist_hold),
    .bist_en    (bist_en),
    .bist_op    (bist_op),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_fail  (bist_fail[1])
  );

endmodule

// W0 to W3 with the sequencer, verifier_post and host ports.
// The sequencer reads one word of LANES bytes a cycle: at 16 lanes a line from
// W0 and W1 or from W2 and W3, at 8 lanes eight bytes from one macro.
// verifier_post reads 64-bit words while a POOL runs, and the host reads and
// writes single bytes while the sequencer is idle.
module weight_mem #(
  parameter int LANES = 16
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               seq_rd_en,
  input  logic [11:0]        seq_rd_addr,
  output logic [LANES*8-1:0] lane_word,

  input  logic               pool_active,
  input  logic               vp_rd_en,
  input  logic [11:0]        vp_rd_addr,
  output logic [63:0]        vp_rd_data,

  input  logic               seq_busy,
  input  logic               host_req,
  input  logic               host_we,
  input  logic [14:0]        host_addr,
  input  logic [7:0]         host_wdata,
  output logic               host_ack,
  output logic [7:0]         host_rdata,
  output logic               host_refused,

  input  logic               bist_hold,
  input  logic               bist_en,
  input  logic               bist_op,
  input  logic               bist_write,
  input  logic [9:0]         bist_addr,
  input  logic               bist_data,
  output logic [3:0]         bist_fail
);

  typedef enum logic [2:0] {
    HOST_IDLE,
    HOST_ACCESS,
    HOST_WAIT,
    HOST_READ,
    HOST_ACK
  } host_state_t;

  host_state_t host_state;
  logic        host_drive;
  logic        host_write;
  logic [1:0]  host_macro;
  logic [9:0]  host_word;
  logic [2:0]  host_byte;
  logic [7:0]  host_data;

  logic [1:0]  seq_macro;
  logic [9:0]  seq_word;
  logic [1:0]  vp_macro;
  logic [9:0]  vp_word;
  logic        vp_read;

  logic [3:0]  macro_en;
  logic        macro_we;
  logic [9:0]  macro_addr;
  logic [63:0] macro_din;
  logic [63:0] macro_bm;
  logic [63:0] macro_dout [4];

  logic        read_any;
  logic [1:0]  read_macro;
  logic        read_issued;
  logic [1:0]  issued_macro;
  logic [1:0]  loaded_macro;
  logic [63:0] word_out;

  // address mapping
  if (LANES == 16) begin : g_map16
    assign seq_macro = {seq_rd_addr[10], 1'b0};
    assign seq_word = seq_rd_addr[9:0];
    assign vp_macro = {vp_rd_addr[11], vp_rd_addr[0]};
    assign vp_word = vp_rd_addr[10:1];
  end else begin : g_map8
    assign seq_macro = seq_rd_addr[11:10];
    assign seq_word = seq_rd_addr[9:0];
    assign vp_macro = vp_rd_addr[11:10];
    assign vp_word = vp_rd_addr[9:0];
  end

  assign vp_read = pool_active & vp_rd_en;

  // macro inputs
  always_comb begin
    macro_en = 4'd0;
    macro_we = 1'b0;
    macro_addr = seq_word;
    macro_din = {8{host_data}};
    macro_bm = 64'hFF << (8 * host_byte);
    read_any = 1'b0;
    read_macro = seq_macro;
    if (host_drive) begin
      macro_en[host_macro] = 1'b1;
      macro_we = host_write;
      macro_addr = host_word;
      read_any = ~host_write;
      read_macro = host_macro;
    end else if (vp_read) begin
      macro_en[vp_macro] = 1'b1;
      macro_addr = vp_word;
      read_any = 1'b1;
      read_macro = vp_macro;
    end else if (seq_rd_en) begin
      macro_en[seq_macro] = 1'b1;
      if (LANES == 16) begin
        macro_en[seq_macro + 2'd1] = 1'b1;
      end
      read_any = 1'b1;
    end
  end

  // macros
  sram_1024x64 u_w0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .men        (macro_en[0]),
    .wen        (macro_we),
    .ren        (~macro_we),
    .addr       (macro_addr),
    .din        (macro_din),
    .bm         (macro_bm),
    .dout       (macro_dout[0]),
    .bist_hold  (bist_hold),
    .bist_en    (bist_en),
    .bist_op    (bist_op),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_fail  (bist_fail[0])
  );

  sram_1024x64 u_w1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .men        (macro_en[1]),
    .wen        (macro_we),
    .ren        (~macro_we),
    .addr       (macro_addr),
    .din        (macro_din),
    .bm         (macro_bm),
    .dout       (macro_dout[1]),
    .bist_hold  (bist_hold),
    .bist_en    (bist_en),
    .bist_op    (bist_op),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_fail  (bist_fail[1])
  );

  sram_1024x64 u_w2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .men        (macro_en[2]),
    .wen        (macro_we),
    .ren        (~macro_we),
    .addr       (macro_addr),
    .din        (macro_din),
    .bm         (macro_bm),
    .dout       (macro_dout[2]),
    .bist_hold  (bist_hold),
    .bist_en    (bist_en),
    .bist_op    (bist_op),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_fail  (bist_fail[2])
  );

  sram_1024x64 u_w3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .men        (macro_en[3]),
    .wen        (macro_we),
    .ren        (~macro_we),
    .addr       (macro_addr),
    .din        (macro_din),
    .bm         (macro_bm),
    .dout       (macro_dout[3]),
    .bist_hold  (bist_hold),
    .bist_en    (bist_en),
    .bist_op    (bist_op),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_fail  (bist_fail[3])
  );

  // read select, aligned with the read registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      issued_macro <= 2'd0;
      loaded_macro <= 2'd0;
    end else begin
      read_issued <= read_any;
      if (read_any) begin
        issued_macro <= read_macro;
      end
      if (read_issued) begin
        loaded_macro <= issued_macro;
      end
    end
  end

  assign word_out = macro_dout[loaded_macro];
  assign vp_rd_data = word_out;

  if (LANES == 16) begin : g_lanes16
    assign lane_word = {macro_dout[{loaded_macro[1], 1'b1}], macro_dout[{loaded_macro[1], 1'b0}]};
  end else begin : g_lanes8
    assign lane_word = word_out;
  end

  // host port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_state <= HOST_IDLE;
      host_drive <= 1'b0;
      host_write <= 1'b0;
      host_macro <= 2'd0;
      host_word <= 10'd0;
      host_byte <= 3'd0;
      host_data <= 8'd0;
      host_ack <= 1'b0;
      host_rdata <= 8'd0;
      host_refused <= 1'b0;
    end else begin
      host_drive <= 1'b0;
      host_ack <= 1'b0;
      case (host_state)
        HOST_IDLE: begin
          host_refused <= 1'b0;
          if (host_req) begin
            if (seq_busy) begin
              host_ack <= 1'b1;
              host_refused <= 1'b1;
              host_rdata <= 8'd0;
              host_state <= HOST_ACK;
            end else begin
              host_drive <= 1'b1;
              host_write <= host_we;
              host_data <= host_wdata;
              host_byte <= host_addr[2:0];
              if (LANES == 16) begin
                host_macro <= {host_addr[14], host_addr[3]};
                host_word <= host_addr[13:4];
              end else begin
                host_macro <= host_addr[14:13];
                host_word <= host_addr[12:3];
              end
              host_state <= HOST_ACCESS;
            end
          end
        end
        HOST_ACCESS: begin
          if (host_write) begin
            host_ack <= 1'b1;
            host_rdata <= 8'd0;
            host_state <= HOST_ACK;
          end else begin
            host_state <= HOST_WAIT;
          end
        end
        HOST_WAIT: begin
          host_state <= HOST_READ;
        end
        HOST_READ: begin
          host_ack <= 1'b1;
          host_rdata <= word_out[8*host_byte +: 8];
          host_state <= HOST_ACK;
        end
        default: begin
          host_state <= HOST_IDLE;
        end
      endcase
    end
  end

endmodule

// A0 and A1 with the sequencer, requant, verifier_post and host ports.
// A layer reads one bank and requant writes the other, so the two never meet
// on a macro. verifier_post reads words and writes bytes while a POOL runs,
// and the host reads and writes single bytes while the sequencer is idle.
module act_mem (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        seq_rd_en,
  input  logic        seq_rd_bank,
  input  logic [8:0]  seq_rd_addr,
  output logic [63:0] rd_data,

  input  logic        wr_en,
  input  logic        wr_bank,
  input  logic [8:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [7:0]  wr_mask,

  input  logic        pool_active,
  input  logic        vp_rd_en,
  input  logic        vp_rd_bank,
  input  logic [8:0]  vp_rd_addr,
  input  logic        vp_wr_en,
  input  logic        vp_wr_bank,
  input  logic [11:0] vp_wr_addr,
  input  logic [7:0]  vp_wr_data,

  input  logic        seq_busy,
  input  logic        host_req,
  input  logic        host_we,
  input  logic [12:0] host_addr,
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
  logic        host_bank;
  logic [8:0]  host_word;
  logic [2:0]  host_byte;
  logic [7:0]  host_data;

  logic        vp_read;
  logic        vp_write;

  logic [1:0]  macro_en;
  logic [1:0]  macro_we;
  logic [8:0]  macro_addr [2];
  logic [63:0] macro_din [2];
  logic [63:0] macro_bm [2];
  logic [63:0] macro_dout [2];
  logic [63:0] wr_bits;

  logic        read_any;
  logic        read_bank;
  logic        read_issued;
  logic        issued_bank;
  logic        loaded_bank;

  assign vp_read = pool_active & vp_rd_en;
  assign vp_write = pool_active & vp_wr_en;

  for (genvar i = 0; i < 8; i++) begin : g_mask
    assign wr_bits[8*i +: 8] = {8{wr_mask[i]}};
  end

  // macro inputs, one owner for each bank
  always_comb begin
    read_any = 1'b0;
    read_bank = seq_rd_bank;
    for (int b = 0; b < 2; b++) begin
      macro_en[b] = 1'b0;
      macro_we[b] = 1'b0;
      macro_addr[b] = seq_rd_addr;
      macro_din[b] = wr_data;
      macro_bm[b] = wr_bits;
      if (host_drive) begin
        if (host_bank == 1'(b)) begin
          macro_en[b] = 1'b1;
          macro_we[b] = host_write;
          macro_addr[b] = host_word;
          macro_din[b] = {8{host_data}};
          macro_bm[b] = 64'hFF << (8 * host_byte);
        end
      end else if (vp_write && vp_wr_bank == 1'(b)) begin
        macro_en[b] = 1'b1;
        macro_we[b] = 1'b1;
        macro_addr[b] = vp_wr_addr[11:3];
        macro_din[b] = {8{vp_wr_data}};
        macro_bm[b] = 64'hFF << (8 * vp_wr_addr[2:0]);
      end else if (vp_read && vp_rd_bank == 1'(b)) begin
        macro_en[b] = 1'b1;
        macro_addr[b] = vp_rd_addr;
      end else if (wr_en && wr_bank == 1'(b)) begin
        macro_en[b] = 1'b1;
        macro_we[b] = 1'b1;
        macro_addr[b] = wr_addr;
      end else if (seq_rd_en && seq_rd_bank == 1'(b)) begin
        macro_en[b] = 1'b1;
      end
    end
    if (host_drive) begin
      read_any = ~host_write;
      read_bank = host_bank;
    end else if (vp_read && !(vp_write && vp_wr_bank == vp_rd_bank)) begin
      read_any = 1'b1;
      read_bank = vp_rd_bank;
    end else if (seq_rd_en && !(wr_en && wr_bank == seq_rd_bank)) begin
      read_any = 1'b1;
      read_bank = seq_rd_bank;
    end
  end

  // macros
  sram_512x64 u_a0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .men        (macro_en[0]),
    .wen        (macro_we[0]),
    .ren        (~macro_we[0]),
    .addr       (macro_addr[0]),
    .din        (macro_din[0]),
    .bm         (macro_bm[0]),
    .dout       (macro_dout[0]),
    .bist_hold  (bist_hold),
    .bist_en    (bist_en),
    .bist_op    (bist_op),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_fail  (bist_fail[0])
  );

  sram_512x64 u_a1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .men        (macro_en[1]),
    .wen        (macro_we[1]),
    .ren        (~macro_we[1]),
    .addr       (macro_addr[1]),
    .din        (macro_din[1]),
    .bm         (macro_bm[1]),
    .dout       (macro_dout[1]),
    .bist_hold  (bist_hold),
    .bist_en    (bist_en),
    .bist_op    (bist_op),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_fail  (bist_fail[1])
  );

  // read select, aligned with the read registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      issued_bank <= 1'b0;
      loaded_bank <= 1'b0;
    end else begin
      read_issued <= read_any;
      if (read_any) begin
        issued_bank <= read_bank;
      end
      if (read_issued) begin
        loaded_bank <= issued_bank;
      end
    end
  end

  assign rd_data = macro_dout[loaded_bank];

  // host port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_state <= HOST_IDLE;
      host_drive <= 1'b0;
      host_write <= 1'b0;
      host_bank <= 1'b0;
      host_word <= 9'd0;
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
              host_bank <= host_addr[12];
              host_word <= host_addr[11:3];
              host_byte <= host_addr[2:0];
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
          host_rdata <= rd_data[8*host_byte +: 8];
          host_state <= HOST_ACK;
        end
        default: begin
          host_state <= HOST_IDLE;
        end
      endcase
    end
  end

endmodule

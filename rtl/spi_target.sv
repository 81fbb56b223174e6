// SPI target in mode 0 with a byte-wise hand-off to the core clock.
// The frame logic runs on spi_clk, is reset by spi_cs_n high, and turns each
// data byte into one request on the host bus through a request toggle and
// held hand-off registers. The core answers through an acknowledge toggle and
// a held read register, which the SCK side uses only once the acknowledge has
// passed its synchronizer. A pad reset inside a frame blocks the frame logic
// until the first rising edge of the next frame.
module spi_target (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        spi_clk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  input  logic        port_rst_n,
  input  logic        test_mode,
  output logic        spi_miso,
  output logic        spi_miso_oe,
  output logic        hb_req,
  output logic        hb_we,
  output logic [23:0] hb_addr,
  output logic [7:0]  hb_wdata,
  input  logic        hb_done,
  input  logic [7:0]  hb_rdata
);

  localparam logic [7:0] WRITE_COMMAND = 8'h02;
  localparam logic [7:0] READ_COMMAND = 8'h03;

  // frame resets
  logic frame_rst_n;
  logic first_edge_set_n;
  logic first_edge;
  logic blocked;
  logic frame_live;

  // frame logic
  logic [2:0]  bit_count;
  logic [2:0]  byte_count;
  logic [6:0]  shift_in;
  logic        read_frame;
  logic        write_frame;
  logic [23:0] address;
  logic        frame_ready;
  logic        read_requested;
  logic        miso_bit;
  logic [6:0]  shift_out;

  // hand-off registers
  logic        request_toggle;
  logic [23:0] handoff_addr;
  logic        handoff_we;
  logic [7:0]  handoff_wdata;
  logic        overrun;
  logic        late;
  logic        ack_sync;
  logic        ready_sync;

  // core side
  logic        core_ready;
  logic        request_sync;
  logic        request_seen;
  logic        ack_toggle;
  logic [7:0]  read_data;

  // frame events
  logic [7:0]  byte_in;
  logic [23:0] full_address;
  logic        byte_end;
  logic        command_end;
  logic        address_end;
  logic        data_end;
  logic        outstanding;
  logic        status_take;
  logic        write_send;
  logic        write_drop;
  logic        read_send;
  logic        read_answer;
  logic        read_late;
  logic [7:0]  status_byte;
  logic [7:0]  next_out;

  assign spi_miso_oe = ~spi_cs_n;
  assign spi_miso = miso_bit;

  // A pad reset clears the frame at once, but its release may fall inside a
  // frame. The blocked flop keeps the frame logic still until first_edge marks
  // the opening edge of a new frame, so the rest of a cut frame is dropped.
  assign frame_rst_n = test_mode ? port_rst_n : (port_rst_n & ~spi_cs_n);
  assign first_edge_set_n = test_mode ? port_rst_n : ~spi_cs_n;
  assign frame_live = ~blocked | first_edge;

  always_ff @(posedge spi_clk or negedge first_edge_set_n) begin
    if (!first_edge_set_n) begin
      first_edge <= 1'b1;
    end else begin
      first_edge <= 1'b0;
    end
  end

  always_ff @(posedge spi_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      blocked <= 1'b1;
    end else if (first_edge) begin
      blocked <= 1'b0;
    end
  end

  // byte decode
  assign byte_in = {shift_in, spi_mosi};
  assign full_address = {address[15:0], byte_in};
  assign byte_end = (bit_count == 3'd7);
  assign command_end = byte_end & (byte_count == 3'd0);
  assign address_end = byte_end & (byte_count == 3'd3);
  assign data_end = byte_end & (byte_count == 3'd4);
  assign outstanding = request_toggle ^ ack_sync;

  // hand-off decisions
  assign status_take = frame_live & address_end & (read_frame | write_frame);
  assign write_send = frame_live & write_frame & data_end & frame_ready & ~outstanding;
  assign write_drop = frame_live & write_frame & data_end & frame_ready & outstanding;
  assign read_send = frame_live & read_frame & ~outstanding
                     & ((address_end & ready_sync) | (data_end & frame_ready));
  assign read_answer = read_frame & data_end & read_requested & ~outstanding;
  assign read_late = frame_live & read_frame & data_end & frame_ready & ~read_answer;

  assign status_byte = {5'd0, late, overrun, ready_sync};

  // read_data is held by the core from the acknowledge until the next
  // request, and read_answer includes the synchronized acknowledge
  always_comb begin
    if (read_frame & address_end) begin
      next_out = status_byte;
    end else if (read_answer) begin
      next_out = read_data;
    end else begin
      next_out = 8'd0;
    end
  end

  // frame logic
  always_ff @(posedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count <= 3'd0;
      byte_count <= 3'd0;
      shift_in <= 7'd0;
      read_frame <= 1'b0;
      write_frame <= 1'b0;
      address <= 24'd0;
      frame_ready <= 1'b0;
      read_requested <= 1'b0;
      miso_bit <= 1'b0;
      shift_out <= 7'd0;
    end else if (frame_live) begin
      bit_count <= bit_count + 3'd1;
      shift_in <= byte_in[6:0];

      if (byte_end && byte_count != 3'd4) begin
        byte_count <= byte_count + 3'd1;
      end

      if (command_end) begin
        read_frame <= (byte_in == READ_COMMAND);
        write_frame <= (byte_in == WRITE_COMMAND);
      end

      if (byte_end && (byte_count == 3'd1 || byte_count == 3'd2)) begin
        address <= full_address;
      end else if (address_end) begin
        address <= read_frame ? full_address + 24'd1 : full_address;
      end else if (data_end) begin
        address <= address + 24'd1;
      end

      if (address_end) begin
        frame_ready <= ready_sync;
      end

      if (address_end || data_end) begin
        read_requested <= read_send;
      end

      // frame bit n leaves from edge n - 1
      if (byte_end) begin
        miso_bit <= next_out[7];
        shift_out <= next_out[6:0];
      end else begin
        miso_bit <= shift_out[6];
        shift_out <= {shift_out[5:0], 1'b0};
      end
    end
  end

  // hand-off registers, kept through spi_cs_n
  always_ff @(posedge spi_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      request_toggle <= 1'b0;
      handoff_addr <= 24'd0;
      handoff_we <= 1'b0;
      handoff_wdata <= 8'd0;
    end else if (write_send || read_send) begin
      request_toggle <= ~request_toggle;
      handoff_addr <= address_end ? full_address : address;
      handoff_we <= write_frame;
      handoff_wdata <= byte_in;
    end
  end

  // status flags, reported in the next frame
  always_ff @(posedge spi_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      overrun <= 1'b0;
      late <= 1'b0;
    end else begin
      if (write_drop) begin
        overrun <= 1'b1;
      end else if (status_take) begin
        overrun <= 1'b0;
      end

      if (read_late) begin
        late <= 1'b1;
      end else if (status_take) begin
        late <= 1'b0;
      end
    end
  end

  synchronizer u_ack_sync (
    .clk   (spi_clk),
    .rst_n (port_rst_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  synchronizer u_ready_sync (
    .clk   (spi_clk),
    .rst_n (port_rst_n),
    .d     (core_ready),
    .q     (ready_sync)
  );

  // core side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  synchronizer u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      hb_req <= 1'b0;
      hb_we <= 1'b0;
      hb_addr <= 24'd0;
      hb_wdata <= 8'd0;
    end else begin
      request_seen <= request_sync;
      hb_req <= request_sync ^ request_seen;
      if (request_sync ^ request_seen) begin
        hb_we <= handoff_we;
        hb_addr <= handoff_addr;
        hb_wdata <= handoff_wdata;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_toggle <= 1'b0;
      read_data <= 8'd0;
    end else if (hb_done) begin
      ack_toggle <= ~ack_toggle;
      if (!hb_we) begin
        read_data <= hb_rdata;
      end
    end
  end

endmodule

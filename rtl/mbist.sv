// Memory self-test: March C- over all ten SRAMs through their BIST ports.
// A rise of the synchronized mbist_en holds the functional enables for one
// cycle, switches the wrappers to BIST and issues one operation a cycle over
// addresses 0 to 1023. Each wrapper reports a read mismatch three cycles after
// the read, kept here as a sticky bit per memory until the next test or reset.
module mbist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       mbist_en,
  input  logic [9:0] bist_fail,
  output logic       bist_hold,
  output logic       bist_en,
  output logic       bist_op,
  output logic       bist_write,
  output logic [9:0] bist_addr,
  output logic       bist_data,
  output logic       mbist_done,
  output logic       mbist_fail,
  output logic [9:0] mbist_status
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    MARCH,
    DRAIN,
    LEAVE,
    FINISHED
  } state_t;

  // the last read's mismatch arrives three cycles after it is issued
  localparam logic [2:0] DRAIN_CYCLES = 3'd4;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  state_t     state;
  logic       enable_sync;
  logic [2:0] element;
  logic [9:0] address;
  logic       second_op;
  logic [2:0] drain_count;

  // march position
  logic       two_ops;
  logic       descending;
  logic       op_write;
  logic       op_data;
  logic       element_last_op;
  logic       address_last;
  logic       march_last;

  synchronizer u_enable_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mbist_en),
    .q     (enable_sync)
  );

  // elements: any(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) any(r0)
  always_comb begin
    two_ops = (element != 3'd0) && (element != LAST_ELEMENT);
    descending = (element == 3'd3) || (element == 3'd4);

    if (element == 3'd0) begin
      op_write = 1'b1;
      op_data = 1'b0;
    end else if (element == LAST_ELEMENT) begin
      op_write = 1'b0;
      op_data = 1'b0;
    end else begin
      op_write = second_op;
      op_data = ~(element[0] ^ second_op);
    end
  end

  assign element_last_op = ~two_ops | second_op;
  assign address_last = descending ? (address == 10'd0) : (address == 10'd1023);
  assign march_last = element_last_op & address_last & (element == LAST_ELEMENT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= 3'd0;
      address <= 10'd0;
      second_op <= 1'b0;
      drain_count <= 3'd0;
      bist_hold <= 1'b0;
      bist_en <= 1'b0;
      bist_op <= 1'b0;
      bist_write <= 1'b0;
      bist_addr <= 10'd0;
      bist_data <= 1'b0;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (enable_sync) begin
            state <= ENTER;
            bist_hold <= 1'b1;
            element <= 3'd0;
            address <= 10'd0;
            second_op <= 1'b0;
          end
        end

        ENTER: begin
          state <= MARCH;
          bist_en <= 1'b1;
        end

        MARCH: begin
          bist_op <= 1'b1;
          bist_write <= op_write;
          bist_addr <= address;
          bist_data <= op_data;

          if (!element_last_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (!address_last) begin
              address <= descending ? address - 10'd1 : address + 10'd1;
            end else begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 10'd1023 : 10'd0;
            end
          end

          if (march_last || !enable_sync) begin
            state <= DRAIN;
            drain_count <= 3'd0;
          end
        end

        DRAIN: begin
          bist_op <= 1'b0;
          drain_count <= drain_count + 3'd1;
          if (drain_count == DRAIN_CYCLES) begin
            state <= LEAVE;
            bist_en <= 1'b0;
          end
        end

        LEAVE: begin
          bist_hold <= 1'b0;
          if (enable_sync) begin
            state <= FINISHED;
            mbist_done <= 1'b1;
            mbist_fail <= |mbist_status;
          end else begin
            state <= IDLE;
          end
        end

        FINISHED: begin
          if (!enable_sync) begin
            state <= IDLE;
            mbist_done <= 1'b0;
            mbist_fail <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // sticky result per memory, W0 in bit 0 to RB1 in bit 9
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_status <= 10'd0;
    end else if (state == IDLE && enable_sync) begin
      mbist_status <= 10'd0;
    end else begin
      mbist_status <= mbist_status | bist_fail;
    end
  end

endmodule

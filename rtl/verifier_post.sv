// Attention pooling and cosine scoring for the verifier. We pool one channel
// at a time, with a first pass over the attention scores for the maximum and
// a second pass that reads score and feature in turn and sums the softmax
// weights and the weighted features. A serial divider turns the two sums into
// the embedding byte while the next channel's first pass runs, and the byte
// is written back and multiplied into the norm and voiceprint sums on the
// same multiplier. After the last channel a serial multiplier forms both
// sides of every acceptance test.
module verifier_post (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pool_req,
  input  logic        pool_h_bank,
  input  logic        pool_a_bank,
  input  logic [9:0]  pool_channels,
  input  logic [7:0]  pool_steps,
  input  logic [11:0] pool_h_base,
  input  logic [11:0] pool_a_base,
  input  logic [10:0] pool_vp_line,
  input  logic [3:0]  pool_vp_count,
  input  logic [11:0] pool_emb_base,
  input  logic [15:0] theta,
  input  logic [63:0] a_rd_data,
  input  logic [63:0] w_rd_data,
  output logic        pool_ack,
  output logic        pool_done,
  output logic        a_rd_en,
  output logic        a_rd_bank,
  output logic [8:0]  a_rd_addr,
  output logic        a_wr_en,
  output logic        a_wr_bank,
  output logic [11:0] a_wr_addr,
  output logic [7:0]  a_wr_data,
  output logic        w_rd_en,
  output logic [11:0] w_rd_addr,
  output logic        accept,
  output logic [2:0]  match_index,
  output logic [3:0]  compared,
  output logic [31:0] dot0,
  output logic [31:0] dot1,
  output logic [31:0] dot2,
  output logic [31:0] dot3,
  output logic [31:0] emb_norm,
  output logic        busy
);

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_MAX,
    STATE_WEIGHT_SCORE,
    STATE_WEIGHT_FEATURE,
    STATE_CLOSE,
    STATE_DRAIN,
    STATE_NORM,
    STATE_NORM_STORE,
    STATE_SELECT,
    STATE_SQUARE,
    STATE_SQUARE_STORE,
    STATE_PRODUCT,
    STATE_COMPARE,
    STATE_DECIDE,
    STATE_DONE,
    STATE_RELEASE
  } state_t;

  typedef enum logic [1:0] {
    KIND_MAX,
    KIND_SCORE,
    KIND_FEATURE,
    KIND_CLOSE
  } kind_t;

  typedef enum logic [2:0] {
    BACK_IDLE,
    BACK_LOAD,
    BACK_DIVIDE,
    BACK_RESULT,
    BACK_OUTPUT
  } back_state_t;

  // Softmax weight of one score below the maximum
  function automatic logic [15:0] softmax_weight(input logic [7:0] distance);
    logic [15:0] base;
    case (distance[3:0])
      4'd0:    base = 16'd32768;
      4'd1:    base = 16'd31379;
      4'd2:    base = 16'd30048;
      4'd3:    base = 16'd28774;
      4'd4:    base = 16'd27554;
      4'd5:    base = 16'd26386;
      4'd6:    base = 16'd25268;
      4'd7:    base = 16'd24196;
      4'd8:    base = 16'd23170;
      4'd9:    base = 16'd22188;
      4'd10:   base = 16'd21247;
      4'd11:   base = 16'd20347;
      4'd12:   base = 16'd19484;
      4'd13:   base = 16'd18658;
      4'd14:   base = 16'd17867;
      default: base = 16'd17109;
    endcase
    return base >> distance[7:4];
  endfunction

  state_t      state;
  logic        h_bank;
  logic        a_bank;
  logic [9:0]  channels;
  logic [7:0]  steps;
  logic [11:0] vp_word_base;
  logic [2:0]  vp_count;
  logic [15:0] theta_job;
  logic [7:0]  step;
  logic [9:0]  channel;
  logic [11:0] score_channel_address;
  logic [11:0] feature_channel_address;
  logic [11:0] score_address;
  logic [11:0] feature_address;
  logic        backend_busy;

  logic        job_start;
  logic        last_step;
  logic        last_channel;
  logic [11:0] stride;
  logic        issue_read;
  logic        issue_bank;
  logic [11:0] issue_address;
  logic        issue_tag;
  kind_t       issue_kind;

  assign job_start = (state == STATE_IDLE) && pool_req;
  assign last_step = (step == steps - 8'd1);
  assign last_channel = (channel == channels - 10'd1);
  assign stride = {2'b00, channels};

  // Read issue
  // The second pass of a channel starts only when the back end is free,
  // because the back end borrows the pooling multiplier for its sums.
  always_comb begin
    issue_read = 1'b0;
    issue_bank = a_bank;
    issue_address = score_address;
    issue_tag = 1'b0;
    issue_kind = KIND_MAX;
    case (state)
      STATE_MAX: begin
        issue_read = 1'b1;
        issue_tag = 1'b1;
      end
      STATE_WEIGHT_SCORE: begin
        if (step != 8'd0 || !backend_busy) begin
          issue_read = 1'b1;
          issue_tag = 1'b1;
          issue_kind = KIND_SCORE;
        end
      end
      STATE_WEIGHT_FEATURE: begin
        issue_read = 1'b1;
        issue_bank = h_bank;
        issue_address = feature_address;
        issue_tag = 1'b1;
        issue_kind = KIND_FEATURE;
      end
      STATE_CLOSE: begin
        if (!backend_busy) begin
          issue_tag = 1'b1;
          issue_kind = KIND_CLOSE;
        end
      end
      default: begin
      end
    endcase
  end

  // Multiplier and comparison handshakes
  logic [5:0]  multiply_count;
  logic        multiply_last;
  logic [2:0]  vp_index;
  logic        selected_positive;

  assign multiply_last = (multiply_count == 6'd36);

  // Job control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      pool_ack <= 1'b0;
      pool_done <= 1'b0;
      busy <= 1'b0;
      h_bank <= 1'b0;
      a_bank <= 1'b0;
      channels <= '0;
      steps <= '0;
      vp_word_base <= '0;
      vp_count <= '0;
      theta_job <= '0;
      compared <= '0;
      step <= '0;
      channel <= '0;
      score_channel_address <= '0;
      feature_channel_address <= '0;
      score_address <= '0;
      feature_address <= '0;
      a_rd_en <= 1'b0;
      a_rd_bank <= 1'b0;
      a_rd_addr <= '0;
    end else begin
      pool_ack <= 1'b0;
      pool_done <= 1'b0;
      a_rd_en <= issue_read;
      if (issue_read) begin
        a_rd_bank <= issue_bank;
        a_rd_addr <= issue_address[11:3];
      end

      case (state)
        STATE_IDLE: begin
          if (pool_req) begin
            pool_ack <= 1'b1;
            busy <= 1'b1;
            h_bank <= pool_h_bank;
            a_bank <= pool_a_bank;
            channels <= pool_channels;
            steps <= pool_steps;
            vp_word_base <= {pool_vp_line, 1'b0};
            theta_job <= theta;
            if (pool_vp_count > 4'd4) begin
              vp_count <= 3'd4;
              compared <= 4'd4;
            end else begin
              vp_count <= pool_vp_count[2:0];
              compared <= pool_vp_count;
            end
            step <= '0;
            channel <= '0;
            score_channel_address <= pool_a_base;
            feature_channel_address <= pool_h_base;
            score_address <= pool_a_base;
            feature_address <= pool_h_base;
            if (pool_channels == 10'd0) begin
              state <= STATE_DRAIN;
            end else if (pool_steps == 8'd0) begin
              state <= STATE_CLOSE;
            end else begin
              state <= STATE_MAX;
            end
          end
        end

        STATE_MAX: begin
          if (last_step) begin
            step <= '0;
            score_address <= score_channel_address;
            state <= STATE_WEIGHT_SCORE;
          end else begin
            step <= step + 8'd1;
            score_address <= score_address + stride;
          end
        end

        STATE_WEIGHT_SCORE: begin
          if (issue_tag) begin
            score_address <= score_address + stride;
            state <= STATE_WEIGHT_FEATURE;
          end
        end

        STATE_WEIGHT_FEATURE: begin
          feature_address <= feature_address + stride;
          if (last_step) begin
            step <= '0;
            state <= STATE_CLOSE;
          end else begin
            step <= step + 8'd1;
            state <= STATE_WEIGHT_SCORE;
          end
        end

        STATE_CLOSE: begin
          if (issue_tag) begin
            if (last_channel) begin
              state <= STATE_DRAIN;
            end else begin
              channel <= channel + 10'd1;
              score_channel_address <= score_channel_address + 12'd1;
              feature_channel_address <= feature_channel_address + 12'd1;
              score_address <= score_channel_address + 12'd1;
              feature_address <= feature_channel_address + 12'd1;
              if (steps == 8'd0) begin
                state <= STATE_CLOSE;
              end else begin
                state <= STATE_MAX;
              end
            end
          end
        end

        STATE_DRAIN: begin
          if (!backend_busy) begin
            state <= STATE_NORM;
          end
        end

        STATE_NORM: begin
          if (multiply_last) begin
            state <= STATE_NORM_STORE;
          end
        end

        STATE_NORM_STORE: begin
          state <= STATE_SELECT;
        end

        STATE_SELECT: begin
          if (vp_index == vp_count) begin
            state <= STATE_DONE;
          end else if (selected_positive) begin
            state <= STATE_SQUARE;
          end
        end

        STATE_SQUARE: begin
          if (multiply_last) begin
            state <= STATE_SQUARE_STORE;
          end
        end

        STATE_SQUARE_STORE: begin
          state <= STATE_PRODUCT;
        end

        STATE_PRODUCT: begin
          if (multiply_last) begin
            state <= STATE_COMPARE;
          end
        end

        STATE_COMPARE: begin
          state <= STATE_DECIDE;
        end

        STATE_DECIDE: begin
          state <= STATE_SELECT;
        end

        STATE_DONE: begin
          pool_done <= 1'b1;
          state <= STATE_RELEASE;
        end

        // Busy stays high through the pool_done cycle, so the branch clock
        // cannot stop with the pulse still high.
        STATE_RELEASE: begin
          busy <= 1'b0;
          state <= STATE_IDLE;
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Read tags, aligned with a_rd_en and then with a_rd_data
  logic        read_tag_valid;
  kind_t       read_tag_kind;
  logic [2:0]  read_tag_offset;
  logic        wait_tag_valid;
  kind_t       wait_tag_kind;
  logic [2:0]  wait_tag_offset;
  logic        data_tag_valid;
  kind_t       data_tag_kind;
  logic [2:0]  data_tag_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_tag_valid <= 1'b0;
      read_tag_kind <= KIND_MAX;
      read_tag_offset <= '0;
      wait_tag_valid <= 1'b0;
      wait_tag_kind <= KIND_MAX;
      wait_tag_offset <= '0;
      data_tag_valid <= 1'b0;
      data_tag_kind <= KIND_MAX;
      data_tag_offset <= '0;
    end else begin
      read_tag_valid <= issue_tag;
      read_tag_kind <= issue_kind;
      read_tag_offset <= issue_address[2:0];
      wait_tag_valid <= read_tag_valid;
      wait_tag_kind <= read_tag_kind;
      wait_tag_offset <= read_tag_offset;
      data_tag_valid <= wait_tag_valid;
      data_tag_kind <= wait_tag_kind;
      data_tag_offset <= wait_tag_offset;
    end
  end

  // Pooling datapath, shared with the back end's sums
  typedef enum logic [1:0] {
    SLOT_NORM,
    SLOT_DOT,
    SLOT_SELF
  } slot_t;

  typedef enum logic [2:0] {
    TARGET_POOL,
    TARGET_NORM,
    TARGET_DOT,
    TARGET_SELF,
    TARGET_NONE
  } target_t;

  logic               byte_valid;
  kind_t              byte_kind;
  logic signed [7:0]  byte_value;
  logic signed [7:0]  max_value;
  logic [15:0]        weight;
  logic [7:0]         distance;
  logic               operand_valid;
  slot_t              operand_slot;
  logic [1:0]         operand_index;
  logic signed [7:0]  operand;
  logic signed [7:0]  embedding;
  logic               pool_multiply;
  logic signed [16:0] multiply_a;
  logic signed [7:0]  multiply_b;
  target_t            product_target;
  logic [1:0]         product_index;
  logic signed [24:0] product;
  logic [15:0]        product_weight;
  logic               close_valid;
  logic signed [31:0] pool_sum;
  logic [23:0]        weight_sum;
  logic signed [21:0] dot_sum [4];
  logic [20:0]        vv_sum [4];
  logic [20:0]        ee_sum;

  assign distance = max_value - byte_value;
  assign pool_multiply = byte_valid && byte_kind == KIND_FEATURE;

  // Multiplier operands
  always_comb begin
    if (pool_multiply) begin
      multiply_a = $signed({1'b0, weight});
      multiply_b = byte_value;
    end else if (operand_slot == SLOT_SELF) begin
      multiply_a = 17'(operand);
      multiply_b = operand;
    end else begin
      multiply_a = 17'(embedding);
      multiply_b = operand;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_valid <= 1'b0;
      byte_kind <= KIND_MAX;
      byte_value <= '0;
      max_value <= -8'sd128;
      weight <= '0;
      product_target <= TARGET_NONE;
      product_index <= '0;
      product <= '0;
      product_weight <= '0;
      close_valid <= 1'b0;
      pool_sum <= '0;
      weight_sum <= '0;
      for (int j = 0; j < 4; j++) begin
        dot_sum[j] <= '0;
        vv_sum[j] <= '0;
      end
      ee_sum <= '0;
    end else begin
      byte_valid <= data_tag_valid;
      byte_kind <= data_tag_kind;
      byte_value <= a_rd_data[8 * data_tag_offset +: 8];

      // Maximum and softmax weight
      close_valid <= 1'b0;
      if (byte_valid) begin
        case (byte_kind)
          KIND_MAX: begin
            if (byte_value > max_value) begin
              max_value <= byte_value;
            end
          end
          KIND_SCORE: begin
            weight <= softmax_weight(distance);
          end
          KIND_CLOSE: begin
            max_value <= -8'sd128;
            close_valid <= 1'b1;
          end
          default: begin
          end
        endcase
      end

      // Products
      product <= multiply_a * multiply_b;
      product_weight <= weight;
      product_index <= operand_index;
      if (pool_multiply) begin
        product_target <= TARGET_POOL;
      end else if (operand_valid) begin
        case (operand_slot)
          SLOT_NORM: product_target <= TARGET_NORM;
          SLOT_DOT:  product_target <= TARGET_DOT;
          default:   product_target <= TARGET_SELF;
        endcase
      end else begin
        product_target <= TARGET_NONE;
      end

      // Accumulation
      case (product_target)
        TARGET_POOL: begin
          pool_sum <= pool_sum + 32'(product);
          weight_sum <= weight_sum + 24'(product_weight);
        end
        TARGET_NORM: begin
          ee_sum <= ee_sum + 21'(product);
        end
        TARGET_DOT: begin
          dot_sum[product_index] <= dot_sum[product_index] + 22'(product);
        end
        TARGET_SELF: begin
          vv_sum[product_index] <= vv_sum[product_index] + 21'(product);
        end
        default: begin
        end
      endcase
      if (close_valid) begin
        pool_sum <= '0;
        weight_sum <= '0;
      end

      if (job_start) begin
        for (int j = 0; j < 4; j++) begin
          dot_sum[j] <= '0;
          vv_sum[j] <= '0;
        end
        ee_sum <= '0;
      end
    end
  end

  // Division and embedding output
  // The remainder register takes |P|, then 2|P| + S, and then shifts the
  // quotient in from the right. The quotient has eight bits because
  // 2|P| + S is below 2S * 256 for int8 features.
  back_state_t  back_state;
  logic         pool_negative;
  logic [23:0]  divide_weight;
  logic [32:0]  remainder;
  logic [2:0]   divide_count;
  logic         write_pending;
  logic [9:0]   backend_channel;
  logic [11:0]  embedding_address;
  logic         write_now;
  logic [25:0]  difference;
  logic [7:0]   quotient;
  logic         slots_busy;
  logic         slots_start;

  assign write_now = write_pending && !(issue_read && issue_bank == h_bank);
  assign difference = remainder[32:7] - {1'b0, divide_weight, 1'b0};
  assign quotient = remainder[7:0];
  assign slots_start = (back_state == BACK_RESULT) && (backend_channel[9:6] == 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      back_state <= BACK_IDLE;
      backend_busy <= 1'b0;
      pool_negative <= 1'b0;
      divide_weight <= '0;
      remainder <= '0;
      divide_count <= '0;
      embedding <= '0;
      write_pending <= 1'b0;
      backend_channel <= '0;
      embedding_address <= '0;
      a_wr_en <= 1'b0;
      a_wr_bank <= 1'b0;
      a_wr_addr <= '0;
      a_wr_data <= '0;
    end else begin
      if (job_start) begin
        backend_channel <= '0;
        embedding_address <= pool_emb_base;
      end

      if (issue_kind == KIND_CLOSE && issue_tag) begin
        backend_busy <= 1'b1;
      end

      a_wr_en <= 1'b0;
      if (write_now) begin
        a_wr_en <= 1'b1;
        a_wr_bank <= h_bank;
        a_wr_addr <= embedding_address;
        a_wr_data <= embedding;
        write_pending <= 1'b0;
        embedding_address <= embedding_address + 12'd1;
      end

      case (back_state)
        BACK_IDLE: begin
          if (close_valid) begin
            pool_negative <= pool_sum[31];
            remainder <= {2'b00, pool_sum[31] ? 31'(-pool_sum) : pool_sum[30:0]};
            divide_weight <= weight_sum;
            back_state <= BACK_LOAD;
          end
        end

        BACK_LOAD: begin
          remainder <= {remainder[31:0], 1'b0} + {9'd0, divide_weight};
          divide_count <= '0;
          back_state <= BACK_DIVIDE;
        end

        BACK_DIVIDE: begin
          if (difference[25]) begin
            remainder <= {remainder[31:0], 1'b0};
          end else begin
            remainder <= {difference[24:0], remainder[6:0], 1'b1};
          end
          divide_count <= divide_count + 3'd1;
          if (divide_count == 3'd7) begin
            back_state <= BACK_RESULT;
          end
        end

        // An empty pool (no steps) gives a zero byte
        BACK_RESULT: begin
          if (divide_weight == 24'd0) begin
            embedding <= '0;
          end else if (pool_negative) begin
            embedding <= (quotient > 8'd128) ? -8'sd128 : -$signed(quotient);
          end else begin
            embedding <= (quotient > 8'd127) ? 8'sd127 : $signed(quotient);
          end
          write_pending <= 1'b1;
          back_state <= BACK_OUTPUT;
        end

        BACK_OUTPUT: begin
          if (!write_pending && !slots_busy) begin
            backend_channel <= backend_channel + 10'd1;
            backend_busy <= 1'b0;
            back_state <= BACK_IDLE;
          end
        end

        default: begin
          back_state <= BACK_IDLE;
        end
      endcase
    end
  end

  // Norm and voiceprint slots
  // Slot 0 squares the embedding byte. Slot 2j + 1 reads voiceprint j and
  // multiplies it by the byte, and slot 2j + 2 squares it from the same
  // held read data.
  logic         slot_issuing;
  logic [3:0]   slot_number;
  logic [3:0]   slot_last;
  slot_t        issue_slot;
  logic [1:0]   issue_index;
  logic         slot_read_valid;
  slot_t        slot_read_type;
  logic [1:0]   slot_read_index;
  logic         slot_wait_valid;
  slot_t        slot_wait_type;
  logic [1:0]   slot_wait_index;
  logic         slot_data_valid;
  slot_t        slot_data_type;
  logic [1:0]   slot_data_index;

  assign slot_last = {vp_count, 1'b0};
  assign issue_index = 2'((slot_number - 4'd1) >> 1);
  assign slots_busy = slots_start || slot_issuing || slot_read_valid || slot_wait_valid
                      || slot_data_valid || operand_valid || product_target != TARGET_NONE;

  always_comb begin
    if (slot_number == 4'd0) begin
      issue_slot = SLOT_NORM;
    end else if (slot_number[0]) begin
      issue_slot = SLOT_DOT;
    end else begin
      issue_slot = SLOT_SELF;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_issuing <= 1'b0;
      slot_number <= '0;
      w_rd_en <= 1'b0;
      w_rd_addr <= '0;
      slot_read_valid <= 1'b0;
      slot_read_type <= SLOT_NORM;
      slot_read_index <= '0;
      slot_wait_valid <= 1'b0;
      slot_wait_type <= SLOT_NORM;
      slot_wait_index <= '0;
      slot_data_valid <= 1'b0;
      slot_data_type <= SLOT_NORM;
      slot_data_index <= '0;
      operand_valid <= 1'b0;
      operand_slot <= SLOT_NORM;
      operand_index <= '0;
      operand <= '0;
    end else begin
      // Slot issue
      if (slots_start) begin
        slot_issuing <= 1'b1;
        slot_number <= '0;
      end else if (slot_issuing) begin
        slot_number <= slot_number + 4'd1;
        if (slot_number == slot_last) begin
          slot_issuing <= 1'b0;
        end
      end

      w_rd_en <= 1'b0;
      if (slot_issuing && issue_slot == SLOT_DOT) begin
        w_rd_en <= 1'b1;
        w_rd_addr <= vp_word_base + {7'd0, issue_index, 3'd0} + {9'd0, backend_channel[5:3]};
      end
      slot_read_valid <= slot_issuing;
      slot_read_type <= issue_slot;
      slot_read_index <= issue_index;

      // Align with w_rd_data
      slot_wait_valid <= slot_read_valid;
      slot_wait_type <= slot_read_type;
      slot_wait_index <= slot_read_index;
      slot_data_valid <= slot_wait_valid;
      slot_data_type <= slot_wait_type;
      slot_data_index <= slot_wait_index;

      // Operand
      operand_valid <= slot_data_valid;
      operand_slot <= slot_data_type;
      operand_index <= slot_data_index;
      if (slot_data_type == SLOT_NORM) begin
        operand <= embedding;
      end else begin
        operand <= w_rd_data[8 * backend_channel[2:0] +: 8];
      end
    end
  end

  // Acceptance tests
  // Both sides of dot^2 * 2^16 >= theta * ee * vv are built by one serial
  // multiplier, and the 58-bit comparison is split over two cycles. The
  // multiplier steps over all 37 bits of the wide operand and adds the
  // 21-bit one, which keeps the adder short at the cost of a few cycles.
  logic [20:0] multiplicand;
  logic [20:0] product_high;
  logic [36:0] product_low;
  logic [21:0] partial;
  logic [57:0] multiply_result;
  logic [36:0] norm_product;
  logic [40:0] dot_square;
  logic [57:0] left_side;
  logic        high_greater;
  logic        high_equal;
  logic        low_greater_equal;
  logic signed [21:0] selected_dot;

  assign partial = {1'b0, product_high} + (product_low[0] ? {1'b0, multiplicand} : 22'd0);
  assign multiply_result = {product_high, product_low};
  assign left_side = {1'b0, dot_square, 16'd0};
  assign selected_dot = dot_sum[vp_index[1:0]];
  assign selected_positive = (selected_dot > 22'sd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiplicand <= '0;
      product_high <= '0;
      product_low <= '0;
      multiply_count <= '0;
      norm_product <= '0;
      dot_square <= '0;
      high_greater <= 1'b0;
      high_equal <= 1'b0;
      low_greater_equal <= 1'b0;
      vp_index <= '0;
      accept <= 1'b0;
      match_index <= 3'd7;
    end else begin
      case (state)
        STATE_DRAIN: begin
          multiplicand <= ee_sum;
          product_high <= '0;
          product_low <= {21'd0, theta_job};
          multiply_count <= '0;
        end

        STATE_NORM, STATE_SQUARE, STATE_PRODUCT: begin
          product_high <= partial[21:1];
          product_low <= {partial[0], product_low[36:1]};
          multiply_count <= multiply_count + 6'd1;
        end

        STATE_NORM_STORE: begin
          norm_product <= multiply_result[36:0];
          vp_index <= '0;
        end

        STATE_SELECT: begin
          if (vp_index != vp_count) begin
            if (selected_positive) begin
              multiplicand <= selected_dot[20:0];
              product_high <= '0;
              product_low <= {16'd0, selected_dot[20:0]};
              multiply_count <= '0;
            end else begin
              vp_index <= vp_index + 3'd1;
            end
          end
        end

        STATE_SQUARE_STORE: begin
          dot_square <= multiply_result[40:0];
          multiplicand <= vv_sum[vp_index[1:0]];
          product_high <= '0;
          product_low <= norm_product;
          multiply_count <= '0;
        end

        STATE_COMPARE: begin
          high_greater <= left_side[57:29] > multiply_result[57:29];
          high_equal <= left_side[57:29] == multiply_result[57:29];
          low_greater_equal <= left_side[28:0] >= multiply_result[28:0];
        end

        STATE_DECIDE: begin
          if (high_greater || (high_equal && low_greater_equal)) begin
            if (!accept) begin
              match_index <= vp_index;
            end
            accept <= 1'b1;
          end
          vp_index <= vp_index + 3'd1;
        end

        default: begin
        end
      endcase

      if (job_start) begin
        accept <= 1'b0;
        match_index <= 3'd7;
      end
    end
  end

  // Results
  assign dot0 = 32'(dot_sum[0]);
  assign dot1 = 32'(dot_sum[1]);
  assign dot2 = 32'(dot_sum[2]);
  assign dot3 = 32'(dot_sum[3]);
  assign emb_norm = {11'd0, ee_sum};

endmodule

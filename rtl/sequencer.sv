// Runs detector and verifier jobs, one layer descriptor of W at a time.
// For each group of LANES output channels it loads the parameters into requant,
// then issues one weight word a cycle with the matching activation reads, time
// steps inside groups. The control pipeline beside the weight pipeline delivers
// every lane strobe from a flop in the cycle the lanes need it.
module sequencer #(
  parameter int LANES = 16
) (
  input  logic               clk,
  input  logic               rst_n,

  // jobs
  input  logic               det_req,
  input  logic               ver_req,
  input  logic [10:0]        det_schedule,
  input  logic [10:0]        ver_schedule,
  input  logic [6:0]         newest_slot,
  input  logic               host_hold,
  output logic               det_start,
  output logic               ver_start,
  output logic               job_done,
  output logic               job_error,
  output logic [3:0]         error_code,
  output logic [10:0]        error_line,
  output logic               busy,
  output logic               post_valid,
  output logic [7:0]         post_value,
  output logic               dense_slot,
  output logic               dense_mac,

  // pooling hand-off
  output logic               pool_req,
  input  logic               pool_ack,
  input  logic               pool_done,
  output logic               pool_active,
  output logic               pool_h_bank,
  output logic               pool_a_bank,
  output logic [9:0]         pool_channels,
  output logic [7:0]         pool_steps,
  output logic [11:0]        pool_h_base,
  output logic [11:0]        pool_a_base,
  output logic [10:0]        pool_vp_line,
  output logic [3:0]         pool_vp_count,
  output logic [11:0]        pool_emb_base,

  // W
  output logic               w_rd_en,
  output logic [11:0]        w_rd_addr,
  input  logic [LANES*8-1:0] w_word,

  // activation reads
  output logic               a_rd_en,
  output logic               a_rd_bank,
  output logic [8:0]         a_rd_addr,
  output logic               f_rd_en,
  output logic [8:0]         f_rd_addr,

  // lanes
  output logic               act_from_f,
  output logic [2:0]         act_byte,
  output logic               act_zero,
  output logic [1:0]         tap_load,
  output logic               act_from_tap,
  output logic               mac_valid,
  output logic               mac_first,
  output logic               shadow_copy,

  // requant
  output logic               param_load,
  output logic [2:0]         param_index,
  output logic [11:0]        drain_row,
  output logic               drain_posterior,
  output logic               relu,
  output logic               dst_bank,
  input  logic               requant_busy,
  input  logic               posterior_valid,
  input  logic [7:0]         posterior_value
);

  localparam int QUADS = LANES / 4;
  localparam int WORD_SHIFT = (LANES == 8) ? 1 : 0;
  localparam int DESC_WORDS = 16 / LANES;
  localparam int LANE_BITS = (LANES == 8) ? 3 : 4;

  localparam logic [3:0] OP_END = 4'd0;
  localparam logic [3:0] OP_CONV = 4'd1;
  localparam logic [3:0] OP_DEPTHWISE = 4'd2;
  localparam logic [3:0] OP_POOL = 4'd3;

  typedef enum logic [3:0] {
    S_IDLE,
    S_FETCH,
    S_FETCH_WAIT,
    S_DECODE,
    S_CHECK,
    S_GROUP_WAIT,
    S_PARAMS,
    S_STEPS,
    S_FLUSH,
    S_LAYER_WAIT,
    S_POOL_REQ,
    S_POOL_WAIT,
    S_FINISH
  } state_t;

  state_t state;

  // job
  logic        job_verifier;
  logic [10:0] line;
  logic        fetch_half;
  logic [94:0] desc;
  logic        posterior_seen;
  logic [3:0]  fault;

  // descriptor fields
  logic [3:0]  op;
  logic [1:0]  src;
  logic [1:0]  dst;
  logic [9:0]  cin;
  logic [9:0]  cout;
  logic [3:0]  taps;
  logic [1:0]  stride;
  logic [7:0]  steps;
  logic [11:0] src_base;
  logic [11:0] dst_base;
  logic [10:0] weights;
  logic [10:0] params;
  logic        is_conv;
  logic        is_depthwise;
  logic        is_layer;

  // decoded layer
  logic [13:0] inputs;
  logic [8:0]  inputs_last;
  logic        no_inputs;
  logic [11:0] stride_bytes;
  logic [6:0]  input_steps;
  logic [6:0]  newest;
  logic [6:0]  groups_last;
  logic [3:0]  check_code;
  logic [13:0] taps_times_cin;
  logic [11:0] stride_times_cin;
  logic [6:0]  steps_times_stride;
  logic [6:0]  first_slot;
  logic        shape_fault;
  logic        bank_fault;
  logic        empty_fault;

  // loop counters
  logic [6:0]  group;
  logic [7:0]  step;
  logic [8:0]  index;
  logic        phase;
  logic [11:0] read_ptr;
  logic [11:0] step_ptr;
  logic [11:0] group_ptr;
  logic [11:0] weight_ptr;
  logic [11:0] weight_base;
  logic [11:0] param_ptr;
  logic [2:0]  param_count;
  logic [1:0]  copy_gap;
  logic [11:0] step_next;
  logic [11:0] step_stride;
  logic [11:0] tap_stride;
  logic [11:0] group_stride;

  // copy side
  logic [11:0] copy_row;
  logic [11:0] copy_group_row;
  logic        copy_first_group;

  // issue of this cycle
  logic        issue_act;
  logic [8:0]  issue_act_addr;
  logic [1:0]  issue_tap;
  logic        issue_weight;
  logic [11:0] issue_weight_addr;
  logic        issue_mac;
  logic        issue_first;
  logic        issue_copy;
  logic        issue_flush;
  logic        issue_zero;
  logic [2:0]  issue_byte;
  logic        issue_from_tap;
  logic        issue_param;
  logic        issue_desc;
  logic        issue_last_input;
  logic        copy_ready;

  // control pipeline, stage a one cycle ahead of the weight issue
  logic        a_act_a;
  logic        a_act_f;
  logic [8:0]  a_act_addr;
  logic [1:0]  a_tap;
  logic        a_weight;
  logic [11:0] a_weight_addr;
  logic        a_mac;
  logic        a_first;
  logic        a_copy;
  logic        a_flush;
  logic        a_zero;
  logic [2:0]  a_byte;
  logic        a_from_tap;
  logic        a_param;
  logic [2:0]  a_param_index;
  logic        a_desc;
  logic        a_desc_half;

  logic        b_weight;
  logic [11:0] b_weight_addr;
  logic [1:0]  b_tap;
  logic        b_mac;
  logic        b_first;
  logic        b_copy;
  logic        b_flush;
  logic        b_zero;
  logic [2:0]  b_byte;
  logic        b_from_tap;
  logic        b_param;
  logic [2:0]  b_param_index;
  logic        b_desc;
  logic        b_desc_half;

  logic [1:0]  c_tap;
  logic        c_mac;
  logic        c_first;
  logic        c_copy;
  logic        c_flush;
  logic        c_zero;
  logic [2:0]  c_byte;
  logic        c_from_tap;
  logic        c_param;
  logic [2:0]  c_param_index;
  logic        c_desc;
  logic        c_desc_half;

  logic        d_mac;
  logic        d_first;
  logic        d_copy;
  logic        d_flush;
  logic        d_from_tap;
  logic        d_param;
  logic [2:0]  d_param_index;
  logic        d_desc;
  logic        d_desc_half;

  logic        e_mac;
  logic        e_first;
  logic        e_copy;
  logic        e_flush;

  logic        f_mac;
  logic        f_first;
  logic        f_copy;
  logic        f_flush;

  logic        pipeline_busy;
  logic        drained;

  // descriptor fields
  assign op = desc[3:0];
  assign src = desc[5:4];
  assign dst = desc[7:6];
  assign relu = desc[8];
  assign cin = desc[19:10];
  assign cout = desc[29:20];
  assign taps = desc[33:30];
  assign stride = desc[35:34];
  assign steps = desc[43:36];
  assign src_base = desc[55:44];
  assign dst_base = desc[67:56];
  assign weights = desc[78:68];
  assign params = desc[89:79];
  assign is_conv = (op == OP_CONV);
  assign is_depthwise = (op == OP_DEPTHWISE);
  assign is_layer = is_conv | is_depthwise;

  assign dst_bank = (dst == 2'd2);

  assign pool_h_bank = (src == 2'd2);
  assign pool_a_bank = (dst == 2'd2);
  assign pool_channels = cin;
  assign pool_steps = steps;
  assign pool_h_base = src_base;
  assign pool_a_base = dst_base;
  assign pool_vp_line = weights;
  assign pool_vp_count = desc[94:91];
  assign pool_emb_base = desc[90:79];

  // small products by shift and add, used once per layer
  always_comb begin
    taps_times_cin = 14'd0;
    for (int b = 0; b < 4; b++) begin
      if (taps[b]) begin
        taps_times_cin = taps_times_cin + (14'(cin) << b);
      end
    end
    stride_times_cin = (stride[0] ? 12'(cin) : 12'd0) + (stride[1] ? (12'(cin) << 1) : 12'd0);
    steps_times_stride = (stride[0] ? 7'(steps - 8'd1) : 7'd0) + (stride[1] ? (7'(steps - 8'd1) << 1) : 7'd0);
  end

  // descriptor rules, lowest code first
  always_comb begin
    if (op == OP_POOL) begin
      shape_fault = (cin != 10'd64) | (desc[94:91] > 4'd4);
      bank_fault = (src == 2'd0) | (src == 2'd3) | (dst == 2'd0) | (dst == 2'd3) | (src == dst);
      empty_fault = (steps == 8'd0);
    end else begin
      shape_fault = (cout[LANE_BITS-1:0] != '0);
      bank_fault = (src == 2'd3) | (dst == 2'd0) | (dst == 2'd3) | (src == dst);
      empty_fault = (steps == 8'd0) | (taps == 4'd0) | (stride == 2'd0);
    end

    check_code = 4'd0;
    if (op > OP_POOL) begin
      check_code = 4'd1;
    end else if (op == OP_END) begin
      check_code = 4'd0;
    end else if (is_conv && inputs > 14'd511) begin
      check_code = 4'd2;
    end else if (shape_fault) begin
      check_code = 4'd3;
    end else if (bank_fault) begin
      check_code = 4'd4;
    end else if (is_layer && src == 2'd0 && cin != 10'd32) begin
      check_code = 4'd5;
    end else if (empty_fault) begin
      check_code = 4'd6;
    end else if (is_depthwise && (stride != 2'd1 || cin != cout)) begin
      check_code = 4'd7;
    end else if (is_layer && (dst_base[1:0] != 2'd0 || (is_depthwise && src != 2'd0 && src_base[2:0] != 3'd0))) begin
      // requant writes four aligned bytes and a DEPTHWISE row is two whole words
      check_code = 4'd8;
    end
  end

  assign first_slot = newest - input_steps + 7'd1;

  // copies must be QUADS cycles apart so that requant has read the shadows
  assign copy_ready = (copy_gap == 2'(QUADS - 1));

  assign pipeline_busy = a_weight | a_act_a | a_act_f | a_copy | b_weight | b_copy | c_param | c_desc | d_param | d_desc
                         | c_mac | c_copy | d_mac | d_copy | e_mac | e_copy | f_mac | f_copy;
  assign drained = ~pipeline_busy & ~requant_busy;

  // pointer steps: a CONV step moves by S x cin, a DEPTHWISE tap and step by one row
  always_comb begin
    if (is_depthwise) begin
      step_stride = 12'(cin);
      tap_stride = 12'(cin);
      group_stride = 12'(LANES);
    end else begin
      step_stride = stride_bytes;
      tap_stride = 12'd1;
      group_stride = 12'd0;
    end
  end

  assign step_next = step_ptr + step_stride;

  // issue decision
  always_comb begin
    issue_act = 1'b0;
    issue_act_addr = read_ptr[11:3];
    issue_tap = 2'd0;
    issue_weight = 1'b0;
    issue_weight_addr = weight_ptr;
    issue_mac = 1'b0;
    issue_first = 1'b0;
    issue_copy = 1'b0;
    issue_flush = 1'b0;
    issue_zero = no_inputs;
    issue_byte = read_ptr[2:0];
    issue_from_tap = 1'b0;
    issue_param = 1'b0;
    issue_desc = 1'b0;
    issue_last_input = no_inputs | (index == inputs_last);

    case (state)
      S_FETCH: begin
        issue_weight = 1'b1;
        issue_desc = 1'b1;
        if (LANES == 16) begin
          issue_weight_addr = 12'(line);
        end else begin
          issue_weight_addr = {line, fetch_half};
        end
      end
      S_PARAMS: begin
        issue_weight = 1'b1;
        issue_weight_addr = param_ptr;
        issue_param = 1'b1;
      end
      S_STEPS: begin
        if (is_depthwise && LANES == 16 && !phase) begin
          issue_act = 1'b1;
          issue_tap = 2'b01;
        end else if (index != 9'd0 || step == 8'd0 || copy_ready) begin
          issue_weight = 1'b1;
          issue_mac = 1'b1;
          issue_first = (index == 9'd0);
          issue_copy = (index == 9'd0) && (step != 8'd0);
          if (is_depthwise) begin
            issue_act = 1'b1;
            issue_from_tap = 1'b1;
            if (LANES == 16) begin
              issue_act_addr = read_ptr[11:3] + 9'd1;
              issue_tap = 2'b10;
            end else begin
              issue_tap = 2'b01;
            end
          end else begin
            issue_act = ~no_inputs & ((index == 9'd0) | (read_ptr[2:0] == 3'd0));
          end
        end
      end
      S_FLUSH: begin
        issue_copy = copy_ready;
        issue_flush = copy_ready;
      end
      default: begin
      end
    endcase
  end

  // control pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_act_a <= 1'b0;
      a_act_f <= 1'b0;
      a_act_addr <= 9'd0;
      a_tap <= 2'd0;
      a_weight <= 1'b0;
      a_weight_addr <= 12'd0;
      a_mac <= 1'b0;
      a_first <= 1'b0;
      a_copy <= 1'b0;
      a_flush <= 1'b0;
      a_zero <= 1'b0;
      a_byte <= 3'd0;
      a_from_tap <= 1'b0;
      a_param <= 1'b0;
      a_param_index <= 3'd0;
      a_desc <= 1'b0;
      a_desc_half <= 1'b0;
      b_weight <= 1'b0;
      b_weight_addr <= 12'd0;
      b_tap <= 2'd0;
      b_mac <= 1'b0;
      b_first <= 1'b0;
      b_copy <= 1'b0;
      b_flush <= 1'b0;
      b_zero <= 1'b0;
      b_byte <= 3'd0;
      b_from_tap <= 1'b0;
      b_param <= 1'b0;
      b_param_index <= 3'd0;
      b_desc <= 1'b0;
      b_desc_half <= 1'b0;
      c_tap <= 2'd0;
      c_mac <= 1'b0;
      c_first <= 1'b0;
      c_copy <= 1'b0;
      c_flush <= 1'b0;
      c_zero <= 1'b0;
      c_byte <= 3'd0;
      c_from_tap <= 1'b0;
      c_param <= 1'b0;
      c_param_index <= 3'd0;
      c_desc <= 1'b0;
      c_desc_half <= 1'b0;
      d_mac <= 1'b0;
      d_first <= 1'b0;
      d_copy <= 1'b0;
      d_flush <= 1'b0;
      d_from_tap <= 1'b0;
      d_param <= 1'b0;
      d_param_index <= 3'd0;
      d_desc <= 1'b0;
      d_desc_half <= 1'b0;
      e_mac <= 1'b0;
      e_first <= 1'b0;
      e_copy <= 1'b0;
      e_flush <= 1'b0;
      f_mac <= 1'b0;
      f_first <= 1'b0;
      f_copy <= 1'b0;
      f_flush <= 1'b0;
    end else begin
      a_act_a <= issue_act & ~act_from_f;
      a_act_f <= issue_act & act_from_f;
      a_act_addr <= issue_act_addr;
      a_tap <= issue_tap;
      a_weight <= issue_weight;
      a_weight_addr <= issue_weight_addr;
      a_mac <= issue_mac;
      a_first <= issue_first;
      a_copy <= issue_copy;
      a_flush <= issue_flush;
      a_zero <= issue_zero;
      a_byte <= issue_byte;
      a_from_tap <= issue_from_tap;
      a_param <= issue_param;
      a_param_index <= param_count;
      a_desc <= issue_desc;
      a_desc_half <= fetch_half;

      b_weight <= a_weight;
      b_weight_addr <= a_weight_addr;
      b_tap <= a_tap;
      b_mac <= a_mac;
      b_first <= a_first;
      b_copy <= a_copy;
      b_flush <= a_flush;
      b_zero <= a_zero;
      b_byte <= a_byte;
      b_from_tap <= a_from_tap;
      b_param <= a_param;
      b_param_index <= a_param_index;
      b_desc <= a_desc;
      b_desc_half <= a_desc_half;

      c_tap <= b_tap;
      c_mac <= b_mac;
      c_first <= b_first;
      c_copy <= b_copy;
      c_flush <= b_flush;
      c_zero <= b_zero;
      c_byte <= b_byte;
      c_from_tap <= b_from_tap;
      c_param <= b_param;
      c_param_index <= b_param_index;
      c_desc <= b_desc;
      c_desc_half <= b_desc_half;

      d_mac <= c_mac;
      d_first <= c_first;
      d_copy <= c_copy;
      d_flush <= c_flush;
      d_from_tap <= c_from_tap;
      d_param <= c_param;
      d_param_index <= c_param_index;
      d_desc <= c_desc;
      d_desc_half <= c_desc_half;

      e_mac <= d_mac;
      e_first <= d_first;
      e_copy <= d_copy;
      e_flush <= d_flush;

      f_mac <= e_mac;
      f_first <= e_first;
      f_copy <= e_copy;
      f_flush <= e_flush;
    end
  end

  // reads
  assign w_rd_en = b_weight;
  assign w_rd_addr = b_weight_addr;
  assign a_rd_en = a_act_a;
  assign a_rd_bank = (src == 2'd2);
  assign a_rd_addr = a_act_addr;
  assign f_rd_en = a_act_f;
  assign f_rd_addr = a_act_addr;

  // lane strobes
  assign tap_load = c_tap;
  assign act_byte = c_byte;
  assign act_zero = c_zero;
  assign act_from_tap = d_from_tap;
  assign mac_valid = f_mac;
  assign mac_first = f_first;
  assign shadow_copy = f_copy;

  // requant
  assign param_load = d_param;
  assign param_index = d_param_index;
  assign drain_row = copy_row;
  assign drain_posterior = f_flush & copy_first_group & desc[9];

  // descriptor register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc <= 95'd0;
    end else if (d_desc) begin
      if (LANES == 16) begin
        desc <= w_word[94:0];
      end else if (d_desc_half) begin
        desc[94:64] <= w_word[30:0];
      end else begin
        desc[63:0] <= w_word[63:0];
      end
    end
  end

  // copy-side rows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_row <= 12'd0;
      copy_group_row <= 12'd0;
      copy_first_group <= 1'b0;
    end else if (state == S_CHECK) begin
      copy_row <= dst_base;
      copy_group_row <= dst_base;
      copy_first_group <= 1'b1;
    end else if (f_copy) begin
      if (f_flush) begin
        copy_row <= copy_group_row + 12'(LANES);
        copy_group_row <= copy_group_row + 12'(LANES);
        copy_first_group <= 1'b0;
      end else begin
        copy_row <= copy_row + 12'(cout);
      end
    end
  end

  // copy spacing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_gap <= 2'(QUADS - 1);
    end else if (issue_copy) begin
      copy_gap <= 2'd0;
    end else if (!copy_ready) begin
      copy_gap <= copy_gap + 2'd1;
    end
  end

  // job and layer sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      job_verifier <= 1'b0;
      line <= 11'd0;
      fetch_half <= 1'b0;
      posterior_seen <= 1'b0;
      fault <= 4'd0;
      busy <= 1'b0;
      det_start <= 1'b0;
      ver_start <= 1'b0;
      job_done <= 1'b0;
      job_error <= 1'b0;
      error_code <= 4'd0;
      error_line <= 11'd0;
      post_valid <= 1'b0;
      post_value <= 8'd0;
      pool_req <= 1'b0;
      pool_active <= 1'b0;
      act_from_f <= 1'b0;
      inputs <= 14'd0;
      inputs_last <= 9'd0;
      no_inputs <= 1'b0;
      stride_bytes <= 12'd0;
      input_steps <= 7'd0;
      newest <= 7'd0;
      groups_last <= 7'd0;
      group <= 7'd0;
      step <= 8'd0;
      index <= 9'd0;
      phase <= 1'b0;
      read_ptr <= 12'd0;
      step_ptr <= 12'd0;
      group_ptr <= 12'd0;
      weight_ptr <= 12'd0;
      weight_base <= 12'd0;
      param_ptr <= 12'd0;
      param_count <= 3'd0;
    end else begin
      det_start <= 1'b0;
      ver_start <= 1'b0;
      job_done <= 1'b0;
      job_error <= 1'b0;
      post_valid <= 1'b0;

      if (posterior_valid) begin
        post_value <= posterior_value;
        posterior_seen <= 1'b1;
      end

      case (state)
        S_IDLE: begin
          busy <= 1'b0;
          fault <= 4'd0;
          posterior_seen <= 1'b0;
          fetch_half <= 1'b0;
          if (!host_hold && ver_req) begin
            ver_start <= 1'b1;
            job_verifier <= 1'b1;
            line <= ver_schedule;
            busy <= 1'b1;
            state <= S_FETCH;
          end else if (!host_hold && det_req) begin
            det_start <= 1'b1;
            job_verifier <= 1'b0;
            line <= det_schedule;
            busy <= 1'b1;
            state <= S_FETCH;
          end
        end

        S_FETCH: begin
          if (fetch_half == 1'(DESC_WORDS - 1)) begin
            fetch_half <= 1'b0;
            state <= S_FETCH_WAIT;
          end else begin
            fetch_half <= 1'b1;
          end
        end

        S_FETCH_WAIT: begin
          if (!pipeline_busy) begin
            state <= S_DECODE;
          end
        end

        S_DECODE: begin
          if (is_conv) begin
            inputs <= taps_times_cin;
          end else begin
            inputs <= 14'(taps);
          end
          stride_bytes <= stride_times_cin;
          input_steps <= steps_times_stride + 7'(taps);
          newest <= newest_slot;
          groups_last <= 7'((cout >> LANE_BITS) - 10'd1);
          state <= S_CHECK;
        end

        S_CHECK: begin
          inputs_last <= inputs[8:0] - 9'd1;
          no_inputs <= (inputs == 14'd0);
          act_from_f <= (src == 2'd0);
          if (src == 2'd0) begin
            group_ptr <= {first_slot, 5'd0};
          end else begin
            group_ptr <= src_base;
          end
          group <= 7'd0;
          weight_base <= 12'(weights) << WORD_SHIFT;
          param_ptr <= 12'(params) << WORD_SHIFT;
          if (check_code != 4'd0) begin
            fault <= check_code;
            state <= S_FINISH;
          end else if (op == OP_END) begin
            state <= S_FINISH;
          end else if (op == OP_POOL) begin
            pool_req <= 1'b1;
            pool_active <= 1'b1;
            state <= S_POOL_REQ;
          end else if (cout[9:LANE_BITS] == '0) begin
            state <= S_LAYER_WAIT;
          end else begin
            state <= S_GROUP_WAIT;
          end
        end

        S_GROUP_WAIT: begin
          if (drained) begin
            param_count <= 3'd0;
            state <= S_PARAMS;
          end
        end

        S_PARAMS: begin
          param_ptr <= param_ptr + 12'd1;
          param_count <= param_count + 3'd1;
          if (param_count == 3'd7) begin
            step <= 8'd0;
            index <= 9'd0;
            phase <= 1'b0;
            read_ptr <= group_ptr;
            step_ptr <= group_ptr;
            weight_ptr <= weight_base;
            state <= S_STEPS;
          end
        end

        S_STEPS: begin
          if (is_depthwise && LANES == 16 && !phase) begin
            phase <= 1'b1;
          end else if (issue_mac) begin
            phase <= 1'b0;
            if (issue_last_input) begin
              index <= 9'd0;
              step <= step + 8'd1;
              step_ptr <= step_next;
              read_ptr <= step_next;
              weight_ptr <= weight_base;
              if (step == steps - 8'd1) begin
                state <= S_FLUSH;
              end
            end else begin
              index <= index + 9'd1;
              read_ptr <= read_ptr + tap_stride;
              weight_ptr <= weight_ptr + 12'd1;
            end
          end
        end

        S_FLUSH: begin
          if (copy_ready) begin
            group <= group + 7'd1;
            weight_base <= weight_base + inputs[11:0];
            group_ptr <= group_ptr + group_stride;
            if (group == groups_last) begin
              state <= S_LAYER_WAIT;
            end else begin
              state <= S_GROUP_WAIT;
            end
          end
        end

        S_LAYER_WAIT: begin
          if (drained) begin
            line <= line + 11'd1;
            state <= S_FETCH;
          end
        end

        S_POOL_REQ: begin
          if (pool_ack) begin
            pool_req <= 1'b0;
            state <= S_POOL_WAIT;
          end
          if (pool_ack && pool_done) begin
            pool_active <= 1'b0;
            line <= line + 11'd1;
            state <= S_FETCH;
          end
        end

        S_POOL_WAIT: begin
          if (pool_done) begin
            pool_active <= 1'b0;
            line <= line + 11'd1;
            state <= S_FETCH;
          end
        end

        S_FINISH: begin
          job_done <= 1'b1;
          job_error <= (fault != 4'd0);
          if (fault != 4'd0) begin
            error_code <= fault;
            error_line <= line;
          end
          post_valid <= posterior_seen & ~job_verifier;
          // busy falls one cycle after the end pulses, so the array clock
          // still runs at the edge that clears them
          state <= S_IDLE;
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // dense-layer counters of verifier jobs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dense_slot <= 1'b0;
      dense_mac <= 1'b0;
    end else begin
      dense_slot <= job_verifier & is_conv & ((state == S_GROUP_WAIT) | (state == S_PARAMS) | (state == S_STEPS)
                                              | (state == S_FLUSH) | (state == S_LAYER_WAIT));
      dense_mac <= job_verifier & is_conv & issue_mac & ~no_inputs;
    end
  end

endmodule

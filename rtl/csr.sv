// Control and status registers, host access routing and job requests.
// Each host bus byte either hits a register here, which answers two cycles
// later, or goes out on the host port of the memory owner, held until that
// owner acknowledges. The block also keeps the pending detector and verifier
// requests, the frame count, wake, the counters, and the registered clock
// enables of the three gated branches.
module csr #(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        hb_req,
  input  logic        hb_we,
  input  logic [23:0] hb_addr,
  input  logic [7:0]  hb_wdata,
  output logic        hb_done,
  output logic [7:0]  hb_rdata,

  output logic        host_we,
  output logic [14:0] host_addr,
  output logic [7:0]  host_wdata,
  output logic        host_w_req,
  input  logic        host_w_ack,
  input  logic [7:0]  host_w_rdata,
  input  logic        host_w_refused,
  output logic        host_a_req,
  input  logic        host_a_ack,
  input  logic [7:0]  host_a_rdata,
  input  logic        host_a_refused,
  output logic        host_f_req,
  input  logic        host_f_ack,
  input  logic [7:0]  host_f_rdata,
  input  logic        host_f_refused,
  output logic        host_fb_req,
  input  logic        host_fb_ack,
  input  logic [7:0]  host_fb_rdata,
  input  logic        host_fb_refused,
  output logic        host_rb_req,
  input  logic        host_rb_ack,
  input  logic [7:0]  host_rb_rdata,
  input  logic        host_rb_refused,

  input  logic        gpio_in,
  input  logic        sample_pending,
  input  logic        sample_overrun,
  output logic        listen,
  output logic        frame_block,
  output logic        restart_req,
  input  logic        restart_ack,
  input  logic        filterbank_busy,
  input  logic        filterbank_init_busy,
  input  logic        frame_written,
  input  logic        frame_dropped,
  input  logic        window_busy,
  input  logic        window_init_busy,
  output logic [6:0]  newest_slot,

  output logic        record,
  output logic        rewind_trigger,
  output logic        rewind_accept,
  output logic        rewind_release,
  output logic        rewind_restart,
  input  logic [12:0] rewind_ptr,
  input  logic [13:0] rewind_valid,
  input  logic [12:0] trigger_pos,
  input  logic        frozen,

  output logic        det_req,
  output logic        ver_req,
  output logic [10:0] det_schedule,
  output logic [10:0] ver_schedule,
  input  logic        det_start,
  input  logic        ver_start,
  input  logic        job_done,
  input  logic        job_error,
  input  logic [3:0]  error_code,
  input  logic [10:0] error_line,
  input  logic        seq_busy,
  input  logic        dense_slot,
  input  logic        dense_mac,
  input  logic        pool_req,

  output logic [3:0]  smooth_window,
  output logic [11:0] smooth_threshold,
  output logic        clear_req,
  input  logic        clear_ack,
  input  logic        trigger,
  input  logic [7:0]  last_post,
  input  logic [10:0] last_sum,

  output logic [15:0] theta,
  input  logic        pool_done,
  input  logic        accept,
  input  logic [2:0]  match_index,
  input  logic [3:0]  compared,
  input  logic [31:0] dot0,
  input  logic [31:0] dot1,
  input  logic [31:0] dot2,
  input  logic [31:0] dot3,
  input  logic [31:0] emb_norm,
  input  logic        post_busy,

  input  logic        mbist_done,
  input  logic        mbist_fail,
  input  logic [9:0]  mbist_status,

  output logic        wake,
  output logic        array_en,
  output logic        window_en,
  output logic        verifier_en
);

  localparam logic [31:0] ID_VALUE = 32'h4B57_5347;
  localparam logic [31:0] LANES_VALUE = LANES;

  localparam logic [5:0] ID_WORD = 6'd0;
  localparam logic [5:0] CTRL_WORD = 6'd1;
  localparam logic [5:0] COMMAND_WORD = 6'd2;
  localparam logic [5:0] STATUS_WORD = 6'd3;
  localparam logic [5:0] DET_SCHEDULE_WORD = 6'd4;
  localparam logic [5:0] VER_SCHEDULE_WORD = 6'd5;
  localparam logic [5:0] DET_FRAMES_WORD = 6'd6;
  localparam logic [5:0] SMOOTH_WORD = 6'd7;
  localparam logic [5:0] THETA_WORD = 6'd8;
  localparam logic [5:0] FRAMES_WORD = 6'd9;
  localparam logic [5:0] REWIND_PTR_WORD = 6'd10;
  localparam logic [5:0] REWIND_VALID_WORD = 6'd11;
  localparam logic [5:0] TRIGGER_POS_WORD = 6'd12;
  localparam logic [5:0] VERIFY_CYCLES_WORD = 6'd13;
  localparam logic [5:0] DENSE_BUSY_WORD = 6'd14;
  localparam logic [5:0] DENSE_SLOTS_WORD = 6'd15;
  localparam logic [5:0] LANES_WORD = 6'd16;
  localparam logic [5:0] RESULT_WORD = 6'd17;
  localparam logic [5:0] DOT0_WORD = 6'd18;
  localparam logic [5:0] DOT1_WORD = 6'd19;
  localparam logic [5:0] DOT2_WORD = 6'd20;
  localparam logic [5:0] DOT3_WORD = 6'd21;
  localparam logic [5:0] EMB_NORM_WORD = 6'd22;
  localparam logic [5:0] DET_RUNS_WORD = 6'd23;
  localparam logic [5:0] TRIGGERS_WORD = 6'd24;
  localparam logic [5:0] MBIST_WORD = 6'd25;
  localparam logic [5:0] SEQ_ERROR_WORD = 6'd26;

  // address regions
  logic w_region;
  logic a_region;
  logic f_region;
  logic fb_region;
  logic rb_region;
  logic register_region;
  logic memory_region;
  logic init_refuse;

  // register file
  logic [3:0]  ctrl;
  logic [7:0]  det_frames;
  logic [7:0]  frames_valid;
  logic [7:0]  frames_valid_next;
  logic [7:0]  frames_valid_increment;
  logic        last_accept;
  logic        error_flag;
  logic        conflict_flag;
  logic        frame_dropped_flag;
  logic        sample_overrun_flag;
  logic [14:0] seq_error;
  logic [31:0] verify_cycles;
  logic [31:0] dense_busy;
  logic [31:0] dense_slots;
  logic [31:0] det_runs;
  logic [15:0] trigger_count;
  logic [15:0] ignored_count;
  logic        verifier_running;

  // privacy
  logic privacy;
  logic privacy_last;
  logic privacy_start;
  logic privacy_end;
  logic privacy_after;
  logic frame_counts;

  // register writes
  logic [5:0] register_word;
  logic [3:0] byte_select;
  logic       register_write;
  logic       ctrl_write;
  logic       command_write;
  logic       det_schedule_write;
  logic       ver_schedule_write;
  logic       det_frames_write;
  logic       smooth_write;
  logic       theta_write;
  logic       frames_write;
  logic       run_detector;
  logic       run_verifier;
  logic       release_wake;
  logic       clear_errors;

  // register reads
  logic [31:0] status_value;
  logic [31:0] result_value;
  logic [31:0] register_value;
  logic [31:0] read_word;
  logic        local_pending;
  logic        local_refused;

  // memory answers
  logic       w_answer;
  logic       a_answer;
  logic       f_answer;
  logic       fb_answer;
  logic       rb_answer;
  logic       memory_answer;
  logic       memory_refused;
  logic [7:0] memory_rdata;

  // jobs
  logic [2:0] array_tail;
  logic detect_after_frame;
  logic trigger_start;
  logic job_end;

  // address decode
  assign w_region = (hb_addr[23:15] == 9'h000);
  assign a_region = (hb_addr[23:13] == 11'h004);
  assign f_region = (hb_addr[23:12] == 12'h00A);
  assign fb_region = (hb_addr[23:9] == 15'h0058);
  assign rb_region = (hb_addr[23:14] == 10'h004);
  assign register_region = (hb_addr[23:8] == 16'h0200);
  assign memory_region = w_region | a_region | f_region | fb_region | rb_region;

  // The filterbank finishes its part of the clear long before F does, so F
  // and FB are both refused here until the whole clear is over
  assign init_refuse = (f_region | fb_region) & (filterbank_init_busy | window_init_busy);

  assign register_word = hb_addr[7:2];
  assign byte_select = 4'b0001 << hb_addr[1:0];
  assign register_write = hb_req & hb_we & register_region;
  assign ctrl_write = register_write & (register_word == CTRL_WORD);
  assign command_write = register_write & (register_word == COMMAND_WORD) & byte_select[0];
  assign det_schedule_write = register_write & (register_word == DET_SCHEDULE_WORD);
  assign ver_schedule_write = register_write & (register_word == VER_SCHEDULE_WORD);
  assign det_frames_write = register_write & (register_word == DET_FRAMES_WORD);
  assign smooth_write = register_write & (register_word == SMOOTH_WORD);
  assign theta_write = register_write & (register_word == THETA_WORD);
  assign frames_write = register_write & (register_word == FRAMES_WORD);

  // COMMAND bits
  assign run_detector = command_write & hb_wdata[0];
  assign run_verifier = command_write & hb_wdata[1];
  assign release_wake = command_write & hb_wdata[2];
  assign clear_errors = command_write & hb_wdata[3];

  // read/write registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl <= 4'd0;
      det_schedule <= 11'd0;
      ver_schedule <= 11'd0;
      det_frames <= 8'd32;
      smooth_window <= 4'd4;
      smooth_threshold <= 12'h040;
      theta <= 16'h8000;
    end else begin
      if (ctrl_write && byte_select[0]) begin
        ctrl <= hb_wdata[3:0];
      end

      if (det_schedule_write && byte_select[0]) begin
        det_schedule[7:0] <= hb_wdata;
      end
      if (det_schedule_write && byte_select[1]) begin
        det_schedule[10:8] <= hb_wdata[2:0];
      end

      if (ver_schedule_write && byte_select[0]) begin
        ver_schedule[7:0] <= hb_wdata;
      end
      if (ver_schedule_write && byte_select[1]) begin
        ver_schedule[10:8] <= hb_wdata[2:0];
      end

      if (det_frames_write && byte_select[0]) begin
        det_frames <= hb_wdata;
      end

      if (smooth_write && byte_select[0]) begin
        smooth_window <= hb_wdata[3:0];
      end
      if (smooth_write && byte_select[2]) begin
        smooth_threshold[7:0] <= hb_wdata;
      end
      if (smooth_write && byte_select[3]) begin
        smooth_threshold[11:8] <= hb_wdata[3:0];
      end

      if (theta_write && byte_select[0]) begin
        theta[7:0] <= hb_wdata;
      end
      if (theta_write && byte_select[1]) begin
        theta[15:8] <= hb_wdata;
      end
    end
  end

  // privacy input
  synchronizer u_privacy_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (gpio_in),
    .q     (privacy)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      privacy_last <= 1'b0;
    end else begin
      privacy_last <= privacy;
    end
  end

  assign privacy_start = privacy & ~privacy_last;
  assign privacy_end = privacy_last & ~privacy;
  assign listen = ctrl[0] & ~privacy;
  assign record = ctrl[3] & ~privacy;

  // Until the filterbank has finished the restart that the end of privacy
  // requests, a frame that reaches the window was begun before privacy: the
  // window drops it, and a frame write that ends then is not counted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      privacy_after <= 1'b0;
    end else if (privacy_end) begin
      privacy_after <= 1'b1;
    end else if (restart_ack) begin
      privacy_after <= 1'b0;
    end
  end

  assign frame_block = privacy | privacy_last | privacy_after;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_req <= 1'b0;
      clear_req <= 1'b0;
      rewind_restart <= 1'b0;
    end else begin
      if (privacy_end) begin
        restart_req <= 1'b1;
      end else if (restart_ack) begin
        restart_req <= 1'b0;
      end

      if (privacy_end) begin
        clear_req <= 1'b1;
      end else if (clear_ack) begin
        clear_req <= 1'b0;
      end

      rewind_restart <= privacy_end;
    end
  end

  // frame count and newest slot
  assign frame_counts = frame_written & ~privacy_after;
  assign frames_valid_increment = (frames_valid >= 8'd128) ? 8'd128 : frames_valid + 8'd1;

  always_comb begin
    if (privacy_end) begin
      frames_valid_next = 8'd0;
    end else if (frames_write && byte_select[0]) begin
      frames_valid_next = hb_wdata;
    end else if (frame_dropped) begin
      frames_valid_next = {7'd0, frame_counts};
    end else if (frame_counts) begin
      frames_valid_next = frames_valid_increment;
    end else begin
      frames_valid_next = frames_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_valid <= 8'd0;
      newest_slot <= 7'd0;
    end else begin
      frames_valid <= frames_valid_next;
      if (frames_write && byte_select[1]) begin
        newest_slot <= hb_wdata[6:0];
      end else if (frame_written) begin
        newest_slot <= newest_slot + 7'd1;
      end
    end
  end

  // job requests
  // A write that was under way when privacy began still finishes, but no
  // frame requests the detector from then until the filterbank's restart
  // has finished. A detector request still waiting when privacy begins is
  // withdrawn, and a trigger from a run that ends during privacy starts no
  // verification.
  assign detect_after_frame = frame_written & ~frame_block & ctrl[1] & (frames_valid_next >= det_frames);
  assign trigger_start = trigger & ctrl[2] & ~privacy & ~ver_req & ~verifier_running;
  assign job_end = job_done | job_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_req <= 1'b0;
      ver_req <= 1'b0;
      verifier_running <= 1'b0;
    end else begin
      if (detect_after_frame || run_detector) begin
        det_req <= 1'b1;
      end else if (det_start || privacy_start) begin
        det_req <= 1'b0;
      end

      if (trigger_start || run_verifier) begin
        ver_req <= 1'b1;
      end else if (ver_start) begin
        ver_req <= 1'b0;
      end

      if (ver_start) begin
        verifier_running <= 1'b1;
      end else if (job_end) begin
        verifier_running <= 1'b0;
      end
    end
  end

  // wake and rewind pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wake <= 1'b0;
      last_accept <= 1'b0;
      rewind_trigger <= 1'b0;
      rewind_accept <= 1'b0;
      rewind_release <= 1'b0;
    end else begin
      if (pool_done && accept) begin
        wake <= 1'b1;
      end else if (release_wake) begin
        wake <= 1'b0;
      end

      if (pool_done) begin
        last_accept <= accept;
      end else if (job_error && verifier_running) begin
        last_accept <= 1'b0;
      end

      // only a trigger that starts a verification moves TRIGGER_POS
      rewind_trigger <= trigger_start;
      rewind_accept <= pool_done & accept;
      rewind_release <= release_wake;
    end
  end

  // sticky status and first descriptor error
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_flag <= 1'b0;
      conflict_flag <= 1'b0;
      frame_dropped_flag <= 1'b0;
      sample_overrun_flag <= 1'b0;
      seq_error <= 15'd0;
    end else begin
      if (job_error) begin
        error_flag <= 1'b1;
      end else if (clear_errors) begin
        error_flag <= 1'b0;
      end

      if (memory_refused || local_refused) begin
        conflict_flag <= 1'b1;
      end else if (clear_errors) begin
        conflict_flag <= 1'b0;
      end

      if (frame_dropped) begin
        frame_dropped_flag <= 1'b1;
      end else if (clear_errors) begin
        frame_dropped_flag <= 1'b0;
      end

      if (sample_overrun) begin
        sample_overrun_flag <= 1'b1;
      end else if (clear_errors) begin
        sample_overrun_flag <= 1'b0;
      end

      if (job_error && (!error_flag || clear_errors)) begin
        seq_error <= {error_line, error_code};
      end else if (clear_errors) begin
        seq_error <= 15'd0;
      end
    end
  end

  // counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      verify_cycles <= 32'd0;
      dense_busy <= 32'd0;
      dense_slots <= 32'd0;
      det_runs <= 32'd0;
      trigger_count <= 16'd0;
      ignored_count <= 16'd0;
    end else begin
      if (ver_start) begin
        verify_cycles <= 32'd1;
      end else if (verifier_running) begin
        verify_cycles <= verify_cycles + 32'd1;
      end

      if (ver_start) begin
        dense_busy <= 32'd0;
      end else if (dense_mac) begin
        dense_busy <= dense_busy + LANES_VALUE;
      end

      if (ver_start) begin
        dense_slots <= 32'd0;
      end else if (dense_slot) begin
        dense_slots <= dense_slots + LANES_VALUE;
      end

      if (det_start) begin
        det_runs <= det_runs + 32'd1;
      end

      if (trigger) begin
        trigger_count <= trigger_count + 16'd1;
      end

      if (trigger && verifier_running) begin
        ignored_count <= ignored_count + 16'd1;
      end
    end
  end

  // read data
  assign status_value = {20'd0, sample_overrun_flag, frame_dropped_flag, conflict_flag, error_flag,
                         1'b0, last_accept, privacy, frozen, wake,
                         filterbank_init_busy | window_init_busy, post_busy, seq_busy};

  assign result_value = {last_sum[10:3], last_post, 4'd0, compared, 4'd0, match_index, last_accept};

  always_comb begin
    case (register_word)
      ID_WORD:            register_value = ID_VALUE;
      CTRL_WORD:          register_value = {28'd0, ctrl};
      STATUS_WORD:        register_value = status_value;
      DET_SCHEDULE_WORD:  register_value = {21'd0, det_schedule};
      VER_SCHEDULE_WORD:  register_value = {21'd0, ver_schedule};
      DET_FRAMES_WORD:    register_value = {24'd0, det_frames};
      SMOOTH_WORD:        register_value = {4'd0, smooth_threshold, 12'd0, smooth_window};
      THETA_WORD:         register_value = {16'd0, theta};
      FRAMES_WORD:        register_value = {17'd0, newest_slot, frames_valid};
      REWIND_PTR_WORD:    register_value = {19'd0, rewind_ptr};
      REWIND_VALID_WORD:  register_value = {18'd0, rewind_valid};
      TRIGGER_POS_WORD:   register_value = {19'd0, trigger_pos};
      VERIFY_CYCLES_WORD: register_value = verify_cycles;
      DENSE_BUSY_WORD:    register_value = dense_busy;
      DENSE_SLOTS_WORD:   register_value = dense_slots;
      LANES_WORD:         register_value = LANES_VALUE;
      RESULT_WORD:        register_value = result_value;
      DOT0_WORD:          register_value = dot0;
      DOT1_WORD:          register_value = dot1;
      DOT2_WORD:          register_value = dot2;
      DOT3_WORD:          register_value = dot3;
      EMB_NORM_WORD:      register_value = emb_norm;
      DET_RUNS_WORD:      register_value = det_runs;
      TRIGGERS_WORD:      register_value = {ignored_count, trigger_count};
      MBIST_WORD:         register_value = {14'd0, mbist_fail, mbist_done, 6'd0, mbist_status};
      SEQ_ERROR_WORD:     register_value = {17'd0, seq_error};
      default:            register_value = 32'd0;
    endcase
  end

  // memory answers
  assign w_answer = host_w_req & host_w_ack;
  assign a_answer = host_a_req & host_a_ack;
  assign f_answer = host_f_req & host_f_ack;
  assign fb_answer = host_fb_req & host_fb_ack;
  assign rb_answer = host_rb_req & host_rb_ack;
  assign memory_answer = w_answer | a_answer | f_answer | fb_answer | rb_answer;
  assign memory_refused = (w_answer & host_w_refused)
                          | (a_answer & host_a_refused)
                          | (f_answer & host_f_refused)
                          | (fb_answer & host_fb_refused)
                          | (rb_answer & host_rb_refused);
  assign memory_rdata = ({8{w_answer & ~host_w_refused}} & host_w_rdata)
                        | ({8{a_answer & ~host_a_refused}} & host_a_rdata)
                        | ({8{f_answer & ~host_f_refused}} & host_f_rdata)
                        | ({8{fb_answer & ~host_fb_refused}} & host_fb_rdata)
                        | ({8{rb_answer & ~host_rb_refused}} & host_rb_rdata);

  // host bus sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_we <= 1'b0;
      host_addr <= 15'd0;
      host_wdata <= 8'd0;
      host_w_req <= 1'b0;
      host_a_req <= 1'b0;
      host_f_req <= 1'b0;
      host_fb_req <= 1'b0;
      host_rb_req <= 1'b0;
      local_pending <= 1'b0;
      local_refused <= 1'b0;
      read_word <= 32'd0;
      hb_done <= 1'b0;
      hb_rdata <= 8'd0;
    end else begin
      if (hb_req) begin
        host_we <= hb_we;
        host_addr <= hb_addr[14:0];
        host_wdata <= hb_wdata;
        read_word <= register_region ? register_value : 32'd0;
      end

      if (hb_req && w_region) begin
        host_w_req <= 1'b1;
      end else if (host_w_ack) begin
        host_w_req <= 1'b0;
      end

      if (hb_req && a_region) begin
        host_a_req <= 1'b1;
      end else if (host_a_ack) begin
        host_a_req <= 1'b0;
      end

      if (hb_req && f_region && !init_refuse) begin
        host_f_req <= 1'b1;
      end else if (host_f_ack) begin
        host_f_req <= 1'b0;
      end

      if (hb_req && fb_region && !init_refuse) begin
        host_fb_req <= 1'b1;
      end else if (host_fb_ack) begin
        host_fb_req <= 1'b0;
      end

      if (hb_req && rb_region) begin
        host_rb_req <= 1'b1;
      end else if (host_rb_ack) begin
        host_rb_req <= 1'b0;
      end

      local_pending <= hb_req & (~memory_region | init_refuse);
      local_refused <= hb_req & init_refuse;
      hb_done <= local_pending | memory_answer;
      if (local_pending) begin
        hb_rdata <= read_word[8 * hb_addr[1:0] +: 8];
      end else if (memory_answer) begin
        hb_rdata <= memory_rdata;
      end
    end
  end

  // The smoother judges the last posterior of a run three edges after the
  // sequencer has gone idle, and needs a fourth to end its trigger pulse, so
  // the array branch runs on for four cycles after busy falls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      array_tail <= 3'd0;
    end else if (seq_busy) begin
      array_tail <= 3'd4;
    end else if (array_tail != 3'd0) begin
      array_tail <= array_tail - 3'd1;
    end
  end

  // branch clock enables, registered so that a gated unit still gets one
  // edge after its request or host access has dropped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      array_en <= 1'b0;
      window_en <= 1'b0;
      verifier_en <= 1'b0;
    end else begin
      array_en <= det_req | ver_req | seq_busy | (array_tail != 3'd0) | host_w_req | host_a_req | clear_req;
      window_en <= sample_pending | filterbank_busy | filterbank_init_busy
                   | window_busy | window_init_busy | restart_req
                   | host_f_req | host_fb_req | seq_busy;
      verifier_en <= pool_req | post_busy;
    end
  end

endmodule

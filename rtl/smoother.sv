// Posterior smoothing and keyword trigger. The history keeps the last eight
// posteriors, newest first, with unused entries at zero. A posterior is
// shifted in, the newest window entries are summed in two halves, and the
// halves are added and compared two cycles later. Window and threshold are
// taken with the posterior, since a run presents exactly one at its end.
module smoother (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        post_valid,
  input  logic [7:0]  post_value,
  input  logic [3:0]  window,
  input  logic [11:0] threshold,
  input  logic        clear_req,
  output logic        clear_ack,
  output logic        trigger,
  output logic [7:0]  last_post,
  output logic [10:0] last_sum
);

  logic signed [7:0]  history [8];
  logic [3:0]         count;
  logic [3:0]         length;
  logic [3:0]         window_length;
  logic signed [11:0] limit;
  logic               half_valid;
  logic signed [9:0]  half_sum [2];
  logic signed [9:0]  half_next [2];
  logic               total_valid;
  logic signed [10:0] total;
  logic               clearing;
  logic               fire;

  // Window of 0 counts as 1 and values above 8 as 8
  always_comb begin
    if (window == 4'd0) begin
      window_length = 4'd1;
    end else if (window > 4'd8) begin
      window_length = 4'd8;
    end else begin
      window_length = window;
    end
  end

  // A clear waits for a posterior in flight, so the posterior is judged first
  assign clearing = clear_req && !clear_ack && !post_valid && !half_valid && !total_valid;
  assign total = 11'(half_sum[0]) + 11'(half_sum[1]);
  assign fire = total_valid && count >= length && 12'(total) >= limit;

  // Half sums of the newest length entries
  always_comb begin
    half_next[0] = '0;
    half_next[1] = '0;
    for (int i = 0; i < 4; i++) begin
      if (i < int'(length)) begin
        half_next[0] = half_next[0] + 10'(history[i]);
      end
    end
    for (int i = 4; i < 8; i++) begin
      if (i < int'(length)) begin
        half_next[1] = half_next[1] + 10'(history[i]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        history[i] <= '0;
      end
      count <= '0;
      length <= 4'd1;
      limit <= '0;
      half_valid <= 1'b0;
      half_sum[0] <= '0;
      half_sum[1] <= '0;
      total_valid <= 1'b0;
      clear_ack <= 1'b0;
      trigger <= 1'b0;
      last_post <= '0;
      last_sum <= '0;
    end else begin
      clear_ack <= clearing;

      // Shift in
      half_valid <= post_valid;
      if (post_valid) begin
        history[0] <= signed'(post_value);
        for (int i = 1; i < 8; i++) begin
          history[i] <= history[i - 1];
        end
        if (count != 4'd8) begin
          count <= count + 4'd1;
        end
        length <= window_length;
        limit <= signed'(threshold);
        last_post <= post_value;
      end

      total_valid <= half_valid;
      if (half_valid) begin
        half_sum[0] <= half_next[0];
        half_sum[1] <= half_next[1];
      end

      // Compare and trigger
      if (total_valid) begin
        last_sum <= total;
      end
      trigger <= fire;

      if (clearing || fire) begin
        for (int i = 0; i < 8; i++) begin
          history[i] <= '0;
        end
        count <= '0;
      end
    end
  end

endmodule

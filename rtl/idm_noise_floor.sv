// Noise floors, peaks and squares of both codes
//
// Both peaks follow the lags as they arrive. One mean datapath, one squarer and one mean-square datapath serve
// both codes: code A's lag sums pass through them at once, code B's wait in a queue. After the stream the mean
// datapath forms d of A and of B and the squarer takes those first, so the decision is not delayed, then
// code B's queued sums and the two working means. The floors and their variances, formed from the working
// copies, commit once the queue has drained.
module idm_noise_floor
  import idm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     lag_valid,
  input  logic                     lag_start,
  input  logic                     lag_counted,
  input  logic [LAG_BITS-1:0]      lag_index,
  input  logic [20:0]              sum_a,
  input  logic [20:0]              sum_b,
  input  logic                     floor_zero,
  input  logic [3:0]               shift,
  input  logic                     diff_a_load,
  input  logic                     diff_b_load,
  input  logic                     diff_b_square,
  input  logic                     decision,
  input  logic                     commit,
  output logic [41:0]              square,
  output logic                     diff_ready_a,
  output logic                     diff_ready_b,
  output logic [1:0]               positive,
  output logic [1:0][LAG_BITS-1:0] run_lag,
  output logic [1:0][20:0]         peak,
  output logic [1:0][LAG_BITS-1:0] peak_lag,
  output logic [1:0][20:0]         mean,
  output logic [41:0]              variance_a,
  output logic [41:0]              variance_b
);

  localparam int STEP_BITS = $clog2(LAGS + 2);
  localparam logic [STEP_BITS-1:0] MEAN_A_STEP = STEP_BITS'(LAGS);
  localparam logic [STEP_BITS-1:0] MEAN_B_STEP = STEP_BITS'(LAGS + 1);

  logic                 work_a_clk;
  logic                 work_b_clk;
  logic                 floor_clk;
  logic                 square_a_clk;
  logic                 square_b_clk;
  logic                 variance_a_clk;
  logic                 diff_clk;
  logic                 hold_clk;

  logic [1:0][20:0]     lag_sum;
  logic [20:0]          mean_work_a;
  logic [20:0]          mean_work_b;
  logic [41:0]          square_work_a;
  logic [41:0]          square_work_b;
  logic [41:0]          square_floor_a;
  logic [41:0]          square_floor_b;
  logic [1:0][20:0]     run_peak;
  logic [20:0]          diff;
  logic                 lag_first;
  logic                 zero_now;
  logic                 commit_pending;

  logic                 draining;
  logic                 drain_first;
  logic [STEP_BITS-1:0] drain_step;
  logic                 drain_lag;
  logic                 mean_a_square;
  logic [20:0]          queue_tail;
  logic [20:0]          queue_head;

  logic                 mean_code;
  logic                 mean_committed;
  logic [20:0]          mean_base;
  logic [20:0]          mean_input;
  logic signed [21:0]   mean_delta;
  logic [20:0]          mean_step;
  logic [20:0]          mean_next;

  logic                 square_from_diff;
  logic [20:0]          square_operand;
  logic [1:0]           tag_lag_a;
  logic [1:0]           tag_lag_b;
  logic [1:0]           tag_first;
  logic [1:0]           tag_diff_a;
  logic [1:0]           tag_diff_b;
  logic [1:0]           tag_mean_a;
  logic [1:0]           tag_mean_b;

  logic                 square_code;
  logic                 square_first;
  logic                 square_carry;
  logic [41:0]          square_base;
  logic signed [42:0]   square_delta;
  logic [41:0]          square_step;
  logic [41:0]          square_next;
  logic [41:0]          variance_next;
  logic                 floor_load;
  logic                 variance_a_load;

  assign lag_sum = {sum_b, sum_a};
  assign lag_first = lag_valid && lag_start;
  assign zero_now = lag_first && floor_zero;
  assign drain_lag = draining && drain_step < MEAN_A_STEP;
  assign mean_a_square = draining && drain_step == MEAN_A_STEP;

  // clock gates of the register banks
  assign floor_load = (tag_mean_b[1] && commit_pending) || zero_now;
  assign variance_a_load = (tag_mean_a[1] && commit_pending) || zero_now;

  idm_clock_gate u_work_a_gate (
    .clk(clk),
    .enable(lag_valid),
    .scan_en(scan_en),
    .gclk(work_a_clk)
  );

  idm_clock_gate u_work_b_gate (
    .clk(clk),
    .enable(drain_lag),
    .scan_en(scan_en),
    .gclk(work_b_clk)
  );

  idm_clock_gate u_floor_gate (
    .clk(clk),
    .enable(floor_load),
    .scan_en(scan_en),
    .gclk(floor_clk)
  );

  idm_clock_gate u_square_a_gate (
    .clk(clk),
    .enable(tag_lag_a[1]),
    .scan_en(scan_en),
    .gclk(square_a_clk)
  );

  idm_clock_gate u_square_b_gate (
    .clk(clk),
    .enable(tag_lag_b[1]),
    .scan_en(scan_en),
    .gclk(square_b_clk)
  );

  idm_clock_gate u_variance_a_gate (
    .clk(clk),
    .enable(variance_a_load),
    .scan_en(scan_en),
    .gclk(variance_a_clk)
  );

  idm_clock_gate u_diff_gate (
    .clk(clk),
    .enable(diff_a_load | diff_b_load | mean_a_square),
    .scan_en(scan_en),
    .gclk(diff_clk)
  );

  idm_clock_gate u_hold_gate (
    .clk(clk),
    .enable(decision),
    .scan_en(scan_en),
    .gclk(hold_clk)
  );

  // running peaks over the lags that count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_peak <= '0;
      run_lag <= '0;
    end else begin
      for (int code = 0; code < 2; code++) begin
        if (lag_valid && (lag_first || (lag_counted && lag_sum[code] > run_peak[code]))) begin
          run_peak[code] <= lag_sum[code];
          run_lag[code] <= lag_index;
        end
      end
    end
  end

  // queue of code B's lag sums, followed by A's working mean
  assign queue_tail = lag_valid ? sum_b : mean_work_a;

  idm_lag_queue #(
    .DEPTH(LAGS),
    .WIDTH(21)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .shift(lag_valid || draining),
    .tail(queue_tail),
    .head(queue_head)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining <= 1'b0;
      drain_first <= 1'b0;
      drain_step <= '0;
    end else if (diff_b_square) begin
      draining <= 1'b1;
      drain_first <= 1'b1;
      drain_step <= '0;
    end else if (draining) begin
      draining <= drain_step != MEAN_B_STEP;
      drain_first <= 1'b0;
      drain_step <= drain_step + 1'b1;
    end
  end

  // working means, one lag per cycle: A from the stream, then B from the queue
  // Between the two the same subtractor forms d = P - M against each committed mean.
  // lag_start stays high after the stream, so it also selects the committed mean for d of A.
  assign mean_code = diff_b_load || draining;
  assign mean_committed = (lag_start && !mean_code) || diff_b_load || drain_first;

  always_comb begin
    case ({mean_code, mean_committed})
      2'b00: mean_base = mean_work_a;
      2'b01: mean_base = zero_now ? 21'd0 : mean[0];
      2'b10: mean_base = mean_work_b;
      default: mean_base = mean[1];
    endcase
  end

  always_comb begin
    if (lag_valid) begin
      mean_input = sum_a;
    end else if (diff_a_load) begin
      mean_input = run_peak[0];
    end else if (diff_b_load) begin
      mean_input = run_peak[1];
    end else begin
      mean_input = queue_head;
    end
  end

  assign mean_delta = {1'b0, mean_input} - {1'b0, mean_base};
  assign mean_step = 21'(mean_delta >>> shift);
  assign mean_next = mean_base + mean_step;

  always_ff @(posedge work_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      mean_work_a <= '0;
    end else begin
      mean_work_a <= mean_next;
    end
  end

  always_ff @(posedge work_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      mean_work_b <= '0;
    end else begin
      mean_work_b <= mean_next;
    end
  end

  // d of A, then of B, then B's final working mean, through one register
  always_ff @(posedge diff_clk or negedge rst_n) begin
    if (!rst_n) begin
      diff <= '0;
    end else begin
      diff <= mean_a_square ? mean_work_b : mean_delta[20:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      positive <= '0;
    end else if (diff_a_load || diff_b_load) begin
      positive[diff_b_load] <= !mean_delta[21] && mean_delta[20:0] != 21'd0;
    end
  end

  // squarer and its tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_from_diff <= 1'b0;
    end else begin
      square_from_diff <= diff_a_load || diff_b_load || mean_a_square;
    end
  end

  always_comb begin
    if (lag_valid) begin
      square_operand = sum_a;
    end else if (square_from_diff) begin
      square_operand = diff;
    end else begin
      square_operand = queue_head;
    end
  end

  idm_squarer u_squarer (
    .clk(clk),
    .rst_n(rst_n),
    .operand(square_operand),
    .square(square)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_lag_a <= '0;
      tag_lag_b <= '0;
      tag_first <= '0;
      tag_diff_a <= '0;
      tag_diff_b <= '0;
      tag_mean_a <= '0;
      tag_mean_b <= '0;
    end else begin
      tag_lag_a <= {tag_lag_a[0], lag_valid};
      tag_lag_b <= {tag_lag_b[0], drain_lag};
      tag_first <= {tag_first[0], lag_first || drain_first};
      tag_diff_a <= {tag_diff_a[0], diff_b_load};
      tag_diff_b <= {tag_diff_b[0], diff_b_square};
      tag_mean_a <= {tag_mean_a[0], mean_a_square};
      tag_mean_b <= {tag_mean_b[0], draining && drain_step == MEAN_B_STEP};
    end
  end

  assign diff_ready_a = tag_diff_a[1];
  assign diff_ready_b = tag_diff_b[1];

  // mean square datapath, shared by both codes
  // The operand selects are decoded a cycle ahead from the first tag stages, because the two adders and the
  // shifter behind them fill the rest of the period. With the carry-in cleared the datapath gives M^2 - Q - 1,
  // whose complement is the variance Q - M^2 when positive.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_code <= 1'b0;
      square_first <= 1'b0;
      square_carry <= 1'b1;
    end else begin
      square_code <= tag_lag_b[0] || tag_mean_b[0];
      square_first <= tag_first[0];
      square_carry <= !(tag_mean_a[0] || tag_mean_b[0]);
    end
  end

  always_comb begin
    case ({square_code, square_first})
      2'b00: square_base = square_work_a;
      2'b01: square_base = square_floor_a;
      2'b10: square_base = square_work_b;
      default: square_base = square_floor_b;
    endcase
  end

  assign square_delta = {1'b0, square} + {1'b1, ~square_base} + 43'(square_carry);
  assign square_step = 42'(square_delta >>> shift);
  assign square_next = square_base + square_step;
  assign variance_next = square_delta[42] ? ~square_delta[41:0] : 42'd0;

  always_ff @(posedge square_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_work_a <= '0;
    end else begin
      square_work_a <= square_next;
    end
  end

  always_ff @(posedge square_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_work_b <= '0;
    end else begin
      square_work_b <= square_next;
    end
  end

  // commit, held until the queue has drained
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
    end else if (decision) begin
      commit_pending <= commit;
    end else if (tag_mean_b[1]) begin
      commit_pending <= 1'b0;
    end
  end

  // committed floors
  // A floor clear loads zero through the same gates, because no commit is due at the first lag.
  always_ff @(posedge floor_clk or negedge rst_n) begin
    if (!rst_n) begin
      mean <= '0;
      square_floor_a <= '0;
      square_floor_b <= '0;
    end else begin
      mean <= {mean_work_b, mean_work_a} & {42{!zero_now}};
      square_floor_a <= square_work_a & {42{!zero_now}};
      square_floor_b <= square_work_b & {42{!zero_now}};
    end
  end

  // variances of the committed floors
  always_ff @(posedge variance_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      variance_a <= '0;
    end else begin
      variance_a <= variance_next & {42{!zero_now}};
    end
  end

  always_ff @(posedge floor_clk or negedge rst_n) begin
    if (!rst_n) begin
      variance_b <= '0;
    end else begin
      variance_b <= variance_next & {42{!zero_now}};
    end
  end

  // peaks of the last decided period
  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak <= '0;
      peak_lag <= '0;
    end else begin
      peak <= run_peak;
      peak_lag <= run_lag;
    end
  end

endmodule

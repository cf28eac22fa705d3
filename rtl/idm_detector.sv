// Period decision: noise floors, peaks, erasure bit and slot increments
//
// The lag streams of both codes feed the noise floor unit, and six cycles after the last lag the erasure
// register holds the period's decision, which also decides the floor commit, counts warm-up and erased runs,
// and issues the slot increments. The bit is then launched along the street and registered once next to each
// partition. A counter measures each period from period_end to the erasure bit at the partition pins.
module idm_detector
  import idm_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           period_end,
  input  logic [idm_pkg::WINDOW_BITS-1:0] end_window,
  input  logic [3:0]                     end_number,
  input  logic                           sum_valid,
  input  logic [20:0]                    sum_a,
  input  logic [20:0]                    sum_b,
  input  logic                           cfg_erase_enable,
  input  logic                           cfg_erase_force,
  input  logic                           floor_clear,
  input  logic [3:0]                     cfg_shift,
  input  logic [7:0]                     cfg_warmup,
  input  logic [7:0]                     cfg_limit,
  input  logic [15:0]                    cfg_threshold,
  output logic [3:0]                     erase_valid,
  output logic [3:0]                     erase_bit,
  output logic [3:0][3:0]                erase_period,
  output logic                           inc_valid_a,
  output logic [7:0]                     inc_slot_a,
  output logic                           inc_valid_b,
  output logic [7:0]                     inc_slot_b,
  output logic                           sweep_end,
  output logic                           decided,
  output logic                           decided_erased,
  output logic                           decided_forced,
  output logic [20:0]                    peak_a,
  output logic [4:0]                     lag_a,
  output logic [20:0]                    peak_b,
  output logic [4:0]                     lag_b,
  output logic [20:0]                    mean_a,
  output logic [20:0]                    mean_b,
  output logic                           latency_valid,
  output logic [7:0]                     latency
);

  localparam logic [WINDOW_BITS-1:0] LAST_WINDOW = WINDOW_BITS'(WINDOWS - 1);
  localparam int LAST_LAGS = 512 - LAGS * (WINDOWS - 1);
  localparam logic [LAG_BITS-1:0] FINAL_LAG = LAG_BITS'(LAGS - 1);

  logic                     settings_clk;
  logic [WINDOW_BITS-1:0]   window;
  logic [3:0]               number;
  logic [3:0]               shift;
  logic [7:0]               warmup_length;
  logic [7:0]               erased_limit;
  logic                     erase_enable;
  logic                     erase_force;

  logic [LAG_BITS-1:0]      lag_index;
  logic                     lag_start;
  logic                     lag_first;
  logic                     lag_last;
  logic                     lag_counted;
  logic                     clear_pending;
  logic                     floor_cleared;
  logic                     warmup_reload;
  logic [7:0]               warmup_count;
  logic [7:0]               erased_run;

  logic [41:0]              square;
  logic                     diff_ready_a;
  logic                     diff_ready_b;
  logic [1:0]               positive;
  logic [1:0][LAG_BITS-1:0] run_lag;
  logic [1:0][20:0]         peak;
  logic [1:0][LAG_BITS-1:0] peak_lag;
  logic [1:0][20:0]         mean;
  logic [41:0]              variance_a;
  logic [41:0]              variance_b;
  logic [15:0]              threshold_shift;
  logic [4:0]               product_count;
  logic                     product_step;
  logic [53:0]              limit_a;
  logic [53:0]              limit_b;
  logic [53:0]              compare_limit;
  logic                     above_limit;

  logic [4:0]               stage;
  logic                     warmup;
  logic                     detect_a;
  logic                     detect_b;
  logic                     erase;
  logic                     forced;
  logic                     commit;
  logic [9:0]               window_base;
  logic [7:0]               slot_a;
  logic [7:0]               slot_b;

  logic                     erase_valid_q;
  logic                     erase_bit_q;
  logic                     launch_valid;
  logic                     launch_bit;
  logic [3:0]               launch_period;

  logic                     measuring;
  logic [7:0]               elapsed;

  // period record and settings
  // The settings in force at period_end hold for that period's stream and decision, which end in the next period.
  idm_clock_gate u_settings_gate (
    .clk(clk),
    .enable(period_end),
    .scan_en(scan_en),
    .gclk(settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
      number <= 4'd0;
      shift <= 4'd0;
      warmup_length <= 8'd0;
      erased_limit <= 8'd0;
      erase_enable <= 1'b0;
      erase_force <= 1'b0;
    end else begin
      window <= end_window;
      number <= end_number;
      shift <= cfg_shift;
      warmup_length <= cfg_warmup;
      erased_limit <= cfg_limit;
      erase_enable <= cfg_erase_enable;
      erase_force <= cfg_erase_force;
    end
  end

  // lag position in the stream
  assign lag_start = lag_index == '0;
  assign lag_first = sum_valid && lag_start;
  assign lag_last = sum_valid && lag_index == FINAL_LAG;
  assign lag_counted = window != LAST_WINDOW || {1'b0, lag_index} < (LAG_BITS + 1)'(LAST_LAGS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_index <= '0;
    end else if (sum_valid) begin
      lag_index <= lag_last ? '0 : lag_index + 1'b1;
    end
  end

  // floor clear, taken at the first lag of the next stream
  // A pulse in the cycle of a first lag belongs to that stream and waits for the next one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
    end else if (floor_clear) begin
      clear_pending <= 1'b1;
    end else if (lag_first) begin
      clear_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      floor_cleared <= 1'b0;
    end else if (lag_first) begin
      floor_cleared <= clear_pending;
    end
  end

  // decision steps after the last lag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[3:0], lag_last};
    end
  end

  // floors, peaks and squares of both codes
  idm_noise_floor u_floor (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .lag_valid(sum_valid),
    .lag_start(lag_start),
    .lag_counted(lag_counted),
    .lag_index(lag_index),
    .sum_a(sum_a),
    .sum_b(sum_b),
    .floor_zero(clear_pending),
    .shift(shift),
    .diff_a_load(stage[0]),
    .diff_b_load(stage[1]),
    .diff_b_square(stage[2]),
    .decision(stage[4]),
    .commit(commit),
    .square(square),
    .diff_ready_a(diff_ready_a),
    .diff_ready_b(diff_ready_b),
    .positive(positive),
    .run_lag(run_lag),
    .peak(peak),
    .peak_lag(peak_lag),
    .mean(mean),
    .variance_a(variance_a),
    .variance_b(variance_b)
  );

  assign peak_a = peak[0];
  assign peak_b = peak[1];
  assign lag_a = 5'(peak_lag[0]);
  assign lag_b = 5'(peak_lag[1]);
  assign mean_a = mean[0];
  assign mean_b = mean[1];

  // K * var of both codes, from the threshold bits sampled at period_end
  assign product_step = product_count != 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_shift <= '0;
      product_count <= 5'd0;
    end else if (period_end) begin
      threshold_shift <= cfg_threshold;
      product_count <= 5'd16;
    end else if (product_step) begin
      threshold_shift <= {1'b0, threshold_shift[15:1]};
      product_count <= product_count - 5'd1;
    end
  end

  idm_threshold u_threshold_a (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(period_end),
    .step(product_step),
    .threshold_bit(threshold_shift[0]),
    .variance(variance_a),
    .limit(limit_a)
  );

  idm_threshold u_threshold_b (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(period_end),
    .step(product_step),
    .threshold_bit(threshold_shift[0]),
    .variance(variance_b),
    .limit(limit_b)
  );

  // detection tests, A one cycle ahead of B through one comparator
  // After a floor clear the variance is zero, so d > 0 alone detects.
  assign compare_limit = diff_ready_b ? limit_b : limit_a;
  assign above_limit = compare_limit[53:42] == 12'd0 && square > compare_limit[41:0];
  assign detect_b = positive[1] && (floor_cleared || above_limit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detect_a <= 1'b0;
    end else if (diff_ready_a) begin
      detect_a <= positive[0] && (floor_cleared || above_limit);
    end
  end

  // period decision
  assign warmup = warmup_count != 8'd0;
  assign erase = erase_force || (erase_enable && !warmup && (detect_a || detect_b));
  assign forced = erase && !warmup && erased_run >= erased_limit;
  assign commit = stage[4] && (!erase || warmup || forced);

  // slot positions of the peaks
  assign window_base = 10'(window * LAGS);
  assign slot_a = 8'((window_base + 10'(run_lag[0])) >> 1);
  assign slot_b = 8'((window_base + 10'(run_lag[1])) >> 1);

  // warm-up and erased-run counts
  // The warm-up count is loaded in the first cycle after reset, while the settings still hold their defaults.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      warmup_reload <= 1'b1;
    end else begin
      warmup_reload <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      warmup_count <= 8'd0;
      erased_run <= 8'd0;
    end else if (warmup_reload) begin
      warmup_count <= cfg_warmup;
    end else if (lag_first && clear_pending) begin
      warmup_count <= warmup_length;
      erased_run <= 8'd0;
    end else if (stage[4]) begin
      if (warmup) begin
        warmup_count <= warmup_count - 8'd1;
      end
      if (commit) begin
        erased_run <= 8'd0;
      end else begin
        erased_run <= erased_run + 8'd1;
      end
    end
  end

  // erasure register and decision outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decided <= 1'b0;
      decided_erased <= 1'b0;
      decided_forced <= 1'b0;
      inc_valid_a <= 1'b0;
      inc_slot_a <= 8'd0;
      inc_valid_b <= 1'b0;
      inc_slot_b <= 8'd0;
      sweep_end <= 1'b0;
      erase_valid_q <= 1'b0;
      erase_bit_q <= 1'b0;
    end else begin
      decided <= stage[4];
      decided_erased <= stage[4] && erase;
      decided_forced <= stage[4] && forced;
      inc_valid_a <= stage[4] && !warmup && detect_a;
      inc_valid_b <= stage[4] && !warmup && detect_b;
      sweep_end <= stage[4] && window == LAST_WINDOW;
      erase_valid_q <= stage[4];
      if (stage[4]) begin
        inc_slot_a <= slot_a;
        inc_slot_b <= slot_b;
        erase_bit_q <= erase;
      end
    end
  end

  // launch along the street
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launch_valid <= 1'b0;
      launch_bit <= 1'b0;
      launch_period <= 4'd0;
    end else begin
      launch_valid <= erase_valid_q;
      launch_bit <= erase_bit_q;
      launch_period <= number;
    end
  end

  // one register next to each partition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      erase_valid <= '0;
      erase_bit <= '0;
      erase_period <= '0;
    end else begin
      erase_valid <= {4{launch_valid}};
      erase_bit <= {4{launch_bit}};
      erase_period <= {4{launch_period}};
    end
  end

  // erasure latency, counting the period_end cycle as 1
  // elapsed runs one ahead, because the figure is registered together with the partition copies.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measuring <= 1'b0;
      elapsed <= 8'd0;
      latency_valid <= 1'b0;
      latency <= 8'd0;
    end else begin
      latency_valid <= launch_valid && measuring;
      if (period_end) begin
        measuring <= 1'b1;
        elapsed <= 8'd3;
      end else begin
        if (launch_valid) begin
          measuring <= 1'b0;
        end
        if (elapsed != 8'hFF) begin
          elapsed <= elapsed + 8'd1;
        end
      end
      if (launch_valid && measuring) begin
        latency <= elapsed;
      end
    end
  end

endmodule

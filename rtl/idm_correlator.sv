// Correlator of one channel against codes A and B over a window of LAGS lags.
// Each sample is added to or subtracted from the I or Q accumulators of every lag by that lag's chip, through
// replica registers that each feed one group of lags. The sum with chip 511 goes straight into the readout bank,
// which shifts one lag per cycle, lag 0 first, into the magnitude units of both codes. The window steps by LAGS
// every period and starts again from the seeds at window 0.
module idm_correlator
  import idm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [SAMPLE_BITS-1:0] smp_i,
  input  logic [SAMPLE_BITS-1:0] smp_q,
  input  logic                   period_start,
  input  logic                   sweep_start,
  input  logic [SEED_BITS-1:0]   seed_a1,
  input  logic [SEED_BITS-1:0]   seed_a2,
  input  logic [SEED_BITS-1:0]   seed_b1,
  input  logic [SEED_BITS-1:0]   seed_b2,
  output logic                   mag_valid,
  output logic [MAG_BITS-1:0]    mag_a,
  output logic [MAG_BITS-1:0]    mag_b
);

  // A replica row drives the I or the Q accumulators of both codes over four lags, eight loads a bit.
  localparam int GROUP_LAGS = 4;
  localparam int GROUPS = (LAGS + GROUP_LAGS - 1) / GROUP_LAGS;

  localparam int CHIP_BITS = 9;
  localparam logic [CHIP_BITS-1:0] LAST_CHIP = CHIP_BITS'(511);
  localparam logic [CHIP_BITS-1:0] CAPTURE_CHIP = CHIP_BITS'(512 - LAGS);
  localparam logic [CHIP_BITS-1:0] LAST_BASE = CHIP_BITS'((WINDOWS - 1) * LAGS);

  // pin register
  logic start;
  logic sweep;
  logic [SAMPLE_BITS-1:0] sample_i;
  logic [SAMPLE_BITS-1:0] sample_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= 1'b0;
      sweep <= 1'b0;
    end else begin
      start <= period_start;
      sweep <= sweep_start;
    end
  end

  always_ff @(posedge clk) begin
    sample_i <= smp_i;
    sample_q <= smp_q;
  end

  // Take the seeds at the pins in the cycle of period_start, because window 0 loads from them one cycle later.
  logic seed_clk;
  logic [SEED_BITS-1:0] seed_a1_q;
  logic [SEED_BITS-1:0] seed_a2_q;
  logic [SEED_BITS-1:0] seed_b1_q;
  logic [SEED_BITS-1:0] seed_b2_q;

  idm_clock_gate u_seed_gate (
    .clk(clk),
    .enable(period_start),
    .scan_en(scan_en),
    .gclk(seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    seed_a1_q <= seed_a1;
    seed_a2_q <= seed_a2;
    seed_b1_q <= seed_b1;
    seed_b2_q <= seed_b2;
  end

  // chip at the replica registers and lag window
  logic [CHIP_BITS-1:0] chip;
  logic active;
  logic [CHIP_BITS-1:0] lag_base;
  logic from_seed;
  logic hold;
  logic load_next;
  logic capture_next;
  logic capture;

  // The window after the last one is 0 even without sweep_start, and lag_base resets to the last window so
  // that the first period after reset is window 0.
  assign from_seed = sweep || lag_base >= CHIP_BITS'(512 - LAGS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip <= '0;
      active <= 1'b0;
      lag_base <= LAST_BASE;
    end else if (start) begin
      chip <= '0;
      active <= 1'b1;
      lag_base <= from_seed ? '0 : lag_base + CHIP_BITS'(LAGS);
    end else if (active) begin
      chip <= chip + 1'b1;
      active <= chip != LAST_CHIP;
    end
  end

  // The sequences hold while their index passes from 511 to 0, which is when tap 0 (chip - lag_base) is at 510.
  assign hold = chip == lag_base - CHIP_BITS'(2);

  // flags for the next chip
  assign load_next = active && !start && chip == LAST_CHIP - 1'b1;
  assign capture_next = active && !start && chip == CAPTURE_CHIP - 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= 1'b0;
    end else begin
      capture <= capture_next;
    end
  end

  // code generators
  logic [LAGS-1:0] taps [2];

  idm_code_gen u_code_a (
    .clk(clk),
    .scan_en(scan_en),
    .seed1(seed_a1_q),
    .seed2(seed_a2_q),
    .restart(start),
    .from_seed(from_seed),
    .hold(hold),
    .capture(capture),
    .taps(taps[0])
  );

  idm_code_gen u_code_b (
    .clk(clk),
    .scan_en(scan_en),
    .seed1(seed_b1_q),
    .seed2(seed_b2_q),
    .restart(start),
    .from_seed(from_seed),
    .hold(hold),
    .capture(capture),
    .taps(taps[1])
  );

  // replica registers, I at index 0 and Q at 1
  logic [SAMPLE_BITS:0] negated_i;
  logic [SAMPLE_BITS:0] negated_q;
  logic [SAMPLE_BITS-1:0] plus [GROUPS][2];
  logic [SAMPLE_BITS:0] minus [GROUPS][2];

  assign negated_i = -{sample_i[SAMPLE_BITS-1], sample_i};
  assign negated_q = -{sample_q[SAMPLE_BITS-1], sample_q};

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      plus[g][0] <= sample_i;
      plus[g][1] <= sample_q;
      minus[g][0] <= negated_i;
      minus[g][1] <= negated_q;
    end
  end

  // restart flags for every lag, load flags for all but the top lag
  logic [LAGS-1:0] restart;
  logic [LAGS-2:0] load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart <= '0;
      load <= '0;
    end else begin
      restart <= {LAGS{start}};
      load <= {(LAGS - 1){load_next}};
    end
  end

  // readout control
  logic readout;
  logic readout_next;
  logic [LAG_BITS-1:0] readout_lag;
  logic [GROUPS-1:0] bank_enable;

  assign readout_next = load[0] || (readout && readout_lag != LAG_BITS'(LAGS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout <= 1'b0;
      bank_enable <= '0;
    end else begin
      readout <= readout_next;
      bank_enable <= {GROUPS{load_next || readout_next}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_lag <= '0;
    end else if (load[0]) begin
      readout_lag <= '0;
    end else if (readout) begin
      readout_lag <= readout_lag + 1'b1;
    end
  end

  // readout bank clocks
  logic [GROUPS-1:0] bank_clk;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    idm_clock_gate u_bank_gate (
      .clk(clk),
      .enable(bank_enable[g]),
      .scan_en(scan_en),
      .gclk(bank_clk[g])
    );
  end

  // accumulators and readout bank, code A at index 0 and B at 1
  logic [ACC_BITS-1:0] snapshot [LAGS][2][2];

  for (genvar k = 0; k < LAGS; k++) begin : g_lag
    localparam int GROUP = k / GROUP_LAGS;

    for (genvar code = 0; code < 2; code++) begin : g_code
      for (genvar part = 0; part < 2; part++) begin : g_part
        logic negative;
        logic [SAMPLE_BITS:0] term;
        logic [ACC_BITS-1:0] base;
        logic [ACC_BITS-1:0] sum;
        logic [ACC_BITS-1:0] acc;
        logic [ACC_BITS-1:0] bank;

        assign negative = taps[code][k];
        assign term = negative ? minus[GROUP][part] : {plus[GROUP][part][SAMPLE_BITS-1], plus[GROUP][part]};
        assign base = restart[k] ? '0 : acc;
        assign sum = base + {{(ACC_BITS - SAMPLE_BITS - 1){term[SAMPLE_BITS]}}, term};

        always_ff @(posedge clk) begin
          acc <= sum;
        end

        if (k == LAGS - 1) begin : g_top
          // The top lag has nothing to shift in and reloads its sum instead, which never reaches lag 0 in time.
          always_ff @(posedge bank_clk[GROUP]) begin
            bank <= sum;
          end
        end else begin : g_shift
          always_ff @(posedge bank_clk[GROUP]) begin
            bank <= load[k] ? sum : snapshot[k+1][code][part];
          end
        end

        assign snapshot[k][code][part] = bank;
      end
    end
  end

  // magnitudes
  logic [1:0] stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      mag_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[0], readout};
      mag_valid <= stage_valid[1];
    end
  end

  idm_magnitude u_mag_a (
    .clk(clk),
    .rst_n(rst_n),
    .sum_i(snapshot[0][0][0]),
    .sum_q(snapshot[0][0][1]),
    .load(stage_valid[1]),
    .magnitude(mag_a)
  );

  idm_magnitude u_mag_b (
    .clk(clk),
    .rst_n(rst_n),
    .sum_i(snapshot[0][1][0]),
    .sum_q(snapshot[0][1][1]),
    .load(stage_valid[1]),
    .magnitude(mag_b)
  );

endmodule

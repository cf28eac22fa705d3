// Read capture and Hadamard butterflies, one transmitter per cycle
//
// Port B data is captured in the cycle after the read with no logic in front of the flops. The first
// butterfly forms the pair sums and differences of rows 0/1 and 2/3 once per bin, with rows that are
// absent or erased forced to zero. The second butterfly then gives S for transmitters 0 to 3 in four
// consecutive cycles, which the four-cycle read spacing leaves free.
module idm_hadamard (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             bin_valid,
  input  logic [3:0]       bin_use,
  input  logic [2:0]       bin_erased,
  input  logic             bin_last,
  input  logic [3:0][31:0] rd_data,
  output logic             sum_valid,
  output logic [17:0]      sum_i,
  output logic [17:0]      sum_q,
  output logic [2:0]       sum_erased,
  output logic             sum_last
);

  logic              read_valid;
  logic [3:0]        read_use;
  logic [2:0]        read_erased;
  logic              read_last;
  logic              capture_valid;
  logic [3:0]        capture_use;
  logic [2:0]        capture_erased;
  logic              capture_last;
  logic [3:0][15:0]  row_i;
  logic [3:0][15:0]  row_q;
  logic              pair_valid;
  logic              pair_clk;
  logic [2:0]        pair_erased;
  logic              pair_last;
  logic [16:0]       pair_sum_i [2];
  logic [16:0]       pair_diff_i [2];
  logic [16:0]       pair_sum_q [2];
  logic [16:0]       pair_diff_q [2];
  logic [2:0]        phase;
  logic              odd;
  logic              minus;
  logic [16:0]       left_i;
  logic [16:0]       right_i;
  logic [16:0]       left_q;
  logic [16:0]       right_q;

  // SRAM read cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_use <= 4'd0;
      read_erased <= 3'd0;
      read_last <= 1'b0;
      capture_valid <= 1'b0;
      capture_use <= 4'd0;
      capture_erased <= 3'd0;
      capture_last <= 1'b0;
    end else begin
      read_valid <= bin_valid;
      read_use <= bin_use;
      read_erased <= bin_erased;
      read_last <= bin_last;
      capture_valid <= read_valid;
      capture_use <= read_use;
      capture_erased <= read_erased;
      capture_last <= read_last;
    end
  end

  // read capture, straight from the macro outputs
  for (genvar m = 0; m < 4; m++) begin : g_capture
    logic        capture_clk;
    logic [31:0] capture;

    idm_clock_gate u_gate (
      .clk(clk),
      .enable(read_valid && read_use[m]),
      .scan_en(scan_en),
      .gclk(capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture <= rd_data[m];
    end

    assign row_i[m] = capture_use[m] ? capture[31:16] : 16'd0;
    assign row_q[m] = capture_use[m] ? capture[15:0] : 16'd0;
  end

  // first butterfly, rows 0/1 and 2/3
  idm_clock_gate u_pair_gate (
    .clk(clk),
    .enable(capture_valid),
    .scan_en(scan_en),
    .gclk(pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    for (int p = 0; p < 2; p++) begin
      pair_sum_i[p] <= {row_i[2*p][15], row_i[2*p]} + {row_i[2*p+1][15], row_i[2*p+1]};
      pair_diff_i[p] <= {row_i[2*p][15], row_i[2*p]} - {row_i[2*p+1][15], row_i[2*p+1]};
      pair_sum_q[p] <= {row_q[2*p][15], row_q[2*p]} + {row_q[2*p+1][15], row_q[2*p+1]};
      pair_diff_q[p] <= {row_q[2*p][15], row_q[2*p]} - {row_q[2*p+1][15], row_q[2*p+1]};
    end
    pair_erased <= capture_erased;
    pair_last <= capture_last;
  end

  // transmitter phase: t = 0 with pair_valid, then 1 to 3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      phase <= 3'd0;
    end else begin
      pair_valid <= capture_valid;
      phase <= {phase[1:0], pair_valid};
    end
  end

  // second butterfly: S0 = s0 + s1, S1 = d0 + d1, S2 = s0 - s1, S3 = d0 - d1
  assign odd = phase[0] || phase[2];
  assign minus = phase[1] || phase[2];
  assign left_i = odd ? pair_diff_i[0] : pair_sum_i[0];
  assign right_i = odd ? pair_diff_i[1] : pair_sum_i[1];
  assign left_q = odd ? pair_diff_q[0] : pair_sum_q[0];
  assign right_q = odd ? pair_diff_q[1] : pair_sum_q[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_erased <= 3'd0;
      sum_last <= 1'b0;
    end else begin
      sum_valid <= pair_valid || phase != 3'd0;
      sum_erased <= pair_erased;
      sum_last <= pair_last && phase[2];
    end
  end

  always_ff @(posedge clk) begin
    if (minus) begin
      sum_i <= {left_i[16], left_i} - {right_i[16], right_i};
      sum_q <= {left_q[16], left_q} - {right_q[16], right_q};
    end else begin
      sum_i <= {left_i[16], left_i} + {right_i[16], right_i};
      sum_q <= {left_q[16], left_q} + {right_q[16], right_q};
    end
  end

endmodule

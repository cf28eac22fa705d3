// Period strobe intake, window count and period end
//
// The strobe and period number are registered at the notch and again at the launch to the partitions, which is
// the two cycles the sample buses take through the west interface. A chip counter follows the period at the
// partitions' sample pins and marks chip 511 with period_end, unless the next strobe cuts the period first.
module idm_period_ctrl
  import idm_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           period_strobe,
  input  logic [3:0]                     period_number,
  output logic                           period_start,
  output logic [3:0]                     period_number_out,
  output logic                           sweep_start,
  output logic                           period_end,
  output logic [idm_pkg::WINDOW_BITS-1:0] end_window,
  output logic [3:0]                     end_number
);

  localparam logic [WINDOW_BITS-1:0] LAST_WINDOW = WINDOW_BITS'(WINDOWS - 1);

  logic                   strobe_notch;
  logic [3:0]             number_notch;
  logic                   started;
  logic [WINDOW_BITS-1:0] window;
  logic                   counting;
  logic [8:0]             chip;

  // notch registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_notch <= 1'b0;
      number_notch <= 4'd0;
    end else begin
      strobe_notch <= period_strobe;
      number_notch <= period_number;
    end
  end

  // launch to the partitions and window count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_start <= 1'b0;
      sweep_start <= 1'b0;
      period_number_out <= 4'd0;
      window <= '0;
      started <= 1'b0;
    end else begin
      period_start <= strobe_notch;
      sweep_start <= strobe_notch && (!started || window == LAST_WINDOW);
      if (strobe_notch) begin
        period_number_out <= number_notch;
        started <= 1'b1;
        if (!started || window == LAST_WINDOW) begin
          window <= '0;
        end else begin
          window <= window + 1'b1;
        end
      end
    end
  end

  // chip count at the sample pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counting <= 1'b0;
      chip <= 9'd0;
      period_end <= 1'b0;
    end else begin
      period_end <= counting && !strobe_notch && chip == 9'd510;
      if (strobe_notch) begin
        counting <= 1'b1;
        chip <= 9'd0;
      end else if (counting) begin
        counting <= chip != 9'd510;
        chip <= chip + 9'd1;
      end
    end
  end

  // period record, held until the next period_start
  assign end_window = window;
  assign end_number = period_number_out;

endmodule

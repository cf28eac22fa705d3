// Shift register of lag sums, read from the oldest entry
module idm_lag_queue #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 21
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             shift,
  input  logic [WIDTH-1:0] tail,
  output logic [WIDTH-1:0] head
);

  logic                        queue_clk;
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  idm_clock_gate u_gate (
    .clk(clk),
    .enable(shift),
    .scan_en(scan_en),
    .gclk(queue_clk)
  );

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry <= '0;
    end else begin
      entry <= {tail, entry[DEPTH-1:1]};
    end
  end

  assign head = entry[0];

endmodule

// K * var of one code, one bit of K per cycle, least significant first
//
// The four lowest product bits are dropped as they leave, because 16 * d^2 > K * var holds exactly when
// d^2 > floor(K * var / 16).
module idm_threshold (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        step,
  input  logic        threshold_bit,
  input  logic [41:0] variance,
  output logic [53:0] limit
);

  logic        product_clk;
  logic [41:0] product_high;
  logic [11:0] product_low;
  logic [42:0] product_sum;

  idm_clock_gate u_gate (
    .clk(clk),
    .enable(clear | step),
    .scan_en(scan_en),
    .gclk(product_clk)
  );

  assign product_sum = {1'b0, product_high} + {1'b0, variance & {42{threshold_bit}}};

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_high <= '0;
      product_low <= '0;
    end else if (clear) begin
      product_high <= '0;
      product_low <= '0;
    end else begin
      product_high <= product_sum[42:1];
      product_low <= {product_sum[0], product_low[11:1]};
    end
  end

  assign limit = {product_high, product_low};

endmodule

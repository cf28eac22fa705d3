// Square of a 21-bit value in two register stages
module idm_squarer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [20:0] operand,
  output logic [41:0] square
);

  logic [19:0] high_square;
  logic [20:0] cross_product;
  logic [21:0] low_square;

  // partial products of the upper 10 and lower 11 bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_square <= '0;
      cross_product <= '0;
      low_square <= '0;
    end else begin
      high_square <= operand[20:11] * operand[20:11];
      cross_product <= operand[20:11] * operand[10:0];
      low_square <= operand[10:0] * operand[10:0];
    end
  end

  // The two squares do not overlap, so one adder takes the doubled cross_product term.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square <= '0;
    end else begin
      square <= {high_square, low_square} + {9'd0, cross_product, 12'd0};
    end
  end

endmodule

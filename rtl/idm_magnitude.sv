// Magnitude max(|I|, |Q|) + min(|I|, |Q|) / 2 of one code, in three register stages
module idm_magnitude
  import idm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [ACC_BITS-1:0] sum_i,
  input  logic [ACC_BITS-1:0] sum_q,
  input  logic                load,
  output logic [MAG_BITS-1:0] magnitude
);

  // A correlation sum stays within 512 * 512, so its absolute value fits in MAG_BITS.
  function automatic logic [MAG_BITS-1:0] absolute(input logic [ACC_BITS-1:0] value);
    return value[ACC_BITS-1] ? -value[MAG_BITS-1:0] : value[MAG_BITS-1:0];
  endfunction

  logic [MAG_BITS-1:0] size_i;
  logic [MAG_BITS-1:0] size_q;
  logic [MAG_BITS-1:0] larger;
  logic [MAG_BITS-2:0] half_smaller;

  // absolute values
  always_ff @(posedge clk) begin
    size_i <= absolute(sum_i);
    size_q <= absolute(sum_q);
  end

  // larger and half the smaller
  always_ff @(posedge clk) begin
    if (size_i > size_q) begin
      larger <= size_i;
      half_smaller <= size_q[MAG_BITS-1:1];
    end else begin
      larger <= size_q;
      half_smaller <= size_i[MAG_BITS-1:1];
    end
  end

  // The output holds between lag streams so that it never shows unloaded pipeline values.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude <= '0;
    end else if (load) begin
      magnitude <= larger + {1'b0, half_smaller};
    end
  end

endmodule

// Rescaling of the Hadamard sums by R_k with rounding and saturation to 16 bits
//
// y = floor((S * R_k + 2^15) / 2^16) for R_k = 2^14, 21845, 2^15, 2^16 at k = 0 to 3, and 0 at k = 4.
// The powers of two reduce to a rounding shift. 21845 is taken as 85 * 257 in two registered
// shift-and-add stages, and the saturation sits in front of the word buffer.
module idm_decode_scale (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sum_valid,
  input  logic [17:0] sum_i,
  input  logic [17:0] sum_q,
  input  logic [2:0]  sum_erased,
  input  logic        sum_last,
  output logic        word_valid,
  output logic [31:0] word_data,
  output logic        word_last
);

  logic               times_valid;
  logic [2:0]         times_erased;
  logic               times_last;
  logic signed [24:0] times_i;
  logic signed [24:0] times_q;
  logic               scaled_valid;
  logic               scaled_last;
  logic signed [17:0] scaled_i;
  logic signed [17:0] scaled_q;

  // S * 85 for k = 1, S otherwise
  function automatic logic signed [24:0] times_85(input logic [17:0] sum, input logic [2:0] erased);
    logic signed [24:0] wide;
    wide = 25'(signed'(sum));
    if (erased == 3'd1) begin
      return (wide <<< 6) + (wide <<< 4) + (wide <<< 2) + wide;
    end
    return wide;
  endfunction

  // (P * 257 + 2^15) >> 16 for k = 1, rounding shifts for 0 and 2
  function automatic logic signed [17:0] rescale(input logic signed [24:0] product, input logic [2:0] erased);
    logic signed [33:0] wide;
    logic signed [17:0] rounded;
    wide = 34'(product);
    case (erased)
      3'd0: rounded = 18'((wide + 34'sd2) >>> 2);
      3'd1: rounded = 18'(((wide <<< 8) + wide + 34'sd32768) >>> 16);
      3'd2: rounded = 18'((wide + 34'sd1) >>> 1);
      3'd3: rounded = 18'(wide);
      default: rounded = 18'sd0;
    endcase
    return rounded;
  endfunction

  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7fff;
    end
    if (value < -18'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      times_valid <= 1'b0;
      times_erased <= 3'd0;
      times_last <= 1'b0;
      scaled_valid <= 1'b0;
      scaled_last <= 1'b0;
    end else begin
      times_valid <= sum_valid;
      times_erased <= sum_erased;
      times_last <= sum_last;
      scaled_valid <= times_valid;
      scaled_last <= times_last;
    end
  end

  always_ff @(posedge clk) begin
    times_i <= times_85(sum_i, sum_erased);
    times_q <= times_85(sum_q, sum_erased);
    scaled_i <= rescale(times_i, times_erased);
    scaled_q <= rescale(times_q, times_erased);
  end

  assign word_valid = scaled_valid;
  assign word_data = {saturate(scaled_i), saturate(scaled_q)};
  assign word_last = scaled_last;

endmodule

// Two-entry register slice, in_ready and out_valid from flops
module idm_skid #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             in_fire;
  logic             out_free;
  logic             spare_next;

  assign in_fire = in_valid & in_ready;
  assign out_free = ~out_valid | out_ready;
  assign spare_next = (spare_valid | in_fire) & ~out_free;

  // control
  // in_ready is kept as its own flop, low in reset, rather than taken as the inverse of spare_valid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= spare_valid | in_fire;
      end
      spare_valid <= spare_next;
      in_ready <= ~spare_next;
    end
  end

  // data
  // The spare word loads whenever in_ready is high and the output word whenever it may change, and the valid
  // flags say which contents count. This keeps in_valid off the load enables and out_ready one gate from them.
  always_ff @(posedge clk) begin
    if (in_ready) begin
      spare_data <= in_data;
    end
    if (out_free) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
  end

endmodule

// Sample bus from the west edge to one partition, two register stages
module idm_sample_pipe
  import idm_pkg::*;
(
  input  logic                   clk,
  input  logic [SAMPLE_BITS-1:0] in_i,
  input  logic [SAMPLE_BITS-1:0] in_q,
  output logic [SAMPLE_BITS-1:0] out_i,
  output logic [SAMPLE_BITS-1:0] out_q
);

  logic [SAMPLE_BITS-1:0] edge_i;
  logic [SAMPLE_BITS-1:0] edge_q;

  // west edge, then next to the partition
  always_ff @(posedge clk) begin
    edge_i <= in_i;
    edge_q <= in_q;
    out_i <= edge_i;
    out_q <= edge_q;
  end

endmodule

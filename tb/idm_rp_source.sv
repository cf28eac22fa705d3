// Range-compressor side of one channel: offers queued bins and holds each until it is taken
`timescale 1ns / 1ps

module idm_rp_source (
  input  logic        clk,
  output logic        rp_valid,
  input  logic        rp_ready,
  output logic [31:0] rp_data,
  output logic [3:0]  rp_period,
  output logic        rp_last
);

  // Queued bins. A bin goes out in cycle "earliest" at the soonest, and "spacing" cycles after the last transfer.
  logic [31:0] bin_data [$];
  logic [3:0]  bin_period [$];
  bit          bin_last [$];
  longint      bin_earliest [$];
  int          bin_spacing [$];

  longint      cycle = -1;
  longint      last_transfer = -1000;
  int unsigned transfers = 0;

  initial begin
    rp_valid = 1'b0;
    rp_data = '0;
    rp_period = '0;
    rp_last = 1'b0;
  end

  task automatic push(input logic [31:0] data, input logic [3:0] period, input bit last,
                      input longint earliest, input int spacing);
    bin_data.push_back(data);
    bin_period.push_back(period);
    bin_last.push_back(last);
    bin_earliest.push_back(earliest);
    bin_spacing.push_back(spacing);
  endtask

  function automatic int unsigned pending();
    return bin_data.size();
  endfunction

  always @(posedge clk) begin
    cycle++;

    // transfer at this edge
    if (rp_valid === 1'b1 && rp_ready === 1'b1) begin
      transfers++;
      last_transfer = cycle;
      void'(bin_data.pop_front());
      void'(bin_period.pop_front());
      void'(bin_last.pop_front());
      void'(bin_earliest.pop_front());
      void'(bin_spacing.pop_front());
    end

    // valid and data hold while a bin waits to be taken
    if (!(rp_valid === 1'b1 && rp_ready !== 1'b1)) begin
      if (bin_data.size() > 0 && cycle >= bin_earliest[0] &&
          cycle >= last_transfer - 1 + bin_spacing[0]) begin
        rp_valid <= 1'b1;
        rp_data <= bin_data[0];
        rp_period <= bin_period[0];
        rp_last <= bin_last[0];
      end else begin
        rp_valid <= 1'b0;
        rp_data <= 32'($urandom);
        rp_period <= 4'($urandom);
        rp_last <= 1'($urandom);
      end
    end
  end

endmodule

// Erasure bits of the last sixteen periods, indexed by period number
module idm_erasure_table (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       period_start,
  input  logic [3:0] period_number,
  input  logic       erase_valid,
  input  logic       erase_bit,
  input  logic [3:0] erase_period,
  input  logic [3:0] lookup_period,
  output logic       lookup_valid,
  output logic       lookup_bit
);

  logic [15:0] entry_valid;
  logic [15:0] entry_bit;

  // A new period with this number retires the old entry, so the clear wins over a late bit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_bit <= '0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (period_start && period_number == 4'(i)) begin
          entry_valid[i] <= 1'b0;
        end else if (erase_valid && erase_period == 4'(i)) begin
          entry_valid[i] <= 1'b1;
          entry_bit[i] <= erase_bit;
        end
      end
    end
  end

  assign lookup_valid = entry_valid[lookup_period];
  assign lookup_bit = entry_bit[lookup_period];

endmodule

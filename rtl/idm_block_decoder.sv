// Bin scheduler of the decoder: row states, SRAM reads and output credits
//
// For bin b of the head block each row is present (written), absent (missing, dropped or ended
// before b) or pending. Bin b is read from port B of every SRAM whose row is present and not erased
// once no row is pending and every present row's erasure bit is known. Reads are spaced four cycles
// apart, one per four words, and wait for four free places in the word buffer.
module idm_block_decoder #(
  parameter int WORDS = 17
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            head_valid,
  input  logic [3:0]      head_stored,
  input  logic [3:0]      head_done,
  input  logic [3:0][8:0] head_written,
  input  logic [3:0]      head_erase_valid,
  input  logic [3:0]      head_erase_bit,
  input  logic [3:0]      head_undecided,
  output logic            head_pop,
  output logic [7:0]      read_bin,
  input  logic            word_taken,
  output logic [3:0]      rd_en,
  output logic [7:0]      rd_addr,
  output logic            bin_valid,
  output logic [3:0]      bin_use,
  output logic [2:0]      bin_erased,
  output logic            bin_last
);

  localparam int CREDIT_BITS = $clog2(WORDS + 1);
  localparam logic [CREDIT_BITS-1:0] FULL = CREDIT_BITS'(WORDS);
  localparam logic [CREDIT_BITS-1:0] BIN_WORDS = CREDIT_BITS'(4);

  logic [3:0]             present;
  logic [3:0]             pending;
  logic [3:0]             unknown;
  logic [3:0]             use_row;
  logic [2:0]             used_rows;
  logic                   ready;
  logic                   issue;
  logic [1:0]             spacing;
  logic [CREDIT_BITS-1:0] credits;
  logic [CREDIT_BITS-1:0] credits_base;

  // row states at the current bin
  for (genvar m = 0; m < 4; m++) begin : g_row
    assign present[m] = head_stored[m] && {1'b0, read_bin} < head_written[m];
    assign pending[m] = head_stored[m] ? !present[m] && !head_done[m] : head_undecided[m];
    assign unknown[m] = present[m] && !head_erase_valid[m];
    assign use_row[m] = present[m] && !head_erase_bit[m];
  end

  assign used_rows = 3'(use_row[0]) + 3'(use_row[1]) + 3'(use_row[2]) + 3'(use_row[3]);
  assign ready = head_valid && pending == 4'd0 && unknown == 4'd0;
  assign issue = ready && spacing == 2'd0 && credits >= BIN_WORDS;
  assign head_pop = issue && read_bin == 8'd255;

  // bin counter and read spacing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bin <= 8'd0;
      spacing <= 2'd0;
    end else begin
      if (issue) begin
        read_bin <= read_bin + 8'd1;
      end
      if (issue) begin
        spacing <= 2'd3;
      end else if (spacing != 2'd0) begin
        spacing <= spacing - 2'd1;
      end
    end
  end

  // word-buffer credits
  assign credits_base = issue ? credits - BIN_WORDS : credits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= FULL;
    end else if (word_taken) begin
      credits <= credits_base + 1'b1;
    end else begin
      credits <= credits_base;
    end
  end

  // port B and the bin's row mask
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= 4'd0;
      rd_addr <= 8'd0;
      bin_valid <= 1'b0;
      bin_use <= 4'd0;
      bin_erased <= 3'd0;
      bin_last <= 1'b0;
    end else begin
      rd_en <= issue ? use_row : 4'd0;
      bin_valid <= issue;
      if (issue) begin
        rd_addr <= read_bin;
        bin_use <= use_row;
        bin_erased <= 3'd4 - used_rows;
        bin_last <= read_bin == 8'd255;
      end
    end
  end

endmodule

// Range-profile store, erasure table and Hadamard decoder of one receive channel
//
// Profiles are written bin by bin into the SRAM of their Hadamard row, and the decoder reads bin b
// of all four SRAMs as soon as every row of the block is present or absent at that bin. A write of
// bin b for a later block waits until the decoder has passed bin b of the block that the SRAM holds.
// The decoded words are rescaled for the erased rows and leave through a registered word buffer.
module idm_profile_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        period_start,
  input  logic [3:0]  period_number,
  input  logic        rp_valid,
  output logic        rp_ready,
  input  logic [31:0] rp_data,
  input  logic [3:0]  rp_period,
  input  logic        rp_last,
  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [31:0] dec_data,
  output logic        dec_last,
  input  logic        erase_valid,
  input  logic        erase_bit,
  input  logic [3:0]  erase_period,
  output logic        sts_rp_drop,
  output logic        sts_rp_len
);

  // A read every four cycles keeps twelve words between the read and the dec pins, so twelve buffered
  // words and the output register let the decoder run at one word per cycle with a word to spare.
  localparam int BUFFER_WORDS = 12;

  logic             period_start_q;
  logic [3:0]       period_number_q;
  logic             erase_valid_q;
  logic             erase_bit_q;
  logic [3:0]       erase_period_q;

  logic [2:0]       blocks_used;
  logic             offer;
  logic [3:0]       offer_period;
  logic             offer_keep;
  logic [1:0]       offer_entry;
  logic             head_valid;
  logic [31:0]      head_data;
  logic [1:0]       head_row;
  logic             head_last;
  logic             head_first;
  logic             head_keep;
  logic [1:0]       head_entry;
  logic             pop;

  logic [1:0]       check_entry;
  logic [1:0]       check_row;
  logic [7:0]       check_bin;
  logic             check_clear;
  logic             write;
  logic             write_end;
  logic [3:0]       wr_en;
  logic [7:0]       wr_addr;
  logic [31:0]      wr_data;

  logic             block_valid;
  logic [3:0]       block_stored;
  logic [3:0]       block_done;
  logic [3:0][8:0]  block_written;
  logic [3:0]       block_erase_valid;
  logic [3:0]       block_erase_bit;
  logic [3:0]       block_undecided;
  logic             block_pop;
  logic [7:0]       read_bin;
  logic [3:0]       rd_en;
  logic [7:0]       rd_addr;
  logic [3:0][31:0] rd_data;

  logic             bin_valid;
  logic [3:0]       bin_use;
  logic [2:0]       bin_erased;
  logic             bin_last;
  logic             sum_valid;
  logic [17:0]      sum_i;
  logic [17:0]      sum_q;
  logic [2:0]       sum_erased;
  logic             sum_last;
  logic             word_valid;
  logic [31:0]      word_data;
  logic             word_last;
  logic             word_taken;

  // pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_start_q <= 1'b0;
      period_number_q <= 4'd0;
      erase_valid_q <= 1'b0;
      erase_bit_q <= 1'b0;
      erase_period_q <= 4'd0;
    end else begin
      period_start_q <= period_start;
      period_number_q <= period_number;
      erase_valid_q <= erase_valid;
      erase_bit_q <= erase_bit;
      erase_period_q <= erase_period;
    end
  end

  // profile input
  idm_rp_slice u_slice (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .rp_valid(rp_valid),
    .rp_ready(rp_ready),
    .rp_data(rp_data),
    .rp_period(rp_period),
    .rp_last(rp_last),
    .blocks_used(blocks_used),
    .offer(offer),
    .offer_period(offer_period),
    .offer_keep(offer_keep),
    .offer_entry(offer_entry),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_row(head_row),
    .head_last(head_last),
    .head_first(head_first),
    .head_keep(head_keep),
    .head_entry(head_entry),
    .pop(pop)
  );

  idm_profile_table u_table (
    .clk(clk),
    .rst_n(rst_n),
    .period_start(period_start_q),
    .period_number(period_number_q),
    .erase_valid(erase_valid_q),
    .erase_bit(erase_bit_q),
    .erase_period(erase_period_q),
    .offer(offer),
    .offer_period(offer_period),
    .offer_keep(offer_keep),
    .offer_entry(offer_entry),
    .drop(sts_rp_drop),
    .blocks_used(blocks_used),
    .check_entry(check_entry),
    .check_row(check_row),
    .check_bin(check_bin),
    .check_clear(check_clear),
    .write(write),
    .write_end(write_end),
    .read_bin(read_bin),
    .head_pop(block_pop),
    .head_valid(block_valid),
    .head_stored(block_stored),
    .head_done(block_done),
    .head_written(block_written),
    .head_erase_valid(block_erase_valid),
    .head_erase_bit(block_erase_bit),
    .head_undecided(block_undecided)
  );

  idm_profile_writer u_writer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_row(head_row),
    .head_last(head_last),
    .head_first(head_first),
    .head_keep(head_keep),
    .head_entry(head_entry),
    .pop(pop),
    .check_entry(check_entry),
    .check_row(check_row),
    .check_bin(check_bin),
    .check_clear(check_clear),
    .write(write),
    .write_end(write_end),
    .wr_en(wr_en),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .length_error(sts_rp_len)
  );

  // one SRAM per Hadamard row
  idm_sram_2p u_sram0 (
    .clk(clk),
    .wr_en(wr_en[0]),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .rd_en(rd_en[0]),
    .rd_addr(rd_addr),
    .rd_data(rd_data[0])
  );

  idm_sram_2p u_sram1 (
    .clk(clk),
    .wr_en(wr_en[1]),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .rd_en(rd_en[1]),
    .rd_addr(rd_addr),
    .rd_data(rd_data[1])
  );

  idm_sram_2p u_sram2 (
    .clk(clk),
    .wr_en(wr_en[2]),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .rd_en(rd_en[2]),
    .rd_addr(rd_addr),
    .rd_data(rd_data[2])
  );

  idm_sram_2p u_sram3 (
    .clk(clk),
    .wr_en(wr_en[3]),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .rd_en(rd_en[3]),
    .rd_addr(rd_addr),
    .rd_data(rd_data[3])
  );

  // decoder
  idm_block_decoder #(
    .WORDS(BUFFER_WORDS + 1)
  ) u_decoder (
    .clk(clk),
    .rst_n(rst_n),
    .head_valid(block_valid),
    .head_stored(block_stored),
    .head_done(block_done),
    .head_written(block_written),
    .head_erase_valid(block_erase_valid),
    .head_erase_bit(block_erase_bit),
    .head_undecided(block_undecided),
    .head_pop(block_pop),
    .read_bin(read_bin),
    .word_taken(word_taken),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .bin_valid(bin_valid),
    .bin_use(bin_use),
    .bin_erased(bin_erased),
    .bin_last(bin_last)
  );

  idm_hadamard u_hadamard (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .bin_valid(bin_valid),
    .bin_use(bin_use),
    .bin_erased(bin_erased),
    .bin_last(bin_last),
    .rd_data(rd_data),
    .sum_valid(sum_valid),
    .sum_i(sum_i),
    .sum_q(sum_q),
    .sum_erased(sum_erased),
    .sum_last(sum_last)
  );

  idm_decode_scale u_scale (
    .clk(clk),
    .rst_n(rst_n),
    .sum_valid(sum_valid),
    .sum_i(sum_i),
    .sum_q(sum_q),
    .sum_erased(sum_erased),
    .sum_last(sum_last),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_last(word_last)
  );

  idm_word_buffer #(
    .DEPTH(BUFFER_WORDS)
  ) u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_last(word_last),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_data(dec_data),
    .dec_last(dec_last),
    .word_taken(word_taken)
  );

endmodule

// Doppler-side sink of one channel: checks every word against the expected block list
`timescale 1ns / 1ps

module idm_dec_sink #(
  parameter int CHANNEL = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dec_valid,
  input  logic        dec_ready,
  input  logic [31:0] dec_data,
  input  logic        dec_last,
  output logic        ready_hold
);

  localparam int BLOCK_WORDS = 1024;

  // entry kinds of the expected list
  localparam int BLOCK = 0;
  localparam int CUT = 1;
  localparam int RESET = 2;

  // expected list: kinds, and the words of every block entry back to back
  int          entry_kind [$];
  int unsigned entry_start [$];
  logic [31:0] word_data [$];

  int unsigned entry = 0;
  int unsigned offset = 0;

  longint          cycle = -1;
  int unsigned     errors = 0;
  int unsigned     words = 0;
  longint unsigned block_end [$];

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("BENCH FAIL dec%0d at %0t: %s", CHANNEL, $time, message);
    end
  endtask

  task automatic add_entry(input int kind);
    entry_kind.push_back(kind);
    entry_start.push_back(word_data.size());
  endtask

  task automatic add_word(input logic [31:0] data);
    word_data.push_back(data);
  endtask

  // a core reset moves the list past its next RESET entry
  task automatic core_reset();
    int unsigned next;
    next = entry;
    while (next < entry_kind.size() && entry_kind[next] != RESET) begin
      next++;
    end
    if (next >= entry_kind.size()) begin
      if (entry < entry_kind.size()) begin
        fail($sformatf("core reset with entry %0d of %0d still open and no reset expected", entry,
                       entry_kind.size()));
      end
      entry = entry_kind.size();
      offset = 0;
      return;
    end
    for (int unsigned e = entry; e < next; e++) begin
      if (entry_kind[e] == BLOCK) begin
        fail($sformatf("core reset before block entry %0d was whole (%0d words of it)", e,
                       (e == entry) ? offset : 0));
      end
    end
    entry = next + 1;
    offset = 0;
  endtask

  // Hold plan: the transfer of one word pulls dec_ready low until a given cycle. After that the rest of the entry
  // and the whole next one must leave at one word per cycle while dec_ready stays high.
  int     hold_entry = -1;
  int     hold_offset;
  longint hold_until;
  bit     holding = 0;
  bit     rate_check = 0;
  int     rate_entry;

  initial begin
    ready_hold = 1'b0;
  end

  task automatic arm_hold(input int entry_index, input int word, input longint last_cycle);
    hold_entry = entry_index;
    hold_offset = word;
    hold_until = last_cycle;
  endtask

  function automatic bit consumed();
    return entry >= entry_kind.size();
  endfunction

  always @(posedge clk) begin
    cycle++;

    // the end of a hold, and the rate after it
    if (rate_check && rst_n === 1'b1 && dec_ready === 1'b1 && dec_valid !== 1'b1) begin
      fail($sformatf("no word in cycle %0d after the hold, entry %0d word %0d, with every row written", cycle - 1,
                     entry, offset));
    end
    if (holding && cycle >= hold_until) begin
      ready_hold <= 1'b0;
      holding = 0;
      rate_check = 1;
      rate_entry = int'(entry) + 1;
    end

    if (dec_valid === 1'b1 && dec_ready === 1'b1 && rst_n === 1'b1) begin
      if ($isunknown(dec_data) || $isunknown(dec_last)) begin
        fail($sformatf("word %0d unknown: %h last %b", words, dec_data, dec_last));
      end else if (entry >= entry_kind.size()) begin
        fail($sformatf("word %0d after the last expected entry: %h last %b", words, dec_data, dec_last));
      end else if (entry_kind[entry] == RESET) begin
        fail($sformatf("word %0d where only a core reset may come (entry %0d): %h", words, entry, dec_data));
      end else begin
        if (int'(entry) == hold_entry && int'(offset) == hold_offset) begin
          ready_hold <= 1'b1;
          holding = 1;
          hold_entry = -1;
        end
        if (dec_data !== word_data[entry_start[entry] + offset] ||
            dec_last !== (offset == BLOCK_WORDS - 1)) begin
          fail($sformatf("entry %0d word %0d (bin %0d tx %0d): %h last %b, expected %h last %b",
                         entry, offset, offset / 4, offset % 4, dec_data, dec_last,
                         word_data[entry_start[entry] + offset], offset == BLOCK_WORDS - 1));
        end
        offset++;
        if (offset == BLOCK_WORDS) begin
          if (rate_check && int'(entry) == rate_entry) begin
            rate_check = 0;
          end
          entry++;
          offset = 0;
        end
      end
      words++;
      if (dec_last === 1'b1) begin
        block_end.push_back(cycle);
      end
    end
  end

  // In the middle of a block the decoder always has a word within a few cycles, so a long hold of dec_ready
  // must find dec_valid high: the design may not wait for dec_ready before it offers a word.
  localparam int LONG_HOLD = 64;

  int unsigned hold_cycles = 0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1 || dec_ready !== 1'b0) begin
      hold_cycles = 0;
    end else begin
      hold_cycles++;
    end
    if (hold_cycles == LONG_HOLD && offset > 0 && dec_valid !== 1'b1) begin
      fail($sformatf("no word offered after %0d cycles of dec_ready low in entry %0d at word %0d", LONG_HOLD,
                     entry, offset));
    end
  end

  // a word offered and not taken holds until it is taken
  logic        held_valid = 1'b0;
  logic [31:0] held_data;
  logic        held_last;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && held_valid) begin
      if (dec_valid !== 1'b1) begin
        fail("dec_valid fell before the word was taken");
      end else if (dec_data !== held_data || dec_last !== held_last) begin
        fail($sformatf("word changed while not taken: %h last %b, was %h last %b", dec_data,
                       dec_last, held_data, held_last));
      end
    end
    held_valid <= rst_n === 1'b1 && dec_valid === 1'b1 && dec_ready !== 1'b1;
    held_data <= dec_data;
    held_last <= dec_last;
  end

endmodule

// Profile fate, block queue and row state of the range-profile store
//
// A profile is judged at its first bin: it is kept when its period was seen since reset, is at most
// eight periods old and is newer than every profile offered before it, and dropped otherwise. Kept
// profiles are grouped by block in a four-entry queue whose head is the block being decoded. Each
// entry holds, per row, the bins written, whether the profile has ended and its erasure bit, and the
// age of the newest offered period tells which rows of the newest block can still get a profile.
module idm_profile_table (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            period_start,
  input  logic [3:0]      period_number,
  input  logic            erase_valid,
  input  logic            erase_bit,
  input  logic [3:0]      erase_period,
  input  logic            offer,
  input  logic [3:0]      offer_period,
  output logic            offer_keep,
  output logic [1:0]      offer_entry,
  output logic            drop,
  output logic [2:0]      blocks_used,
  input  logic [1:0]      check_entry,
  input  logic [1:0]      check_row,
  input  logic [7:0]      check_bin,
  output logic            check_clear,
  input  logic            write,
  input  logic            write_end,
  input  logic [7:0]      read_bin,
  input  logic            head_pop,
  output logic            head_valid,
  output logic [3:0]      head_stored,
  output logic [3:0]      head_done,
  output logic [3:0][8:0] head_written,
  output logic [3:0]      head_erase_valid,
  output logic [3:0]      head_erase_bit,
  output logic [3:0]      head_undecided
);

  localparam int ENTRIES = 4;
  localparam logic [3:0] MAX_AGE = 4'd8;
  localparam logic [3:0] SATURATED = 4'd15;

  // An open newest block holds the newest offered period in row tail_decided, so a newer period up to
  // three later with a higher row is in the same block. The ages are exact only up to 11, and past that
  // every later row of the block is too old to be kept anyway, so the block is closed.
  localparam logic [3:0] OPEN_AGE = 4'd11;

  logic [3:0]      current;
  logic [3:0]      seen;
  logic [3:0]      offered_age;
  logic [3:0]      current_now;
  logic [3:0]      seen_now;
  logic [3:0]      offered_now;
  logic [3:0]      age;
  logic [3:0]      age_gap;
  logic            was_seen;
  logic            newer;
  logic            same_block;
  logic            create;
  logic            merge;
  logic            lookup_valid;
  logic            lookup_bit;
  logic            offer_erase_valid;
  logic            offer_erase_bit;
  logic            incoming;

  logic [1:0]      head;
  logic [1:0]      tail;
  logic [2:0]      used;
  logic            tail_open;
  logic [1:0]      tail_decided;
  logic [1:0]      block [ENTRIES];
  logic [3:0]      stored [ENTRIES];
  logic [3:0]      done [ENTRIES];
  logic [8:0]      written [ENTRIES][4];
  logic [3:0]      erase_known [ENTRIES];
  logic [3:0]      erased [ENTRIES];

  logic [1:0]      offset;
  logic            between;
  logic            head_holds;

  idm_erasure_table u_erasure (
    .clk(clk),
    .rst_n(rst_n),
    .period_start(period_start),
    .period_number(period_number),
    .erase_valid(erase_valid),
    .erase_bit(erase_bit),
    .erase_period(erase_period),
    .lookup_period(offer_period),
    .lookup_valid(lookup_valid),
    .lookup_bit(lookup_bit)
  );

  // ages count a period start that comes in the cycle of the first bin's transfer
  assign current_now = period_start ? period_number : current;
  assign seen_now = (period_start && seen != SATURATED) ? seen + 4'd1 : seen;
  assign offered_now = (period_start && offered_age != SATURATED) ? offered_age + 4'd1 : offered_age;

  // fate of an offered profile
  assign age = current_now - offer_period;
  assign age_gap = offered_now - age;
  assign was_seen = seen_now > age;
  assign newer = age < offered_now;
  assign offer_keep = was_seen && age <= MAX_AGE && newer;
  assign same_block = newer && tail_open && used != 3'd0 && offered_now <= OPEN_AGE && age_gap <= 4'd3 && offer_period[1:0] > tail_decided;
  assign create = offer && offer_keep && !same_block;
  assign merge = offer && offer_keep && same_block;
  assign offer_entry = same_block ? tail : tail + 2'd1;

  assign incoming = erase_valid && erase_period == offer_period;
  assign offer_erase_valid = lookup_valid || incoming;
  assign offer_erase_bit = incoming ? erase_bit : lookup_bit;

  // period count and age of the newest offered period
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= 4'd0;
      seen <= 4'd0;
      offered_age <= 4'd0;
      drop <= 1'b0;
    end else begin
      current <= current_now;
      seen <= seen_now;
      offered_age <= (offer && newer) ? age : offered_now;
      drop <= offer && !offer_keep;
    end
  end

  // rows of the newest block still open to a profile
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_open <= 1'b0;
      tail_decided <= 2'd0;
    end else if (offer && newer) begin
      if (offer_keep || same_block) begin
        tail_open <= 1'b1;
        tail_decided <= offer_period[1:0];
      end else begin
        tail_open <= 1'b0;
      end
    end
  end

  // queue pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 2'd0;
      tail <= 2'd3;
      used <= 3'd0;
    end else begin
      if (create) begin
        tail <= tail + 2'd1;
      end
      if (head_pop) begin
        head <= head + 2'd1;
      end
      used <= used + {2'd0, create} - {2'd0, head_pop};
    end
  end

  assign blocks_used = used;

  // entry rows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < ENTRIES; e++) begin
        block[e] <= 2'd0;
        stored[e] <= 4'd0;
        done[e] <= 4'd0;
        erase_known[e] <= 4'd0;
        erased[e] <= 4'd0;
        for (int m = 0; m < 4; m++) begin
          written[e][m] <= 9'd0;
        end
      end
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (create && offer_entry == 2'(e)) begin
          block[e] <= offer_period[3:2];
          for (int m = 0; m < 4; m++) begin
            stored[e][m] <= offer_period[1:0] == 2'(m);
            done[e][m] <= 1'b0;
            written[e][m] <= 9'd0;
            erase_known[e][m] <= offer_period[1:0] == 2'(m) && offer_erase_valid;
            erased[e][m] <= offer_erase_bit;
          end
        end else begin
          for (int m = 0; m < 4; m++) begin
            if (merge && offer_entry == 2'(e) && offer_period[1:0] == 2'(m)) begin
              stored[e][m] <= 1'b1;
              erase_known[e][m] <= offer_erase_valid;
              erased[e][m] <= offer_erase_bit;
            end else if (stored[e][m] && !erase_known[e][m] && erase_valid && erase_period == {block[e], 2'(m)}) begin
              erase_known[e][m] <= 1'b1;
              erased[e][m] <= erase_bit;
            end
          end
        end

        // bins written
        for (int m = 0; m < 4; m++) begin
          if (write && check_entry == 2'(e) && check_row == 2'(m)) begin
            written[e][m] <= {1'b0, check_bin} + 9'd1;
            if (write_end) begin
              done[e][m] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // A write for a later block waits while an earlier queued block holds the same row: until the
  // decoder has passed the bin when that block is the head, and always when it is further back.
  assign offset = check_entry - head;
  assign between = (offset >= 2'd2 && stored[head + 2'd1][check_row]) || (offset == 2'd3 && stored[head + 2'd2][check_row]);
  assign head_holds = offset != 2'd0 && stored[head][check_row];
  assign check_clear = !between && (!head_holds || read_bin > check_bin);

  // head block for the decoder
  assign head_valid = used != 3'd0;
  assign head_stored = stored[head];
  assign head_done = done[head];
  assign head_erase_valid = erase_known[head];
  assign head_erase_bit = erased[head];

  for (genvar m = 0; m < 4; m++) begin : g_head
    assign head_written[m] = written[head][m];
  end

  assign head_undecided = (tail_open && head == tail) ? 4'b1110 << tail_decided : 4'd0;

endmodule

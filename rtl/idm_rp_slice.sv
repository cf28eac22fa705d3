// Two-entry register slice at the range-profile pins, holding the fate of each profile's first bin
module idm_rp_slice (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rp_valid,
  output logic        rp_ready,
  input  logic [31:0] rp_data,
  input  logic [3:0]  rp_period,
  input  logic        rp_last,
  input  logic [2:0]  blocks_used,
  output logic        offer,
  output logic [3:0]  offer_period,
  input  logic        offer_keep,
  input  logic [1:0]  offer_entry,
  output logic        head_valid,
  output logic [31:0] head_data,
  output logic [1:0]  head_row,
  output logic        head_last,
  output logic        head_first,
  output logic        head_keep,
  output logic [1:0]  head_entry,
  input  logic        pop
);

  logic        push;
  logic        write_slot;
  logic        read_slot;
  logic [1:0]  fill;
  logic [1:0]  fill_next;
  logic        expect_first;
  logic        fresh;
  logic        fresh_slot;
  logic        head_fresh;
  logic        room;
  logic [2:0]  reserved;
  logic [37:0] slot_bits [2];
  logic [1:0]  slot_keep;
  logic [1:0]  slot_entry [2];

  assign push = rp_valid && rp_ready;

  // slot banks, loaded from the pins
  for (genvar i = 0; i < 2; i++) begin : g_slot
    logic        load;
    logic        slot_clk;
    logic [37:0] bits;

    assign load = push && write_slot == 1'(i);

    idm_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .scan_en(scan_en),
      .gclk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      bits <= {rp_data, rp_period, rp_last, expect_first};
    end

    assign slot_bits[i] = bits;
  end

  // pointers and fill
  assign fill_next = fill + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      fill <= 2'd0;
      expect_first <= 1'b1;
    end else begin
      if (push) begin
        write_slot <= !write_slot;
        expect_first <= rp_last;
      end
      if (pop) begin
        read_slot <= !read_slot;
      end
      fill <= fill_next;
    end
  end

  // bin transferred last cycle, judged in this one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 1'b0;
      fresh_slot <= 1'b0;
    end else begin
      fresh <= push;
      fresh_slot <= write_slot;
    end
  end

  assign offer = fresh && slot_bits[fresh_slot][0];
  assign offer_period = slot_bits[fresh_slot][5:2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_keep <= 2'b00;
      slot_entry[0] <= 2'd0;
      slot_entry[1] <= 2'd0;
    end else if (offer) begin
      slot_keep[fresh_slot] <= offer_keep;
      slot_entry[fresh_slot] <= offer_entry;
    end
  end

  // head, where a first bin waits a cycle for its fate
  assign head_fresh = fresh && read_slot == fresh_slot;
  assign head_valid = fill != 2'd0 && !(head_fresh && head_first);
  assign head_data = slot_bits[read_slot][37:6];
  assign head_row = slot_bits[read_slot][3:2];
  assign head_last = slot_bits[read_slot][1];
  assign head_first = slot_bits[read_slot][0];
  assign head_keep = slot_keep[read_slot];
  assign head_entry = slot_entry[read_slot];

  // Each first bin may open a block entry one cycle after its transfer, so the ready flop also
  // keeps one entry free for every first bin that is still undecided.
  assign reserved = blocks_used + {2'd0, offer} + {2'd0, push && expect_first};
  assign room = reserved <= 3'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rp_ready <= 1'b0;
    end else begin
      rp_ready <= fill_next != 2'd2 && room;
    end
  end

endmodule

// Register-ring host: plays ring records, checks responses and forwarded frames
`timescale 1ns / 1ps

module idm_ring_host (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        rst_n,
  input  logic [63:0] core_cycle,
  output logic        ring_in_valid,
  output logic [7:0]  ring_in_data,
  input  logic        ring_out_valid,
  input  logic [7:0]  ring_out_data,
  output logic        host_rst_n,
  output logic        host_ring_rst_n
);

  localparam logic [7:0] NODE_HEAD = 8'h4D;
  localparam logic [7:0] RESPONSE_HEAD = 8'hCD;
  localparam int RESPONSE_WAIT = 256;
  localparam int LATE_START = 50;
  localparam int RESET_CYCLES = 5;

  // outcome bits of a record
  localparam int DONE = 0;
  localparam int NOT_READY = 1;
  localparam int NO_REGISTER = 2;
  localparam int NO_RESPONSE = 3;

  typedef enum logic [2:0] {IDLE, SEND, AWAIT, DRAIN, HOLD} state_t;

  // records, eight words each
  logic [31:0] record [$];
  int unsigned records = 0;
  int unsigned next_record = 0;
  int unsigned finished = 0;
  longint      finish_cycle = 0;

  longint unsigned cycle = 0;
  int unsigned errors = 0;
  bit          started = 0;

  // figures read through tagged records
  bit          latency_read = 0;
  logic [31:0] latency_data;

  // access in progress
  state_t          state = IDLE;
  int unsigned     index;
  logic [7:0]      frame [7];
  int              byte_index;
  int              gap;
  int              gap_left;
  bit              forwarded;
  bit [7:0]        allowed;
  int              reset_kind;
  longint unsigned reset_at;
  longint unsigned last_sent;
  bit              reset_done;
  bit              judged;
  int high_cycles = 0;

  // forwarded bytes expected at the output
  logic [7:0]      forward_data [$];
  longint unsigned forward_due [$];

  // response of the access in progress
  logic [7:0]      response [7];
  int              response_count;
  longint unsigned response_last;
  bit              response_broken;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    host_rst_n = 1'b1;
    host_ring_rst_n = 1'b1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("BENCH FAIL ring at %0t: %s", $time, message);
    end
  endtask

  task automatic add(input logic [31:0] words [8]);
    for (int i = 0; i < 8; i++) begin
      record.push_back(words[i]);
    end
    records++;
  endtask

  function automatic bit busy();
    return next_record < records || state != IDLE;
  endfunction

  function automatic string describe();
    string kind;
    if (frame[1][7]) begin
      kind = "write";
    end else begin
      kind = "read";
    end
    return $sformatf("record %0d (%s 0x%02h, tag %0d)", index, kind, frame[1][6:0], record[8 * index + 1][7:0]);
  endfunction

  // judge a finished access against its allowed outcomes and data
  task automatic judge(input int outcome);
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] mask;
    logic [31:0] alternative;

    judged = 1;
    if (!allowed[outcome]) begin
      fail($sformatf("%s: outcome %0d, allowed %b, status 0x%02h", describe(), outcome, allowed,
                     response[6]));
      return;
    end
    if (outcome == NO_RESPONSE || outcome == NOT_READY) begin
      return;
    end
    data = {response[2], response[3], response[4], response[5]};
    expected = record[8 * index + 3];
    mask = record[8 * index + 4];
    alternative = record[8 * index + 5];
    if (((data ^ expected) & mask) != 0 && ((data ^ alternative) & mask) != 0) begin
      fail($sformatf("%s: data %h, expected %h or %h under %h", describe(), data, expected,
                     alternative, mask));
    end
    // Tag 1 reads ERASE_LATENCY for the figure, tag 2 (made cases) without it. The pipeline fixes the
    // latency, so the last and the largest must agree.
    if ((record[8 * index + 1][7:0] == 8'd1 || record[8 * index + 1][7:0] == 8'd2) && outcome == DONE) begin
      if (data[15:8] != data[7:0] || data[7:0] == 8'd0) begin
        fail($sformatf("%s: ERASE_LATENCY %h, last and largest differ or are zero", describe(), data));
      end
    end
    if (record[8 * index + 1][7:0] == 8'd1 && outcome == DONE) begin
      latency_read = 1;
      latency_data = data;
    end
  endtask

  task automatic end_response();
    int outcome;
    if (response_broken || response_count < 7) begin
      fail($sformatf("%s: response of %0d bytes not on consecutive cycles", describe(), response_count));
      outcome = NO_RESPONSE;
    end else begin
      if (response[0] !== RESPONSE_HEAD) begin
        fail($sformatf("%s: response head 0x%02h", describe(), response[0]));
      end
      if (response[1] !== frame[1]) begin
        fail($sformatf("%s: echo 0x%02h", describe(), response[1]));
      end
      case (response[6])
        8'h00: outcome = DONE;
        8'h01: outcome = NOT_READY;
        8'h02: outcome = NO_REGISTER;
        default: begin
          fail($sformatf("%s: status 0x%02h", describe(), response[6]));
          outcome = NO_RESPONSE;
        end
      endcase
    end
    judge(outcome);
  endtask

  // The next record starts when its cycle has come and both resets are released. The node leaves reset two
  // ring_clk edges after ring_rst_n rises, so byte 0 goes out in the first ring cycle after that.
  function automatic bit ready_to_start();
    if (next_record >= records) begin
      return 0;
    end
    if (core_cycle < 64'(record[8 * next_record])) begin
      return 0;
    end
    return ring_rst_n === 1'b1 && rst_n === 1'b1 && high_cycles > 1;
  endfunction

  task automatic start_record();
    logic [31:0] control;
    index = next_record;
    next_record++;
    control = record[8 * index + 1];

    // a read that starts late may miss the quiet stretch it was placed in
    if (record[8 * index] != 0 && core_cycle > 64'(record[8 * index]) + LATE_START) begin
      $display("warning: ring record %0d starts in cycle %0d, %0d cycles after its earliest cycle", index,
               core_cycle, core_cycle - 64'(record[8 * index]));
    end
    frame[0] = control[31:24];
    frame[1] = control[23:16];
    frame[2] = record[8 * index + 2][31:24];
    frame[3] = record[8 * index + 2][23:16];
    frame[4] = record[8 * index + 2][15:8];
    frame[5] = record[8 * index + 2][7:0];
    frame[6] = 8'h00;
    allowed = control[15:8];
    forwarded = allowed == 8'h00;
    reset_kind = int'(record[8 * index + 6][31:24]);
    reset_at = cycle + longint'(record[8 * index + 6][23:16]);
    gap = int'(record[8 * index + 6][7:0]);
    reset_done = reset_kind == 0;
    judged = 0;
    byte_index = 0;
    gap_left = 0;
    response_count = 0;
    response_broken = 0;
    state = SEND;
    if (forwarded && frame[0] == NODE_HEAD) begin
      fail($sformatf("record %0d: a frame for this node without allowed outcomes", index));
    end
  endtask

  always @(posedge ring_clk) begin
    bit ring_reset_now;

    cycle++;
    high_cycles = (ring_rst_n === 1'b1) ? high_cycles + 1 : 0;

    // outputs as the node left them before this edge
    if (ring_rst_n !== 1'b1) begin
      if (ring_out_valid === 1'b1 && started) begin
        fail("ring_out_valid high during ring reset");
      end
    end else begin
      started = 1;
      if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) begin
        fail("ring_out_valid unknown");
      end
      if (forward_due.size() > 0 && forward_due[0] == cycle) begin
        if (ring_out_valid !== 1'b1) begin
          fail($sformatf("record %0d: forwarded byte 0x%02h missing", index, forward_data[0]));
        end else if (ring_out_data !== forward_data[0]) begin
          fail($sformatf("record %0d: forwarded byte 0x%02h, expected 0x%02h", index, ring_out_data,
                         forward_data[0]));
        end
        void'(forward_data.pop_front());
        void'(forward_due.pop_front());
      end else if (ring_out_valid === 1'b1) begin
        if (state == AWAIT && !forwarded) begin
          if ($isunknown(ring_out_data)) begin
            fail($sformatf("%s: response byte unknown", describe()));
          end

          // the node takes the last request byte one edge after it was sent, and answers from a register
          if (response_count == 0 && cycle < last_sent + 2) begin
            fail($sformatf("%s: response began before the last request byte was taken", describe()));
          end
          if (response_count > 0 && response_last != cycle - 1) begin
            response_broken = 1;
          end
          if (response_count < 7) begin
            response[response_count] = ring_out_data;
          end
          response_count++;
          response_last = cycle;
        end else begin
          fail($sformatf("unexpected ring byte 0x%02h (last record %0d)", ring_out_data, index));
        end
      end
    end

    // the record's reset ends five cycles after it began
    if (!reset_done && state != IDLE && cycle == reset_at + RESET_CYCLES) begin
      host_rst_n <= 1'b1;
      host_ring_rst_n <= 1'b1;
      reset_done = 1;
    end

    // answers, time-outs and forwarded frames that are over
    if (state == AWAIT && !forwarded) begin
      if (response_count == 0 && cycle > last_sent + 1 + RESPONSE_WAIT) begin
        judge(NO_RESPONSE);
        state = DRAIN;
      end else if (response_count > 0 && (response_last != cycle || response_count >= 7)) begin
        end_response();
        state = DRAIN;
      end
    end else if (state == AWAIT && forwarded) begin
      if (forward_due.size() == 0) begin
        state = DRAIN;
      end
    end
    if ((state == DRAIN || state == HOLD) && reset_done) begin
      state = IDLE;
      finished++;
      finish_cycle = longint'(core_cycle);
    end

    // next record
    if (state == IDLE && ready_to_start()) begin
      start_record();
    end

    // reset j cycles after byte 0, j = 0 included
    ring_reset_now = 0;
    if (!reset_done && state != IDLE && cycle == reset_at) begin
      if (reset_kind == 1 || reset_kind == 3) begin
        host_rst_n <= 1'b0;
      end
      if (reset_kind == 2 || reset_kind == 3) begin
        host_ring_rst_n <= 1'b0;
        ring_reset_now = 1;
      end
    end

    // a ring reset ends the access: nothing more is sent or awaited
    if (ring_reset_now || (ring_rst_n !== 1'b1 && state != IDLE && state != HOLD)) begin
      if (!judged && !forwarded && response_count >= 7) begin
        end_response();
      end else if (!judged && !forwarded) begin
        judge(NO_RESPONSE);
      end
      forward_data.delete();
      forward_due.delete();
      state = reset_done ? IDLE : HOLD;
      if (state == IDLE) begin
        finished++;
        finish_cycle = longint'(core_cycle);
      end
    end

    // next byte
    ring_in_valid <= 1'b0;
    ring_in_data <= 8'($urandom);
    if (state == SEND) begin
      if (gap_left > 0) begin
        gap_left--;
      end else begin
        ring_in_valid <= 1'b1;
        ring_in_data <= frame[byte_index];
        if (forwarded) begin
          forward_data.push_back(frame[byte_index]);
          forward_due.push_back(cycle + 2);
        end
        byte_index++;
        gap_left = gap;
        if (byte_index == 7) begin
          last_sent = cycle;
          state = AWAIT;
        end
      end
    end
  end

endmodule

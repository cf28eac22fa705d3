// Cases that the testbench works out itself, written in the layout of the vector files
`timescale 1ns / 1ps

module idm_made_cases;

  import idm_pkg::*;

  localparam logic [31:0] NONE = 32'hFFFF_FFFF;

  // event types
  localparam logic [7:0] EV_PERIOD = 8'h01;
  localparam logic [7:0] EV_RESET = 8'h02;
  localparam logic [7:0] EV_RELEASE = 8'h03;
  localparam logic [7:0] EV_RING_RESET = 8'h04;
  localparam logic [7:0] EV_RING_RELEASE = 8'h05;
  localparam logic [7:0] EV_DEC_READY = 8'h06;
  localparam logic [7:0] EV_PROFILE = 8'h07;
  localparam logic [7:0] EV_IRQ = 8'h08;
  localparam logic [7:0] EV_DEC_HOLD = 8'h09;
  localparam logic [7:0] EV_CLOCK_STOP = 8'h0A;
  localparam logic [7:0] EV_TEST_MODE = 8'h0B;
  localparam logic [7:0] EV_RP_DRAINED = 8'h0C;
  localparam logic [7:0] EV_END = 8'h0F;

  // ring outcomes
  localparam logic [7:0] DONE = 8'h01;
  localparam logic [7:0] NOT_READY = 8'h02;
  localparam logic [7:0] NO_REGISTER = 8'h04;
  localparam logic [7:0] NO_RESPONSE = 8'h08;

  // Sylvester Hadamard rows as the minus signs of H[t][m], bit 4t + m
  localparam logic [15:0] HADAMARD_MINUS = 16'b0110_1100_1010_0000;

  // register addresses
  localparam int CTRL = 'h01;
  localparam int STATUS = 'h08;
  localparam int IRQ_MASK = 'h09;
  localparam int CUR_SLOT = 'h0A;
  localparam int HOP_COUNT = 'h0B;
  localparam int ERASED_COUNT = 'h0D;
  localparam int PERIOD_COUNT = 'h0E;
  localparam int ERASE_LATENCY = 'h0F;
  localparam int RP_ERRORS0 = 'h10;
  localparam int SCHED_MARGIN = 'h07;
  localparam int SLOT_ADDR = 'h20;
  localparam int SLOT_DATA = 'h21;

  // the case, in the layout of the vector files
  logic [31:0] header [16];
  logic [31:0] events [$];
  logic [31:0] ring [$];
  logic [31:0] profiles [$];
  logic [31:0] decoded [$];
  logic [31:0] expected_dec [4][$];
  logic [31:0] expected_slots [$];

  // what every register must read, under a mask
  logic [31:0] expect_value [128];
  logic [31:0] expect_mask [128];

  function automatic bit known(input string name);
    return name == "resets_together" || name == "decoder" || name == "burst";
  endfunction

  function automatic bit is_register(input int address);
    return address <= 'h17 || address == SLOT_ADDR || address == SLOT_DATA;
  endfunction

  // events stay in cycle order, and in the order given within a cycle
  task automatic add_event(input longint at, input logic [7:0] kind, input int channel, input logic [15:0] argument,
                           input logic [31:0] a, input logic [31:0] b);
    int unsigned place;
    place = events.size() / 4;
    while (place > 0 && longint'(events[4 * (place - 1)]) > at) begin
      place--;
    end
    events.insert(4 * place, b);
    events.insert(4 * place, a);
    events.insert(4 * place, {kind, 8'(channel), argument});
    events.insert(4 * place, 32'(at));
  endtask

  task automatic add_access(input longint earliest, input bit write, input int address, input logic [31:0] data,
                            input logic [7:0] outcomes, input logic [31:0] expected, input logic [31:0] mask,
                            input int reset_kind, input int offset, input int gap, input int tag);
    ring.push_back(32'(earliest));
    ring.push_back({1'b0, NODE_ID, write, 7'(address), outcomes, 8'(tag)});
    ring.push_back(data);
    ring.push_back(write ? data : expected);
    ring.push_back(mask);
    ring.push_back(write ? data : expected);
    ring.push_back({8'(reset_kind), 8'(offset), 8'h00, 8'(gap)});
    ring.push_back('0);
  endtask

  task automatic add_forward(input longint earliest, input logic [7:0] head, input logic [7:0] second,
                             input logic [31:0] data, input int gap);
    add_access(earliest, second[7], int'(second[6:0]), data, 8'h00, '0, '0, 0, 0, gap, 0);
    ring[ring.size() - 7][31:24] = head;
  endtask

  task automatic read(input longint earliest, input int address);
    add_access(earliest, 1'b0, address, '0, DONE, expect_value[address], expect_mask[address], 0, 0, 0, 0);
  endtask

  task automatic write(input longint earliest, input int address, input logic [31:0] data, input int gap);
    add_access(earliest, 1'b1, address, data, DONE, data, '1, 0, 0, gap, 0);
    case (address)
      'h01: expect_value[address] = data & 32'h0000_0007;
      'h02, 'h03: expect_value[address] = data & 32'h01FF_01FF;
      'h04: expect_value[address] = data & 32'h00FF_FF0F;
      'h05: expect_value[address] = data & 32'h0000_FFFF;
      'h06: expect_value[address] = data & 32'h000F_FFFF;
      'h07: expect_value[address] = data;
      'h09: expect_value[address] = data & 32'h0000_0007;
      'h20: expect_value[address] = data & 32'h0000_00FF;
      'h10, 'h11, 'h12, 'h13: expect_value[address] = '0;
      default: begin
      end
    endcase
  endtask

  task automatic readback(input longint earliest);
    longint at;
    at = earliest;
    for (int address = 0; address < 128; address++) begin
      if (is_register(address)) begin
        read(at, address);
        at = 0;
      end
    end
  endtask

  // Register values just after a core reset. With traffic running, the period count and latency are left open.
  task automatic expect_reset_values(input bit traffic);
    for (int address = 0; address < 128; address++) begin
      expect_value[address] = '0;
      expect_mask[address] = '1;
    end
    expect_value['h00] = {16'h4D49, 8'h01, 8'(LAGS)};
    expect_value['h01] = 32'h0000_0005;
    expect_value['h02] = 32'h0100_0001;
    expect_value['h03] = 32'h013C_00B5;
    expect_value['h04] = 32'h0008_0804;
    expect_value['h05] = 32'h0000_0100;
    expect_value['h06] = 32'h0004_0100;
    expect_value['h07] = 32'h0000_0400;
    expect_value[STATUS] = 32'h0000_0008;
    if (traffic) begin
      expect_mask[PERIOD_COUNT] = '0;
      expect_mask[ERASE_LATENCY] = '0;
    end
  endtask

  // profile data, with full-scale values mixed in
  function automatic int add_profile_data(input int bin_count);
    int first;
    first = profiles.size() / 256;
    for (int b = 0; b < 256 * ((bin_count + 255) / 256); b++) begin
      logic [31:0] word;
      word = $urandom;
      case ($urandom_range(15, 0))
        0: word[31:16] = 16'h8000;
        1: word[31:16] = 16'h7FFF;
        2: word[15:0] = 16'h8000;
        3: word[15:0] = 16'h7FFF;
        default: begin
        end
      endcase
      profiles.push_back(word);
    end
    return first;
  endfunction

  // decoded word of one bin for transmitter t, over the rows that count
  function automatic logic [31:0] decode_word(input logic [31:0] rows [4], input bit [3:0] present, input int t);
    longint sum_i;
    longint sum_q;
    longint scale;
    longint y_i;
    longint y_q;
    int     absent;
    absent = 0;
    sum_i = 0;
    sum_q = 0;
    for (int m = 0; m < 4; m++) begin
      if (!present[m]) begin
        absent++;
      end else if (HADAMARD_MINUS[4 * t + m]) begin
        sum_i -= longint'($signed(rows[m][31:16]));
        sum_q -= longint'($signed(rows[m][15:0]));
      end else begin
        sum_i += longint'($signed(rows[m][31:16]));
        sum_q += longint'($signed(rows[m][15:0]));
      end
    end
    case (absent)
      0: scale = 16384;
      1: scale = 21845;
      2: scale = 32768;
      3: scale = 65536;
      default: scale = 0;
    endcase
    y_i = (sum_i * scale + 32768) >>> 16;
    y_q = (sum_q * scale + 32768) >>> 16;
    y_i = (y_i > 32767) ? 32767 : (y_i < -32768) ? -32768 : y_i;
    y_q = (y_q > 32767) ? 32767 : (y_q < -32768) ? -32768 : y_q;
    return {16'(y_i), 16'(y_q)};
  endfunction

  // One expected block on a channel. Row m counts for bin b when its profile is stored, reaches bin b and is
  // not erased, and data[m] is its first profile block.
  task automatic add_block(input int channel, input int kind, input bit [3:0] stored, input int last_bin [4],
                           input bit [3:0] erased, input int data [4]);
    logic [31:0] rows [4];
    bit [3:0]    present;
    expected_dec[channel].push_back({4'(kind), 12'h000, 16'(decoded.size() / 1024)});
    for (int b = 0; b < 256; b++) begin
      for (int m = 0; m < 4; m++) begin
        present[m] = stored[m] && b <= last_bin[m] && !erased[m];
        rows[m] = present[m] ? profiles[256 * data[m] + b] : '0;
      end
      for (int t = 0; t < 4; t++) begin
        decoded.push_back(decode_word(rows, present, t));
      end
    end
  endtask

  task automatic close_lists(input longint end_at, input int slots);
    add_event(end_at, EV_END, 0, '0, '0, '0);
    header = '{32'd1, 32'(LAGS), 32'(end_at), 32'(events.size() / 4), 32'(ring.size() / 8), 32'd0,
               32'(profiles.size() / 256), 32'(decoded.size() / 1024), 32'(expected_dec[0].size()),
               32'(expected_dec[1].size()), 32'(expected_dec[2].size()), 32'(expected_dec[3].size()),
               32'(slots), NONE, NONE, 32'd0};
    for (int i = 0; i < 4; i++) begin
      events.push_back(NONE);
    end
    for (int i = 0; i < 8; i++) begin
      ring.push_back(NONE);
    end
    profiles.push_back(NONE);
    decoded.push_back(NONE);
    for (int n = 0; n < 4; n++) begin
      expected_dec[n].push_back(NONE);
    end
    for (int i = 0; i < 3; i++) begin
      expected_slots.push_back(NONE);
    end
  endtask

  task automatic build(input string name);
    if (name == "resets_together") begin
      build_resets_together();
    end else if (name == "burst") begin
      build_burst();
    end else begin
      build_decoder();
    end
  endtask

  // Both resets together at their minimum length in mid-traffic, at several core and ring offsets, with each
  // reset alone beside them. Three more fall while both clocks are stopped, and the last one switches to test
  // mode, where the run ends. The samples are zero, so no period is erased and every result is worked out here.
  localparam int RESET_PERIODS = 112;
  localparam longint RESET_FIRST = 4000;
  localparam int RESETS = 10;

  // how each reset is made
  localparam int BY_CORE = 1;
  localparam int BY_RING = 2;
  localparam int BY_BOTH = 3;
  localparam int BY_BOTH_WRITE = 4;
  localparam int BY_BOTH_READ = 5;
  localparam int BY_CORE_WRITE = 6;
  localparam int BY_CORE_STOPPED = 7;
  localparam int BY_RING_STOPPED = 8;
  localparam int BY_BOTH_STOPPED = 9;
  localparam int BY_BOTH_TEST = 10;

  // The clocks stop after the event's edge, the resets fall 30 ns later and the clocks restart 100 ns after
  // that. The release comes 32 edges after the stop, at least 200 ns after the restart.
  localparam int STOP_BEFORE_NS = 30;
  localparam int STOP_AFTER_NS = 100;
  localparam int STOPPED_RELEASE = 32;

  function automatic bit resets_core(input int kind);
    return kind != BY_RING && kind != BY_RING_STOPPED;
  endfunction

  function automatic bit stops_clocks(input int kind);
    return kind == BY_CORE_STOPPED || kind == BY_RING_STOPPED || kind == BY_BOTH_STOPPED;
  endfunction

  task automatic build_resets_together();
    longint strobe [RESET_PERIODS + 1];
    int     first_block [4];
    int     reset_period [RESETS];
    int     reset_offset [RESETS];
    int     reset_kind [RESETS];
    longint reset_at [RESETS];
    longint release_at [RESETS];
    int     epoch [RESET_PERIODS];
    int     full_rows [4];
    longint end_at;

    // traffic: a strobe every 512 cycles, and after every period a profile on every channel
    for (int i = 0; i <= RESET_PERIODS; i++) begin
      strobe[i] = RESET_FIRST + 512 * i;
    end
    for (int n = 0; n < 4; n++) begin
      first_block[n] = profiles.size() / 256;
      for (int i = 0; i < RESET_PERIODS; i++) begin
        void'(add_profile_data(256));
      end
    end
    full_rows = '{255, 255, 255, 255};

    // Resets fall 100 to 300 cycles into a period, so that the profile in flight is cut and the next strobe
    // comes well after the release. The first period after each core reset is at row 3, 2, 1, 0, 3, 2, 0 and 3.
    // Every core reset leaves the sources a little further behind their profile events, about 180 cycles by the
    // last reset, so that one falls 300 cycles into its period to keep the cut profile the previous period's.
    reset_period = '{6, 14, 25, 36, 47, 58, 69, 80, 91, 102};
    reset_offset = '{200, 300, 100, 150, 150, 150, 200, 300, 150, 300};
    reset_kind = '{BY_CORE, BY_RING, BY_BOTH, BY_BOTH_WRITE, BY_BOTH_READ, BY_CORE_WRITE, BY_CORE_STOPPED,
                   BY_RING_STOPPED, BY_BOTH_STOPPED, BY_BOTH_TEST};
    for (int r = 0; r < RESETS; r++) begin
      reset_at[r] = strobe[reset_period[r]] + reset_offset[r];
      release_at[r] = reset_at[r] + (stops_clocks(reset_kind[r]) ? STOPPED_RELEASE : 28);
    end

    add_event(10, EV_RELEASE, 0, '0, '0, '0);
    add_event(12, EV_RING_RELEASE, 0, '0, '0, '0);
    for (int n = 0; n < 4; n++) begin
      add_event(5, EV_DEC_READY, n, 16'h0001, '0, '0);
    end

    // strobes run one period past the last profile, so that every profile is offered while a later period runs
    for (int i = 0; i <= RESET_PERIODS; i++) begin
      add_event(strobe[i], EV_PERIOD, 0, 16'(i % 16), NONE, '0);
      if (i == RESET_PERIODS) begin
        break;
      end
      for (int n = 0; n < 4; n++) begin
        add_event(strobe[i + 1] + 2, EV_PROFILE, n, {4'h0, 4'h2, 4'h0, 4'(i % 16)}, 32'(first_block[n] + i),
                  32'd256);
      end
    end
    for (int r = 0; r < RESETS; r++) begin
      bit core_reset;
      bit ring_reset;
      if (reset_kind[r] >= BY_BOTH_WRITE && reset_kind[r] <= BY_CORE_WRITE) begin
        continue;
      end
      core_reset = resets_core(reset_kind[r]);
      ring_reset = reset_kind[r] != BY_CORE && reset_kind[r] != BY_CORE_STOPPED;
      if (stops_clocks(reset_kind[r])) begin
        add_event(reset_at[r], EV_CLOCK_STOP, 0, {14'h0000, ring_reset, core_reset}, STOP_BEFORE_NS,
                  STOP_AFTER_NS);
      end else begin
        if (core_reset) begin
          add_event(reset_at[r], EV_RESET, 0, '0, '0, '0);
        end
        if (ring_reset) begin
          add_event(reset_at[r], EV_RING_RESET, 0, '0, '0, '0);
        end
      end
      if (reset_kind[r] == BY_BOTH_TEST) begin
        add_event(reset_at[r] + 4, EV_TEST_MODE, 0, 16'h0001, '0, '0);
      end
      if (core_reset) begin
        add_event(release_at[r], EV_RELEASE, 0, '0, '0, '0);
      end
      if (ring_reset) begin
        add_event(release_at[r], EV_RING_RELEASE, 0, '0, '0, '0);
      end
    end

    // a core reset starts a new epoch: periods before it are never paired with periods after it
    for (int i = 0; i < RESET_PERIODS; i++) begin
      epoch[i] = 0;
      for (int r = 0; r < RESETS; r++) begin
        if (resets_core(reset_kind[r]) && reset_at[r] < strobe[i]) begin
          epoch[i]++;
        end
      end
    end

    // Expected blocks in time order. The part of a block before a core reset is cut there, and the part after
    // it starts at the first period seen, with the rows before it missing. A part is whole when its row 3
    // belongs to it and its words are out before the next core reset.
    for (int i = 0; i < RESET_PERIODS; i++) begin
      bit       closes;
      bit [3:0] present;
      int       next_reset;
      longint   done_at;

      closes = (i % 4 == 3) || (i + 1 < RESET_PERIODS && epoch[i + 1] != epoch[i]);
      if (!closes) begin
        continue;
      end
      present = '0;
      for (int j = i - i % 4; j <= i; j++) begin
        if (epoch[j] == epoch[i]) begin
          present[j % 4] = 1'b1;
        end
      end
      next_reset = -1;
      for (int r = RESETS - 1; r >= 0; r--) begin
        if (resets_core(reset_kind[r]) && reset_at[r] > strobe[i]) begin
          next_reset = r;
        end
      end
      done_at = strobe[i + 1] + 2 + 1024 + 64;
      for (int n = 0; n < 4; n++) begin
        int data [4];
        for (int m = 0; m < 4; m++) begin
          data[m] = first_block[n] + i - i % 4 + m;
        end
        if (i % 4 == 3 && (next_reset < 0 || done_at + 200 < reset_at[next_reset])) begin
          add_block(n, 0, present, full_rows, 4'b0000, data);
        end else begin
          add_block(n, 1, present, full_rows, 4'b0000, data);
        end
        if (i + 1 < RESET_PERIODS && epoch[i + 1] != epoch[i]) begin
          expected_dec[n].push_back(32'h2000_0000);
        end
      end
    end
    end_at = strobe[RESET_PERIODS] + 4500;

    // ring: frames for other nodes, every register at its reset value, and the unmapped addresses
    expect_reset_values(0);
    add_forward(40, 8'h12, 8'h05, 32'h1234_5678, 0);
    add_forward(0, 8'hCD, 8'hCD, 32'hA5C3_0F96, 2);
    readback(0);
    add_access(0, 1'b0, 'h18, '0, NO_REGISTER, '0, '1, 0, 0, 0, 0);
    add_access(0, 1'b0, 'h1F, '0, NO_REGISTER, '0, '1, 0, 0, 1, 0);
    add_access(0, 1'b0, 'h22, '0, NO_REGISTER, '0, '1, 0, 0, 0, 0);
    add_access(0, 1'b1, 'h7F, 32'h7654_3210, NO_REGISTER, '0, '1, 0, 0, 0, 0);

    // an unmapped write answers with data bytes 0, not with the written data
    ring[ring.size() - 5] = '0;
    ring[ring.size() - 3] = '0;
    write(0, SCHED_MARGIN, 32'h0000_2345, 1);
    read(0, SCHED_MARGIN);
    write(0, SLOT_ADDR, 32'h0000_0133, 3);
    read(0, SLOT_ADDR);
    read(0, SLOT_DATA);
    write(0, SLOT_ADDR, 32'h0000_0000, 0);

    // after every reset: an access in the first ring cycle, then every register once the drops are over
    for (int r = 0; r < RESETS; r++) begin

      // a reset that the ring host makes lands about j ring cycles of 5.5 core cycles after the earliest cycle
      case (reset_kind[r])
        BY_BOTH_WRITE: add_access(reset_at[r] - 77, 1'b1, 'h05, 32'h0000_1234, 8'h09, '0, '1, 3, 14, 0, 0);
        BY_BOTH_READ: add_access(reset_at[r] - 16, 1'b0, 'h03, '0, 8'h08, '0, '0, 3, 3, 0, 0);
        BY_CORE_WRITE: add_access(reset_at[r] - 66, 1'b1, 'h02, 32'h0055_0033, 8'h03, '0, '1, 1, 12, 0, 0);

        // Frames still going in when the clocks stop. The one for another node keeps ring_out_valid high there.
        BY_CORE_STOPPED: add_access(reset_at[r] - 20, 1'b0, 'h02, '0, NOT_READY, '0, '0, 0, 0, 0, 0);
        BY_RING_STOPPED: add_forward(reset_at[r] - 20, 8'h12, 8'h85, 32'h0BAD_F00D, 0);
        BY_BOTH_STOPPED: add_access(reset_at[r] - 20, 1'b1, 'h05, 32'h0000_4321, NO_RESPONSE, '0, '1, 0, 0, 0, 0);
        default: begin
        end
      endcase
      if (resets_core(reset_kind[r])) begin
        expect_reset_values(1);
      end

      // After the first core reset a SLOT_DATA read waits for the SRAM clear, and a ring reset aborts it
      // there. The access after it must get its own answer, not the late one of the aborted read.
      if (reset_kind[r] == BY_CORE) begin
        add_access(release_at[r], 1'b0, SLOT_DATA, '0, 8'h08, '0, '0, 2, 9, 0, 0);
        read(0, 'h02);
      end
      if (resets_core(reset_kind[r])) begin

        // the cut profile in flight and the whole one of the period in progress are dropped
        for (int n = 0; n < 4; n++) begin
          expect_value[RP_ERRORS0 + n] = 32'h0000_0102;
        end
        expect_value[STATUS][2] = 1'b1;
      end
      // the write goes right after an access that waits out the reset, else from the release
      write((reset_kind[r] == BY_CORE || (reset_kind[r] >= BY_BOTH_WRITE && reset_kind[r] != BY_BOTH_TEST)) ?
            0 : release_at[r], SCHED_MARGIN, 32'h0000_1000 + 32'(r), 0);
      read(0, SCHED_MARGIN);
      readback(release_at[r] + 900);
    end

    // last reads once every period has been decided
    expect_value[PERIOD_COUNT] = 32'(RESET_PERIODS - reset_period[RESETS - 1]);
    expect_mask[PERIOD_COUNT] = '1;
    readback(strobe[RESET_PERIODS] + 600);
    add_access(0, 1'b0, ERASE_LATENCY, '0, DONE, '0, '0, 0, 0, 0, 2);
    close_lists(end_at, 0);
  endtask

  // Decoder rows under flow control: every erasure count from 0 to 4, rows that end early, run long, repeat,
  // come too late or never come, a block with no rows, random dec_ready stalls on every channel, and a
  // sweep-end scan that decays written counts and hops. A gap after every period lets a CTRL write set
  // erase_force for the next period alone.
  localparam int DECODER_PERIODS = 4 * ((((WINDOWS + 6 > 40) ? WINDOWS + 6 : 40) + 3) / 4);
  localparam int HOP_PERIOD = WINDOWS - 1;
  localparam longint DECODER_FIRST = 2000;
  localparam int SPAN = 1212;

  task automatic build_decoder();
    longint   strobe [DECODER_PERIODS + 1];
    bit [3:0] erased_rows [10];
    bit       erased [DECODER_PERIODS + 1];
    bit       stored [DECODER_PERIODS];
    int       last_bin [DECODER_PERIODS];
    int       data [4][DECODER_PERIODS];
    int       erased_count;
    longint   end_at;
    longint   at;
    logic [31:0] control;

    for (int i = 0; i <= DECODER_PERIODS; i++) begin
      strobe[i] = DECODER_FIRST + SPAN * i;
    end

    // Erased rows per block, bit m for row m. Every period number is erased at least once, every count from
    // 0 to 4 occurs, no run is long enough to force a commit, and the odd profiles below fall on rows that
    // are not erased.
    erased_rows = '{4'b0000, 4'b0001, 4'b0100, 4'b1010, 4'b1111, 4'b1000, 4'b1011, 4'b1101, 4'b0001, 4'b0110};
    erased_count = 0;
    for (int i = 0; i < DECODER_PERIODS; i++) begin
      erased[i] = (i < 40) ? erased_rows[i / 4][i % 4] : 1'b0;
      erased_count += erased[i];
    end
    erased[DECODER_PERIODS] = 1'b0;

    // Profiles: period 9 ends at bin 100, period 12 runs to bin 299, 22 and 32 to 35 never come. Row 3 of
    // every other block comes at one bin in 8 cycles, so the decoder runs dry in mid-block.
    for (int i = 0; i < DECODER_PERIODS; i++) begin
      stored[i] = !(i == 22 || (i >= 32 && i <= 35));
      last_bin[i] = (i == 9) ? 100 : 255;
      for (int n = 0; n < 4; n++) begin
        data[n][i] = add_profile_data((i == 12) ? 300 : 256);
      end
    end

    add_event(10, EV_RELEASE, 0, '0, '0, '0);
    add_event(12, EV_RING_RELEASE, 0, '0, '0, '0);
    for (int i = 0; i <= DECODER_PERIODS; i++) begin
      add_event(strobe[i], EV_PERIOD, 0, 16'(i % 16), NONE, '0);
    end
    for (int i = 0; i < DECODER_PERIODS; i++) begin
      if (!stored[i]) begin
        continue;
      end
      for (int n = 0; n < 4; n++) begin
        int bin_count;
        int spacing;
        bin_count = (i == 9) ? 101 : (i == 12) ? 300 : 256;
        spacing = (i % 8 == 7) ? 8 : (i % 3 == 0) ? 1 : 2;
        add_event(strobe[i + 1] + 2, EV_PROFILE, n, {4'h0, 4'(spacing), 4'h0, 4'(i % 16)}, 32'(data[n][i]),
                  32'(bin_count));

        // A second profile of period 2 repeats it, and one of period 21 after 29 is too old. Both would
        // land on rows still waiting to be decoded if they were stored.
        if (i == 2) begin
          add_event(strobe[i + 1] + 3, EV_PROFILE, n, {4'h0, 4'h2, 4'h0, 4'(2)}, 32'(add_profile_data(256)),
                    32'd256);
        end
        if (i == 29) begin
          add_event(strobe[i + 1] + 3, EV_PROFILE, n, {4'h0, 4'h1, 4'h0, 4'(21 % 16)},
                    32'(add_profile_data(256)), 32'd256);
        end
      end
    end

    // Dec_ready: short random stalls, and now and then a long one. While a slow row 3 streams in, long
    // stalls alternate with stretches long enough to drain the buffer, so some stalls begin with no word out.
    for (int n = 0; n < 4; n++) begin
      at = 0;
      while (at < strobe[DECODER_PERIODS] + 2000) begin
        bit slow;
        slow = 0;
        for (int i = 7; i < DECODER_PERIODS; i += 8) begin
          if (at >= strobe[i + 1] && at < strobe[i + 1] + 2100) begin
            slow = 1;
          end
        end
        add_event(at, EV_DEC_READY, n, 16'h0001, '0, '0);
        at += slow ? $urandom_range(220, 120) : $urandom_range(90, 1);
        add_event(at, EV_DEC_READY, n, 16'h0000, '0, '0);
        if (slow) begin
          at += $urandom_range(140, 80);
        end else begin
          at += ($urandom_range(24, 0) == 0) ? $urandom_range(500, 200) : $urandom_range(30, 1);
        end
      end
      add_event(at, EV_DEC_READY, n, 16'h0001, '0, '0);
    end

    // Expected blocks. Block 8 has no row at all and gives no words, and block 4 is erased whole and gives zeros.
    for (int j = 0; j < DECODER_PERIODS / 4; j++) begin
      bit [3:0] block_stored;
      int       block_last [4];
      bit [3:0] block_erased;
      int       block_data [4];
      for (int m = 0; m < 4; m++) begin
        block_stored[m] = stored[4 * j + m];
        block_last[m] = last_bin[4 * j + m];
        block_erased[m] = erased[4 * j + m];
      end
      if (block_stored == 4'b0000) begin
        continue;
      end
      for (int n = 0; n < 4; n++) begin
        for (int m = 0; m < 4; m++) begin
          block_data[m] = data[n][4 * j + m];
        end
        add_block(n, 0, block_stored, block_last, block_erased, block_data);
      end
    end

    // ring: counts for the sweep-end scan, then erase_force for each period from the gap before it
    expect_reset_values(0);
    write(400, SLOT_DATA, 32'h0004_0000, 0);
    write(0, SLOT_ADDR, 32'h0000_0055, 2);
    write(0, SLOT_DATA, 32'd1000, 0);
    add_access(0, 1'b0, SLOT_DATA, '0, DONE, 32'd1000, '1, 0, 0, 0, 0);
    write(0, SLOT_ADDR, 32'h0000_0000, 0);
    add_access(0, 1'b0, SLOT_DATA, '0, DONE, 32'h0004_0000, '1, 0, 0, 1, 0);
    write(0, IRQ_MASK, 32'h0000_0002, 0);
    control = 32'h0000_0005;
    for (int i = 0; i < DECODER_PERIODS; i++) begin
      logic [31:0] next;
      at = strobe[i] + 560;
      next = 32'h0000_0005 | {30'h0, erased[i + 1], 1'b0};
      if (next != control) begin
        write(at, CTRL, next, 0);
        control = next;
        at = 0;
      end

      // the hop raises ring_irq through IRQ_MASK, clearing STATUS.hop drops it, and rp_error raises it again
      if (i == HOP_PERIOD - 1) begin
        add_event(strobe[i] + 600, EV_IRQ, 0, 16'h0000, '0, '0);
      end else if (i == HOP_PERIOD + 2) begin
        add_event(strobe[i], EV_IRQ, 0, 16'h0001, '0, '0);
        add_access(at, 1'b0, CUR_SLOT, '0, DONE, 32'h0000_0001, '1, 0, 0, 0, 0);
        add_access(0, 1'b0, HOP_COUNT, '0, DONE, 32'h0000_0001, '1, 0, 0, 0, 0);
        add_access(0, 1'b1, STATUS, 32'h0000_0002, DONE, 32'h0000_0002, '1, 0, 0, 0, 0);
      end else if (i == HOP_PERIOD + 3) begin
        add_event(strobe[i], EV_IRQ, 0, 16'h0000, '0, '0);
        write(at, IRQ_MASK, 32'h0000_0004, 0);
      end else if (i == HOP_PERIOD + 4) begin
        add_event(strobe[i], EV_IRQ, 0, 16'h0001, '0, '0);
        write(at, IRQ_MASK, 32'h0000_0000, 0);
        add_access(0, 1'b0, SLOT_DATA, '0, DONE, 32'h0003_C000, '1, 0, 0, 0, 0);
        write(0, SLOT_ADDR, 32'h0000_0055, 0);
        add_access(0, 1'b0, SLOT_DATA, '0, DONE, 32'd938, '1, 0, 0, 0, 0);
      end else if (i == HOP_PERIOD + 5) begin
        add_event(strobe[i], EV_IRQ, 0, 16'h0000, '0, '0);
      end
    end

    // the hop from slot 0 after the first sweep, to the lowest decayed count
    expected_slots.push_back(32'(strobe[HOP_PERIOD] + 545));
    expected_slots.push_back(32'(strobe[HOP_PERIOD] + 2400));
    expected_slots.push_back(32'h0000_0001);

    // last reads once every period has been decided
    expect_value[CTRL] = 32'h0000_0005;
    expect_value[STATUS] = 32'h0000_000C;
    expect_value[IRQ_MASK] = 32'h0000_0000;
    expect_value[CUR_SLOT] = 32'h0000_0001;
    expect_value[HOP_COUNT] = 32'h0000_0001;
    expect_value[ERASED_COUNT] = 32'(erased_count);
    expect_value[PERIOD_COUNT] = 32'(DECODER_PERIODS + 1);
    expect_mask[ERASE_LATENCY] = '0;
    expect_value[SLOT_DATA] = 32'd938;
    for (int n = 0; n < 4; n++) begin
      expect_value[RP_ERRORS0 + n] = 32'h0000_0202;
    end
    readback(strobe[DECODER_PERIODS] + 700);
    add_access(0, 1'b0, ERASE_LATENCY, '0, DONE, '0, '0, 0, 0, 0, 2);
    end_at = strobe[DECODER_PERIODS] + 5000;
    close_lists(end_at, 1);
  endtask

  // A block boundary under a hold of dec_ready. Row 3 of block 2 comes only after block 1 has left, and every
  // channel holds dec_ready from word 1021 of block 1, so each output slice keeps the last two words with nothing
  // behind them. The late row arrives during the hold. Once the hold ends, every row of block 2 is written, so the
  // end of block 1 and the whole of block 2 must leave at one word per cycle.
  //
  // Apart from the late rows, every profile starts right after its period, before the period's erasure bit
  // reaches the channel, so stored rows wait for their bits. Rows 1 and 3 of block 0 are erased, so the first bins
  // of row 3 are the last to be known. Number 3 is clean again in period 19, and number 14 is erased in period 14
  // and clean in period 30, so an entry left from sixteen periods before gives the wrong bit. Periods 23 and 26 run
  // 640 cycles, and their profiles start right after chip 511, at age 0.
  localparam int BURST_PERIODS = 36;
  localparam longint BURST_FIRST = 2000;
  localparam int LATE_PERIOD = 11;
  localparam logic [BURST_PERIODS-1:0] BURST_ERASED = (36'd1 << 1) | (36'd1 << 3) | (36'd1 << 9) | (36'd1 << 14) |
                                                      (36'd1 << 23);
  localparam logic [BURST_PERIODS-1:0] AGE_ZERO = (36'd1 << 23) | (36'd1 << 26);
  localparam int LONG_PERIOD = 640;

  // After the burst, a write two blocks ahead of the decoder. Periods 36 to 38 fill rows 0 to 2 of a block whose
  // row 3 never comes, period 43 is alone in the next block, and period 45 opens the block after that. Period 43
  // comes late, so the first block starts to decode only when it is offered, and period 45 follows at one bin
  // per cycle. SRAM 1 then holds data of the first block alone, so period 45's bins must follow the decoder
  // through that block and all be taken within a few cycles of its last word. Periods 46 and 47 run 640
  // cycles, and their profiles wait for the last strobe, so that nothing else is queued at that check.
  localparam int TAIL_PERIODS = 12;
  localparam logic [TAIL_PERIODS-1:0] TAIL_STORED = 12'b1110_1000_0111;
  localparam int LATE_TAIL = 7;
  localparam int AHEAD_TAIL = 9;
  localparam int DRAIN_MARGIN = 32;

  task automatic add_tail(input longint first, output longint last);
    longint strobe [TAIL_PERIODS + 1];
    int     data [4][TAIL_PERIODS];
    int     rows [4];

    strobe[0] = first;
    for (int t = 0; t < TAIL_PERIODS; t++) begin
      strobe[t + 1] = strobe[t] + ((t >= TAIL_PERIODS - 2) ? LONG_PERIOD : 512);
      add_event(strobe[t + 1], EV_PERIOD, 0, 16'((BURST_PERIODS + t + 1) % 16), NONE, '0);
    end
    last = strobe[TAIL_PERIODS];

    for (int t = 0; t < TAIL_PERIODS; t++) begin
      longint at;
      if (!TAIL_STORED[t]) begin
        continue;
      end
      if (t == LATE_TAIL) begin
        at = strobe[AHEAD_TAIL + 1] + 2;
      end else if (t == AHEAD_TAIL) begin
        at = strobe[AHEAD_TAIL + 1] + 3;
      end else if (t > AHEAD_TAIL) begin
        at = strobe[TAIL_PERIODS] + 2 + (t - AHEAD_TAIL);
      end else begin
        at = strobe[t + 1] + 2;
      end
      for (int n = 0; n < 4; n++) begin
        data[n][t] = add_profile_data(256);
        add_event(at, EV_PROFILE, n, {4'h0, 4'h1, 4'h0, 4'((BURST_PERIODS + t) % 16)}, 32'(data[n][t]),
                  32'd256);
      end
    end

    // the bins of period 45 are judged once the first block of the tail has left
    for (int n = 0; n < 4; n++) begin
      add_event(strobe[AHEAD_TAIL + 1] + 4, EV_RP_DRAINED, n, 16'(DRAIN_MARGIN), 32'(expected_dec[n].size()),
                '0);
    end

    rows = '{255, 255, 255, 255};
    for (int j = 0; j < TAIL_PERIODS / 4; j++) begin
      for (int n = 0; n < 4; n++) begin
        int block_data [4];
        for (int m = 0; m < 4; m++) begin
          block_data[m] = TAIL_STORED[4 * j + m] ? data[n][4 * j + m] : 0;
        end
        add_block(n, 0, TAIL_STORED[4 * j +: 4], rows, 4'b0000, block_data);
      end
    end
  endtask

  // Blocks of one or two rows behind two holds of dec_ready. In the first hold, blocks of rows 0, 1, 2 and 3
  // fill all four block entries, and the row 0 profile queued behind them must wait at rp_ready until the head
  // block has been read. A row 3 profile closes that block before the second hold. There a row 1 profile of one
  // bin, two entries behind the head, waits at the writer while the row 1 block between them waits for the
  // decoder, and the next profile's first bin is taken and judged in the other register of the input slice.
  localparam int ROWS_LAST = 106;
  localparam int ROWS_PROFILES = 11;
  localparam int ROWS_PERIOD [ROWS_PROFILES] = '{56, 61, 66, 71, 72, 75, 88, 93, 97, 100, 103};
  localparam int ROWS_BINS [ROWS_PROFILES] = '{256, 256, 256, 256, 256, 256, 256, 256, 1, 256, 256};
  localparam logic [ROWS_PROFILES-1:0] ROWS_JOINED = 11'b100_0010_0000;
  localparam int HOLDS = 2;
  localparam int HOLD_FROM [HOLDS] = '{56, 88};
  localparam int HOLD_UNTIL [HOLDS] = '{73, 102};
  localparam int HOLD_EXTRA [HOLDS] = '{100, 300};

  task automatic add_single_rows(input longint first, output longint last);
    longint   strobe [ROWS_LAST + 2];
    int       data [4][4];
    int       rows [4];
    bit [3:0] stored;

    // strobes from the one after the tail's last
    for (int g = BURST_PERIODS + TAIL_PERIODS; g <= ROWS_LAST + 1; g++) begin
      strobe[g] = first + 512 * (g - BURST_PERIODS - TAIL_PERIODS);
      if (g > BURST_PERIODS + TAIL_PERIODS && g <= ROWS_LAST) begin
        add_event(strobe[g], EV_PERIOD, 0, 16'(g % 16), NONE, '0);
      end
    end
    last = strobe[ROWS_LAST];

    for (int h = 0; h < HOLDS; h++) begin
      for (int n = 0; n < 4; n++) begin
        add_event(strobe[HOLD_FROM[h]], EV_DEC_READY, n, 16'h0000, '0, '0);
        add_event(strobe[HOLD_UNTIL[h]] + HOLD_EXTRA[h], EV_DEC_READY, n, 16'h0001, '0, '0);
      end
    end

    for (int k = 0; k < ROWS_PROFILES; k++) begin
      int period;
      int length;
      period = ROWS_PERIOD[k];
      length = ROWS_BINS[k];
      if (!ROWS_JOINED[k]) begin
        for (int n = 0; n < 4; n++) begin
          data[n] = '{0, 0, 0, 0};
        end
        rows = '{255, 255, 255, 255};
        stored = 4'b0000;
      end
      stored[period % 4] = 1'b1;
      rows[period % 4] = length - 1;
      for (int n = 0; n < 4; n++) begin
        data[n][period % 4] = add_profile_data(256);
        add_event(strobe[period + 1] + 2, EV_PROFILE, n, {4'h0, 4'h1, 4'h0, 4'(period % 16)},
                  32'(data[n][period % 4]), 32'(length));
      end
      if (k == ROWS_PROFILES - 1 || !ROWS_JOINED[k + 1]) begin
        for (int n = 0; n < 4; n++) begin
          add_block(n, 0, stored, rows, 4'b0000, data[n]);
        end
      end
    end
  endtask

  task automatic build_burst();
    longint strobe [BURST_PERIODS + 1];
    int     data [4][BURST_PERIODS];
    int     full_rows [4];
    int     erased_count;
    logic [31:0] control;
    longint last_strobe;
    longint end_at;

    strobe[0] = BURST_FIRST;
    for (int i = 0; i < BURST_PERIODS; i++) begin
      strobe[i + 1] = strobe[i] + (AGE_ZERO[i] ? LONG_PERIOD : 512);
    end
    for (int n = 0; n < 4; n++) begin
      for (int i = 0; i < BURST_PERIODS; i++) begin
        data[n][i] = add_profile_data(256);
      end
    end
    full_rows = '{255, 255, 255, 255};

    add_event(10, EV_RELEASE, 0, '0, '0, '0);
    add_event(12, EV_RING_RELEASE, 0, '0, '0, '0);
    for (int n = 0; n < 4; n++) begin
      add_event(5, EV_DEC_READY, n, 16'h0001, '0, '0);
    end
    for (int i = 0; i <= BURST_PERIODS; i++) begin
      add_event(strobe[i], EV_PERIOD, 0, 16'(i % 16), NONE, '0);
    end

    // Profiles follow their periods at one bin every two cycles. The late row and the profiles behind it in
    // period order come at one bin per cycle, so the source catches up.
    for (int i = 0; i < BURST_PERIODS; i++) begin
      longint at;
      int     spacing;
      at = AGE_ZERO[i] ? strobe[i] + 512 : strobe[i + 1] + 2;
      spacing = 2;
      if (i >= LATE_PERIOD) begin
        spacing = 1;
      end
      if (i >= LATE_PERIOD && i <= LATE_PERIOD + 2) begin
        at = strobe[LATE_PERIOD + 3] + 100 + (i - LATE_PERIOD);
      end
      for (int n = 0; n < 4; n++) begin
        add_event(at, EV_PROFILE, n, {4'h0, 4'(spacing), 4'h0, 4'(i % 16)}, 32'(data[n][i]), 32'd256);
      end
    end

    // the hold, armed while block 1 waits for its row 3
    for (int n = 0; n < 4; n++) begin
      add_event(strobe[7], EV_DEC_HOLD, n, 16'd1021, 32'd1, 32'(strobe[LATE_PERIOD + 4]));
    end

    for (int j = 0; j < BURST_PERIODS / 4; j++) begin
      for (int n = 0; n < 4; n++) begin
        int block_data [4];
        for (int m = 0; m < 4; m++) begin
          block_data[m] = data[n][4 * j + m];
        end
        add_block(n, 0, 4'b1111, full_rows, BURST_ERASED[4 * j +: 4], block_data);
      end
    end
    add_tail(strobe[BURST_PERIODS], last_strobe);
    add_single_rows(last_strobe, last_strobe);

    // ring: erase_force for the erased periods, written early in each period that changes it
    expect_reset_values(0);
    control = 32'h0000_0005;
    erased_count = 0;
    for (int i = 0; i <= BURST_PERIODS; i++) begin
      logic [31:0] next;
      next = (i < BURST_PERIODS && BURST_ERASED[i]) ? 32'h0000_0007 : 32'h0000_0005;
      if (next != control) begin
        write(strobe[i] + 60, CTRL, next, 0);
        control = next;
      end
      if (i < BURST_PERIODS && BURST_ERASED[i]) begin
        erased_count++;
      end
    end
    expect_value[ERASED_COUNT] = 32'(erased_count);
    expect_value[PERIOD_COUNT] = 32'(ROWS_LAST + 1);

    // the profile of one bin is a length error on every channel
    expect_value[STATUS] |= 32'h0000_0004;
    for (int n = 0; n < 4; n++) begin
      expect_value[RP_ERRORS0 + n] = 32'h0000_0100;
    end
    expect_mask[ERASE_LATENCY] = '0;
    end_at = last_strobe + 5000;
    readback(end_at - 4000);
    add_access(0, 1'b0, ERASE_LATENCY, '0, DONE, '0, '0, 0, 0, 0, 2);
    close_lists(end_at, 0);
  endtask

endmodule

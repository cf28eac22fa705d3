// Top-level testbench of markhor_idm: plays one case and checks every output against it
`timescale 1ns / 1ps

module markhor_idm_tb;

  import idm_pkg::*;

  // case sizes, with room above the largest case
  localparam int MAX_EVENTS = 16384;
  localparam int MAX_RING = 2048;
  localparam int MAX_SAMPLE_BLOCKS = 160;
  localparam int MAX_PROFILE_BLOCKS = 576;
  localparam int MAX_DECODED_BLOCKS = 320;
  localparam int MAX_ENTRIES = 768;
  localparam int MAX_SLOTS = 64;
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

  localparam int ERROR_LIMIT = 20;
  localparam int LATENCY_LIMIT = 48;

  // ring clock phase, chosen so that no ring edge meets a core edge
  localparam realtime RING_PHASE = 11.111ns;

  // case files
  logic [31:0] header [16];
  logic [31:0] events [(MAX_EVENTS + 1) * 4];
  logic [31:0] ring_records [(MAX_RING + 1) * 8];
  logic [79:0] samples [MAX_SAMPLE_BLOCKS * 512 + 1];
  logic [31:0] profiles [MAX_PROFILE_BLOCKS * 256 + 1];
  logic [31:0] decoded [MAX_DECODED_BLOCKS * 1024 + 1];
  logic [31:0] expected_dec0 [MAX_ENTRIES + 1];
  logic [31:0] expected_dec1 [MAX_ENTRIES + 1];
  logic [31:0] expected_dec2 [MAX_ENTRIES + 1];
  logic [31:0] expected_dec3 [MAX_ENTRIES + 1];
  logic [31:0] expected_slots [(MAX_SLOTS + 1) * 3];

  string       test_name;
  bit          periods = 0;
  string       case_dir;
  bit          loaded = 0;
  int unsigned errors = 0;
  longint      end_cycle = 0;
  int unsigned event_count = 0;
  int unsigned slot_count = 0;

  // clocks
  // A stopped clock finishes its high phase and stays low, and restarts on its own grid of edges.
  real  period_ns = 7.2727;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  bit   clocks_running = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = !clk && clocks_running;
    end
  end

  initial begin
    #(RING_PHASE);
    forever begin
      ring_clk = !ring_clk && clocks_running;
      #20ns;
    end
  end

  // resets: the event list and the ring host each pull them low
  logic event_rst_n = 1'b0;
  logic event_ring_rst_n = 1'b0;
  logic host_rst_n;
  logic host_ring_rst_n;
  wire  rst_n = event_rst_n & host_rst_n;
  wire  ring_rst_n = event_ring_rst_n & host_ring_rst_n;

  // design ports
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [18:0] scan_in = '0;
  logic [18:0] scan_out;
  logic [9:0]  smp_i [4];
  logic [9:0]  smp_q [4];
  logic [3:0]  rp_valid;
  logic [3:0]  rp_ready;
  logic [31:0] rp_data [4];
  logic [3:0]  rp_period [4];
  logic [3:0]  rp_last;
  logic [3:0]  dec_valid;
  logic [3:0]  ready_level = '0;
  logic [3:0]  ready_hold;
  wire  [3:0]  dec_ready = ready_level & ~ready_hold;
  logic [31:0] dec_data [4];
  logic [3:0]  dec_last;
  logic        period_strobe = 1'b0;
  logic [3:0]  period_number = '0;
  logic        slot_valid;
  logic [7:0]  slot_index;
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        ring_irq;

  initial begin
    for (int n = 0; n < 4; n++) begin
      smp_i[n] = '0;
      smp_q[n] = '0;
    end
  end

  markhor_idm dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .smp0_i(smp_i[0]),
    .smp0_q(smp_q[0]),
    .smp1_i(smp_i[1]),
    .smp1_q(smp_q[1]),
    .smp2_i(smp_i[2]),
    .smp2_q(smp_q[2]),
    .smp3_i(smp_i[3]),
    .smp3_q(smp_q[3]),
    .rp0_valid(rp_valid[0]),
    .rp0_ready(rp_ready[0]),
    .rp0_data(rp_data[0]),
    .rp0_period(rp_period[0]),
    .rp0_last(rp_last[0]),
    .rp1_valid(rp_valid[1]),
    .rp1_ready(rp_ready[1]),
    .rp1_data(rp_data[1]),
    .rp1_period(rp_period[1]),
    .rp1_last(rp_last[1]),
    .rp2_valid(rp_valid[2]),
    .rp2_ready(rp_ready[2]),
    .rp2_data(rp_data[2]),
    .rp2_period(rp_period[2]),
    .rp2_last(rp_last[2]),
    .rp3_valid(rp_valid[3]),
    .rp3_ready(rp_ready[3]),
    .rp3_data(rp_data[3]),
    .rp3_period(rp_period[3]),
    .rp3_last(rp_last[3]),
    .dec0_valid(dec_valid[0]),
    .dec0_ready(dec_ready[0]),
    .dec0_data(dec_data[0]),
    .dec0_last(dec_last[0]),
    .dec1_valid(dec_valid[1]),
    .dec1_ready(dec_ready[1]),
    .dec1_data(dec_data[1]),
    .dec1_last(dec_last[1]),
    .dec2_valid(dec_valid[2]),
    .dec2_ready(dec_ready[2]),
    .dec2_data(dec_data[2]),
    .dec2_last(dec_last[2]),
    .dec3_valid(dec_valid[3]),
    .dec3_ready(dec_ready[3]),
    .dec3_data(dec_data[3]),
    .dec3_last(dec_last[3]),
    .period_strobe(period_strobe),
    .period_number(period_number),
    .slot_valid(slot_valid),
    .slot_index(slot_index),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_irq(ring_irq)
  );

  // range-profile sources
  idm_rp_source u_rp0 (
    .clk(clk), .rp_valid(rp_valid[0]), .rp_ready(rp_ready[0]), .rp_data(rp_data[0]),
    .rp_period(rp_period[0]), .rp_last(rp_last[0])
  );
  idm_rp_source u_rp1 (
    .clk(clk), .rp_valid(rp_valid[1]), .rp_ready(rp_ready[1]), .rp_data(rp_data[1]),
    .rp_period(rp_period[1]), .rp_last(rp_last[1])
  );
  idm_rp_source u_rp2 (
    .clk(clk), .rp_valid(rp_valid[2]), .rp_ready(rp_ready[2]), .rp_data(rp_data[2]),
    .rp_period(rp_period[2]), .rp_last(rp_last[2])
  );
  idm_rp_source u_rp3 (
    .clk(clk), .rp_valid(rp_valid[3]), .rp_ready(rp_ready[3]), .rp_data(rp_data[3]),
    .rp_period(rp_period[3]), .rp_last(rp_last[3])
  );

  // decoded-word checkers
  idm_dec_sink #(.CHANNEL(0)) u_dec0 (
    .clk(clk), .rst_n(rst_n), .dec_valid(dec_valid[0]), .dec_ready(dec_ready[0]), .dec_data(dec_data[0]),
    .dec_last(dec_last[0]), .ready_hold(ready_hold[0])
  );
  idm_dec_sink #(.CHANNEL(1)) u_dec1 (
    .clk(clk), .rst_n(rst_n), .dec_valid(dec_valid[1]), .dec_ready(dec_ready[1]), .dec_data(dec_data[1]),
    .dec_last(dec_last[1]), .ready_hold(ready_hold[1])
  );
  idm_dec_sink #(.CHANNEL(2)) u_dec2 (
    .clk(clk), .rst_n(rst_n), .dec_valid(dec_valid[2]), .dec_ready(dec_ready[2]), .dec_data(dec_data[2]),
    .dec_last(dec_last[2]), .ready_hold(ready_hold[2])
  );
  idm_dec_sink #(.CHANNEL(3)) u_dec3 (
    .clk(clk), .rst_n(rst_n), .dec_valid(dec_valid[3]), .dec_ready(dec_ready[3]), .dec_data(dec_data[3]),
    .dec_last(dec_last[3]), .ready_hold(ready_hold[3])
  );

  // register-ring host
  logic [63:0] core_cycle = '0;

  idm_ring_host u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .rst_n(rst_n),
    .core_cycle(core_cycle),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .host_rst_n(host_rst_n),
    .host_ring_rst_n(host_ring_rst_n)
  );

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("BENCH FAIL at %0t: %s", $time, message);
    end
  endtask

  function automatic int unsigned all_errors();
    return errors + u_ring.errors + u_dec0.errors + u_dec1.errors + u_dec2.errors + u_dec3.errors;
  endfunction

  task automatic finish_run(input string reason);
    int unsigned total;
    total = all_errors();
    if (total == 0 && reason == "") begin
      $display("case %s passed", test_name);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors %s", test_name, total, reason);
    end
    $finish;
  endtask

  // a record of ffffffff words closes every list
  function automatic bit closed(input logic [31:0] word);
    return word === NONE;
  endfunction

  // cases that the bench works out itself
  idm_made_cases u_made ();

  bit made = 0;

  task automatic copy_made_case();
    header = u_made.header;
    if (u_made.events.size() > $size(events) || u_made.ring.size() > $size(ring_records) ||
        u_made.profiles.size() > $size(profiles) || u_made.decoded.size() > $size(decoded) ||
        u_made.expected_dec[0].size() > $size(expected_dec0) ||
        u_made.expected_slots.size() > $size(expected_slots)) begin
      fail("made case larger than the testbench arrays");
      finish_run("case too large");
    end
    foreach (u_made.events[i]) begin
      events[i] = u_made.events[i];
    end
    foreach (u_made.ring[i]) begin
      ring_records[i] = u_made.ring[i];
    end
    foreach (u_made.profiles[i]) begin
      profiles[i] = u_made.profiles[i];
    end
    foreach (u_made.decoded[i]) begin
      decoded[i] = u_made.decoded[i];
    end
    foreach (u_made.expected_dec[0][e]) begin
      expected_dec0[e] = u_made.expected_dec[0][e];
    end
    foreach (u_made.expected_dec[1][e]) begin
      expected_dec1[e] = u_made.expected_dec[1][e];
    end
    foreach (u_made.expected_dec[2][e]) begin
      expected_dec2[e] = u_made.expected_dec[2][e];
    end
    foreach (u_made.expected_dec[3][e]) begin
      expected_dec3[e] = u_made.expected_dec[3][e];
    end
    foreach (u_made.expected_slots[i]) begin
      expected_slots[i] = u_made.expected_slots[i];
    end
    samples[0] = '1;
  endtask

  // load the case
  task automatic load_case();
    int unsigned sizes [4];
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=<case> given");
      finish_run("no case");
    end
    case_dir = {"tests/cases/", test_name, "/"};
    for (int i = 0; i < 16; i++) begin
      header[i] = 'x;
    end
    made = u_made.known(test_name);
    if (made) begin
      u_made.build(test_name);
      copy_made_case();
    end else begin
      $readmemh({case_dir, "header.hex"}, header);
    end
    if (header[0] !== 32'd1) begin
      fail($sformatf("%sheader.hex: format %h, expected 1", case_dir, header[0]));
      finish_run("unreadable case");
    end
    if (header[1] !== 32'(LAGS)) begin
      fail($sformatf("case made for LAGS = %0d, the design has %0d", header[1], LAGS));
      finish_run("LAGS differs");
    end
    if (header[3] > MAX_EVENTS || header[4] > MAX_RING || header[5] > MAX_SAMPLE_BLOCKS ||
        header[6] > MAX_PROFILE_BLOCKS || header[7] > MAX_DECODED_BLOCKS || header[8] > MAX_ENTRIES ||
        header[9] > MAX_ENTRIES || header[10] > MAX_ENTRIES || header[11] > MAX_ENTRIES ||
        header[12] > MAX_SLOTS) begin
      fail("case larger than the testbench arrays");
      finish_run("case too large");
    end
    end_cycle = longint'(header[2]);
    event_count = header[3];
    slot_count = header[12];

    if (!made) begin
      $readmemh({case_dir, "events.hex"}, events);
      $readmemh({case_dir, "ring.hex"}, ring_records);
      $readmemh({case_dir, "samples.hex"}, samples);
      $readmemh({case_dir, "profiles.hex"}, profiles);
      $readmemh({case_dir, "decoded.hex"}, decoded);
      $readmemh({case_dir, "expected_dec0.hex"}, expected_dec0);
      $readmemh({case_dir, "expected_dec1.hex"}, expected_dec1);
      $readmemh({case_dir, "expected_dec2.hex"}, expected_dec2);
      $readmemh({case_dir, "expected_dec3.hex"}, expected_dec3);
      $readmemh({case_dir, "expected_slots.hex"}, expected_slots);
    end

    // every list must end where the header says
    if (!closed(events[4 * event_count]) || !closed(ring_records[8 * header[4]]) ||
        !closed(samples[512 * header[5]][31:0]) || !closed(profiles[256 * header[6]]) ||
        !closed(decoded[1024 * header[7]]) || !closed(expected_dec0[header[8]]) ||
        !closed(expected_dec1[header[9]]) || !closed(expected_dec2[header[10]]) ||
        !closed(expected_dec3[header[11]]) || !closed(expected_slots[3 * slot_count])) begin
      fail("a case file does not end where its header says");
      finish_run("unreadable case");
    end
    for (int e = 0; e < int'(event_count); e++) begin
      if (events[4 * e + 1][31:24] == EV_PERIOD) begin
        periods = 1;
      end
    end
    if (event_count == 0 || events[4 * (event_count - 1) + 1][31:24] !== EV_END ||
        longint'(events[4 * (event_count - 1)]) != end_cycle) begin
      fail("the event list does not close with END at the end cycle");
      finish_run("unreadable case");
    end

    for (int r = 0; r < int'(header[4]); r++) begin
      logic [31:0] words [8];
      for (int i = 0; i < 8; i++) begin
        words[i] = ring_records[8 * r + i];
      end
      u_ring.add(words);
    end

    sizes[0] = header[8];
    sizes[1] = header[9];
    sizes[2] = header[10];
    sizes[3] = header[11];
    for (int n = 0; n < 4; n++) begin
      for (int e = 0; e < int'(sizes[n]); e++) begin
        logic [31:0] entry;
        case (n)
          0: entry = expected_dec0[e];
          1: entry = expected_dec1[e];
          2: entry = expected_dec2[e];
          default: entry = expected_dec3[e];
        endcase
        add_expected(n, entry);
      end
    end
    loaded = 1;
  endtask

  task automatic add_expected(input int channel, input logic [31:0] entry);
    int kind;
    int block;
    kind = int'(entry[31:28]);
    block = int'(entry[15:0]);
    if (kind > 2 || (kind < 2 && block >= int'(header[7]))) begin
      fail($sformatf("expected_dec%0d.hex: bad entry %h", channel, entry));
      return;
    end
    case (channel)
      0: u_dec0.add_entry(kind);
      1: u_dec1.add_entry(kind);
      2: u_dec2.add_entry(kind);
      default: u_dec3.add_entry(kind);
    endcase
    if (kind < 2) begin
      for (int i = 0; i < 1024; i++) begin
        case (channel)
          0: u_dec0.add_word(decoded[1024 * block + i]);
          1: u_dec1.add_word(decoded[1024 * block + i]);
          2: u_dec2.add_word(decoded[1024 * block + i]);
          default: u_dec3.add_word(decoded[1024 * block + i]);
        endcase
      end
    end
  endtask

  // queue one profile on its channel
  task automatic queue_profile(input int channel, input logic [15:0] argument, input logic [31:0] block,
                               input logic [31:0] length, input longint start);
    logic [31:0] data;
    int          spacing;
    spacing = int'(argument[11:8]);
    if (block >= header[6] || length == 0) begin
      fail($sformatf("profile event names block %0d of %0d, %0d bins", block, header[6], length));
      return;
    end
    for (int i = 0; i < int'(length); i++) begin
      // The vector files repeat a block past bin 255, while a made case gives every bin its own word.
      data = profiles[256 * block + (made ? i : i % 256)];
      case (channel)
        0: u_rp0.push(data, argument[3:0], i == int'(length) - 1, start, (i == 0) ? 1 : spacing);
        1: u_rp1.push(data, argument[3:0], i == int'(length) - 1, start, (i == 0) ? 1 : spacing);
        2: u_rp2.push(data, argument[3:0], i == int'(length) - 1, start, (i == 0) ? 1 : spacing);
        default: u_rp3.push(data, argument[3:0], i == int'(length) - 1, start, (i == 0) ? 1 : spacing);
      endcase
    end
  endtask

  // Event player. Profiles are queued one edge early, so that a source can offer bin 0 in the event's cycle.
  longint      cycle = -1;
  int unsigned next_event = 0;
  int unsigned next_profile_event = 0;
  longint      period_start = -1;
  logic [31:0] period_block = NONE;
  longint      irq_check_cycle = -1;
  logic        irq_expected;
  bit          core_released = 0;
  bit          ring_released = 0;

  // Profile bins that must all be taken a few cycles after a given block has left the channel, because that
  // block was the last one whose data their SRAM held.
  int drain_block [4] = '{-1, -1, -1, -1};
  int drain_margin [4];

  function automatic int unsigned blocks_ended(input int channel);
    case (channel)
      0: return u_dec0.block_end.size();
      1: return u_dec1.block_end.size();
      2: return u_dec2.block_end.size();
      default: return u_dec3.block_end.size();
    endcase
  endfunction

  function automatic longint block_end_cycle(input int channel, input int block);
    case (channel)
      0: return longint'(u_dec0.block_end[block]);
      1: return longint'(u_dec1.block_end[block]);
      2: return longint'(u_dec2.block_end[block]);
      default: return longint'(u_dec3.block_end[block]);
    endcase
  endfunction

  function automatic int unsigned bins_pending(input int channel);
    case (channel)
      0: return u_rp0.pending();
      1: return u_rp1.pending();
      2: return u_rp2.pending();
      default: return u_rp3.pending();
    endcase
  endfunction

  task automatic check_drained();
    for (int n = 0; n < 4; n++) begin
      if (drain_block[n] >= 0 && blocks_ended(n) > drain_block[n] &&
          cycle >= block_end_cycle(n, drain_block[n]) + drain_margin[n]) begin
        if (bins_pending(n) != 0) begin
          fail($sformatf("channel %0d: %0d profile bins still not taken %0d cycles after block %0d left",
                         n, bins_pending(n), drain_margin[n], drain_block[n]));
        end
        drain_block[n] = -1;
      end
    end
  endtask

  task automatic queue_profiles_up_to(input longint last);
    while (next_profile_event < event_count && longint'(events[4 * next_profile_event]) <= last) begin
      logic [31:0] control;
      control = events[4 * next_profile_event + 1];
      if (control[31:24] == EV_PROFILE) begin
        if (control[23:16] > 3) begin
          fail($sformatf("profile event for channel %0d", control[23:16]));
        end else begin
          queue_profile(int'(control[23:16]), control[15:0], events[4 * next_profile_event + 2],
                        events[4 * next_profile_event + 3], longint'(events[4 * next_profile_event]));
        end
      end
      next_profile_event++;
    end
  endtask

  initial begin
    load_case();
    queue_profiles_up_to(0);
  end

  always @(posedge clk) begin
    if (loaded) begin
      cycle++;
      core_cycle <= 64'(cycle);

      // ring_irq over the cycle that an IRQ event named
      if (irq_check_cycle >= 0 && irq_check_cycle == cycle - 1) begin
        if (ring_irq !== irq_expected) begin
          fail($sformatf("ring_irq %b in cycle %0d, expected %b", ring_irq, irq_check_cycle, irq_expected));
        end
        irq_check_cycle = -1;
      end

      period_strobe <= 1'b0;
      period_number <= 4'($urandom);

      while (next_event < event_count && longint'(events[4 * next_event]) <= cycle) begin
        logic [31:0] control;
        logic [31:0] a;
        control = events[4 * next_event + 1];
        a = events[4 * next_event + 2];
        if (longint'(events[4 * next_event]) < cycle) begin
          fail($sformatf("event %0d out of cycle order", next_event));
        end
        case (control[31:24])
          EV_PERIOD: begin
            period_strobe <= 1'b1;
            period_number <= control[3:0];
            period_start = cycle;
            period_block = a;
            if (a != NONE && a >= header[5]) begin
              fail($sformatf("period event names sample block %0d of %0d", a, header[5]));
              period_block = NONE;
            end
          end
          EV_RESET: event_rst_n <= 1'b0;
          EV_RELEASE: event_rst_n <= 1'b1;
          EV_RING_RESET: event_ring_rst_n <= 1'b0;
          EV_RING_RELEASE: event_ring_rst_n <= 1'b1;
          EV_DEC_READY: begin
            if (control[23:16] > 3) begin
              fail($sformatf("dec_ready event for channel %0d", control[23:16]));
            end else begin
              ready_level[control[17:16]] <= control[0];
            end
          end
          EV_DEC_HOLD: begin
            case (control[17:16])
              2'd0: u_dec0.arm_hold(a, int'(control[9:0]), longint'(events[4 * next_event + 3]));
              2'd1: u_dec1.arm_hold(a, int'(control[9:0]), longint'(events[4 * next_event + 3]));
              2'd2: u_dec2.arm_hold(a, int'(control[9:0]), longint'(events[4 * next_event + 3]));
              default: u_dec3.arm_hold(a, int'(control[9:0]), longint'(events[4 * next_event + 3]));
            endcase
          end
          EV_CLOCK_STOP: begin
            stop_resets = control[1:0];
            stop_before_ns = int'(a);
            stop_after_ns = int'(events[4 * next_event + 3]);
            ->stop_request;
          end
          EV_TEST_MODE: test_mode <= control[0];
          EV_RP_DRAINED: begin
            drain_block[control[17:16]] = int'(a);
            drain_margin[control[17:16]] = int'(control[15:0]);
          end
          EV_PROFILE: begin
          end
          EV_IRQ: begin
            irq_check_cycle = cycle;
            irq_expected = control[0];
          end
          EV_END: begin
          end
          default: fail($sformatf("event %0d of unknown type %h", next_event, control[31:24]));
        endcase
        next_event++;
      end
      queue_profiles_up_to(cycle + 1);
      check_drained();

      // Samples of the period in flight. Outside every period the design must ignore them, so they are random.
      for (int n = 0; n < 4; n++) begin
        if (period_start >= 0 && cycle - period_start < 512) begin
          if (period_block == NONE) begin
            smp_i[n] <= '0;
            smp_q[n] <= '0;
          end else begin
            smp_i[n] <= samples[512 * period_block + (cycle - period_start)][20 * n + 10 +: 10];
            smp_q[n] <= samples[512 * period_block + (cycle - period_start)][20 * n +: 10];
          end
        end else begin
          smp_i[n] <= 10'($urandom);
          smp_q[n] <= 10'($urandom);
        end
      end

      // a case without periods ends once its ring records and lists are done, with a margin for stray bytes
      if (cycle >= end_cycle || (!periods && next_event >= event_count - 1 && !u_ring.busy() &&
                                 cycle > u_ring.finish_cycle + 1000 && lists_done())) begin
        final_checks();
      end
      if (all_errors() >= ERROR_LIMIT) begin
        finish_run("(stopped early)");
      end
    end
  end

  // Clock stop: the resets fall while both clocks are stopped, so only their asynchronous assertion can act, and
  // the outputs that a reset clears must be low before the next edge.
  event     stop_request;
  bit [1:0] stop_resets;
  int       stop_before_ns;
  int       stop_after_ns;

  initial begin
    forever begin
      @(stop_request);
      clocks_running = 0;
      #(stop_before_ns * 1ns);
      if (stop_resets[0]) begin
        event_rst_n = 1'b0;
      end
      if (stop_resets[1]) begin
        event_ring_rst_n = 1'b0;
      end
      #1ns;
      if (stop_resets[0] && (dec_valid !== 4'b0000 || rp_ready !== 4'b0000 || slot_valid !== 1'b0)) begin
        fail($sformatf("with the clocks stopped, rst_n low leaves dec_valid %b rp_ready %b slot_valid %b",
                       dec_valid, rp_ready, slot_valid));
      end
      if (stop_resets[1] && ring_out_valid !== 1'b0) begin
        fail($sformatf("with the clocks stopped, ring_rst_n low leaves ring_out_valid %b", ring_out_valid));
      end
      #((stop_after_ns - 1) * 1ns);
      clocks_running = 1;
    end
  end

  // Release of the core reset at the ports. In func mode the synchronizer holds rp_ready low for its two edges
  // and one more, while in test mode the first edge after the release already raises it.
  int release_edges = -1;
  bit release_in_test = 0;

  always @(posedge clk) begin
    if (loaded && release_edges >= 0 && rst_n === 1'b1) begin
      release_edges++;
      if (!release_in_test && release_edges <= 3 && rp_ready !== 4'b0000) begin
        fail($sformatf("rp_ready %b at edge %0d after the release of rst_n", rp_ready, release_edges));
      end
      if (release_in_test && release_edges == 2 && rp_ready !== 4'b1111) begin
        fail($sformatf("rp_ready %b at edge 2 after the release of rst_n in test mode", rp_ready));
      end
    end
  end

  // a core reset moves every checker past its next RESET entry
  always @(negedge rst_n) begin
    if (core_released) begin
      u_dec0.core_reset();
      u_dec1.core_reset();
      u_dec2.core_reset();
      u_dec3.core_reset();
    end
  end

  always @(posedge rst_n) begin
    core_released = 1;
    release_edges = 0;
    release_in_test = test_mode === 1'b1;
  end

  always @(posedge ring_rst_n) begin
    ring_released = 1;
  end

  // slot commands
  int unsigned next_slot = 0;
  bit          slot_before = 0;

  always @(posedge clk) begin
    if (loaded && core_released) begin
      if (slot_valid !== 1'b0 && slot_valid !== 1'b1) begin
        fail("slot_valid unknown");
      end
      if (slot_valid === 1'b1) begin
        if (slot_before) begin
          fail("slot_valid high for more than one cycle");
        end else if (next_slot >= slot_count) begin
          fail($sformatf("slot command %0d not expected (slot %0d)", next_slot, slot_index));
        end else if (cycle - 1 < longint'(expected_slots[3 * next_slot]) ||
                     cycle - 1 > longint'(expected_slots[3 * next_slot + 1])) begin
          fail($sformatf("slot command %0d in cycle %0d, expected from %0d to %0d", next_slot, cycle - 1,
                         expected_slots[3 * next_slot], expected_slots[3 * next_slot + 1]));
        end else if (slot_index !== expected_slots[3 * next_slot + 2][7:0]) begin
          fail($sformatf("slot command %0d to slot %0d, expected %0d", next_slot, slot_index,
                         expected_slots[3 * next_slot + 2]));
        end
        if (!slot_before) begin
          next_slot++;
        end
      end
      slot_before = slot_valid === 1'b1;
    end
  end

  // handshakes held low in reset, and no unknown output once the core has left reset
  always @(posedge clk) begin
    if (loaded && cycle >= 0) begin
      if (rst_n === 1'b0) begin
        assert (dec_valid === 4'b0000)
        else fail($sformatf("dec_valid %b while the core is in reset", dec_valid));
        assert (rp_ready === 4'b0000)
        else fail($sformatf("rp_ready %b while the core is in reset", rp_ready));
      end
      if (core_released) begin
        assert (!$isunknown({dec_valid, rp_ready, slot_valid, scan_out}))
        else fail($sformatf("unknown output: dec_valid %b rp_ready %b slot_valid %b scan_out %b", dec_valid,
                            rp_ready, slot_valid, scan_out));
        for (int n = 0; n < 4; n++) begin
          assert (dec_valid[n] !== 1'b1 || !$isunknown({dec_data[n], dec_last[n]}))
          else fail($sformatf("dec%0d_data or dec%0d_last unknown while valid", n, n));
        end
        assert (slot_valid !== 1'b1 || !$isunknown(slot_index))
        else fail("slot_index unknown while valid");
      end
    end
  end

  always @(posedge ring_clk) begin
    if (loaded && ring_released && ring_rst_n === 1'b1) begin
      assert (!$isunknown({ring_out_valid, ring_irq}))
      else fail($sformatf("unknown ring output: ring_out_valid %b ring_irq %b", ring_out_valid, ring_irq));
    end
  end

  function automatic bit lists_done();
    return u_dec0.consumed() && u_dec1.consumed() && u_dec2.consumed() && u_dec3.consumed() &&
           next_slot == slot_count &&
           u_rp0.pending() + u_rp1.pending() + u_rp2.pending() + u_rp3.pending() == 0;
  endfunction

  // end of the case
  task automatic final_checks();
    longint worst;

    if (!u_dec0.consumed() || !u_dec1.consumed() || !u_dec2.consumed() || !u_dec3.consumed()) begin
      fail($sformatf("decoded lists not consumed: entries %0d/%0d %0d/%0d %0d/%0d %0d/%0d",
                     u_dec0.entry, header[8], u_dec1.entry, header[9], u_dec2.entry, header[10],
                     u_dec3.entry, header[11]));
    end
    if (next_slot != slot_count) begin
      fail($sformatf("%0d of %0d slot commands seen", next_slot, slot_count));
    end
    for (int n = 0; n < 4; n++) begin
      if (drain_block[n] >= 0) begin
        fail($sformatf("channel %0d: block %0d never left, so its profile bins were not judged", n,
                       drain_block[n]));
      end
    end
    if (u_ring.busy()) begin
      fail($sformatf("ring records left: %0d of %0d made", u_ring.next_record, u_ring.records));
    end
    if (u_rp0.pending() + u_rp1.pending() + u_rp2.pending() + u_rp3.pending() != 0) begin
      fail($sformatf("profile bins not taken: %0d %0d %0d %0d", u_rp0.pending(), u_rp1.pending(),
                     u_rp2.pending(), u_rp3.pending()));
    end

    // throughput over the steady state
    if (header[13] != NONE && header[14] != NONE) begin
      worst = -1;
      for (int n = 0; n < 4; n++) begin
        longint span;
        int unsigned blocks_seen;
        case (n)
          0: blocks_seen = u_dec0.block_end.size();
          1: blocks_seen = u_dec1.block_end.size();
          2: blocks_seen = u_dec2.block_end.size();
          default: blocks_seen = u_dec3.block_end.size();
        endcase
        if (blocks_seen <= header[14] || header[14] <= header[13]) begin
          fail($sformatf("channel %0d gave %0d blocks, steady state is blocks %0d to %0d", n, blocks_seen,
                         header[13], header[14]));
        end else begin
          case (n)
            0: span = longint'(u_dec0.block_end[header[14]] - u_dec0.block_end[header[13]]);
            1: span = longint'(u_dec1.block_end[header[14]] - u_dec1.block_end[header[13]]);
            2: span = longint'(u_dec2.block_end[header[14]] - u_dec2.block_end[header[13]]);
            default: span = longint'(u_dec3.block_end[header[14]] - u_dec3.block_end[header[13]]);
          endcase
          span = (span + longint'((header[14] - header[13]) / 2)) / longint'(header[14] - header[13]);
          if (span > worst) begin
            worst = span;
          end
        end
      end
      if (worst >= 0) begin
        $display("FIGURE block_cycles %0d", worst);
      end
    end

    // erasure latency read in the case
    for (int r = 0; r < int'(header[4]); r++) begin
      if (ring_records[8 * r + 1][7:0] == 8'd1) begin
        if (!u_ring.latency_read) begin
          fail("ERASE_LATENCY was not read");
        end
        break;
      end
    end
    if (u_ring.latency_read) begin
      $display("FIGURE erasure_latency_cycles %0d", u_ring.latency_data[15:8]);
      if (u_ring.latency_data[15:8] > LATENCY_LIMIT) begin
        fail($sformatf("erasure latency %0d above %0d cycles", u_ring.latency_data[15:8], LATENCY_LIMIT));
      end
    end

    $display("case %s: %0d cycles, words %0d %0d %0d %0d, %0d ring records, %0d slot commands", test_name,
             cycle, u_dec0.words, u_dec1.words, u_dec2.words, u_dec3.words, u_ring.finished, next_slot);
    finish_run("");
  endtask

  // watchdog
  initial begin
    wait (loaded);
    #((end_cycle + 20000) * period_ns);
    fail($sformatf("watchdog: cycle %0d, end cycle %0d not reached", cycle, end_cycle));
    finish_run("(watchdog)");
  end

endmodule

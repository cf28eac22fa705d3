// Register file, core domain
// Each ring access arrives as a one-cycle strobe and is done in that cycle, except SLOT_DATA, which is passed to
// the scheduler and done with its acc_done. Settings sit behind clock gates that open for their own write.
// Status bits, counters and the latency record follow their events, and an event wins over a write in the same
// cycle, except on RP_ERRORSN, where the write wins.
module idm_regfile
  import idm_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       reg_strobe,
  input  logic                       reg_write,
  input  logic [6:0]                 reg_addr,
  input  logic [31:0]                reg_wdata,
  output logic                       reg_done,
  output logic [31:0]                reg_rdata,
  output logic                       reg_error,

  output logic                       cfg_erase_enable,
  output logic                       cfg_erase_force,
  output logic                       cfg_sched_enable,
  output logic                       floor_clear,
  output logic [SEED_BITS-1:0]       cfg_seed_a1,
  output logic [SEED_BITS-1:0]       cfg_seed_a2,
  output logic [SEED_BITS-1:0]       cfg_seed_b1,
  output logic [SEED_BITS-1:0]       cfg_seed_b2,
  output logic [3:0]                 cfg_shift,
  output logic [7:0]                 cfg_warmup,
  output logic [7:0]                 cfg_limit,
  output logic [15:0]                cfg_threshold,
  output logic [15:0]                cfg_weight,
  output logic [3:0]                 cfg_decay,
  output logic [31:0]                cfg_margin,
  output logic                       irq_status,

  input  logic                       decided,
  input  logic                       decided_erased,
  input  logic                       decided_forced,
  input  logic                       hop,
  input  logic                       sched_ready,
  input  logic [7:0]                 cur_slot,
  input  logic [SUM_BITS-1:0]        peak_a,
  input  logic [4:0]                 lag_a,
  input  logic [SUM_BITS-1:0]        peak_b,
  input  logic [4:0]                 lag_b,
  input  logic [SUM_BITS-1:0]        mean_a,
  input  logic [SUM_BITS-1:0]        mean_b,
  input  logic                       latency_valid,
  input  logic [7:0]                 latency,
  input  logic [CHANNELS-1:0]        sts_rp_drop,
  input  logic [CHANNELS-1:0]        sts_rp_len,

  output logic                       acc_valid,
  output logic                       acc_write,
  output logic [7:0]                 acc_addr,
  output logic [31:0]                acc_wdata,
  input  logic                       acc_done,
  input  logic [31:0]                acc_rdata
);

  localparam logic [7:0] VERSION = 8'h01;

  logic        write_strobe;
  logic        write_ctrl;
  logic        write_seed_a;
  logic        write_seed_b;
  logic        write_floor_cfg;
  logic        write_threshold;
  logic        write_sched_cfg;
  logic        write_sched_margin;
  logic        write_status;
  logic        write_irq_mask;
  logic        write_slot_addr;
  logic        slot_start;
  logic        reset_open;

  logic        seed_a_clk;
  logic        seed_b_clk;
  logic        floor_cfg_clk;
  logic        threshold_clk;
  logic        sched_cfg_clk;
  logic        sched_margin_clk;

  logic [2:0]  irq_mask;
  logic [7:0]  slot_addr;

  logic        status_forced;
  logic        status_hop;
  logic        status_rp_error;
  logic        status_erased;
  logic        rp_event;

  logic [15:0] hop_count;
  logic [15:0] forced_count;
  logic [31:0] erased_count;
  logic [31:0] period_count;
  logic [7:0]  latency_last;
  logic [7:0]  latency_max;

  logic [CHANNELS-1:0]      write_rp_errors;
  logic [CHANNELS-1:0][7:0] rp_dropped;
  logic [CHANNELS-1:0][7:0] rp_length;

  logic        known;

  // write decode
  assign write_strobe = reg_strobe & reg_write;
  assign write_ctrl = write_strobe && reg_addr == REG_CTRL;
  assign write_seed_a = write_strobe && reg_addr == REG_SEED_A;
  assign write_seed_b = write_strobe && reg_addr == REG_SEED_B;
  assign write_floor_cfg = write_strobe && reg_addr == REG_FLOOR_CFG;
  assign write_threshold = write_strobe && reg_addr == REG_THRESHOLD;
  assign write_sched_cfg = write_strobe && reg_addr == REG_SCHED_CFG;
  assign write_sched_margin = write_strobe && reg_addr == REG_SCHED_MARGIN;
  assign write_status = write_strobe && reg_addr == REG_STATUS;
  assign write_irq_mask = write_strobe && reg_addr == REG_IRQ_MASK;
  assign write_slot_addr = write_strobe && reg_addr == REG_SLOT_ADDR;
  assign slot_start = reg_strobe && reg_addr == REG_SLOT_DATA;

  // The setting gates are also open during reset. Silicon needs only the asynchronous reset, but a two-state
  // simulator that starts with the reset already low sees no reset edge on these flops and no clock either.
  assign reset_open = ~rst_n;

  // CTRL, IRQ_MASK and SLOT_ADDR
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_erase_enable <= 1'b1;
      cfg_erase_force <= 1'b0;
      cfg_sched_enable <= 1'b1;
      floor_clear <= 1'b0;
      irq_mask <= 3'b000;
      slot_addr <= 8'h00;
    end else begin
      floor_clear <= write_ctrl & reg_wdata[3];
      if (write_ctrl) begin
        cfg_erase_enable <= reg_wdata[0];
        cfg_erase_force <= reg_wdata[1];
        cfg_sched_enable <= reg_wdata[2];
      end
      if (write_irq_mask) begin
        irq_mask <= reg_wdata[2:0];
      end
      if (write_slot_addr) begin
        slot_addr <= reg_wdata[7:0];
      end
    end
  end

  // SEED_A
  idm_clock_gate u_seed_a_gate (
    .clk(clk),
    .enable(write_seed_a | reset_open),
    .scan_en(scan_en),
    .gclk(seed_a_clk)
  );

  always_ff @(posedge seed_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_seed_a1 <= 9'h001;
      cfg_seed_a2 <= 9'h100;
    end else begin
      cfg_seed_a1 <= reg_wdata[8:0];
      cfg_seed_a2 <= reg_wdata[24:16];
    end
  end

  // SEED_B
  idm_clock_gate u_seed_b_gate (
    .clk(clk),
    .enable(write_seed_b | reset_open),
    .scan_en(scan_en),
    .gclk(seed_b_clk)
  );

  always_ff @(posedge seed_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_seed_b1 <= 9'h0B5;
      cfg_seed_b2 <= 9'h13C;
    end else begin
      cfg_seed_b1 <= reg_wdata[8:0];
      cfg_seed_b2 <= reg_wdata[24:16];
    end
  end

  // FLOOR_CFG
  idm_clock_gate u_floor_cfg_gate (
    .clk(clk),
    .enable(write_floor_cfg | reset_open),
    .scan_en(scan_en),
    .gclk(floor_cfg_clk)
  );

  always_ff @(posedge floor_cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_shift <= 4'h4;
      cfg_warmup <= 8'h08;
      cfg_limit <= 8'h08;
    end else begin
      cfg_shift <= reg_wdata[3:0];
      cfg_warmup <= reg_wdata[15:8];
      cfg_limit <= reg_wdata[23:16];
    end
  end

  // THRESHOLD
  idm_clock_gate u_threshold_gate (
    .clk(clk),
    .enable(write_threshold | reset_open),
    .scan_en(scan_en),
    .gclk(threshold_clk)
  );

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_threshold <= 16'h0100;
    end else begin
      cfg_threshold <= reg_wdata[15:0];
    end
  end

  // SCHED_CFG
  idm_clock_gate u_sched_cfg_gate (
    .clk(clk),
    .enable(write_sched_cfg | reset_open),
    .scan_en(scan_en),
    .gclk(sched_cfg_clk)
  );

  always_ff @(posedge sched_cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_weight <= 16'h0100;
      cfg_decay <= 4'h4;
    end else begin
      cfg_weight <= reg_wdata[15:0];
      cfg_decay <= reg_wdata[19:16];
    end
  end

  // SCHED_MARGIN
  idm_clock_gate u_sched_margin_gate (
    .clk(clk),
    .enable(write_sched_margin | reset_open),
    .scan_en(scan_en),
    .gclk(sched_margin_clk)
  );

  always_ff @(posedge sched_margin_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_margin <= 32'h0000_0400;
    end else begin
      cfg_margin <= reg_wdata;
    end
  end

  // STATUS
  assign rp_event = |{sts_rp_drop, sts_rp_len};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_forced <= 1'b0;
      status_hop <= 1'b0;
      status_rp_error <= 1'b0;
      status_erased <= 1'b0;
    end else begin
      status_forced <= (decided & decided_forced) | (status_forced & ~(write_status & reg_wdata[0]));
      status_hop <= hop | (status_hop & ~(write_status & reg_wdata[1]));
      status_rp_error <= rp_event | (status_rp_error & ~(write_status & reg_wdata[2]));
      if (decided) begin
        status_erased <= decided_erased;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 1'b0;
    end else begin
      irq_status <= |({status_rp_error, status_hop, status_forced} & irq_mask);
    end
  end

  // event counters, saturating
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hop_count <= 16'h0000;
      forced_count <= 16'h0000;
      erased_count <= 32'h0000_0000;
      period_count <= 32'h0000_0000;
    end else begin
      if (hop && hop_count != 16'hFFFF) begin
        hop_count <= hop_count + 16'd1;
      end
      if (decided && decided_forced && forced_count != 16'hFFFF) begin
        forced_count <= forced_count + 16'd1;
      end
      if (decided && decided_erased && erased_count != 32'hFFFF_FFFF) begin
        erased_count <= erased_count + 32'd1;
      end
      if (decided && period_count != 32'hFFFF_FFFF) begin
        period_count <= period_count + 32'd1;
      end
    end
  end

  // erasure latency, last and largest
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_last <= 8'h00;
      latency_max <= 8'h00;
    end else if (latency_valid) begin
      latency_last <= latency;
      if (latency > latency_max) begin
        latency_max <= latency;
      end
    end
  end

  // range-profile error counters
  for (genvar n = 0; n < CHANNELS; n++) begin : g_rp_errors
    assign write_rp_errors[n] = write_strobe && reg_addr == REG_RP_ERRORS0 + 7'(n);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rp_dropped[n] <= 8'h00;
        rp_length[n] <= 8'h00;
      end else if (write_rp_errors[n]) begin
        rp_dropped[n] <= 8'h00;
        rp_length[n] <= 8'h00;
      end else begin
        if (sts_rp_drop[n] && rp_dropped[n] != 8'hFF) begin
          rp_dropped[n] <= rp_dropped[n] + 8'd1;
        end
        if (sts_rp_len[n] && rp_length[n] != 8'hFF) begin
          rp_length[n] <= rp_length[n] + 8'd1;
        end
      end
    end
  end

  // scheduler SRAM access
  // Address and data stay on SLOT_ADDR and the ring's request copy, which cannot change before acc_done.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
    end else if (slot_start) begin
      acc_valid <= 1'b1;
    end else if (acc_done) begin
      acc_valid <= 1'b0;
    end
  end

  assign acc_write = reg_write;
  assign acc_addr = slot_addr;
  assign acc_wdata = reg_wdata;

  // read
  always_comb begin
    reg_rdata = 32'h0000_0000;
    known = 1'b1;
    case (reg_addr)
      REG_ID: reg_rdata = {16'h4D49, VERSION, 8'(LAGS)};
      REG_CTRL: reg_rdata[2:0] = {cfg_sched_enable, cfg_erase_force, cfg_erase_enable};
      REG_SEED_A: reg_rdata = {7'h00, cfg_seed_a2, 7'h00, cfg_seed_a1};
      REG_SEED_B: reg_rdata = {7'h00, cfg_seed_b2, 7'h00, cfg_seed_b1};
      REG_FLOOR_CFG: reg_rdata[23:0] = {cfg_limit, cfg_warmup, 4'h0, cfg_shift};
      REG_THRESHOLD: reg_rdata[15:0] = cfg_threshold;
      REG_SCHED_CFG: reg_rdata[19:0] = {cfg_decay, cfg_weight};
      REG_SCHED_MARGIN: reg_rdata = cfg_margin;
      REG_STATUS: reg_rdata[4:0] = {status_erased, sched_ready, status_rp_error, status_hop, status_forced};
      REG_IRQ_MASK: reg_rdata[2:0] = irq_mask;
      REG_CUR_SLOT: reg_rdata[7:0] = cur_slot;
      REG_HOP_COUNT: reg_rdata[15:0] = hop_count;
      REG_FORCED_COUNT: reg_rdata[15:0] = forced_count;
      REG_ERASED_COUNT: reg_rdata = erased_count;
      REG_PERIOD_COUNT: reg_rdata = period_count;
      REG_ERASE_LATENCY: reg_rdata[15:0] = {latency_max, latency_last};
      REG_RP_ERRORS0: reg_rdata[15:0] = {rp_length[0], rp_dropped[0]};
      REG_RP_ERRORS0 + 7'd1: reg_rdata[15:0] = {rp_length[1], rp_dropped[1]};
      REG_RP_ERRORS0 + 7'd2: reg_rdata[15:0] = {rp_length[2], rp_dropped[2]};
      REG_RP_ERRORS0 + 7'd3: reg_rdata[15:0] = {rp_length[3], rp_dropped[3]};
      REG_FLOOR_MEAN_A: reg_rdata[SUM_BITS-1:0] = mean_a;
      REG_FLOOR_MEAN_B: reg_rdata[SUM_BITS-1:0] = mean_b;
      REG_PEAK_A: reg_rdata[28:0] = {lag_a, 3'b000, peak_a};
      REG_PEAK_B: reg_rdata[28:0] = {lag_b, 3'b000, peak_b};
      REG_SLOT_ADDR: reg_rdata[7:0] = slot_addr;
      REG_SLOT_DATA: reg_rdata = acc_rdata;
      default: known = 1'b0;
    endcase
  end

  assign reg_done = (reg_strobe & ~slot_start) | (acc_valid & acc_done);
  assign reg_error = reg_strobe & ~known;

endmodule

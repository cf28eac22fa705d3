// Slot interference counts and hop decision
//
// The counts live in a single-port SRAM that is zeroed after reset. Every access is granted as a whole unit
// by fixed priority (scan, increments A then B, ring), and a read-modify-write unit reads, captures the word and
// writes it back before the next unit starts, so no unit ever reads a word whose write is still pending. The
// scan at each sweep end decays every count, keeps the lowest and the current slot's, and may command a hop.
module idm_slot_scheduler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        inc_valid_a,
  input  logic [7:0]  inc_slot_a,
  input  logic        inc_valid_b,
  input  logic [7:0]  inc_slot_b,
  input  logic        sweep_end,
  input  logic [15:0] cfg_weight,
  input  logic [3:0]  cfg_decay,
  input  logic [31:0] cfg_margin,
  input  logic        cfg_sched_enable,
  input  logic        acc_valid,
  input  logic        acc_write,
  input  logic [7:0]  acc_addr,
  input  logic [31:0] acc_wdata,
  output logic        acc_done,
  output logic [31:0] acc_rdata,
  output logic        slot_valid,
  output logic [7:0]  slot_index,
  output logic [7:0]  cur_slot,
  output logic        hop,
  output logic        ready
);

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_CAPTURE,
    PHASE_WRITE
  } phase_t;

  phase_t      phase;
  logic        pending_a;
  logic [7:0]  pending_slot_a;
  logic        pending_b;
  logic [7:0]  pending_slot_b;
  logic        weight_clk;
  logic [15:0] pending_weight;
  logic        scan_pending;
  logic        scanning;
  logic [7:0]  scan_address;
  logic        ring_served;
  logic        unit_scan;
  logic        unit_ring;
  logic [7:0]  unit_address;
  logic [31:0] read_word;
  logic        hop_check;

  logic        settings_clk;
  logic        scan_start;
  logic [3:0]  scan_decay;
  logic [31:0] scan_margin;
  logic        scan_hop_enable;

  logic        count_clk;
  logic [31:0] lowest_count;
  logic [7:0]  lowest_slot;
  logic [31:0] current_count;

  logic        idle;
  logic        scan_ready;
  logic        grant_scan;
  logic        grant_a;
  logic        grant_b;
  logic        grant_ring;
  logic        grant_read;
  logic        scan_write;
  logic        write_back;
  logic [7:0]  grant_address;
  logic [32:0] increment_sum;
  logic [31:0] incremented;
  logic [31:0] decayed;
  logic [32:0] lowest_with_margin;
  logic        hop_now;

  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [31:0] sram_wdata;
  logic [31:0] sram_rdata;

  // arbitration between units
  // The scan waits for increments already queued, which came with or before the sweep end.
  assign idle = ready && phase == PHASE_IDLE;
  assign scan_ready = scanning || (scan_pending && !pending_a && !pending_b);
  assign grant_scan = idle && scan_ready;
  assign grant_a = idle && !scan_ready && pending_a;
  assign grant_b = idle && !scan_ready && !pending_a && pending_b;
  assign grant_ring = idle && !scan_ready && !pending_a && !pending_b && acc_valid && !ring_served;
  assign grant_read = grant_scan || grant_a || grant_b || (grant_ring && !acc_write);
  assign scan_start = grant_scan && !scanning;
  assign scan_write = phase == PHASE_WRITE && unit_scan;
  assign write_back = phase == PHASE_WRITE && !unit_ring;

  always_comb begin
    if (grant_scan) begin
      grant_address = scan_address;
    end else if (grant_a) begin
      grant_address = pending_slot_a;
    end else if (grant_b) begin
      grant_address = pending_slot_b;
    end else begin
      grant_address = acc_addr;
    end
  end

  // clear after reset, stepping the scan address once round
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else if (scan_address == 8'hFF) begin
      ready <= 1'b1;
    end
  end

  // queued increments
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_a <= 1'b0;
      pending_slot_a <= 8'd0;
      pending_b <= 1'b0;
      pending_slot_b <= 8'd0;
    end else begin
      if (inc_valid_a) begin
        pending_a <= 1'b1;
        pending_slot_a <= inc_slot_a;
      end else if (grant_a) begin
        pending_a <= 1'b0;
      end
      if (inc_valid_b) begin
        pending_b <= 1'b1;
        pending_slot_b <= inc_slot_b;
      end else if (grant_b) begin
        pending_b <= 1'b0;
      end
    end
  end

  // weight of the queued period
  // Increments can wait behind a scan into the next period, so they keep the weight of their own period.
  idm_clock_gate u_weight_gate (
    .clk(clk),
    .enable(inc_valid_a | inc_valid_b),
    .scan_en(scan_en),
    .gclk(weight_clk)
  );

  always_ff @(posedge weight_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_weight <= '0;
    end else begin
      pending_weight <= cfg_weight;
    end
  end

  // unit sequence: read, capture, write back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      unit_scan <= 1'b0;
      unit_ring <= 1'b0;
      unit_address <= 8'd0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (grant_read) begin
            phase <= PHASE_CAPTURE;
            unit_scan <= grant_scan;
            unit_ring <= grant_ring;
            unit_address <= grant_address;
          end
        end
        PHASE_CAPTURE: begin
          phase <= PHASE_WRITE;
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // SRAM word, registered before any use
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
    end else begin
      read_word <= sram_rdata;
    end
  end

  // ring access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_served <= 1'b0;
      acc_done <= 1'b0;
    end else begin
      acc_done <= (grant_ring && acc_write) || (phase == PHASE_CAPTURE && unit_ring);
      if (grant_ring) begin
        ring_served <= 1'b1;
      end else if (!acc_valid) begin
        ring_served <= 1'b0;
      end
    end
  end

  assign acc_rdata = read_word;

  // new count of the unit
  assign increment_sum = {1'b0, read_word} + {17'd0, pending_weight};
  assign incremented = increment_sum[32] ? 32'hFFFF_FFFF : increment_sum[31:0];
  assign decayed = read_word - (read_word >> scan_decay);

  // SRAM port
  assign sram_enable = !ready || grant_read || grant_ring || write_back;
  assign sram_write = !ready || (grant_ring && acc_write) || write_back;

  always_comb begin
    if (!ready) begin
      sram_address = scan_address;
      sram_wdata = 32'd0;
    end else if (phase == PHASE_WRITE) begin
      sram_address = unit_address;
      sram_wdata = unit_scan ? decayed : incremented;
    end else begin
      sram_address = grant_address;
      sram_wdata = acc_wdata;
    end
  end

  idm_sram_1p u_sram (
    .clk(clk),
    .enable(sram_enable),
    .write(sram_write),
    .addr(sram_address),
    .wdata(sram_wdata),
    .rdata(sram_rdata)
  );

  // scan progress
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_pending <= 1'b0;
      scanning <= 1'b0;
      scan_address <= 8'd0;
      hop_check <= 1'b0;
    end else begin
      hop_check <= scan_write && unit_address == 8'hFF;
      if (sweep_end) begin
        scan_pending <= 1'b1;
      end else if (grant_scan) begin
        scan_pending <= 1'b0;
      end
      if (scan_start) begin
        scanning <= 1'b1;
      end else if (scan_write && unit_address == 8'hFF) begin
        scanning <= 1'b0;
      end
      if (scan_write || !ready) begin
        scan_address <= scan_address + 8'd1;
      end
    end
  end

  // scan settings
  // The scan runs on into the next period, so it keeps the settings in force when it started.
  idm_clock_gate u_settings_gate (
    .clk(clk),
    .enable(scan_start),
    .scan_en(scan_en),
    .gclk(settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_decay <= 4'd0;
      scan_margin <= '0;
      scan_hop_enable <= 1'b0;
    end else begin
      scan_decay <= cfg_decay;
      scan_margin <= cfg_margin;
      scan_hop_enable <= cfg_sched_enable;
    end
  end

  // lowest and current decayed counts
  idm_clock_gate u_count_gate (
    .clk(clk),
    .enable(scan_write),
    .scan_en(scan_en),
    .gclk(count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      lowest_count <= '0;
      lowest_slot <= 8'd0;
      current_count <= '0;
    end else begin
      if (unit_address == 8'd0 || decayed < lowest_count) begin
        lowest_count <= decayed;
        lowest_slot <= unit_address;
      end
      if (unit_address == cur_slot) begin
        current_count <= decayed;
      end
    end
  end

  // hop decision
  assign lowest_with_margin = {1'b0, lowest_count} + {1'b0, scan_margin};
  assign hop_now = hop_check && scan_hop_enable && lowest_with_margin < {1'b0, current_count};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      cur_slot <= 8'd0;
    end else begin
      slot_valid <= hop_now;
      if (hop_now) begin
        cur_slot <= lowest_slot;
      end
    end
  end

  assign slot_index = cur_slot;
  assign hop = slot_valid;

endmodule

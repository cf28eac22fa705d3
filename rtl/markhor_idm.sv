// Top of markhor-idm: four partitions, the west and east interfaces, detection, scheduling and the register ring
module markhor_idm
  import idm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [18:0] scan_in,
  output logic [18:0] scan_out,

  input  logic [9:0]  smp0_i,
  input  logic [9:0]  smp0_q,
  input  logic [9:0]  smp1_i,
  input  logic [9:0]  smp1_q,
  input  logic [9:0]  smp2_i,
  input  logic [9:0]  smp2_q,
  input  logic [9:0]  smp3_i,
  input  logic [9:0]  smp3_q,

  input  logic        rp0_valid,
  output logic        rp0_ready,
  input  logic [31:0] rp0_data,
  input  logic [3:0]  rp0_period,
  input  logic        rp0_last,
  input  logic        rp1_valid,
  output logic        rp1_ready,
  input  logic [31:0] rp1_data,
  input  logic [3:0]  rp1_period,
  input  logic        rp1_last,
  input  logic        rp2_valid,
  output logic        rp2_ready,
  input  logic [31:0] rp2_data,
  input  logic [3:0]  rp2_period,
  input  logic        rp2_last,
  input  logic        rp3_valid,
  output logic        rp3_ready,
  input  logic [31:0] rp3_data,
  input  logic [3:0]  rp3_period,
  input  logic        rp3_last,

  output logic        dec0_valid,
  input  logic        dec0_ready,
  output logic [31:0] dec0_data,
  output logic        dec0_last,
  output logic        dec1_valid,
  input  logic        dec1_ready,
  output logic [31:0] dec1_data,
  output logic        dec1_last,
  output logic        dec2_valid,
  input  logic        dec2_ready,
  output logic [31:0] dec2_data,
  output logic        dec2_last,
  output logic        dec3_valid,
  input  logic        dec3_ready,
  output logic [31:0] dec3_data,
  output logic        dec3_last,

  input  logic        period_strobe,
  input  logic [3:0]  period_number,
  output logic        slot_valid,
  output logic [7:0]  slot_index,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_irq
);

  // resets
  logic core_reset_n;
  logic [CHANNELS-1:0] chan_reset_n;
  logic ring_reset_n;
  logic core_ready_ring;
  logic ring_ready_core;

  // partition side of the west and east interfaces
  logic [CHANNELS-1:0][SAMPLE_BITS-1:0] chan_smp_i;
  logic [CHANNELS-1:0][SAMPLE_BITS-1:0] chan_smp_q;
  logic [CHANNELS-1:0] chan_rp_valid;
  logic [CHANNELS-1:0] chan_rp_ready;
  logic [CHANNELS-1:0][31:0] chan_rp_data;
  logic [CHANNELS-1:0][3:0] chan_rp_period;
  logic [CHANNELS-1:0] chan_rp_last;
  logic [CHANNELS-1:0] chan_dec_valid;
  logic [CHANNELS-1:0] chan_dec_ready;
  logic [CHANNELS-1:0][31:0] chan_dec_data;
  logic [CHANNELS-1:0] chan_dec_last;

  // period control
  logic period_start;
  logic [3:0] chan_period_number;
  logic sweep_start;
  logic period_end;
  logic [WINDOW_BITS-1:0] end_window;
  logic [3:0] end_number;

  // lag stream and decision
  logic [CHANNELS-1:0] mag_valid;
  logic [CHANNELS-1:0][MAG_BITS-1:0] mag_a;
  logic [CHANNELS-1:0][MAG_BITS-1:0] mag_b;
  logic sum_valid;
  logic [SUM_BITS-1:0] sum_a;
  logic [SUM_BITS-1:0] sum_b;
  logic [CHANNELS-1:0] erase_valid;
  logic [CHANNELS-1:0] erase_bit;
  logic [CHANNELS-1:0][3:0] erase_period;
  logic inc_valid_a;
  logic [7:0] inc_slot_a;
  logic inc_valid_b;
  logic [7:0] inc_slot_b;
  logic sweep_end;
  logic decided;
  logic decided_erased;
  logic decided_forced;
  logic [SUM_BITS-1:0] peak_a;
  logic [4:0] lag_a;
  logic [SUM_BITS-1:0] peak_b;
  logic [4:0] lag_b;
  logic [SUM_BITS-1:0] mean_a;
  logic [SUM_BITS-1:0] mean_b;
  logic latency_valid;
  logic [7:0] latency;

  // scheduler
  logic acc_valid;
  logic acc_write;
  logic [7:0] acc_addr;
  logic [31:0] acc_wdata;
  logic acc_done;
  logic [31:0] acc_rdata;
  logic [7:0] cur_slot;
  logic hop;
  logic sched_ready;

  // settings and partition status
  logic cfg_erase_enable;
  logic cfg_erase_force;
  logic cfg_sched_enable;
  logic floor_clear;
  logic [SEED_BITS-1:0] cfg_seed_a1;
  logic [SEED_BITS-1:0] cfg_seed_a2;
  logic [SEED_BITS-1:0] cfg_seed_b1;
  logic [SEED_BITS-1:0] cfg_seed_b2;
  logic [3:0] cfg_shift;
  logic [7:0] cfg_warmup;
  logic [7:0] cfg_limit;
  logic [15:0] cfg_threshold;
  logic [15:0] cfg_weight;
  logic [3:0] cfg_decay;
  logic [31:0] cfg_margin;
  logic [CHANNELS-1:0] sts_rp_drop;
  logic [CHANNELS-1:0] sts_rp_len;

  // register ring
  logic req_toggle;
  logic req_write;
  logic [6:0] req_addr;
  logic [31:0] req_wdata;
  logic ack_toggle;
  logic [31:0] resp_rdata;
  logic resp_error;
  logic reg_strobe;
  logic reg_write;
  logic [6:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_done;
  logic [31:0] reg_rdata;
  logic reg_error;
  logic irq_status;

  // resets
  idm_reset_ctrl u_reset_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .core_reset_n(core_reset_n),
    .chan_reset_n(chan_reset_n),
    .ring_reset_n(ring_reset_n),
    .core_ready_ring(core_ready_ring),
    .ring_ready_core(ring_ready_core)
  );

  // west interface
  idm_sample_pipe u_sample_pipe0 (
    .clk(clk),
    .in_i(smp0_i),
    .in_q(smp0_q),
    .out_i(chan_smp_i[0]),
    .out_q(chan_smp_q[0])
  );

  idm_sample_pipe u_sample_pipe1 (
    .clk(clk),
    .in_i(smp1_i),
    .in_q(smp1_q),
    .out_i(chan_smp_i[1]),
    .out_q(chan_smp_q[1])
  );

  idm_sample_pipe u_sample_pipe2 (
    .clk(clk),
    .in_i(smp2_i),
    .in_q(smp2_q),
    .out_i(chan_smp_i[2]),
    .out_q(chan_smp_q[2])
  );

  idm_sample_pipe u_sample_pipe3 (
    .clk(clk),
    .in_i(smp3_i),
    .in_q(smp3_q),
    .out_i(chan_smp_i[3]),
    .out_q(chan_smp_q[3])
  );

  idm_skid #(
    .WIDTH(37)
  ) u_rp_slice0 (
    .clk(clk),
    .rst_n(core_reset_n),
    .in_valid(rp0_valid),
    .in_ready(rp0_ready),
    .in_data({rp0_data, rp0_period, rp0_last}),
    .out_valid(chan_rp_valid[0]),
    .out_ready(chan_rp_ready[0]),
    .out_data({chan_rp_data[0], chan_rp_period[0], chan_rp_last[0]})
  );

  idm_skid #(
    .WIDTH(37)
  ) u_rp_slice1 (
    .clk(clk),
    .rst_n(core_reset_n),
    .in_valid(rp1_valid),
    .in_ready(rp1_ready),
    .in_data({rp1_data, rp1_period, rp1_last}),
    .out_valid(chan_rp_valid[1]),
    .out_ready(chan_rp_ready[1]),
    .out_data({chan_rp_data[1], chan_rp_period[1], chan_rp_last[1]})
  );

  idm_skid #(
    .WIDTH(37)
  ) u_rp_slice2 (
    .clk(clk),
    .rst_n(core_reset_n),
    .in_valid(rp2_valid),
    .in_ready(rp2_ready),
    .in_data({rp2_data, rp2_period, rp2_last}),
    .out_valid(chan_rp_valid[2]),
    .out_ready(chan_rp_ready[2]),
    .out_data({chan_rp_data[2], chan_rp_period[2], chan_rp_last[2]})
  );

  idm_skid #(
    .WIDTH(37)
  ) u_rp_slice3 (
    .clk(clk),
    .rst_n(core_reset_n),
    .in_valid(rp3_valid),
    .in_ready(rp3_ready),
    .in_data({rp3_data, rp3_period, rp3_last}),
    .out_valid(chan_rp_valid[3]),
    .out_ready(chan_rp_ready[3]),
    .out_data({chan_rp_data[3], chan_rp_period[3], chan_rp_last[3]})
  );

  // partitions
  idm_channel u_chan0 (
    .clk(clk),
    .rst_n(chan_reset_n[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .smp_i(chan_smp_i[0]),
    .smp_q(chan_smp_q[0]),
    .period_start(period_start),
    .period_number(chan_period_number),
    .sweep_start(sweep_start),
    .rp_valid(chan_rp_valid[0]),
    .rp_ready(chan_rp_ready[0]),
    .rp_data(chan_rp_data[0]),
    .rp_period(chan_rp_period[0]),
    .rp_last(chan_rp_last[0]),
    .dec_valid(chan_dec_valid[0]),
    .dec_ready(chan_dec_ready[0]),
    .dec_data(chan_dec_data[0]),
    .dec_last(chan_dec_last[0]),
    .mag_valid(mag_valid[0]),
    .mag_a(mag_a[0]),
    .mag_b(mag_b[0]),
    .erase_valid(erase_valid[0]),
    .erase_bit(erase_bit[0]),
    .erase_period(erase_period[0]),
    .cfg_seed_a1(cfg_seed_a1),
    .cfg_seed_a2(cfg_seed_a2),
    .cfg_seed_b1(cfg_seed_b1),
    .cfg_seed_b2(cfg_seed_b2),
    .sts_rp_drop(sts_rp_drop[0]),
    .sts_rp_len(sts_rp_len[0])
  );

  idm_channel u_chan1 (
    .clk(clk),
    .rst_n(chan_reset_n[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .smp_i(chan_smp_i[1]),
    .smp_q(chan_smp_q[1]),
    .period_start(period_start),
    .period_number(chan_period_number),
    .sweep_start(sweep_start),
    .rp_valid(chan_rp_valid[1]),
    .rp_ready(chan_rp_ready[1]),
    .rp_data(chan_rp_data[1]),
    .rp_period(chan_rp_period[1]),
    .rp_last(chan_rp_last[1]),
    .dec_valid(chan_dec_valid[1]),
    .dec_ready(chan_dec_ready[1]),
    .dec_data(chan_dec_data[1]),
    .dec_last(chan_dec_last[1]),
    .mag_valid(mag_valid[1]),
    .mag_a(mag_a[1]),
    .mag_b(mag_b[1]),
    .erase_valid(erase_valid[1]),
    .erase_bit(erase_bit[1]),
    .erase_period(erase_period[1]),
    .cfg_seed_a1(cfg_seed_a1),
    .cfg_seed_a2(cfg_seed_a2),
    .cfg_seed_b1(cfg_seed_b1),
    .cfg_seed_b2(cfg_seed_b2),
    .sts_rp_drop(sts_rp_drop[1]),
    .sts_rp_len(sts_rp_len[1])
  );

  idm_channel u_chan2 (
    .clk(clk),
    .rst_n(chan_reset_n[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .smp_i(chan_smp_i[2]),
    .smp_q(chan_smp_q[2]),
    .period_start(period_start),
    .period_number(chan_period_number),
    .sweep_start(sweep_start),
    .rp_valid(chan_rp_valid[2]),
    .rp_ready(chan_rp_ready[2]),
    .rp_data(chan_rp_data[2]),
    .rp_period(chan_rp_period[2]),
    .rp_last(chan_rp_last[2]),
    .dec_valid(chan_dec_valid[2]),
    .dec_ready(chan_dec_ready[2]),
    .dec_data(chan_dec_data[2]),
    .dec_last(chan_dec_last[2]),
    .mag_valid(mag_valid[2]),
    .mag_a(mag_a[2]),
    .mag_b(mag_b[2]),
    .erase_valid(erase_valid[2]),
    .erase_bit(erase_bit[2]),
    .erase_period(erase_period[2]),
    .cfg_seed_a1(cfg_seed_a1),
    .cfg_seed_a2(cfg_seed_a2),
    .cfg_seed_b1(cfg_seed_b1),
    .cfg_seed_b2(cfg_seed_b2),
    .sts_rp_drop(sts_rp_drop[2]),
    .sts_rp_len(sts_rp_len[2])
  );

  idm_channel u_chan3 (
    .clk(clk),
    .rst_n(chan_reset_n[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .smp_i(chan_smp_i[3]),
    .smp_q(chan_smp_q[3]),
    .period_start(period_start),
    .period_number(chan_period_number),
    .sweep_start(sweep_start),
    .rp_valid(chan_rp_valid[3]),
    .rp_ready(chan_rp_ready[3]),
    .rp_data(chan_rp_data[3]),
    .rp_period(chan_rp_period[3]),
    .rp_last(chan_rp_last[3]),
    .dec_valid(chan_dec_valid[3]),
    .dec_ready(chan_dec_ready[3]),
    .dec_data(chan_dec_data[3]),
    .dec_last(chan_dec_last[3]),
    .mag_valid(mag_valid[3]),
    .mag_a(mag_a[3]),
    .mag_b(mag_b[3]),
    .erase_valid(erase_valid[3]),
    .erase_bit(erase_bit[3]),
    .erase_period(erase_period[3]),
    .cfg_seed_a1(cfg_seed_a1),
    .cfg_seed_a2(cfg_seed_a2),
    .cfg_seed_b1(cfg_seed_b1),
    .cfg_seed_b2(cfg_seed_b2),
    .sts_rp_drop(sts_rp_drop[3]),
    .sts_rp_len(sts_rp_len[3])
  );

  // The top's own chains are stitched in the layout, so their outputs are tied off here.
  assign scan_out[CHAINS-1:CHANNELS*CHANNEL_CHAINS] = '0;

  // east interface
  idm_skid #(
    .WIDTH(33)
  ) u_dec_slice0 (
    .clk(clk),
    .rst_n(core_reset_n),
    .in_valid(chan_dec_valid[0]),
    .in_ready(chan_dec_ready[0]),
    .in_data({chan_dec_data[0], chan_dec_last[0]}),
    .out_valid(dec0_valid),
    .out_ready(dec0_ready),
    .out_data({dec0_data, dec0_last})
  );

  idm_skid #(
    .WIDTH(33)
  ) u_dec_slice1 (
    .clk(clk),
    .rst_n(core_reset_n),
    .in_valid(chan_dec_valid[1]),
    .in_ready(chan_dec_ready[1]),
    .in_data({chan_dec_data[1], chan_dec_last[1]}),
    .out_valid(dec1_valid),
    .out_ready(dec1_ready),
    .out_data({dec1_data, dec1_last})
  );

  idm_skid #(
    .WIDTH(33)
  ) u_dec_slice2 (
    .clk(clk),
    .rst_n(core_reset_n),
    .in_valid(chan_dec_valid[2]),
    .in_ready(chan_dec_ready[2]),
    .in_data({chan_dec_data[2], chan_dec_last[2]}),
    .out_valid(dec2_valid),
    .out_ready(dec2_ready),
    .out_data({dec2_data, dec2_last})
  );

  idm_skid #(
    .WIDTH(33)
  ) u_dec_slice3 (
    .clk(clk),
    .rst_n(core_reset_n),
    .in_valid(chan_dec_valid[3]),
    .in_ready(chan_dec_ready[3]),
    .in_data({chan_dec_data[3], chan_dec_last[3]}),
    .out_valid(dec3_valid),
    .out_ready(dec3_ready),
    .out_data({dec3_data, dec3_last})
  );

  // period and sweep control
  idm_period_ctrl u_period_ctrl (
    .clk(clk),
    .rst_n(core_reset_n),
    .period_strobe(period_strobe),
    .period_number(period_number),
    .period_start(period_start),
    .period_number_out(chan_period_number),
    .sweep_start(sweep_start),
    .period_end(period_end),
    .end_window(end_window),
    .end_number(end_number)
  );

  // adder tree
  idm_adder_tree u_adder_tree (
    .clk(clk),
    .rst_n(core_reset_n),
    .mag_valid(mag_valid),
    .mag_a(mag_a),
    .mag_b(mag_b),
    .sum_valid(sum_valid),
    .sum_a(sum_a),
    .sum_b(sum_b)
  );

  // noise floor, peak and decision
  idm_detector u_detector (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .period_end(period_end),
    .end_window(end_window),
    .end_number(end_number),
    .sum_valid(sum_valid),
    .sum_a(sum_a),
    .sum_b(sum_b),
    .cfg_erase_enable(cfg_erase_enable),
    .cfg_erase_force(cfg_erase_force),
    .floor_clear(floor_clear),
    .cfg_shift(cfg_shift),
    .cfg_warmup(cfg_warmup),
    .cfg_limit(cfg_limit),
    .cfg_threshold(cfg_threshold),
    .erase_valid(erase_valid),
    .erase_bit(erase_bit),
    .erase_period(erase_period),
    .inc_valid_a(inc_valid_a),
    .inc_slot_a(inc_slot_a),
    .inc_valid_b(inc_valid_b),
    .inc_slot_b(inc_slot_b),
    .sweep_end(sweep_end),
    .decided(decided),
    .decided_erased(decided_erased),
    .decided_forced(decided_forced),
    .peak_a(peak_a),
    .lag_a(lag_a),
    .peak_b(peak_b),
    .lag_b(lag_b),
    .mean_a(mean_a),
    .mean_b(mean_b),
    .latency_valid(latency_valid),
    .latency(latency)
  );

  // slot scheduler
  idm_slot_scheduler u_slot_scheduler (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .inc_valid_a(inc_valid_a),
    .inc_slot_a(inc_slot_a),
    .inc_valid_b(inc_valid_b),
    .inc_slot_b(inc_slot_b),
    .sweep_end(sweep_end),
    .cfg_weight(cfg_weight),
    .cfg_decay(cfg_decay),
    .cfg_margin(cfg_margin),
    .cfg_sched_enable(cfg_sched_enable),
    .acc_valid(acc_valid),
    .acc_write(acc_write),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_done(acc_done),
    .acc_rdata(acc_rdata),
    .slot_valid(slot_valid),
    .slot_index(slot_index),
    .cur_slot(cur_slot),
    .hop(hop),
    .ready(sched_ready)
  );

  // register file
  idm_regfile u_regfile (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .reg_strobe(reg_strobe),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_done(reg_done),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error),
    .cfg_erase_enable(cfg_erase_enable),
    .cfg_erase_force(cfg_erase_force),
    .cfg_sched_enable(cfg_sched_enable),
    .floor_clear(floor_clear),
    .cfg_seed_a1(cfg_seed_a1),
    .cfg_seed_a2(cfg_seed_a2),
    .cfg_seed_b1(cfg_seed_b1),
    .cfg_seed_b2(cfg_seed_b2),
    .cfg_shift(cfg_shift),
    .cfg_warmup(cfg_warmup),
    .cfg_limit(cfg_limit),
    .cfg_threshold(cfg_threshold),
    .cfg_weight(cfg_weight),
    .cfg_decay(cfg_decay),
    .cfg_margin(cfg_margin),
    .irq_status(irq_status),
    .decided(decided),
    .decided_erased(decided_erased),
    .decided_forced(decided_forced),
    .hop(hop),
    .sched_ready(sched_ready),
    .cur_slot(cur_slot),
    .peak_a(peak_a),
    .lag_a(lag_a),
    .peak_b(peak_b),
    .lag_b(lag_b),
    .mean_a(mean_a),
    .mean_b(mean_b),
    .latency_valid(latency_valid),
    .latency(latency),
    .sts_rp_drop(sts_rp_drop),
    .sts_rp_len(sts_rp_len),
    .acc_valid(acc_valid),
    .acc_write(acc_write),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_done(acc_done),
    .acc_rdata(acc_rdata)
  );

  // register ring, core side
  idm_ring_core u_ring_core (
    .clk(clk),
    .rst_n(core_reset_n),
    .ring_ready(ring_ready_core),
    .req_toggle(req_toggle),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .ack_toggle(ack_toggle),
    .resp_rdata(resp_rdata),
    .resp_error(resp_error),
    .reg_strobe(reg_strobe),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_done(reg_done),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error)
  );

  // register ring, ring side
  idm_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .core_ready(core_ready_ring),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_irq(ring_irq),
    .req_toggle(req_toggle),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .ack_toggle(ack_toggle),
    .resp_rdata(resp_rdata),
    .resp_error(resp_error),
    .irq_status(irq_status)
  );

endmodule

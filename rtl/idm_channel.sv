// Receive-channel partition: correlator and range-profile store
module idm_channel (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic [9:0]  smp_i,
  input  logic [9:0]  smp_q,
  input  logic        period_start,
  input  logic [3:0]  period_number,
  input  logic        sweep_start,
  input  logic        rp_valid,
  output logic        rp_ready,
  input  logic [31:0] rp_data,
  input  logic [3:0]  rp_period,
  input  logic        rp_last,
  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [31:0] dec_data,
  output logic        dec_last,
  output logic        mag_valid,
  output logic [18:0] mag_a,
  output logic [18:0] mag_b,
  input  logic        erase_valid,
  input  logic        erase_bit,
  input  logic [3:0]  erase_period,
  input  logic [8:0]  cfg_seed_a1,
  input  logic [8:0]  cfg_seed_a2,
  input  logic [8:0]  cfg_seed_b1,
  input  logic [8:0]  cfg_seed_b2,
  output logic        sts_rp_drop,
  output logic        sts_rp_len
);

  // scan chains are stitched in the layout, so scan_in, scan_out and test_mode stay unused here
  assign scan_out = 4'd0;

  idm_correlator u_corr (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .period_start(period_start),
    .sweep_start(sweep_start),
    .seed_a1(cfg_seed_a1),
    .seed_a2(cfg_seed_a2),
    .seed_b1(cfg_seed_b1),
    .seed_b2(cfg_seed_b2),
    .mag_valid(mag_valid),
    .mag_a(mag_a),
    .mag_b(mag_b)
  );

  idm_profile_store u_store (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .period_start(period_start),
    .period_number(period_number),
    .rp_valid(rp_valid),
    .rp_ready(rp_ready),
    .rp_data(rp_data),
    .rp_period(rp_period),
    .rp_last(rp_last),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_data(dec_data),
    .dec_last(dec_last),
    .erase_valid(erase_valid),
    .erase_bit(erase_bit),
    .erase_period(erase_period),
    .sts_rp_drop(sts_rp_drop),
    .sts_rp_len(sts_rp_len)
  );

endmodule

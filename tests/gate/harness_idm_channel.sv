// Partition idm_channel as the gate-level benches see it
package gate_level;
  localparam int CHAINS = 4;
  localparam int CONTROLS = 6;
  localparam string CONTROL_NAMES[CONTROLS] = '{
    "rp_ready", "dec_valid", "dec_last", "mag_valid", "sts_rp_drop", "sts_rp_len"
  };
endpackage

module gate_harness
  import gate_level::*;
(
  input  logic                clk,
  input  logic                ring_clk,
  input  logic                rst_n,
  input  logic                ring_rst_n,
  input  logic                test_mode,
  input  logic                scan_en,
  input  logic [CHAINS-1:0]   scan_in,
  output logic [CHAINS-1:0]   scan_out,
  input  logic                strobe,
  input  logic [3:0]          strobe_number,
  output logic [CONTROLS-1:0] control
);

  logic rp_ready;
  logic dec_valid;
  logic dec_last;
  logic mag_valid;
  logic sts_rp_drop;
  logic sts_rp_len;

  // Every strobe starts a sweep, with the reset values of SEED_A and SEED_B. The partition has no ring domain,
  // so ring_clk and ring_rst_n stay unused.
  idm_channel dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .smp_i(10'd0),
    .smp_q(10'd0),
    .period_start(strobe),
    .period_number(strobe_number),
    .sweep_start(strobe),
    .rp_valid(1'b0),
    .rp_ready(rp_ready),
    .rp_data(32'd0),
    .rp_period(4'd0),
    .rp_last(1'b0),
    .dec_valid(dec_valid),
    .dec_ready(1'b1),
    .dec_data(),
    .dec_last(dec_last),
    .mag_valid(mag_valid),
    .mag_a(),
    .mag_b(),
    .erase_valid(1'b0),
    .erase_bit(1'b0),
    .erase_period(4'd0),
    .cfg_seed_a1(9'h001),
    .cfg_seed_a2(9'h100),
    .cfg_seed_b1(9'h0B5),
    .cfg_seed_b2(9'h13C),
    .sts_rp_drop(sts_rp_drop),
    .sts_rp_len(sts_rp_len)
  );

  assign control = {sts_rp_len, sts_rp_drop, mag_valid, dec_last, dec_valid, rp_ready};

endmodule

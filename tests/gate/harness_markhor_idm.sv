// Top level markhor_idm as the gate-level benches see it
package gate_level;
  localparam int CHAINS = 19;
  localparam int CONTROLS = 15;
  localparam string CONTROL_NAMES[CONTROLS] = '{
    "rp0_ready", "rp1_ready", "rp2_ready", "rp3_ready",
    "dec0_valid", "dec1_valid", "dec2_valid", "dec3_valid",
    "dec0_last", "dec1_last", "dec2_last", "dec3_last",
    "slot_valid", "ring_out_valid", "ring_irq"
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

  logic [3:0] rp_ready;
  logic [3:0] dec_valid;
  logic [3:0] dec_last;
  logic slot_valid;
  logic ring_out_valid;
  logic ring_irq;

  markhor_idm dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .smp0_i(10'd0),
    .smp0_q(10'd0),
    .smp1_i(10'd0),
    .smp1_q(10'd0),
    .smp2_i(10'd0),
    .smp2_q(10'd0),
    .smp3_i(10'd0),
    .smp3_q(10'd0),
    .rp0_valid(1'b0),
    .rp0_ready(rp_ready[0]),
    .rp0_data(32'd0),
    .rp0_period(4'd0),
    .rp0_last(1'b0),
    .rp1_valid(1'b0),
    .rp1_ready(rp_ready[1]),
    .rp1_data(32'd0),
    .rp1_period(4'd0),
    .rp1_last(1'b0),
    .rp2_valid(1'b0),
    .rp2_ready(rp_ready[2]),
    .rp2_data(32'd0),
    .rp2_period(4'd0),
    .rp2_last(1'b0),
    .rp3_valid(1'b0),
    .rp3_ready(rp_ready[3]),
    .rp3_data(32'd0),
    .rp3_period(4'd0),
    .rp3_last(1'b0),
    .dec0_valid(dec_valid[0]),
    .dec0_ready(1'b1),
    .dec0_data(),
    .dec0_last(dec_last[0]),
    .dec1_valid(dec_valid[1]),
    .dec1_ready(1'b1),
    .dec1_data(),
    .dec1_last(dec_last[1]),
    .dec2_valid(dec_valid[2]),
    .dec2_ready(1'b1),
    .dec2_data(),
    .dec2_last(dec_last[2]),
    .dec3_valid(dec_valid[3]),
    .dec3_ready(1'b1),
    .dec3_data(),
    .dec3_last(dec_last[3]),
    .period_strobe(strobe),
    .period_number(strobe_number),
    .slot_valid(slot_valid),
    .slot_index(),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(1'b0),
    .ring_in_data(8'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(),
    .ring_irq(ring_irq)
  );

  assign control = {ring_irq, ring_out_valid, slot_valid, dec_last, dec_valid, rp_ready};

endmodule

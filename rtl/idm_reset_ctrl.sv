// Reset synchronizers and reset distribution
// Each pin reset is synchronized to its own clock. The core reset then passes one more register stage, one
// copy for the top's logic and one near each partition, so all of them leave reset in the same cycle. Each
// domain also sees the other's reset through a synchronizer of its own, for use as a synchronous reset.
module idm_reset_ctrl
  import idm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                ring_clk,
  input  logic                ring_rst_n,
  input  logic                test_mode,

  output logic                core_reset_n,
  output logic [CHANNELS-1:0] chan_reset_n,
  output logic                ring_reset_n,

  output logic                core_ready_ring,
  output logic                ring_ready_core
);

  logic core_sync_n;
  logic core_stage_n;
  logic [CHANNELS-1:0] chan_stage_n;
  logic core_seen_n;
  logic ring_seen_n;

  // own-domain synchronizers
  idm_reset_sync u_core_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_sync_n)
  );

  idm_reset_sync u_ring_sync (
    .clk(ring_clk),
    .rst_n_in(ring_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ring_reset_n)
  );

  // release stage, one copy for the top and one per partition
  always_ff @(posedge clk or negedge core_sync_n) begin
    if (!core_sync_n) begin
      core_stage_n <= 1'b0;
      chan_stage_n <= '0;
    end else begin
      core_stage_n <= 1'b1;
      chan_stage_n <= '1;
    end
  end

  // These stages are scan flops, so test mode takes the resets from the pin as the synchronizers do.
  assign core_reset_n = test_mode ? rst_n : core_stage_n;
  assign chan_reset_n = test_mode ? {CHANNELS{rst_n}} : chan_stage_n;

  // core reset seen in the ring domain
  idm_sync #(
    .STAGES(2),
    .RESET_VALUE(1'b0)
  ) u_core_seen_sync (
    .clk(ring_clk),
    .rst_n(ring_reset_n),
    .d(core_reset_n),
    .q(core_seen_n)
  );

  assign core_ready_ring = test_mode ? rst_n : core_seen_n;

  // ring reset seen in the core domain
  idm_sync #(
    .STAGES(2),
    .RESET_VALUE(1'b0)
  ) u_ring_seen_sync (
    .clk(clk),
    .rst_n(core_reset_n),
    .d(ring_reset_n),
    .q(ring_seen_n)
  );

  assign ring_ready_core = test_mode ? ring_rst_n : ring_seen_n;

endmodule

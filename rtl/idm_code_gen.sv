// Gold-code generator of one code with its lag taps and window shadow.
// The two sequences run one index ahead of tap 0, and the taps shift by one lag per chip. At chip 512 - LAGS the
// state and taps are copied into the shadow, which is loaded at chip 0 of the next window. Window 0 loads the
// seeds instead, with the taps before index 0 stepped backwards from the seeds in logic.
module idm_code_gen
  import idm_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic [SEED_BITS-1:0] seed1,
  input  logic [SEED_BITS-1:0] seed2,
  input  logic                 restart,
  input  logic                 from_seed,
  input  logic                 hold,
  input  logic                 capture,
  output logic [LAGS-1:0]      taps
);

  // chips 2 - LAGS to 9 of a sequence, chip i at ORIGIN + i
  localparam int ORIGIN = LAGS - 2;

  function automatic logic [ORIGIN+9:0] extend_a(input logic [SEED_BITS-1:0] seed);
    logic [ORIGIN+9:0] chain;
    chain[ORIGIN +: SEED_BITS] = seed;
    chain[ORIGIN+9] = chain[ORIGIN+4] ^ chain[ORIGIN];
    for (int i = ORIGIN - 1; i >= 0; i--) begin
      chain[i] = chain[i+9] ^ chain[i+4];
    end
    return chain;
  endfunction

  function automatic logic [ORIGIN+9:0] extend_b(input logic [SEED_BITS-1:0] seed);
    logic [ORIGIN+9:0] chain;
    chain[ORIGIN +: SEED_BITS] = seed;
    chain[ORIGIN+9] = chain[ORIGIN+6] ^ chain[ORIGIN+4] ^ chain[ORIGIN+3] ^ chain[ORIGIN];
    for (int i = ORIGIN - 1; i >= 0; i--) begin
      chain[i] = chain[i+9] ^ chain[i+6] ^ chain[i+4] ^ chain[i+3];
    end
    return chain;
  endfunction

  logic [ORIGIN+9:0] chain_a;
  logic [ORIGIN+9:0] chain_b;
  logic [LAGS-1:0] seed_taps;
  logic [SEED_BITS-1:0] state_a;
  logic [SEED_BITS-1:0] state_b;
  logic shadow_clk;
  logic [SEED_BITS-1:0] shadow_a;
  logic [SEED_BITS-1:0] shadow_b;
  logic [LAGS-1:0] shadow_taps;

  // window 0 from the seeds
  assign chain_a = extend_a(seed1);
  assign chain_b = extend_b(seed2);

  // tap 0 is c[0], and tap 1 is c[511], which equals c[0]
  always_comb begin
    seed_taps[0] = chain_a[ORIGIN] ^ chain_b[ORIGIN];
    for (int k = 1; k < LAGS; k++) begin
      seed_taps[k] = chain_a[ORIGIN+1-k] ^ chain_b[ORIGIN+1-k];
    end
  end

  // generator and taps
  always_ff @(posedge clk) begin
    if (restart && from_seed) begin
      state_a <= chain_a[ORIGIN+1 +: SEED_BITS];
      state_b <= chain_b[ORIGIN+1 +: SEED_BITS];
      taps <= seed_taps;
    end else if (restart) begin
      state_a <= shadow_a;
      state_b <= shadow_b;
      taps <= shadow_taps;
    end else begin
      taps <= {taps[LAGS-2:0], state_a[0] ^ state_b[0]};
      if (!hold) begin
        state_a <= {state_a[4] ^ state_a[0], state_a[SEED_BITS-1:1]};
        state_b <= {state_b[6] ^ state_b[4] ^ state_b[3] ^ state_b[0], state_b[SEED_BITS-1:1]};
      end
    end
  end

  // shadow for the next window
  idm_clock_gate u_shadow_gate (
    .clk(clk),
    .enable(capture),
    .scan_en(scan_en),
    .gclk(shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow_a <= state_a;
    shadow_b <= state_b;
    shadow_taps <= taps;
  end

endmodule

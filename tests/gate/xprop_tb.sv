// From an unknown start, every control output is known once the resets have acted
`timescale 1ns / 1ps

module xprop_tb;

  import gate_level::*;

  localparam realtime CORE_PERIOD = 7.2727ns;
  localparam realtime RING_PERIOD = 40ns;
  localparam realtime RESET_START = 17ns;
  localparam realtime RESET_HOLD = 200ns;
  localparam int CYCLES = 1400;
  localparam int FIRST_STROBE = 300;
  localparam int STROBE_GAP = 520;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'bx;
  logic ring_rst_n = 1'bx;
  logic strobe = 1'b0;
  logic [3:0] strobe_number = 4'd0;
  logic [CONTROLS-1:0] control;
  logic armed = 1'b0;

  int samples;
  int unknown[CONTROLS];
  int high[CONTROLS];
  realtime first_unknown[CONTROLS];
  logic first_value[CONTROLS];
  int failures;

  always #(CORE_PERIOD / 2) clk = ~clk;

  // The ring clock starts a quarter period late, so that no edge of it meets the reset release.
  initial begin
    #(RING_PERIOD / 4);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  gate_harness dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(),
    .strobe(strobe),
    .strobe_number(strobe_number),
    .control(control)
  );

  function automatic void sample();
    samples++;
    for (int i = 0; i < CONTROLS; i++) begin
      if ($isunknown(control[i])) begin
        if (unknown[i] == 0) begin
          first_unknown[i] = $realtime;
          first_value[i] = control[i];
        end
        unknown[i]++;
      end else if (control[i]) begin
        high[i]++;
      end
    end
  endfunction

  always @(negedge clk) begin
    if (armed) begin
      sample();
    end
  end

  always @(negedge ring_clk) begin
    if (armed) begin
      sample();
    end
  end

  initial begin
    samples = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      unknown[i] = 0;
      high[i] = 0;
    end

    // both resets from an unknown level to their minimum length, clocks running
    #(RESET_START);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_HOLD);
    armed = 1'b1;
    sample();
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // idle inputs, with two period strobes once the scheduler SRAM is cleared
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      strobe = cycle == FIRST_STROBE || cycle == FIRST_STROBE + STROBE_GAP;
      if (strobe) begin
        strobe_number = strobe_number + 4'd1;
      end
    end

    // verdict by output
    failures = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown[i] == 0) begin
        $display("xprop: %s known in all %0d samples, high in %0d", CONTROL_NAMES[i], samples, high[i]);
      end else begin
        failures++;
        $display("xprop: %s unknown in %0d of %0d samples, first %b at %0.1f ns", CONTROL_NAMES[i], unknown[i],
                 samples, first_value[i], first_unknown[i]);
      end
    end

    if (failures != 0) begin
      $error("xprop: %0d passed, %0d failed", CONTROLS - failures, failures);
    end else begin
      $display("xprop: %0d passed, 0 failed", CONTROLS);
    end
    $finish;
  end

endmodule

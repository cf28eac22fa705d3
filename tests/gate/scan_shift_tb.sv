// Scan shift through every chain of a netlist: flush, then a marker and a 0011 pattern
`timescale 1ns / 1ps

module scan_shift_tb;

  import gate_level::*;
  import scan_record::*;

  localparam int MARGIN = 64;
  localparam realtime PERIOD = 40ns;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  int longest;
  int measured[CHAINS];
  int mismatches[CHAINS];
  int failures;

  // Both domains shift on one clock, each chain on its own.
  always #(PERIOD / 2) clk = ~clk;

  gate_harness dut (
    .clk(clk),
    .ring_clk(clk),
    .rst_n(1'b1),
    .ring_rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .strobe(1'b0),
    .strobe_number(4'd0),
    .control()
  );

  function automatic logic pattern(int index);
    return index == 0 ? 1'b1 : ((index - 1) % 4) >= 2;
  endfunction

  initial begin
    if (RECORDED_CHAINS != CHAINS) begin
      $fatal(1, "scan shift: the stitch record lists %0d chains, the level has %0d", RECORDED_CHAINS, CHAINS);
    end
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      longest = LENGTHS[c] > longest ? LENGTHS[c] : longest;
      measured[c] = -1;
      mismatches[c] = 0;
    end

    // flush with zeros
    repeat (longest + MARGIN) @(negedge clk);

    // Each sample is taken before the next bit goes in, so sample i follows i shifts of the pattern.
    for (int i = 0; i <= longest + MARGIN; i++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (measured[c] < 0) begin
          if (scan_out[c] === 1'b1) begin
            measured[c] = i;
          end else if (scan_out[c] !== 1'b0) begin
            mismatches[c]++;
          end
        end else if (scan_out[c] !== pattern(i - measured[c])) begin
          mismatches[c]++;
        end
      end
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = pattern(i);
      end
      @(negedge clk);
    end

    // verdict by chain
    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (measured[c] == LENGTHS[c] && mismatches[c] == 0) begin
        $display("scan shift: chain %0d PASS length %0d", c, measured[c]);
      end else if (measured[c] < 0) begin
        failures++;
        $display("scan shift: chain %0d FAIL no marker after %0d shifts, %0d samples unknown, expected length %0d",
                 c, longest + MARGIN, mismatches[c], LENGTHS[c]);
      end else begin
        failures++;
        $display("scan shift: chain %0d FAIL length %0d with %0d samples wrong, expected length %0d",
                 c, measured[c], mismatches[c], LENGTHS[c]);
      end
    end

    if (failures != 0) begin
      $error("scan shift: %0d passed, %0d failed", CHAINS - failures, failures);
    end else begin
      $display("scan shift: %0d passed, 0 failed", CHAINS);
    end
    $finish;
  end

endmodule

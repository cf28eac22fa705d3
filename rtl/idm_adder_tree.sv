// Sum of the four channels' magnitudes, one lag per cycle
//
// Each partition's magnitudes are registered next to it and again in the street, then added in two registered
// stages. A lag sum is valid when all four channels delivered that lag.
module idm_adder_tree (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       mag_valid,
  input  logic [3:0][18:0] mag_a,
  input  logic [3:0][18:0] mag_b,
  output logic             sum_valid,
  output logic [20:0]      sum_a,
  output logic [20:0]      sum_b
);

  logic [3:0]       near_valid;
  logic [3:0][18:0] near_a;
  logic [3:0][18:0] near_b;
  logic [3:0]       street_valid;
  logic [3:0][18:0] street_a;
  logic [3:0][18:0] street_b;
  logic             pair_valid;
  logic [1:0][19:0] pair_a;
  logic [1:0][19:0] pair_b;

  // registers next to each partition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      near_valid <= '0;
      near_a <= '0;
      near_b <= '0;
    end else begin
      near_valid <= mag_valid;
      near_a <= mag_a;
      near_b <= mag_b;
    end
  end

  // street registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      street_valid <= '0;
      street_a <= '0;
      street_b <= '0;
    end else begin
      street_valid <= near_valid;
      street_a <= near_a;
      street_b <= near_b;
    end
  end

  // pair sums
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_a <= '0;
      pair_b <= '0;
    end else begin
      pair_valid <= &street_valid;
      pair_a[0] <= {1'b0, street_a[0]} + {1'b0, street_a[1]};
      pair_a[1] <= {1'b0, street_a[2]} + {1'b0, street_a[3]};
      pair_b[0] <= {1'b0, street_b[0]} + {1'b0, street_b[1]};
      pair_b[1] <= {1'b0, street_b[2]} + {1'b0, street_b[3]};
    end
  end

  // lag sums
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_a <= '0;
      sum_b <= '0;
    end else begin
      sum_valid <= pair_valid;
      sum_a <= {1'b0, pair_a[0]} + {1'b0, pair_a[1]};
      sum_b <= {1'b0, pair_b[0]} + {1'b0, pair_b[1]};
    end
  end

endmodule

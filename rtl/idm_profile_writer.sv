// Range-profile writer: bin count, SRAM write port and length errors
module idm_profile_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        head_valid,
  input  logic [31:0] head_data,
  input  logic [1:0]  head_row,
  input  logic        head_last,
  input  logic        head_first,
  input  logic        head_keep,
  input  logic [1:0]  head_entry,
  output logic        pop,
  output logic [1:0]  check_entry,
  output logic [1:0]  check_row,
  output logic [7:0]  check_bin,
  input  logic        check_clear,
  output logic        write,
  output logic        write_end,
  output logic [3:0]  wr_en,
  output logic [7:0]  wr_addr,
  output logic [31:0] wr_data,
  output logic        length_error
);

  localparam logic [8:0] PAST_END = 9'd256;

  logic [8:0] next_bin;
  logic       profile_keep;
  logic [1:0] profile_row;
  logic [1:0] profile_entry;
  logic [8:0] bin;
  logic       keep;
  logic       store;
  logic       port_clk;

  // bin of the head, counted from the profile's first bin and held at 256 past the end
  assign bin = head_first ? 9'd0 : next_bin;
  assign keep = head_first ? head_keep : profile_keep;
  assign check_row = head_first ? head_row : profile_row;
  assign check_entry = head_first ? head_entry : profile_entry;
  assign check_bin = bin[7:0];

  // dropped profiles and bins past 255 drain without waiting
  assign store = keep && !bin[8];
  assign pop = head_valid && (!store || check_clear);
  assign write = pop && store;
  assign write_end = head_last || bin[7:0] == 8'd255;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_bin <= 9'd0;
      profile_keep <= 1'b0;
      profile_row <= 2'd0;
      profile_entry <= 2'd0;
      length_error <= 1'b0;
    end else begin
      if (pop) begin
        next_bin <= (bin == PAST_END) ? PAST_END : bin + 9'd1;
      end
      if (pop && head_first) begin
        profile_keep <= head_keep;
        profile_row <= head_row;
        profile_entry <= head_entry;
      end
      length_error <= pop && head_last && bin != 9'd255;
    end
  end

  // port A
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 4'd0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        wr_en[m] <= write && check_row == 2'(m);
      end
    end
  end

  idm_clock_gate u_port_gate (
    .clk(clk),
    .enable(write),
    .scan_en(scan_en),
    .gclk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    wr_addr <= check_bin;
    wr_data <= head_data;
  end

endmodule

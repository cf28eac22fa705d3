// Decoded-word buffer behind the dec pins
module idm_word_buffer #(
  parameter int DEPTH = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic        word_last,
  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [31:0] dec_data,
  output logic        dec_last,
  output logic        word_taken
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(DEPTH - 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   fill;
  logic [32:0]             entry [DEPTH];
  logic                    load;
  logic                    from_store;
  logic                    bypass;
  logic                    store;
  logic [32:0]             next_word;

  // The decoder sends a bin only with four free places, so the buffer never overflows
  assign word_taken = dec_valid && dec_ready;
  assign load = !dec_valid || dec_ready;
  assign from_store = load && fill != '0;
  assign bypass = load && fill == '0 && word_valid;
  assign store = word_valid && !bypass;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [32:0] bits;

    idm_clock_gate u_gate (
      .clk(clk),
      .enable(store && write_pointer == POINTER_BITS'(i)),
      .scan_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      bits <= {word_last, word_data};
    end

    assign entry[i] = bits;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      if (store) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end
      if (from_store) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end
      fill <= fill + (POINTER_BITS + 1)'(store) - (POINTER_BITS + 1)'(from_store);
    end
  end

  // output register
  // The word is chosen by the fill alone, so dec_ready only gates the load.
  assign next_word = (fill != '0) ? entry[read_pointer] : {word_last, word_data};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_data <= 32'd0;
      dec_last <= 1'b0;
    end else if (load) begin
      dec_valid <= fill != '0 || word_valid;
      if (fill != '0 || word_valid) begin
        dec_data <= next_word[31:0];
        dec_last <= next_word[32];
      end
    end
  end

endmodule

// Register-ring handshake, core domain
// A change of the synchronized request toggle copies the ring's held request and gives the register file a
// one-cycle strobe. When the register file reports the access done, the read data and status are held for the
// ring and the acknowledge toggle follows. While the ring is seen in reset no request starts and the acknowledge
// stays cleared, and an access already started runs to its end without an acknowledge.
module idm_ring_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_ready,

  input  logic        req_toggle,
  input  logic        req_write,
  input  logic [6:0]  req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack_toggle,
  output logic [31:0] resp_rdata,
  output logic        resp_error,

  output logic        reg_strobe,
  output logic        reg_write,
  output logic [6:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  logic req_seen;
  logic start;
  logic busy;
  logic aborted;

  idm_sync #(
    .STAGES(3),
    .RESET_VALUE(1'b0)
  ) u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(req_toggle),
    .q(req_seen)
  );

  assign start = (req_seen != ack_toggle) & ring_ready & ~busy;

  // request copy
  // The ring holds these stable from before its toggle until the acknowledge, and they have no reset here.
  always_ff @(posedge clk) begin
    if (start) begin
      reg_write <= req_write;
      reg_addr <= req_addr;
      reg_wdata <= req_wdata;
    end
  end

  // access control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_strobe <= 1'b0;
      busy <= 1'b0;
      aborted <= 1'b0;
    end else begin
      reg_strobe <= start;

      if (start) begin
        busy <= 1'b1;
      end else if (reg_done) begin
        busy <= 1'b0;
      end

      if (reg_done) begin
        aborted <= 1'b0;
      end else if (busy && !ring_ready) begin
        aborted <= 1'b1;
      end
    end
  end

  // acknowledge, held in reset while the ring is
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_toggle <= 1'b0;
    end else if (!ring_ready) begin
      ack_toggle <= 1'b0;
    end else if (reg_done && !aborted) begin
      ack_toggle <= ~ack_toggle;
    end
  end

  // held answer
  always_ff @(posedge clk) begin
    if (reg_done) begin
      resp_rdata <= reg_rdata;
      resp_error <= reg_error;
    end
  end

endmodule

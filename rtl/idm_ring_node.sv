// Register-ring node, ring domain
// Frames for other nodes, and every response frame, leave again one ring_clk after they arrive. A request to
// this node is consumed: its address and data go into held registers and a toggle asks the core for the access.
// The response leaves as seven consecutive bytes once the acknowledge toggle has come back and the request's
// last byte has arrived, or with the not-ready status when the core is seen in reset.
module idm_ring_node
  import idm_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_ready,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_irq,

  output logic        req_toggle,
  output logic        req_write,
  output logic [6:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack_toggle,
  input  logic [31:0] resp_rdata,
  input  logic        resp_error,
  input  logic        irq_status
);

  localparam logic [7:0] RESPONSE_HEAD = {1'b1, NODE_ID};
  localparam logic [7:0] STATUS_DONE = 8'h00;
  localparam logic [7:0] STATUS_NOT_READY = 8'h01;
  localparam logic [7:0] STATUS_NO_REGISTER = 8'h02;

  logic [2:0]  byte_count;
  logic        frame_mine;
  logic        byte_mine;
  logic        take;
  logic        forward;

  logic        ack_seen;
  logic        issue;
  logic        waiting;
  logic        finished;
  logic        abort;
  logic        answered;
  logic        not_ready;
  logic        last_seen;
  logic        last_now;
  logic        send_start;
  logic        sending;
  logic [2:0]  send_count;
  logic [31:0] answer_data;
  logic [7:0]  answer_status;
  logic [7:0]  answer_byte;

  logic        irq_seen;

  // frame byte counter
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      byte_count <= 3'd0;
    end else if (ring_in_valid) begin
      byte_count <= (byte_count == 3'd6) ? 3'd0 : byte_count + 3'd1;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame_mine <= 1'b0;
    end else if (ring_in_valid && byte_count == 3'd0) begin
      frame_mine <= (ring_in_data == {1'b0, NODE_ID});
    end
  end

  assign byte_mine = (byte_count == 3'd0) ? (ring_in_data == {1'b0, NODE_ID}) : frame_mine;
  assign take = ring_in_valid & byte_mine;
  assign forward = ring_in_valid & ~byte_mine;

  // held request
  // No reset, so that a ring reset cannot disturb an address or data word the core is sampling.
  always_ff @(posedge ring_clk) begin
    if (take && byte_count == 3'd1) begin
      {req_write, req_addr} <= ring_in_data;
    end
    if (take && byte_count >= 3'd2 && byte_count <= 3'd5) begin
      req_wdata <= {req_wdata[23:0], ring_in_data};
    end
  end

  // handshake, held in reset while the core is
  idm_sync #(
    .STAGES(3),
    .RESET_VALUE(1'b0)
  ) u_ack_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(ack_toggle),
    .q(ack_seen)
  );

  assign issue = take && byte_count == 3'd5;
  assign finished = waiting & core_ready & (ack_seen == req_toggle);
  assign abort = (waiting | issue) & ~core_ready;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      req_toggle <= 1'b0;
      waiting <= 1'b0;
    end else if (!core_ready) begin
      req_toggle <= 1'b0;
      waiting <= 1'b0;
    end else if (issue) begin
      req_toggle <= ~req_toggle;
      waiting <= 1'b1;
    end else if (finished) begin
      waiting <= 1'b0;
    end
  end

  // answer state
  assign last_now = last_seen | (take && byte_count == 3'd6);
  assign send_start = (answered | finished | abort) & last_now & ~sending;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      answered <= 1'b0;
      not_ready <= 1'b0;
      last_seen <= 1'b0;
    end else begin
      if (send_start) begin
        answered <= 1'b0;
      end else if (finished || abort) begin
        answered <= 1'b1;
      end

      if (abort) begin
        not_ready <= 1'b1;
      end else if (finished) begin
        not_ready <= 1'b0;
      end

      if (send_start) begin
        last_seen <= 1'b0;
      end else if (take && byte_count == 3'd6) begin
        last_seen <= 1'b1;
      end
    end
  end

  // response bytes
  // The core holds resp_rdata and resp_error from its acknowledge until the next request, so they are stable here.
  always_comb begin
    if (not_ready || resp_error) begin
      answer_data = 32'h0000_0000;
    end else if (req_write) begin
      answer_data = req_wdata;
    end else begin
      answer_data = resp_rdata;
    end
  end

  always_comb begin
    if (not_ready) begin
      answer_status = STATUS_NOT_READY;
    end else if (resp_error) begin
      answer_status = STATUS_NO_REGISTER;
    end else begin
      answer_status = STATUS_DONE;
    end
  end

  always_comb begin
    case (send_count)
      3'd1: answer_byte = {req_write, req_addr};
      3'd2: answer_byte = answer_data[31:24];
      3'd3: answer_byte = answer_data[23:16];
      3'd4: answer_byte = answer_data[15:8];
      3'd5: answer_byte = answer_data[7:0];
      default: answer_byte = answer_status;
    endcase
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      sending <= 1'b0;
      send_count <= 3'd0;
    end else if (send_start) begin
      sending <= 1'b1;
      send_count <= 3'd1;
    end else if (sending) begin
      sending <= (send_count != 3'd6);
      send_count <= send_count + 3'd1;
    end
  end

  // ring output
  // A response wins over a forwarded byte, which only a host breaking the one-request rule can send.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'h00;
    end else begin
      ring_out_valid <= send_start | sending | forward;
      if (send_start) begin
        ring_out_data <= RESPONSE_HEAD;
      end else if (sending) begin
        ring_out_data <= answer_byte;
      end else if (forward) begin
        ring_out_data <= ring_in_data;
      end
    end
  end

  // interrupt
  idm_sync #(
    .STAGES(2),
    .RESET_VALUE(1'b0)
  ) u_irq_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(irq_status),
    .q(irq_seen)
  );

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_irq <= 1'b0;
    end else begin
      ring_irq <= irq_seen;
    end
  end

endmodule

// Register ring node that forwards frames and raises register accesses.
module ring_node (                   // ring_clk domain
  input  logic        ring_clk,
  input  logic        ring_rst_n,    // from reset_sync on ring_clk
  input  logic [7:0]  ring_rx_data,
  input  logic        ring_rx_frame,
  output logic [7:0]  ring_tx_data,
  output logic        ring_tx_frame,
  output logic        req,           // to ring_bridge, crosses to clk
  output logic        write,         // held while req, no reset
  output logic [7:0]  addr,          // held while req, no reset
  output logic [7:0]  wdata,         // held while req, no reset
  input  logic        ack,           // from ring_bridge, synchronized inside by sync_2ff
  input  logic        err,           // held while ack
  input  logic [7:0]  rdata          // held while ack
);

  localparam logic [2:0] IDLE_INDEX = 3'd7;

  localparam logic [2:0] STATUS_OK = 3'd1;
  localparam logic [2:0] STATUS_BUSY = 3'd2;
  localparam logic [2:0] STATUS_ERROR = 3'd3;
  localparam logic [2:0] STATUS_LATE = 3'd4;

  logic [2:0] last_index;            // frame byte taken at the previous edge
  logic [2:0] byte_index;
  logic       frame_taken;
  logic       frame_write;
  logic       frame_busy;
  logic       take_now;
  logic       waiting_low;           // ack not yet seen low since the last access
  logic       ack_seen;
  logic       complete;
  logic       result_done;
  logic       result_err;
  logic [7:0] result_data;
  logic       outcome_err;
  logic [7:0] outcome_data;
  logic [2:0] status;
  logic [7:0] tx_next;

  // ACKNOWLEDGE SYNCHRONIZER
  // The clear is tied high so that the synchronizer follows ack through a ring
  // reset, and the wait for ack low after the reset sees its true level.
  sync_2ff u_ack_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (ack),
    .q     (ack_seen)
  );

  assign complete = req & ack_seen;

  // FRAME POSITION
  always_comb begin
    if (ring_rx_frame) begin
      byte_index = 3'd0;
    end else if (last_index == IDLE_INDEX) begin
      byte_index = IDLE_INDEX;
    end else begin
      byte_index = last_index + 3'd1;
    end
  end

  assign take_now = (byte_index == 3'd0) ? (ring_rx_data[6:0] == 7'd0) : frame_taken;

  // OUTCOME OF THE FRAME ACCESS
  assign outcome_err = complete ? err : result_err;
  assign outcome_data = complete ? rdata : result_data;

  // OUTGOING BYTE
  always_comb begin
    tx_next = ring_rx_data;
    if (byte_index == 3'd0) begin
      tx_next = {ring_rx_data[7], ring_rx_data[6:0] - 7'd1};
    end else if (take_now && byte_index == 3'd5) begin
      if (!frame_busy && !frame_write && !outcome_err && (result_done || complete)) begin
        tx_next = outcome_data;
      end
    end else if (take_now && byte_index == 3'd6) begin
      tx_next = {5'd0, status};
    end
  end

  // FRAME STATE AND HANDSHAKE
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_tx_data <= 8'd0;
      ring_tx_frame <= 1'b0;
      last_index <= IDLE_INDEX;
      frame_taken <= 1'b0;
      frame_write <= 1'b0;
      frame_busy <= 1'b0;
      req <= 1'b0;
      waiting_low <= 1'b1;
      result_done <= 1'b0;
      status <= 3'd0;
    end else begin
      ring_tx_data <= tx_next;
      ring_tx_frame <= ring_rx_frame;
      last_index <= byte_index;

      if (byte_index == 3'd0) begin
        frame_taken <= take_now;
        frame_write <= ring_rx_data[7];
      end

      if (take_now && byte_index == 3'd2) begin
        if (req || waiting_low) begin
          frame_busy <= 1'b1;
        end else begin
          frame_busy <= 1'b0;
          req <= 1'b1;
          result_done <= 1'b0;
        end
      end

      if (complete) begin
        req <= 1'b0;
        waiting_low <= 1'b1;
        result_done <= 1'b1;
      end else if (waiting_low && !ack_seen) begin
        waiting_low <= 1'b0;
      end

      if (take_now && byte_index == 3'd5) begin
        if (frame_busy) begin
          status <= STATUS_BUSY;
        end else if (!(result_done || complete)) begin
          status <= STATUS_LATE;
        end else if (outcome_err) begin
          status <= STATUS_ERROR;
        end else begin
          status <= STATUS_OK;
        end
      end
    end
  end

  // RESULT CAPTURE
  always_ff @(posedge ring_clk) begin
    if (complete) begin
      result_err <= err;
      result_data <= rdata;
    end
  end

  // HELD REQUEST
  // write and addr are loaded before req rises and wdata on the edge that raises
  // it. The core half takes them two clk periods after it first samples req.
  always_ff @(posedge ring_clk) begin
    if (take_now && !req) begin
      if (byte_index == 3'd0) begin
        write <= ring_rx_data[7];
      end
      if (byte_index == 3'd1) begin
        addr <= ring_rx_data;
      end
      if (byte_index == 3'd2) begin
        wdata <= ring_rx_data;
      end
    end
  end

endmodule

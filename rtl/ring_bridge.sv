// Core half of the register ring handshake, making one register access per request.
module ring_bridge (                 // clk domain, core half of the handshake
  input  logic        clk,
  input  logic        scan_en,       // test enable of the clock gates
  input  logic        ring_rst_n,    // raw pin; synchronized inside (sync_2ff) and used as a synchronous reset
  input  logic        test_mode,     // bypasses that synchronizer
  input  logic        core_rst_n,    // synchronized core reset: low means answer ERROR
  input  logic        req,           // synchronized inside by sync_2ff
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [7:0]  wdata,
  output logic        ack,
  output logic        err,
  output logic [7:0]  rdata,
  output logic        cfg_wr,        // one-cycle strobes
  output logic        cfg_rd,
  output logic [7:0]  cfg_addr,
  output logic [7:0]  cfg_wdata,
  input  logic [7:0]  cfg_rdata      // valid the cycle after cfg_rd
);

  logic ring_sync_n;
  logic ring_reset_n;
  logic req_sync;
  logic core_ready;
  logic armed;                       // req seen low, so its next rise is a new request
  logic start;
  logic issued;
  logic capture;
  logic request_clock;
  logic result_clock;

  // SYNCHRONIZERS
  sync_2ff u_ring_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (ring_rst_n),
    .q     (ring_sync_n)
  );

  assign ring_reset_n = test_mode ? ring_rst_n : ring_sync_n;

  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req),
    .q     (req_sync)
  );

  // CORE RESET SAMPLE
  // The core reset asserts asynchronously, so it is registered once and every
  // decision uses that one settled value. Its sample at the edge where the
  // registers take a strobe is checked again at capture, because a strobe that
  // meets the reset there has no effect and must be answered with ERROR.
  always_ff @(posedge clk) begin
    core_ready <= core_rst_n;
  end

  // HANDSHAKE
  assign start = armed & req_sync;

  always_ff @(posedge clk) begin
    if (!ring_reset_n) begin
      armed <= 1'b0;
      issued <= 1'b0;
      capture <= 1'b0;
      ack <= 1'b0;
      err <= 1'b0;
      cfg_wr <= 1'b0;
      cfg_rd <= 1'b0;
    end else begin
      if (start) begin
        armed <= 1'b0;
      end else if (!req_sync && !issued && !capture) begin
        armed <= 1'b1;
      end

      issued <= start;
      capture <= issued;
      cfg_wr <= start & write & core_ready;
      cfg_rd <= start & ~write & core_ready;

      if (start) begin
        err <= ~core_ready;
      end else if (capture && !core_ready) begin
        err <= 1'b1;
      end

      if (capture) begin
        ack <= 1'b1;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  // REQUEST CAPTURE
  clock_gate u_request_gate (
    .clk     (clk),
    .enable  (start),
    .scan_en (scan_en),
    .gclk    (request_clock)
  );

  always_ff @(posedge request_clock) begin
    cfg_addr <= addr;
    cfg_wdata <= wdata;
  end

  // READ DATA CAPTURE
  clock_gate u_result_gate (
    .clk     (clk),
    .enable  (capture),
    .scan_en (scan_en),
    .gclk    (result_clock)
  );

  always_ff @(posedge result_clock) begin
    rdata <= cfg_rdata;
  end

endmodule

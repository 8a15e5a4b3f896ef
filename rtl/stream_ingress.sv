// Stream ingress that checks the input beats and pairs the two antennas of each tone.
import solent_pkg::*;

module stream_ingress (
  input  logic        clk,
  input  logic        scan_en,       // test enable of the clock gates
  input  logic        rst_n,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [31:0] s_axis_tdata,
  input  logic [15:0] s_axis_tuser,
  input  logic        hold,          // BIST window: take no beat
  output logic        pair_valid,
  output beat_pair_t  pair,
  input  logic        pair_ready,
  output logic        range_error,   // one-cycle pulse per dropped beat
  output logic        order_error    // one-cycle pulse per dropped beat
);

  // BEAT RECORD
  typedef struct packed {
    logic [3:0]  cell_id;
    logic        antenna;
    logic [5:0]  tone;
    logic        first;
    logic [2:0]  symbol;
    logic [11:0] i;
    logic [11:0] q;
  } beat_t;

  beat_t arriving;

  assign arriving.cell_id = s_axis_tuser[15:12];
  assign arriving.antenna = s_axis_tuser[11];
  assign arriving.tone = s_axis_tuser[10:5];
  assign arriving.first = s_axis_tuser[3];
  assign arriving.symbol = s_axis_tuser[2:0];
  assign arriving.i = s_axis_tdata[11:0];
  assign arriving.q = s_axis_tdata[27:16];

  // SKID BUFFER
  logic  ready_state;
  logic  accept;
  logic  head_valid;
  beat_t head;
  logic  spare_valid;
  beat_t spare;
  logic  head_go;
  logic  head_free;
  logic  head_load;
  logic  spare_load;
  logic  spare_valid_next;
  logic  head_clock;
  logic  spare_clock;

  // The ready flop is cleared by reset and then follows the spare entry, so no beat is taken in reset.
  assign s_axis_tready = ready_state && !hold;
  assign accept = s_axis_tvalid && s_axis_tready;

  assign head_free = !head_valid || head_go;
  assign head_load = head_free && (spare_valid || accept);
  assign spare_load = accept && !head_free;
  assign spare_valid_next = spare_load || (spare_valid && !head_free);

  clock_gate head_gate (
    .clk     (clk),
    .enable  (head_load),
    .scan_en (scan_en),
    .gclk    (head_clock)
  );

  clock_gate spare_gate (
    .clk     (clk),
    .enable  (spare_load),
    .scan_en (scan_en),
    .gclk    (spare_clock)
  );

  always_ff @(posedge head_clock) begin
    head <= spare_valid ? spare : arriving;
  end

  always_ff @(posedge spare_clock) begin
    spare <= arriving;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      ready_state <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= spare_valid || accept;
      end
      spare_valid <= spare_valid_next;
      ready_state <= !spare_valid_next;
    end
  end

  // CHECKS
  logic  held_valid;
  beat_t held;
  logic  out_of_range;
  logic  partner;                     // the held beat is the other antenna of this one
  logic  completes;
  logic  pair_waiting;
  logic  pair_free;
  logic  held_load;
  logic  pair_load;
  logic  held_clock;
  logic  pair_clock;

  assign out_of_range = (head.tone[5] && head.tone[4]) || (head.symbol[2] && head.symbol[1]);
  assign partner = held_valid && held.cell_id == head.cell_id && held.tone == head.tone && held.symbol == head.symbol && held.first == head.first;
  assign completes = !out_of_range && head.antenna && partner;

  // Pairs wait here during the BIST window, because the banks take no functional access then.
  assign pair_valid = pair_waiting && !hold;
  assign pair_free = !pair_waiting || (pair_valid && pair_ready);
  assign head_go = head_valid && (!completes || pair_free);

  assign held_load = head_go && !out_of_range && !head.antenna;
  assign pair_load = head_go && completes;

  clock_gate held_gate (
    .clk     (clk),
    .enable  (held_load),
    .scan_en (scan_en),
    .gclk    (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held <= head;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      range_error <= 1'b0;
      order_error <= 1'b0;
    end else begin
      if (head_go && !out_of_range) begin
        held_valid <= !head.antenna;
      end
      range_error <= head_go && out_of_range;
      order_error <= head_go && !out_of_range && (head.antenna ? !partner : held_valid);
    end
  end

  // PAIR OUTPUT
  clock_gate pair_gate (
    .clk     (clk),
    .enable  (pair_load),
    .scan_en (scan_en),
    .gclk    (pair_clock)
  );

  always_ff @(posedge pair_clock) begin
    pair.cell_id <= head.cell_id;
    pair.tone <= head.tone;
    pair.symbol <= head.symbol;
    pair.first <= head.first;
    pair.i0 <= held.i;
    pair.q0 <= held.q;
    pair.i1 <= head.i;
    pair.q1 <= head.q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_waiting <= 1'b0;
    end else if (pair_load) begin
      pair_waiting <= 1'b1;
    end else if (pair_valid && pair_ready) begin
      pair_waiting <= 1'b0;
    end
  end

endmodule

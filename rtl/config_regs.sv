// Per-cell configuration and global status registers of the register map.
import solent_pkg::*;

module config_regs (
  input  logic        clk,
  input  logic        scan_en,       // test enable of the clock gates
  input  logic        rst_n,         // synchronized core reset, used as a synchronous reset
  input  logic        cfg_wr,
  input  logic        cfg_rd,
  input  logic [7:0]  cfg_addr,
  input  logic [7:0]  cfg_wdata,
  output logic [7:0]  cfg_rdata,
  output logic [CELLS-1:0][8:0]               cfg_seed,
  output logic [CELLS-1:0][LEVELS-1:0][3:0]   cfg_blocks,
  output logic [CELLS-1:0][LEVELS-1:0][2:0]   cfg_reps,
  output logic [CELLS-1:0][LEVELS-1:0][11:0]  cfg_eta,
  output logic [CELLS-1:0][LEVELS-1:0][4:0]   cfg_shift,
  input  logic [CELLS-1:0][LEVELS-1:0]        running,
  input  logic        range_error,
  input  logic        order_error,
  output logic        bist_start,    // one-cycle pulse on a write of 1 to BIST_CTRL bit 0
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic        bist_refused,
  input  logic [11:0] bist_fail_mask
);

  localparam int REGISTERS = 16;
  localparam int GLOBALS = 5;
  localparam logic [3:0] GLOBAL_REGISTER = 4'd15;
  localparam logic [3:0] STATE_REGISTER = 4'd14;

  logic [3:0] cell_index;
  logic [3:0] register_index;
  logic [7:0] write_data;            // cleared in reset, so that open gates load zero
  logic [CELLS-1:0][REGISTERS-1:0] write_select;
  logic [CELLS-1:0][REGISTERS-1:0][7:0] read_bytes;
  logic [GLOBALS-1:0][7:0] global_bytes;
  logic [7:0] read_value;
  logic       range_flag;
  logic       order_flag;
  logic       read_clock;

  // ADDRESS DECODE
  assign cell_index = cfg_addr[7:4];
  assign register_index = cfg_addr[3:0];

  always_comb begin
    write_select = '0;
    write_select[cell_index][register_index] = cfg_wr;
  end

  assign write_data = rst_n ? cfg_wdata : 8'd0;

  // PER-CELL REGISTERS
  // Each register of two bits or more sits behind its own clock gate, opened by
  // a write to its address or by reset.
  for (genvar c = 0; c < CELLS; c++) begin : g_cell
    logic [7:0] seed_low;
    logic       seed_high;
    logic       seed_clock;

    clock_gate u_seed_gate (
      .clk     (clk),
      .enable  (write_select[c][0] | ~rst_n),
      .scan_en (scan_en),
      .gclk    (seed_clock)
    );

    always_ff @(posedge seed_clock) begin
      seed_low <= write_data;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        seed_high <= 1'b0;
      end else if (write_select[c][1]) begin
        seed_high <= cfg_wdata[0];
      end
    end

    assign cfg_seed[c] = {seed_high, seed_low};

    for (genvar l = 0; l < LEVELS; l++) begin : g_level
      logic [6:0] control;
      logic [7:0] eta_low;
      logic [3:0] eta_high;
      logic [4:0] shift;
      logic       control_clock;
      logic       eta_low_clock;
      logic       eta_high_clock;
      logic       shift_clock;

      clock_gate u_control_gate (
        .clk     (clk),
        .enable  (write_select[c][2 + 4 * l] | ~rst_n),
        .scan_en (scan_en),
        .gclk    (control_clock)
      );

      clock_gate u_eta_low_gate (
        .clk     (clk),
        .enable  (write_select[c][3 + 4 * l] | ~rst_n),
        .scan_en (scan_en),
        .gclk    (eta_low_clock)
      );

      clock_gate u_eta_high_gate (
        .clk     (clk),
        .enable  (write_select[c][4 + 4 * l] | ~rst_n),
        .scan_en (scan_en),
        .gclk    (eta_high_clock)
      );

      clock_gate u_shift_gate (
        .clk     (clk),
        .enable  (write_select[c][5 + 4 * l] | ~rst_n),
        .scan_en (scan_en),
        .gclk    (shift_clock)
      );

      always_ff @(posedge control_clock) begin
        control <= write_data[6:0];
      end

      always_ff @(posedge eta_low_clock) begin
        eta_low <= write_data;
      end

      always_ff @(posedge eta_high_clock) begin
        eta_high <= write_data[3:0];
      end

      always_ff @(posedge shift_clock) begin
        shift <= write_data[4:0];
      end

      assign cfg_blocks[c][l] = control[3:0];
      assign cfg_reps[c][l] = control[6:4];
      assign cfg_eta[c][l] = {eta_high, eta_low};
      assign cfg_shift[c][l] = shift;

      // LEVEL READ VIEW
      assign read_bytes[c][2 + 4 * l] = {1'b0, control};
      assign read_bytes[c][3 + 4 * l] = eta_low;
      assign read_bytes[c][4 + 4 * l] = {4'd0, eta_high};
      assign read_bytes[c][5 + 4 * l] = {3'd0, shift};
    end

    // CELL READ VIEW
    assign read_bytes[c][0] = seed_low;
    assign read_bytes[c][1] = {7'd0, seed_high};
    assign read_bytes[c][STATE_REGISTER] = {{(8 - LEVELS){1'b0}}, running[c]};

    if (c < GLOBALS) begin : g_global
      assign read_bytes[c][GLOBAL_REGISTER] = global_bytes[c];
    end else begin : g_reserved
      assign read_bytes[c][GLOBAL_REGISTER] = 8'd0;
    end
  end

  // STATUS FLAGS
  // A new error wins over a clear in the same cycle, so no event is lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      range_flag <= 1'b0;
      order_flag <= 1'b0;
    end else begin
      range_flag <= range_error | (range_flag & ~(write_select[1][GLOBAL_REGISTER] & cfg_wdata[0]));
      order_flag <= order_error | (order_flag & ~(write_select[1][GLOBAL_REGISTER] & cfg_wdata[1]));
    end
  end

  // BIST START
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= write_select[0][GLOBAL_REGISTER] & cfg_wdata[0];
    end
  end

  // GLOBAL READ VIEW
  assign global_bytes[0] = {4'd0, bist_refused, bist_fail, bist_done, bist_running};
  assign global_bytes[1] = {6'd0, order_flag, range_flag};
  assign global_bytes[2] = bist_fail_mask[7:0];
  assign global_bytes[3] = {4'd0, bist_fail_mask[11:8]};
  assign global_bytes[4] = 8'(LANES);

  // READ DATA
  assign read_value = read_bytes[cell_index][register_index];

  clock_gate u_read_gate (
    .clk     (clk),
    .enable  (cfg_rd | ~rst_n),
    .scan_en (scan_en),
    .gclk    (read_clock)
  );

  always_ff @(posedge read_clock) begin
    cfg_rdata <= rst_n ? read_value : 8'd0;
  end

endmodule

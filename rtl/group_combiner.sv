// Group combiner that descrambles each antenna pair and adds it into its group-sum word.
import solent_pkg::*;

module group_combiner (
  input  logic        clk,
  input  logic        scan_en,       // test enable of the clock gates
  input  logic        rst_n,
  input  logic        slot_valid,
  input  slot_pair_t  slot_pair,
  output logic [5:0]             gs_men,    // bank = antenna x 3 + slot / 16
  output logic [5:0]             gs_wen,
  output logic [5:0]             gs_ren,
  output logic [5:0][7:0]        gs_addr,   // cell x 16 + slot mod 16
  output logic [5:0][63:0]       gs_din,
  input  logic [5:0][63:0]       gs_dout,   // registered in the wrapper: valid after the second edge
  output logic        end_valid,     // symbol 5 only, at most every second cycle
  output group_end_t  group_end,
  output logic        busy
);

  // RECORDS
  typedef struct packed {
    logic [3:0]  cell_id;
    logic [1:0]  level;
    logic [5:0]  slot;
    logic [2:0]  symbol;
    logic [1:0]  group;
    logic        up;
    logic        first_update;
    logic        last;
    logic [4:0]  shift;
    logic [3:0]  blocks;
    logic [11:0] eta;
    logic [15:0] y0_i;         // descrambled, antenna 0
    logic [15:0] y0_q;
    logic [15:0] y1_i;
    logic [15:0] y1_q;
  } stage_t;

  typedef struct packed {
    logic [3:0]  cell_id;
    logic [1:0]  level;
    logic [5:0]  slot;
    logic [1:0]  group;
    logic        up;
    logic        first_update;
    logic        last;
    logic [4:0]  shift;
    logic [3:0]  blocks;
    logic [11:0] eta;
  } side_t;

  // DESCRAMBLING
  logic [1:0]  scramble;             // cover exponent e
  logic [15:0] x0_i;
  logic [15:0] x0_q;
  logic [15:0] x1_i;
  logic [15:0] x1_q;
  stage_t      arriving;

  assign scramble = slot_pair.cell_id[1:0] + slot_pair.symbol[1:0];
  assign x0_i = {{4{slot_pair.i0[11]}}, slot_pair.i0};
  assign x0_q = {{4{slot_pair.q0[11]}}, slot_pair.q0};
  assign x1_i = {{4{slot_pair.i1[11]}}, slot_pair.i1};
  assign x1_q = {{4{slot_pair.q1[11]}}, slot_pair.q1};

  always_comb begin
    arriving.cell_id = slot_pair.cell_id;
    arriving.level = slot_pair.level;
    arriving.slot = slot_pair.slot;
    arriving.symbol = slot_pair.symbol;
    arriving.group = slot_pair.group;
    arriving.up = slot_pair.up;
    arriving.first_update = slot_pair.first_update;
    arriving.last = slot_pair.last;
    arriving.shift = slot_pair.shift;
    arriving.blocks = slot_pair.blocks;
    arriving.eta = slot_pair.eta;
    case (scramble)
      2'd0: begin
        arriving.y0_i = x0_i;
        arriving.y0_q = x0_q;
        arriving.y1_i = x1_i;
        arriving.y1_q = x1_q;
      end
      2'd1: begin
        arriving.y0_i = x0_q;
        arriving.y0_q = -x0_i;
        arriving.y1_i = x1_q;
        arriving.y1_q = -x1_i;
      end
      2'd2: begin
        arriving.y0_i = -x0_i;
        arriving.y0_q = -x0_q;
        arriving.y1_i = -x1_i;
        arriving.y1_q = -x1_q;
      end
      default: begin
        arriving.y0_i = -x0_q;
        arriving.y0_q = x0_i;
        arriving.y1_i = -x1_q;
        arriving.y1_q = x1_i;
      end
    endcase
  end

  // ENTRY STAGE
  // Reads are issued only in even cycles, so every write lands in an odd cycle and a single-port bank never sees both at once.
  logic   phase;
  logic   entry_valid;
  stage_t entry;
  logic   entry_clock;
  logic   issue;

  assign issue = entry_valid && !phase;

  clock_gate entry_gate (
    .clk     (clk),
    .enable  (slot_valid),
    .scan_en (scan_en),
    .gclk    (entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    entry <= arriving;
  end

  // READ PIPELINE
  logic   request_valid;
  logic   access_valid;
  logic   merge_valid;
  stage_t request;
  stage_t access;
  stage_t merge;
  logic   pipe_clock;

  clock_gate pipe_gate (
    .clk     (clk),
    .enable  (issue || request_valid || access_valid),
    .scan_en (scan_en),
    .gclk    (pipe_clock)
  );

  always_ff @(posedge pipe_clock) begin
    request <= entry;
    access <= request;
    merge <= access;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
      entry_valid <= 1'b0;
      request_valid <= 1'b0;
      access_valid <= 1'b0;
      merge_valid <= 1'b0;
    end else begin
      phase <= !phase;
      entry_valid <= slot_valid || (entry_valid && !issue);
      request_valid <= issue;
      access_valid <= request_valid;
      merge_valid <= access_valid;
    end
  end

  // MERGE
  logic        write_valid;
  logic [63:0] write_word [2];
  logic [9:0]  write_key;            // range and address of the word being written
  logic [1:0]  merge_range;
  logic [7:0]  merge_address;
  logic        forward;
  logic [2:0]  access_banks;
  logic [2:0]  sum_banks;            // banks whose running field enters the sum
  logic        sum_forward;
  logic [2:0]  keep_banks;           // banks whose previous field is kept
  logic        keep_forward;
  logic [31:0] running [2];
  logic [31:0] kept [2];
  logic [15:0] total_i [2];
  logic [15:0] total_q [2];
  logic [63:0] result [2];
  logic [15:0] merge_y_i [2];
  logic [15:0] merge_y_q [2];

  assign merge_range = merge.slot[5:4];
  assign merge_address = {merge.cell_id, merge.slot[3:0]};

  // The write of the pair two cycles ahead lands after this read, so its word is taken from the write register.
  // The match and the word selects are found while the read is in the macro, one cycle before the merge.
  assign forward = write_valid && write_key == {access.slot[5:4], access.cell_id, access.slot[3:0]};
  assign access_banks = 3'b001 << access.slot[5:4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_banks <= '0;
      sum_forward <= 1'b0;
      keep_banks <= '0;
      keep_forward <= 1'b0;
    end else begin
      sum_banks <= (forward || access.symbol == 3'd0) ? 3'd0 : access_banks;
      sum_forward <= forward && access.symbol != 3'd0;
      keep_banks <= forward ? 3'd0 : access_banks;
      keep_forward <= forward;
    end
  end

  assign merge_y_i[0] = merge.y0_i;
  assign merge_y_q[0] = merge.y0_q;
  assign merge_y_i[1] = merge.y1_i;
  assign merge_y_q[1] = merge.y1_q;

  for (genvar a = 0; a < 2; a++) begin : merge_antennas
    assign running[a] = (write_word[a][63:32] & {32{sum_forward}})
                      | (gs_dout[3 * a][63:32] & {32{sum_banks[0]}})
                      | (gs_dout[3 * a + 1][63:32] & {32{sum_banks[1]}})
                      | (gs_dout[3 * a + 2][63:32] & {32{sum_banks[2]}});
    assign kept[a] = (write_word[a][31:0] & {32{keep_forward}})
                   | (gs_dout[3 * a][31:0] & {32{keep_banks[0]}})
                   | (gs_dout[3 * a + 1][31:0] & {32{keep_banks[1]}})
                   | (gs_dout[3 * a + 2][31:0] & {32{keep_banks[2]}});
    assign total_i[a] = running[a][31:16] + merge_y_i[a];
    assign total_q[a] = running[a][15:0] + merge_y_q[a];
    assign result[a] = (merge.symbol == 3'd5) ? {total_i[a], total_q[a], total_i[a], total_q[a]} : {total_i[a], total_q[a], kept[a]};
  end

  // WRITE AND GROUP END
  logic [31:0] previous [2];
  side_t       ended;
  logic        write_clock;

  clock_gate write_gate (
    .clk     (clk),
    .enable  (merge_valid),
    .scan_en (scan_en),
    .gclk    (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_word[0] <= result[0];
    write_word[1] <= result[1];
    previous[0] <= kept[0];
    previous[1] <= kept[1];
    write_key <= {merge_range, merge_address};
    ended.cell_id <= merge.cell_id;
    ended.level <= merge.level;
    ended.slot <= merge.slot;
    ended.group <= merge.group;
    ended.up <= merge.up;
    ended.first_update <= merge.first_update;
    ended.last <= merge.last;
    ended.shift <= merge.shift;
    ended.blocks <= merge.blocks;
    ended.eta <= merge.eta;
  end

  assign group_end.cell_id = ended.cell_id;
  assign group_end.level = ended.level;
  assign group_end.slot = ended.slot;
  assign group_end.group = ended.group;
  assign group_end.up = ended.up;
  assign group_end.first_update = ended.first_update;
  assign group_end.last = ended.last;
  assign group_end.shift = ended.shift;
  assign group_end.blocks = ended.blocks;
  assign group_end.eta = ended.eta;
  assign group_end.g0_i = write_word[0][63:48];
  assign group_end.g0_q = write_word[0][47:32];
  assign group_end.h0_i = previous[0][31:16];
  assign group_end.h0_q = previous[0][15:0];
  assign group_end.g1_i = write_word[1][63:48];
  assign group_end.g1_q = write_word[1][47:32];
  assign group_end.h1_i = previous[1][31:16];
  assign group_end.h1_q = previous[1][15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      end_valid <= 1'b0;
    end else begin
      write_valid <= merge_valid;
      end_valid <= merge_valid && merge.symbol == 3'd5;
    end
  end

  // BANK PORTS
  logic [2:0] entry_select;
  logic [2:0] merge_select;
  logic [7:0] address;

  assign entry_select = 3'b001 << entry.slot[5:4];
  assign merge_select = 3'b001 << merge_range;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gs_ren <= '0;
      gs_wen <= '0;
      gs_men <= '0;
      address <= '0;
    end else begin
      gs_ren <= issue ? {entry_select, entry_select} : 6'd0;
      gs_wen <= merge_valid ? {merge_select, merge_select} : 6'd0;
      gs_men <= issue ? {entry_select, entry_select} : (merge_valid ? {merge_select, merge_select} : 6'd0);
      if (issue) begin
        address <= {entry.cell_id, entry.slot[3:0]};
      end else if (merge_valid) begin
        address <= merge_address;
      end
    end
  end

  for (genvar k = 0; k < 6; k++) begin : bank_data
    assign gs_addr[k] = address;
    assign gs_din[k] = write_word[k / 3];
  end

  assign busy = entry_valid || request_valid || access_valid || merge_valid || write_valid;

endmodule

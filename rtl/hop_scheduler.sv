// Hop scheduler that maps each antenna pair to its coverage level and preamble slot.
import solent_pkg::*;

module hop_scheduler (
  input  logic        clk,
  input  logic        scan_en,       // test enable of the clock gates
  input  logic        rst_n,
  input  logic        pair_valid,
  input  beat_pair_t  pair,
  output logic        pair_ready,
  input  logic [CELLS-1:0][8:0]               cfg_seed,
  input  logic [CELLS-1:0][LEVELS-1:0][3:0]   cfg_blocks,
  input  logic [CELLS-1:0][LEVELS-1:0][2:0]   cfg_reps,
  input  logic [CELLS-1:0][LEVELS-1:0][11:0]  cfg_eta,
  input  logic [CELLS-1:0][LEVELS-1:0][4:0]   cfg_shift,
  input  logic [CELLS-1:0][3:0]               pending,   // block not yet read by a queued or running search
  input  logic        job_valid,     // a raised job reaches search control
  input  search_job_t job,
  output logic        slot_valid,    // at most every second cycle
  output slot_pair_t  slot_pair,
  output logic [CELLS-1:0][LEVELS-1:0]        running,
  output logic        busy           // a pair is inside the scheduler
);

  // RECORDS
  typedef struct packed {
    logic       running;
    logic [6:0] remaining;     // repetitions after this one
    logic       opening;       // repetition 0
    logic [1:0] group;
    logic [2:0] symbol;        // last symbol seen
    logic [8:0] hop;           // hop generator state
  } occasion_t;

  typedef struct packed {
    logic [3:0]  blocks;
    logic [11:0] eta;
    logic [4:0]  shift;
  } level_copy_t;

  // HOP MAPS
  function automatic logic [3:0] small_hop(input logic [3:0] index);
    return index ^ 4'd1;
  endfunction

  function automatic logic [3:0] large_hop(input logic [3:0] index);
    return (index < 4'd6) ? index + 4'd6 : index - 4'd6;
  endfunction

  function automatic logic [8:0] hop_step(input logic [8:0] state);
    return {state[7:0], state[8] ^ state[4]};
  endfunction

  // OCCASION SETS
  occasion_t   occasion [CELLS][LEVELS];
  level_copy_t level_copy [CELLS][LEVELS];
  logic [3:0]  copy_blocks [CELLS][LEVELS];
  occasion_t   occasion_next;
  level_copy_t lookup_copy;          // the owner's live configuration, taken with REPS and the seed
  logic [CELLS-1:0][LEVELS-1:0] state_write;
  logic [CELLS-1:0][LEVELS-1:0] copy_write;

  // Each set has its own gated clock, so the write data goes to every set without a hold multiplexer.
  for (genvar c = 0; c < CELLS; c++) begin : cell_sets
    for (genvar l = 0; l < LEVELS; l++) begin : level_sets
      logic        state_clock;
      logic        copy_clock;
      occasion_t   state;
      level_copy_t copy;

      clock_gate state_gate (
        .clk     (clk),
        .enable  (state_write[c][l]),
        .scan_en (scan_en),
        .gclk    (state_clock)
      );

      clock_gate copy_gate (
        .clk     (clk),
        .enable  (copy_write[c][l]),
        .scan_en (scan_en),
        .gclk    (copy_clock)
      );

      always_ff @(posedge state_clock or negedge rst_n) begin
        if (!rst_n) begin
          state <= '0;
        end else begin
          state <= occasion_next;
        end
      end

      always_ff @(posedge copy_clock) begin
        copy <= lookup_copy;
      end

      assign occasion[c][l] = state;
      assign level_copy[c][l] = copy;
      assign copy_blocks[c][l] = copy.blocks;
      assign running[c][l] = state.running;
    end
  end

  // INPUT STAGE
  logic       input_valid;
  beat_pair_t input_pair;
  logic [CELLS-1:0] input_cells;     // one-hot cell of the pair
  logic       input_clock;
  logic       accept;
  logic       lookup_valid;
  logic       lookup_load;

  // A pair is looked up only once the previous one has written its set, so no forwarding is needed.
  assign pair_ready = !input_valid || !lookup_valid;
  assign accept = pair_valid && pair_ready;
  assign lookup_load = input_valid && !lookup_valid;

  clock_gate input_gate (
    .clk     (clk),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (input_clock)
  );

  // The cell is kept one-hot as well, so each select drives the sets of one cell only.
  always_ff @(posedge input_clock) begin
    input_pair <= pair;
    input_cells <= CELLS'(1) << pair.cell_id;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else if (accept) begin
      input_valid <= 1'b1;
    end else if (lookup_load) begin
      input_valid <= 1'b0;
    end
  end

  // BLOCK AND TONE INDEX
  logic [1:0] input_block;
  logic [3:0] input_index;
  logic [5:0] block_base;

  always_comb begin
    if (input_pair.tone >= 6'd36) begin
      input_block = 2'd3;
    end else if (input_pair.tone >= 6'd24) begin
      input_block = 2'd2;
    end else if (input_pair.tone >= 6'd12) begin
      input_block = 2'd1;
    end else begin
      input_block = 2'd0;
    end
  end

  assign block_base = {input_block, 3'b000} + {2'b00, input_block, 2'b00};
  assign input_index = 4'(input_pair.tone - block_base);

  // CELL READ
  // The three sets of the pair's cell are gathered by one-hot selects, as an OR over the cells.
  occasion_t   masked_state [CELLS][LEVELS];
  logic        masked_running [CELLS][LEVELS];
  logic [3:0]  masked_blocks [CELLS][LEVELS];
  logic [3:0]  masked_claims [CELLS][LEVELS];
  logic [2:0]  masked_reps [CELLS][LEVELS];
  logic [11:0] masked_eta [CELLS][LEVELS];
  logic [4:0]  masked_shift [CELLS][LEVELS];
  logic [8:0]  masked_seed [CELLS];
  occasion_t   cell_state [LEVELS];
  logic        cell_running [LEVELS];
  logic [3:0]  cell_blocks [LEVELS];
  logic [3:0]  cell_claims [LEVELS];
  logic [2:0]  cell_reps [LEVELS];
  logic [11:0] cell_eta [LEVELS];
  logic [4:0]  cell_shift [LEVELS];
  logic [6:0]  cell_spans [LEVELS];  // R - 1 of each level
  logic [8:0]  seed;

  for (genvar c = 0; c < CELLS; c++) begin : read_cells
    assign masked_seed[c] = cfg_seed[c] & {9{input_cells[c]}};
    for (genvar l = 0; l < LEVELS; l++) begin : read_levels
      assign masked_state[c][l] = occasion[c][l] & {$bits(occasion_t){input_cells[c]}};
      assign masked_running[c][l] = running[c][l] && input_cells[c];
      assign masked_blocks[c][l] = copy_blocks[c][l] & {4{input_cells[c]}};
      assign masked_claims[c][l] = cfg_blocks[c][l] & {4{input_cells[c]}};
      assign masked_reps[c][l] = cfg_reps[c][l] & {3{input_cells[c]}};
      assign masked_eta[c][l] = cfg_eta[c][l] & {12{input_cells[c]}};
      assign masked_shift[c][l] = cfg_shift[c][l] & {5{input_cells[c]}};
    end
  end

  always_comb begin
    seed = '0;
    for (int c = 0; c < CELLS; c++) begin
      seed = seed | masked_seed[c];
    end
    for (int l = 0; l < LEVELS; l++) begin
      cell_state[l] = '0;
      cell_running[l] = 1'b0;
      cell_blocks[l] = '0;
      cell_claims[l] = '0;
      cell_reps[l] = '0;
      cell_eta[l] = '0;
      cell_shift[l] = '0;
      for (int c = 0; c < CELLS; c++) begin
        cell_state[l] = cell_state[l] | masked_state[c][l];
        cell_running[l] = cell_running[l] | masked_running[c][l];
        cell_blocks[l] = cell_blocks[l] | masked_blocks[c][l];
        cell_claims[l] = cell_claims[l] | masked_claims[c][l];
        cell_reps[l] = cell_reps[l] | masked_reps[c][l];
        cell_eta[l] = cell_eta[l] | masked_eta[c][l];
        cell_shift[l] = cell_shift[l] | masked_shift[c][l];
      end
      cell_spans[l] = 7'((8'd1 << cell_reps[l]) - 8'd1);
    end
  end

  // OWNER
  logic              start_pair;
  logic [LEVELS-1:0] level_active;
  logic [LEVELS-1:0] level_claims;
  logic              owned;
  logic [1:0]        owner;
  logic              owner_active;
  logic              owner_claims;

  assign start_pair = input_pair.first && input_pair.symbol == 3'd0;

  for (genvar l = 0; l < LEVELS; l++) begin : level_match
    assign level_active[l] = cell_running[l] && cell_blocks[l][input_block];
    assign level_claims[l] = cell_claims[l][input_block];
  end

  // Running levels by their copied blocks first, then a starting pair by the live blocks.
  always_comb begin
    owned = 1'b1;
    owner = 2'd0;
    if (level_active[0]) begin
      owner = 2'd0;
    end else if (level_active[1]) begin
      owner = 2'd1;
    end else if (level_active[2]) begin
      owner = 2'd2;
    end else if (start_pair && level_claims[0]) begin
      owner = 2'd0;
    end else if (start_pair && level_claims[1]) begin
      owner = 2'd1;
    end else if (start_pair && level_claims[2]) begin
      owner = 2'd2;
    end else begin
      owned = 1'b0;
    end
  end

  assign owner_active = level_active[owner];
  assign owner_claims = level_claims[owner];

  // SET LOOKUP
  occasion_t  owner_state;
  logic [3:0] owner_blocks;
  logic [6:0] owner_span;
  level_copy_t owner_config;

  assign owner_state = cell_state[owner];
  assign owner_blocks = cell_blocks[owner];
  assign owner_span = cell_spans[owner];
  assign owner_config = '{blocks: cell_claims[owner], eta: cell_eta[owner], shift: cell_shift[owner]};

  // LOOKUP STAGE
  logic [3:0]  lookup_cell;
  logic [CELLS-1:0] lookup_cells;
  logic [2:0]  lookup_symbol;
  logic        lookup_first;
  logic [47:0] lookup_samples;
  logic [1:0]  lookup_block;
  logic [3:0]  lookup_index;
  logic        lookup_owned;
  logic        lookup_active;        // owned by its running occasion
  logic        lookup_claims;        // in the live blocks of the owner
  logic [1:0]  lookup_level;
  occasion_t   lookup_state;
  logic [3:0]  lookup_blocks;        // copied blocks of the owner
  logic [6:0]  lookup_span;          // R - 1 from the live configuration
  logic [8:0]  lookup_seed;
  logic        lookup_clock;

  clock_gate lookup_gate (
    .clk     (clk),
    .enable  (lookup_load),
    .scan_en (scan_en),
    .gclk    (lookup_clock)
  );

  always_ff @(posedge lookup_clock) begin
    lookup_cell <= input_pair.cell_id;
    lookup_cells <= input_cells;
    lookup_symbol <= input_pair.symbol;
    lookup_first <= input_pair.first;
    lookup_samples <= {input_pair.i0, input_pair.q0, input_pair.i1, input_pair.q1};
    lookup_block <= input_block;
    lookup_index <= input_index;
    lookup_owned <= owned;
    lookup_active <= owner_active;
    lookup_claims <= owner_claims;
    lookup_level <= owner;
    lookup_state <= owner_state;
    lookup_blocks <= owner_blocks;
    lookup_span <= owner_span;
    lookup_copy <= owner_config;
    lookup_seed <= (seed == 9'd0) ? 9'h1FF : seed;
  end

  // OCCASION UPDATE
  logic changed;
  logic start;
  logic advance;
  logic wrap;
  logic finish;
  logic final_group;
  logic [1:0] highest_block;
  logic last;
  logic covered;
  logic stall;
  logic lookup_leave;
  logic update_load;
  logic [CELLS-1:0][3:0] raised;
  logic [3:0] held_blocks;           // blocks of the cell still to be read by a search

  assign changed = lookup_symbol != lookup_state.symbol;
  assign start = lookup_owned && (!lookup_state.running || (changed && lookup_first && lookup_symbol == 3'd0));
  assign advance = lookup_owned && lookup_state.running && changed && !lookup_first && lookup_symbol == 3'd0 && lookup_state.symbol == 3'd5;
  assign wrap = advance && lookup_state.group == 2'd3;
  assign finish = wrap && lookup_state.remaining == 7'd0;

  always_comb begin
    if (lookup_blocks[3]) begin
      highest_block = 2'd3;
    end else if (lookup_blocks[2]) begin
      highest_block = 2'd2;
    end else if (lookup_blocks[1]) begin
      highest_block = 2'd1;
    end else begin
      highest_block = 2'd0;
    end
  end

  // A group end changes no occasion state, so the job flag is decided on the state as read.
  // The pair that raises the job also ends its occasion.
  assign final_group = lookup_state.group == 2'd3 && lookup_state.remaining == 7'd0;
  assign last = lookup_symbol == 3'd5 && final_group && lookup_index == 4'd11 && lookup_block == highest_block;

  // A pair goes on where the blocks of its occasion contain its block, and always when it
  // starts the occasion, even a restart whose new blocks leave its own block out.
  assign covered = start ? lookup_claims || lookup_active : lookup_active && !finish;

  // A group end waits while its block is still to be read by a search, so its update cannot overwrite the words.
  logic [3:0] masked_held [CELLS];

  for (genvar c = 0; c < CELLS; c++) begin : held_cells
    assign masked_held[c] = (pending[c] | raised[c]) & {4{lookup_cells[c]}};
  end

  always_comb begin
    held_blocks = '0;
    for (int c = 0; c < CELLS; c++) begin
      held_blocks = held_blocks | masked_held[c];
    end
  end

  assign stall = lookup_owned && lookup_active && lookup_symbol == 3'd5 && held_blocks[lookup_block];

  assign lookup_leave = lookup_valid && !stall;
  assign update_load = lookup_leave && lookup_owned && covered;

  always_comb begin
    occasion_next = lookup_state;
    occasion_next.symbol = lookup_symbol;
    if (start) begin
      occasion_next.running = 1'b1;
      occasion_next.remaining = lookup_span;
      occasion_next.opening = 1'b1;
      occasion_next.group = 2'd0;
      occasion_next.hop = lookup_seed;
    end else if (advance) begin
      occasion_next.group = lookup_state.group + 2'd1;
      if (finish) begin
        occasion_next.running = 1'b0;
      end else if (wrap) begin
        occasion_next.remaining = lookup_state.remaining - 7'd1;
        occasion_next.opening = 1'b0;
        occasion_next.hop = hop_step(lookup_state.hop);
      end
    end else if (last) begin
      occasion_next.running = 1'b0;
    end
  end

  for (genvar c = 0; c < CELLS; c++) begin : write_cells
    for (genvar l = 0; l < LEVELS; l++) begin : write_levels
      assign state_write[c][l] = lookup_leave && lookup_owned && lookup_cells[c] && lookup_level == 2'(l);
      assign copy_write[c][l] = lookup_valid && start && lookup_cells[c] && lookup_level == 2'(l);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else if (lookup_load) begin
      lookup_valid <= 1'b1;
    end else if (lookup_leave) begin
      lookup_valid <= 1'b0;
    end
  end

  // UPDATE STAGE
  logic        update_valid;
  logic [3:0]  update_cell;
  logic [CELLS-1:0] update_cells;
  logic [2:0]  update_symbol;
  logic [47:0] update_samples;
  logic [1:0]  update_block;
  logic [3:0]  update_index;
  logic [1:0]  update_level;
  logic [1:0]  update_group;
  logic [3:0]  update_hop;           // low bits of the hop generator
  logic        update_first;
  logic        update_last;
  logic [3:0]  update_blocks;
  logic        update_clock;

  clock_gate update_gate (
    .clk     (clk),
    .enable  (update_load),
    .scan_en (scan_en),
    .gclk    (update_clock)
  );

  always_ff @(posedge update_clock) begin
    update_cell <= lookup_cell;
    update_cells <= lookup_cells;
    update_symbol <= lookup_symbol;
    update_samples <= lookup_samples;
    update_block <= lookup_block;
    update_index <= lookup_index;
    update_level <= lookup_level;
    update_group <= occasion_next.group;
    update_hop <= occasion_next.hop[3:0];
    update_first <= occasion_next.opening && occasion_next.group == 2'd0;
    update_last <= last;
    update_blocks <= lookup_blocks;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= update_load;
    end
  end

  // PREAMBLE SLOT
  logic [3:0]  offset;
  logic [3:0]  base_index;
  logic [3:0]  preamble;
  logic [5:0]  slot;
  logic        upward;
  level_copy_t update_copy;

  assign offset = (update_hop >= 4'd12) ? update_hop - 4'd12 : update_hop;

  always_comb begin
    case (update_group)
      2'd0: base_index = update_index;
      2'd1: base_index = small_hop(update_index);
      2'd2: base_index = small_hop(large_hop(update_index));
      default: base_index = small_hop(large_hop(small_hop(update_index)));
    endcase
  end

  assign preamble = (base_index >= offset) ? base_index - offset : base_index + 4'd12 - offset;
  assign slot = {update_block, 3'b000} + {2'b00, update_block, 2'b00} + {2'b00, preamble};

  always_comb begin
    case (update_group)
      2'd1: upward = update_index[0];
      2'd2: upward = update_index >= 4'd6;
      2'd3: upward = update_index[0];
      default: upward = 1'b0;
    endcase
  end

  // The copy is read after the update has written it, so a starting pair carries the new configuration.
  level_copy_t masked_copy [CELLS][LEVELS];
  level_copy_t level_copies [LEVELS];

  for (genvar c = 0; c < CELLS; c++) begin : copy_cells
    for (genvar l = 0; l < LEVELS; l++) begin : copy_levels
      assign masked_copy[c][l] = level_copy[c][l] & {$bits(level_copy_t){update_cells[c]}};
    end
  end

  always_comb begin
    for (int l = 0; l < LEVELS; l++) begin
      level_copies[l] = '0;
      for (int c = 0; c < CELLS; c++) begin
        level_copies[l] = level_copies[l] | masked_copy[c][l];
      end
    end
  end

  assign update_copy = level_copies[update_level];

  // SLOT OUTPUT
  logic slot_clock;

  clock_gate slot_gate (
    .clk     (clk),
    .enable  (update_valid),
    .scan_en (scan_en),
    .gclk    (slot_clock)
  );

  always_ff @(posedge slot_clock) begin
    slot_pair.cell_id <= update_cell;
    slot_pair.level <= update_level;
    slot_pair.slot <= slot;
    slot_pair.symbol <= update_symbol;
    slot_pair.group <= update_group;
    slot_pair.up <= upward;
    slot_pair.first_update <= update_first;
    slot_pair.last <= update_last;
    slot_pair.shift <= update_copy.shift;
    slot_pair.blocks <= update_copy.blocks;
    slot_pair.eta <= update_copy.eta;
    {slot_pair.i0, slot_pair.q0, slot_pair.i1, slot_pair.q1} <= update_samples;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= update_valid;
    end
  end

  // RAISED JOBS
  // Pending rises only once the job has passed the combiner and the pair-product engine.
  // Each raised job is counted here on its blocks until it reaches search control, to close that gap.
  logic [2:0] raised_count [CELLS][4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CELLS; c++) begin
        for (int b = 0; b < 4; b++) begin
          raised_count[c][b] <= '0;
        end
      end
    end else begin
      for (int c = 0; c < CELLS; c++) begin
        for (int b = 0; b < 4; b++) begin
          raised_count[c][b] <= raised_count[c][b]
            + 3'(update_valid && update_last && update_cells[c] && update_blocks[b])
            - 3'(job_valid && job.cell_id == 4'(c) && job.blocks[b]);
        end
      end
    end
  end

  for (genvar c = 0; c < CELLS; c++) begin : raised_cells
    for (genvar b = 0; b < 4; b++) begin : raised_blocks
      assign raised[c][b] = raised_count[c][b] != 3'd0;
    end
  end

  assign busy = input_valid || lookup_valid || update_valid || slot_valid;

endmodule

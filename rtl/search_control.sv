// Search sequencer that queues jobs, fetches each preamble's words and runs the lanes.
import solent_pkg::*;

module search_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,          // BIST window: no fetch
  input  logic        job_valid,
  input  search_job_t job,
  output logic        fetch_req,
  output logic [1:0]  fetch_bank,
  output logic [7:0]  fetch_addr,
  input  logic        fetch_grant,
  input  logic        fetch_valid,
  input  logic [63:0] fetch_hop,
  input  logic [31:0] fetch_power,
  output logic [CELLS-1:0][3:0] pending,
  output logic        busy,          // a job queued or running
  output logic        lane_enable,        // lane clock enable
  output logic [7:0]  hypothesis_base,    // k of lane 0 this cycle
  output logic [63:0] lane_operands,      // hop word, one cycle behind hypothesis_base
  output logic        metric_valid,       // lane metrics valid, five cycles behind hypothesis_base
  output logic        metric_first,       // hypotheses 0 to LANES - 1
  output logic        metric_last,        // the group that holds hypothesis 255
  output logic [3:0]  preamble_cell,
  output logic [1:0]  preamble_level,
  output logic [5:0]  preamble_slot,
  output logic [11:0] preamble_eta,
  output logic [30:0] preamble_power,
  output logic        preamble_frozen,
  output logic        preamble_job_last,  // the job's search-end word follows this preamble
  input  logic        preamble_done,      // the peak stage has pushed every word of one preamble
  input  logic [4:0]  report_free         // free report queue entries
);

  // One entry for each cell and block: the group-end hold lets one job at most
  // wait on each cell and highest block, so a push never finds the queue full.
  localparam int JOB_DEPTH = CELLS * 4;
  localparam int LANE_LATENCY = 5;
  localparam logic [7:0] LAST_BASE = 8'(LANES * (HYP_CYCLES - 1));

  // JOB QUEUE
  search_job_t queue [JOB_DEPTH];
  logic [5:0]  queue_write;
  logic [5:0]  queue_read;
  logic [6:0]  queue_count;
  logic        queue_push;
  logic        queue_pop;
  logic        fetch_job_valid;

  assign queue_push = job_valid & (queue_count != 7'(JOB_DEPTH));
  assign queue_pop = ~fetch_job_valid & (queue_count != 7'd0);

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_write] <= job;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end
    else begin
      if (queue_push) begin
        queue_write <= (queue_write == 6'(JOB_DEPTH - 1)) ? 6'd0 : queue_write + 6'd1;
      end
      if (queue_pop) begin
        queue_read <= (queue_read == 6'(JOB_DEPTH - 1)) ? 6'd0 : queue_read + 6'd1;
      end
      queue_count <= queue_count + 7'(queue_push) - 7'(queue_pop);
    end
  end

  // FETCH ORDER
  // Owned blocks in ascending order, twelve preambles each, so slots rise.
  logic [3:0]  fetch_cell;
  logic [1:0]  fetch_level;
  logic [11:0] fetch_eta;
  logic [3:0]  blocks_left;
  logic [3:0]  preamble_index;
  logic [1:0]  block;
  logic [5:0]  slot;
  logic        block_done;
  logic [3:0]  blocks_after;
  logic        request_valid;
  logic        fetch_pending;
  logic        next_valid;
  logic        can_request;

  always_comb begin
    block = 2'd3;
    for (int index = 2; index >= 0; index--) begin
      if (blocks_left[index]) begin
        block = 2'(index);
      end
    end
  end

  assign slot = 6'(block) * 6'd12 + 6'(preamble_index);
  assign block_done = (preamble_index == 4'd11);
  assign blocks_after = blocks_left & (blocks_left - 4'd1);
  assign can_request = fetch_job_valid & ~request_valid & ~fetch_pending & ~next_valid;

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      fetch_cell <= queue[queue_read].cell_id;
      fetch_level <= queue[queue_read].level;
      fetch_eta <= queue[queue_read].eta;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_job_valid <= 1'b0;
      blocks_left <= '0;
      preamble_index <= '0;
    end
    else if (queue_pop) begin
      fetch_job_valid <= |queue[queue_read].blocks;
      blocks_left <= queue[queue_read].blocks;
      preamble_index <= '0;
    end
    else if (can_request) begin
      if (block_done) begin
        fetch_job_valid <= |blocks_after;
        blocks_left <= blocks_after;
        preamble_index <= '0;
      end
      else begin
        preamble_index <= preamble_index + 4'd1;
      end
    end
  end

  // FETCH REQUEST
  logic [1:0]  request_bank;
  logic [7:0]  request_address;
  logic [3:0]  next_cell;
  logic [1:0]  next_level;
  logic [5:0]  next_slot;
  logic [11:0] next_eta;
  logic        next_job_last;
  logic [1:0]  next_block;
  logic        next_block_last;
  logic [63:0] next_hop;
  logic [31:0] next_power;

  assign fetch_req = request_valid & ~hold;
  assign fetch_bank = request_bank;
  assign fetch_addr = request_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      fetch_pending <= 1'b0;
    end
    else begin
      if (can_request) begin
        request_valid <= 1'b1;
      end
      else if (fetch_grant) begin
        request_valid <= 1'b0;
      end
      if (fetch_grant) begin
        fetch_pending <= 1'b1;
      end
      else if (fetch_valid) begin
        fetch_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (can_request) begin
      request_bank <= slot[5:4];
      request_address <= {fetch_cell, slot[3:0]};
      next_cell <= fetch_cell;
      next_level <= fetch_level;
      next_slot <= slot;
      next_eta <= fetch_eta;
      next_job_last <= block_done & (blocks_after == 4'd0);
      next_block <= block;
      next_block_last <= block_done;
    end
    if (fetch_valid) begin
      next_hop <= fetch_hop;
      next_power <= fetch_power;
    end
  end

  // PENDING BLOCKS
  // A count for each cell and block of the jobs that name it and have not yet read
  // its last preamble, since levels of one cell can share a block. At most one job
  // waits on each highest block, so four is the largest count.
  logic [2:0] pending_count [CELLS][4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int cell_index = 0; cell_index < CELLS; cell_index++) begin
        for (int block_index = 0; block_index < 4; block_index++) begin
          pending_count[cell_index][block_index] <= '0;
        end
      end
    end
    else begin
      for (int cell_index = 0; cell_index < CELLS; cell_index++) begin
        for (int block_index = 0; block_index < 4; block_index++) begin
          pending_count[cell_index][block_index] <= pending_count[cell_index][block_index]
            + 3'(job_valid & (job.cell_id == 4'(cell_index)) & job.blocks[block_index])
            - 3'(fetch_valid & next_block_last & (next_cell == 4'(cell_index)) & (next_block == 2'(block_index)));
        end
      end
    end
  end

  for (genvar c = 0; c < CELLS; c++) begin : pending_cells
    for (genvar b = 0; b < 4; b++) begin : pending_blocks
      assign pending[c][b] = pending_count[c][b] != 3'd0;
    end
  end

  // PREAMBLE START
  // A preamble starts only when the report queue can take three words for it and for
  // every preamble still in the lanes or the peak stage.
  logic       running;
  logic       next_taken;
  logic       copy_stage;
  logic [2:0] in_flight;
  logic       last_hypothesis;
  logic       report_space;
  logic       start;

  assign last_hypothesis = running & (hypothesis_base == LAST_BASE);
  assign report_space = 6'(report_free) >= 6'd3 * (6'(in_flight) + 6'd1);
  assign start = next_valid & ~next_taken & (~running | last_hypothesis) & report_space;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      hypothesis_base <= '0;
      next_valid <= 1'b0;
      next_taken <= 1'b0;
      copy_stage <= 1'b0;
      in_flight <= '0;
    end
    else begin
      if (start) begin
        running <= 1'b1;
        hypothesis_base <= '0;
      end
      else if (last_hypothesis) begin
        running <= 1'b0;
      end
      else if (running) begin
        hypothesis_base <= hypothesis_base + 8'(LANES);
      end

      if (fetch_valid) begin
        next_valid <= 1'b1;
      end
      else if (copy_stage) begin
        next_valid <= 1'b0;
      end

      if (start) begin
        next_taken <= 1'b1;
      end
      else if (copy_stage) begin
        next_taken <= 1'b0;
      end

      copy_stage <= start;
      in_flight <= in_flight + 3'(start) - 3'(preamble_done);
    end
  end

  // CURRENT PREAMBLE
  // The words move to the lanes one cycle after the start, so they reach the lanes'
  // operand registers together with the first hypothesis.
  always_ff @(posedge clk) begin
    if (copy_stage) begin
      lane_operands <= next_hop;
      preamble_power <= next_power[30:0];
      preamble_frozen <= next_power[31];
      preamble_cell <= next_cell;
      preamble_level <= next_level;
      preamble_slot <= next_slot;
      preamble_eta <= next_eta;
      preamble_job_last <= next_job_last;
    end
  end

  // LANE PIPELINE
  logic [LANE_LATENCY:1] delay_valid;
  logic [LANE_LATENCY:1] delay_first;
  logic [LANE_LATENCY:1] delay_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= '0;
      delay_first <= '0;
      delay_last <= '0;
    end
    else begin
      delay_valid <= {delay_valid[LANE_LATENCY-1:1], running};
      delay_first <= {delay_first[LANE_LATENCY-1:1], running & (hypothesis_base == 8'd0)};
      delay_last <= {delay_last[LANE_LATENCY-1:1], last_hypothesis};
    end
  end

  assign lane_enable = running | (|delay_valid[LANE_LATENCY-1:1]);
  assign metric_valid = delay_valid[LANE_LATENCY];
  assign metric_first = delay_first[LANE_LATENCY];
  assign metric_last = delay_last[LANE_LATENCY];

  // BUSY
  assign busy = (queue_count != 7'd0) | fetch_job_valid | request_valid | fetch_pending | next_valid | (in_flight != 3'd0);

endmodule

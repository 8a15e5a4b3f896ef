// NPRACH preamble detector top level with its twelve SRAM banks.
import solent_pkg::*;

module solent_prd (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [31:0] s_axis_tdata,
  input  logic [15:0] s_axis_tuser,
  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [63:0] rpt_data,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_rx_data,
  input  logic        ring_rx_frame,
  output logic [7:0]  ring_tx_data,
  output logic        ring_tx_frame,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // RESETS
  logic core_rst_n;
  logic ring_node_rst_n;

  // INGRESS TO SCHEDULER
  logic        pair_valid;
  beat_pair_t  pair;
  logic        pair_ready;
  logic        range_error;
  logic        order_error;

  // CONFIGURATION
  logic [CELLS-1:0][8:0]              cfg_seed;
  logic [CELLS-1:0][LEVELS-1:0][3:0]  cfg_blocks;
  logic [CELLS-1:0][LEVELS-1:0][2:0]  cfg_reps;
  logic [CELLS-1:0][LEVELS-1:0][11:0] cfg_eta;
  logic [CELLS-1:0][LEVELS-1:0][4:0]  cfg_shift;
  logic [CELLS-1:0][LEVELS-1:0]       running;

  // SCHEDULER TO COMBINER
  logic        slot_valid;
  slot_pair_t  slot_pair;
  logic        scheduler_busy;

  // GROUP-SUM BANKS
  logic [5:0]        gs_men;
  logic [5:0]        gs_wen;
  logic [5:0]        gs_ren;
  logic [5:0][7:0]   gs_addr;
  logic [5:0][63:0]  gs_din;
  logic [5:0][63:0]  gs_dout;
  logic              end_valid;
  group_end_t        group_end;
  logic              combiner_busy;

  // ACCUMULATOR AND POWER BANKS
  logic [2:0]        acc_men;
  logic [2:0]        acc_wen;
  logic [2:0]        acc_ren;
  logic [2:0][7:0]   acc_addr;
  logic [2:0][63:0]  acc_din;
  logic [2:0][63:0]  acc_dout;
  logic [2:0]        pwr_men;
  logic [2:0]        pwr_wen;
  logic [2:0]        pwr_ren;
  logic [2:0][7:0]   pwr_addr;
  logic [2:0][31:0]  pwr_din;
  logic [2:0][31:0]  pwr_dout;
  logic              product_busy;

  // SEARCH
  logic               fetch_req;
  logic [1:0]         fetch_bank;
  logic [7:0]         fetch_addr;
  logic               fetch_grant;
  logic               fetch_valid;
  logic [63:0]        fetch_hop;
  logic [31:0]        fetch_power;
  logic               job_valid;
  search_job_t        job;
  logic [CELLS-1:0][3:0] pending;
  logic               search_busy;
  logic               lane_enable;
  logic [7:0]         hypothesis_base;
  logic [63:0]        lane_operands;
  logic [LANES-1:0][29:0] lane_metric;
  logic               metric_valid;
  logic               metric_first;
  logic               metric_last;
  logic [3:0]         preamble_cell;
  logic [1:0]         preamble_level;
  logic [5:0]         preamble_slot;
  logic [11:0]        preamble_eta;
  logic [30:0]        preamble_power;
  logic               preamble_frozen;
  logic               preamble_job_last;
  logic               preamble_done;
  logic               push_valid;
  logic [63:0]        push_data;
  logic [4:0]         report_free;

  // RING
  logic        ring_req;
  logic        ring_write;
  logic [7:0]  ring_addr;
  logic [7:0]  ring_wdata;
  logic        ring_ack;
  logic        ring_err;
  logic [7:0]  ring_rdata;
  logic        cfg_wr;
  logic        cfg_rd;
  logic [7:0]  cfg_addr;
  logic [7:0]  cfg_wdata;
  logic [7:0]  cfg_rdata;

  // BIST
  logic        core_busy;
  logic        hold;
  logic        bist_start;
  logic [11:0] bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_addr;
  logic        bist_data;
  logic        bist_running;
  logic        bist_done;
  logic        bist_fail;
  logic        bist_refused;
  logic [11:0] bist_fail_mask;

  // RESET SYNCHRONIZERS
  reset_sync u_reset_sync_core (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_reset_sync_ring (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_node_rst_n)
  );

  // FRONT END
  stream_ingress u_stream_ingress (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst_n         (core_rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .hold          (hold),
    .pair_valid    (pair_valid),
    .pair          (pair),
    .pair_ready    (pair_ready),
    .range_error   (range_error),
    .order_error   (order_error)
  );

  hop_scheduler u_hop_scheduler (
    .clk        (clk),
    .scan_en    (scan_en),
    .rst_n      (core_rst_n),
    .pair_valid (pair_valid),
    .pair       (pair),
    .pair_ready (pair_ready),
    .cfg_seed   (cfg_seed),
    .cfg_blocks (cfg_blocks),
    .cfg_reps   (cfg_reps),
    .cfg_eta    (cfg_eta),
    .cfg_shift  (cfg_shift),
    .pending    (pending),
    .job_valid  (job_valid),
    .job        (job),
    .slot_valid (slot_valid),
    .slot_pair  (slot_pair),
    .running    (running),
    .busy       (scheduler_busy)
  );

  group_combiner u_group_combiner (
    .clk        (clk),
    .scan_en    (scan_en),
    .rst_n      (core_rst_n),
    .slot_valid (slot_valid),
    .slot_pair  (slot_pair),
    .gs_men     (gs_men),
    .gs_wen     (gs_wen),
    .gs_ren     (gs_ren),
    .gs_addr    (gs_addr),
    .gs_din     (gs_din),
    .gs_dout    (gs_dout),
    .end_valid  (end_valid),
    .group_end  (group_end),
    .busy       (combiner_busy)
  );

  // BACK END
  pair_product u_pair_product (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .end_valid   (end_valid),
    .group_end   (group_end),
    .acc_men     (acc_men),
    .acc_wen     (acc_wen),
    .acc_ren     (acc_ren),
    .acc_addr    (acc_addr),
    .acc_din     (acc_din),
    .acc_dout    (acc_dout),
    .pwr_men     (pwr_men),
    .pwr_wen     (pwr_wen),
    .pwr_ren     (pwr_ren),
    .pwr_addr    (pwr_addr),
    .pwr_din     (pwr_din),
    .pwr_dout    (pwr_dout),
    .fetch_req   (fetch_req),
    .fetch_bank  (fetch_bank),
    .fetch_addr  (fetch_addr),
    .fetch_grant (fetch_grant),
    .fetch_valid (fetch_valid),
    .fetch_hop   (fetch_hop),
    .fetch_power (fetch_power),
    .job_valid   (job_valid),
    .job         (job),
    .busy        (product_busy)
  );

  search_control u_search_control (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .hold              (hold),
    .job_valid         (job_valid),
    .job               (job),
    .fetch_req         (fetch_req),
    .fetch_bank        (fetch_bank),
    .fetch_addr        (fetch_addr),
    .fetch_grant       (fetch_grant),
    .fetch_valid       (fetch_valid),
    .fetch_hop         (fetch_hop),
    .fetch_power       (fetch_power),
    .pending           (pending),
    .busy              (search_busy),
    .lane_enable       (lane_enable),
    .hypothesis_base   (hypothesis_base),
    .lane_operands     (lane_operands),
    .metric_valid      (metric_valid),
    .metric_first      (metric_first),
    .metric_last       (metric_last),
    .preamble_cell     (preamble_cell),
    .preamble_level    (preamble_level),
    .preamble_slot     (preamble_slot),
    .preamble_eta      (preamble_eta),
    .preamble_power    (preamble_power),
    .preamble_frozen   (preamble_frozen),
    .preamble_job_last (preamble_job_last),
    .preamble_done     (preamble_done),
    .report_free       (report_free)
  );

  for (genvar i = 0; i < LANES; i++) begin : u_lane
    timing_lane #(
      .INDEX (i)
    ) u_timing_lane (
      .clk             (clk),
      .scan_en         (scan_en),
      .enable          (lane_enable),
      .hypothesis_base (hypothesis_base),
      .operands        (lane_operands),
      .metric          (lane_metric[i])
    );
  end

  peak_stage u_peak_stage (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .metric_valid      (metric_valid),
    .metric_first      (metric_first),
    .metric_last       (metric_last),
    .metric            (lane_metric),
    .preamble_cell     (preamble_cell),
    .preamble_level    (preamble_level),
    .preamble_slot     (preamble_slot),
    .preamble_eta      (preamble_eta),
    .preamble_power    (preamble_power),
    .preamble_frozen   (preamble_frozen),
    .preamble_job_last (preamble_job_last),
    .preamble_done     (preamble_done),
    .push_valid        (push_valid),
    .push_data         (push_data)
  );

  report_fifo u_report_fifo (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .push_valid (push_valid),
    .push_data  (push_data),
    .free       (report_free),
    .rpt_valid  (rpt_valid),
    .rpt_ready  (rpt_ready),
    .rpt_data   (rpt_data)
  );

  // REGISTER RING
  ring_node u_ring_node (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_node_rst_n),
    .ring_rx_data  (ring_rx_data),
    .ring_rx_frame (ring_rx_frame),
    .ring_tx_data  (ring_tx_data),
    .ring_tx_frame (ring_tx_frame),
    .req           (ring_req),
    .write         (ring_write),
    .addr          (ring_addr),
    .wdata         (ring_wdata),
    .ack           (ring_ack),
    .err           (ring_err),
    .rdata         (ring_rdata)
  );

  ring_bridge u_ring_bridge (
    .clk        (clk),
    .scan_en    (scan_en),
    .ring_rst_n (ring_rst_n),
    .test_mode  (test_mode),
    .core_rst_n (core_rst_n),
    .req        (ring_req),
    .write      (ring_write),
    .addr       (ring_addr),
    .wdata      (ring_wdata),
    .ack        (ring_ack),
    .err        (ring_err),
    .rdata      (ring_rdata),
    .cfg_wr     (cfg_wr),
    .cfg_rd     (cfg_rd),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata)
  );

  config_regs u_config_regs (
    .clk            (clk),
    .scan_en        (scan_en),
    .rst_n          (core_rst_n),
    .cfg_wr         (cfg_wr),
    .cfg_rd         (cfg_rd),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata),
    .cfg_seed       (cfg_seed),
    .cfg_blocks     (cfg_blocks),
    .cfg_reps       (cfg_reps),
    .cfg_eta        (cfg_eta),
    .cfg_shift      (cfg_shift),
    .running        (running),
    .range_error    (range_error),
    .order_error    (order_error),
    .bist_start     (bist_start),
    .bist_running   (bist_running),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_refused   (bist_refused),
    .bist_fail_mask (bist_fail_mask)
  );

  // MEMORY BIST
  assign core_busy = (|running) | pair_valid | scheduler_busy | combiner_busy | product_busy | search_busy;

  mbist u_mbist (
    .clk       (clk),
    .scan_en   (scan_en),
    .rst_n     (core_rst_n),
    .start     (bist_start),
    .core_busy (core_busy),
    .hold      (hold),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .gs_dout   (gs_dout),
    .acc_dout  (acc_dout),
    .pwr_dout  (pwr_dout),
    .running   (bist_running),
    .done      (bist_done),
    .fail      (bist_fail),
    .refused   (bist_refused),
    .fail_mask (bist_fail_mask)
  );

  // GROUP-SUM BANKS, ANTENNA 0
  sram_256x64 u_gs_a0_r0 (
    .clk       (clk),
    .hold      (hold),
    .men       (gs_men[0]),
    .wen       (gs_wen[0]),
    .ren       (gs_ren[0]),
    .addr      (gs_addr[0]),
    .din       (gs_din[0]),
    .dout      (gs_dout[0]),
    .bist_en   (bist_en[0]),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  ({64{bist_data}})
  );

  sram_256x64 u_gs_a0_r1 (
    .clk       (clk),
    .hold      (hold),
    .men       (gs_men[1]),
    .wen       (gs_wen[1]),
    .ren       (gs_ren[1]),
    .addr      (gs_addr[1]),
    .din       (gs_din[1]),
    .dout      (gs_dout[1]),
    .bist_en   (bist_en[1]),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  ({64{bist_data}})
  );

  sram_256x64 u_gs_a0_r2 (
    .clk       (clk),
    .hold      (hold),
    .men       (gs_men[2]),
    .wen       (gs_wen[2]),
    .ren       (gs_ren[2]),
    .addr      (gs_addr[2]),
    .din       (gs_din[2]),
    .dout      (gs_dout[2]),
    .bist_en   (bist_en[2]),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  ({64{bist_data}})
  );

  // GROUP-SUM BANKS, ANTENNA 1
  sram_256x64 u_gs_a1_r0 (
    .clk       (clk),
    .hold      (hold),
    .men       (gs_men[3]),
    .wen       (gs_wen[3]),
    .ren       (gs_ren[3]),
    .addr      (gs_addr[3]),
    .din       (gs_din[3]),
    .dout      (gs_dout[3]),
    .bist_en   (bist_en[3]),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  ({64{bist_data}})
  );

  sram_256x64 u_gs_a1_r1 (
    .clk       (clk),
    .hold      (hold),
    .men       (gs_men[4]),
    .wen       (gs_wen[4]),
    .ren       (gs_ren[4]),
    .addr      (gs_addr[4]),
    .din       (gs_din[4]),
    .dout      (gs_dout[4]),
    .bist_en   (bist_en[4]),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  ({64{bist_data}})
  );

  sram_256x64 u_gs_a1_r2 (
    .clk       (clk),
    .hold      (hold),
    .men       (gs_men[5]),
    .wen       (gs_wen[5]),
    .ren       (gs_ren[5]),
    .addr      (gs_addr[5]),
    .din       (gs_din[5]),
    .dout      (gs_dout[5]),
    .bist_en   (bist_en[5]),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  ({64{bist_data}})
  );

  // HOP ACCUMULATOR BANKS
  sram_256x64 u_acc_r0 (
    .clk       (clk),
    .hold      (hold),
    .men       (acc_men[0]),
    .wen       (acc_wen[0]),
    .ren       (acc_ren[0]),
    .addr      (acc_addr[0]),
    .din       (acc_din[0]),
    .dout      (acc_dout[0]),
    .bist_en   (bist_en[6]),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  ({64{bist_data}})
  );

  sram_256x64 u_acc_r1 (
    .clk       (clk),
    .hold      (hold),
    .men       (acc_men[1]),
    .wen       (acc_wen[1]),
    .ren       (acc_ren[1]),
    .addr      (acc_addr[1]),
    .din       (acc_din[1]),
    .dout      (acc_dout[1]),
    .bist_en   (bist_en[7]),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  ({64{bist_data}})
  );

  sram_256x64 u_acc_r2 (
    .clk       (clk),
    .hold      (hold),
    .men       (acc_men[2]),
    .wen       (acc_wen[2]),
    .ren       (acc_ren[2]),
    .addr      (acc_addr[2]),
    .din       (acc_din[2]),
    .dout      (acc_dout[2]),
    .bist_en   (bist_en[8]),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  ({64{bist_data}})
  );

  // POWER BANKS
  sram_256x32 u_pwr_r0 (
    .clk       (clk),
    .hold      (hold),
    .men       (pwr_men[0]),
    .wen       (pwr_wen[0]),
    .ren       (pwr_ren[0]),
    .addr      (pwr_addr[0]),
    .din       (pwr_din[0]),
    .dout      (pwr_dout[0]),
    .bist_en   (bist_en[9]),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  ({32{bist_data}})
  );

  sram_256x32 u_pwr_r1 (
    .clk       (clk),
    .hold      (hold),
    .men       (pwr_men[1]),
    .wen       (pwr_wen[1]),
    .ren       (pwr_ren[1]),
    .addr      (pwr_addr[1]),
    .din       (pwr_din[1]),
    .dout      (pwr_dout[1]),
    .bist_en   (bist_en[10]),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  ({32{bist_data}})
  );

  sram_256x32 u_pwr_r2 (
    .clk       (clk),
    .hold      (hold),
    .men       (pwr_men[2]),
    .wen       (pwr_wen[2]),
    .ren       (pwr_ren[2]),
    .addr      (pwr_addr[2]),
    .din       (pwr_din[2]),
    .dout      (pwr_dout[2]),
    .bist_en   (bist_en[11]),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  ({32{bist_data}})
  );

  // SCAN
  // Chains are stitched after placement, so the RTL only ties the outputs.
  assign scan_out = '0;

endmodule

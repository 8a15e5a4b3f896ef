// March C- memory BIST controller for the twelve macros, one preamble range per pass.
module mbist (
  input  logic        clk,
  input  logic        scan_en,       // test enable of the clock gates
  input  logic        rst_n,
  input  logic        start,
  input  logic        core_busy,     // occasion running, job queued or running, or pair in flight
  output logic        hold,          // from one cycle before A_BIST_EN rises to one after it falls
  output logic [11:0] bist_en,       // macros 0-5 group sums, 6-8 hop, 9-11 power
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [7:0]  bist_addr,
  output logic        bist_data,     // all-zero or all-one word
  input  logic [5:0][63:0] gs_dout,
  input  logic [2:0][63:0] acc_dout,
  input  logic [2:0][31:0] pwr_dout,
  output logic        running,
  output logic        done,
  output logic        fail,
  output logic        refused,
  output logic [11:0] fail_mask
);

  localparam int MACROS = 12;
  localparam logic [1:0] LAST_PASS = 2'd2;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [11:0] PASS_MACROS = 12'b001_001_001_001;

  typedef enum logic [2:0] {
    IDLE,
    PREPARE,
    TEST,
    RELEASE,
    FINISH
  } state_t;

  state_t     state;
  logic       accept;
  logic       late_busy;             // a pair taken at the accepting edge
  logic       test_clock;
  logic [1:0] pass;
  logic [2:0] element;
  logic       pair_element;          // a read then a write at each address
  logic       descending;
  logic       last_address;
  logic [2:0] next_element;
  logic       check_first;
  logic       check_second;
  logic       expect_first;
  logic       expect_second;
  logic [1:0] pass_first;
  logic [1:0] pass_second;
  logic [MACROS-1:0] all_zero;
  logic [MACROS-1:0] all_one;
  logic [MACROS-1:0] mismatch;

  // CLOCK GATE
  clock_gate u_test_gate (
    .clk     (clk),
    .enable  (start | (state != IDLE)),
    .scan_en (scan_en),
    .gclk    (test_clock)
  );

  assign accept = start & ~core_busy & (state == IDLE);
  assign late_busy = (state == PREPARE) & core_busy;

  // MARCH ELEMENTS
  // Elements 0 to 5 are {w0} up{r0,w1} up{r1,w0} down{r0,w1} down{r1,w0} {r0}.
  assign pair_element = (element != 3'd0) & (element != LAST_ELEMENT);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign last_address = descending ? (bist_addr == 8'd0) : (bist_addr == 8'hFF);
  assign next_element = element + 3'd1;

  // SEQUENCER
  always_ff @(posedge test_clock or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      hold <= 1'b0;
      bist_en <= '0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= 8'd0;
      bist_data <= 1'b0;
      pass <= 2'd0;
      element <= 3'd0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= PREPARE;
            hold <= 1'b1;
          end
        end

        // A beat taken at the accepting edge can still complete a pair, so
        // core_busy is checked again here, with hold already high, before
        // A_BIST_EN rises.
        PREPARE: begin
          if (late_busy) begin
            state <= IDLE;
            hold <= 1'b0;
          end else begin
            state <= TEST;
            bist_en <= PASS_MACROS;
            bist_men <= 1'b1;
            bist_wen <= 1'b1;
          end
          pass <= 2'd0;
          element <= 3'd0;
          bist_ren <= 1'b0;
          bist_addr <= 8'd0;
          bist_data <= 1'b0;
        end

        TEST: begin
          if (pair_element && bist_ren) begin
            bist_wen <= 1'b1;
            bist_ren <= 1'b0;
            bist_data <= (element == 3'd1) | (element == 3'd3);
          end else if (!last_address) begin
            bist_addr <= descending ? bist_addr - 8'd1 : bist_addr + 8'd1;
            bist_wen <= (element == 3'd0);
            bist_ren <= (element != 3'd0);
            bist_data <= (element == 3'd2) | (element == 3'd4);
          end else if (element != LAST_ELEMENT) begin
            element <= next_element;
            bist_addr <= ((next_element == 3'd3) || (next_element == 3'd4)) ? 8'hFF : 8'd0;
            bist_wen <= 1'b0;
            bist_ren <= 1'b1;
            bist_data <= (next_element == 3'd2) | (next_element == 3'd4);
          end else if (pass != LAST_PASS) begin
            pass <= pass + 2'd1;
            element <= 3'd0;
            bist_en <= bist_en << 1;
            bist_addr <= 8'd0;
            bist_wen <= 1'b1;
            bist_ren <= 1'b0;
            bist_data <= 1'b0;
          end else begin
            state <= RELEASE;
            bist_en <= '0;
            bist_men <= 1'b0;
            bist_wen <= 1'b0;
            bist_ren <= 1'b0;
          end
        end

        RELEASE: begin
          state <= FINISH;
          hold <= 1'b0;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // READ CHECK PIPELINE
  // Read data is compared two edges after the read, when the wrapper's
  // register holds it.
  always_ff @(posedge test_clock or negedge rst_n) begin
    if (!rst_n) begin
      check_first <= 1'b0;
      check_second <= 1'b0;
      expect_first <= 1'b0;
      expect_second <= 1'b0;
      pass_first <= 2'd0;
      pass_second <= 2'd0;
    end else begin
      check_first <= bist_men & bist_ren;
      check_second <= check_first;
      expect_first <= bist_data;
      expect_second <= expect_first;
      pass_first <= pass;
      pass_second <= pass_first;
    end
  end

  // COMPARE
  for (genvar m = 0; m < 6; m++) begin : g_group_sum
    assign all_zero[m] = ~|gs_dout[m];
    assign all_one[m] = &gs_dout[m];
  end

  for (genvar m = 0; m < 3; m++) begin : g_accumulator
    assign all_zero[6 + m] = ~|acc_dout[m];
    assign all_one[6 + m] = &acc_dout[m];
    assign all_zero[9 + m] = ~|pwr_dout[m];
    assign all_one[9 + m] = &pwr_dout[m];
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_mismatch
    assign mismatch[m] = check_second & (pass_second == 2'(m % 3)) & (expect_second ? ~all_one[m] : ~all_zero[m]);
  end

  // RESULT FLAGS
  always_ff @(posedge test_clock or negedge rst_n) begin
    if (!rst_n) begin
      fail_mask <= '0;
      done <= 1'b0;
      refused <= 1'b0;
    end else begin
      if (accept) begin
        fail_mask <= '0;
        done <= 1'b0;
        refused <= 1'b0;
      end else begin
        fail_mask <= fail_mask | mismatch;
        if (state == FINISH) begin
          done <= 1'b1;
        end
        if ((start && core_busy && state == IDLE) || late_busy) begin
          refused <= 1'b1;
        end
      end
    end
  end

  assign running = (state != IDLE);
  assign fail = |fail_mask;

endmodule

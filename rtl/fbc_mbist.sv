// March C- sequencer and result store for the memory BIST of the twelve line-buffer macros.
module fbc_mbist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         start_toggle,
  output logic         bist_active,
  output logic [11:0]  bist_men,
  output logic         bist_wen,
  output logic         bist_ren,
  output logic [8:0]   bist_addr,
  output logic         bist_invert,
  output logic         bist_checker,
  output logic         bist_clear,
  input  logic [11:0]  bist_fail,
  input  logic [107:0] bist_fail_addr,
  output logic         busy,
  output logic         busy_next,       // busy one cycle ahead
  output logic [135:0] status
);

  // A wrapper registers its compare three edges after the read leaves here, so
  // bist_active is held for DRAIN_CYCLES idle cycles after the last access. busy
  // then stays high RELEASE_CYCLES longer to keep functional accesses out of the
  // cycle after A_BIST_EN falls.
  localparam int DRAIN_CYCLES = 3;
  localparam int RELEASE_CYCLES = 2;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_CLEAR,
    PHASE_ENABLE,
    PHASE_SETTLE,
    PHASE_MARCH,
    PHASE_DRAIN,
    PHASE_RELEASE
  } phase_t;

  phase_t     phase;
  logic       start_synced;
  logic       start_previous;
  logic       start_request;
  logic [1:0] wait_count;
  logic       background;     // 0 solid, 1 checkerboard
  logic       group;          // 0 macros 0 to 5, 1 macros 6 to 11
  logic [2:0] element;
  logic       second_operation;
  logic [8:0] address;

  logic       two_operations;
  logic       descending;
  logic       read_ones;
  logic       operation_write;
  logic       operation_invert;
  logic       element_last_address;
  logic       element_done;
  logic       pass_done;
  logic       run_done;
  logic       next_descending;
  logic       finishing;

  logic         any_run_done;
  logic         any_macro_failed;
  logic         macros_done;
  logic [11:0]  macro_failed;
  logic [107:0] macro_fail_address;

  // START DETECTION
  fbc_sync #(.WIDTH(1)) u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_toggle),
    .q     (start_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_previous <= 1'b0;
    end else begin
      start_previous <= start_synced;
    end
  end

  // The TAP sends a start as a high level of one TCK period, and only its rising
  // edge counts, so that a TAP reset can never start a run.
  assign start_request = start_synced && !start_previous && !test_mode && !busy;

  // MARCH C- ELEMENTS
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  assign two_operations = element != 3'd0 && element != 3'd5;
  assign descending = element == 3'd3 || element == 3'd4;
  assign read_ones = element == 3'd2 || element == 3'd4;
  assign operation_write = element == 3'd0 || second_operation;
  assign operation_invert = read_ones ^ second_operation;
  assign next_descending = element == 3'd2 || element == 3'd3;

  assign element_last_address = descending ? address == 9'd0 : address == 9'd511;
  assign element_done = element_last_address && (!two_operations || second_operation);
  assign pass_done = element_done && element == 3'd5;
  assign run_done = pass_done && background && group;

  // SEQUENCER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      wait_count <= '0;
      background <= 1'b0;
      group <= 1'b0;
      element <= '0;
      second_operation <= 1'b0;
      address <= '0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (start_request) begin
            phase <= PHASE_CLEAR;
          end
        end

        PHASE_CLEAR: begin
          phase <= PHASE_ENABLE;
          background <= 1'b0;
          group <= 1'b0;
          element <= '0;
          second_operation <= 1'b0;
          address <= '0;
        end

        PHASE_ENABLE: begin
          phase <= PHASE_SETTLE;
        end

        PHASE_SETTLE: begin
          phase <= PHASE_MARCH;
        end

        PHASE_MARCH: begin
          if (two_operations && !second_operation) begin
            second_operation <= 1'b1;
          end else begin
            second_operation <= 1'b0;
            if (!element_done) begin
              address <= descending ? address - 9'd1 : address + 9'd1;
            end else if (!pass_done) begin
              element <= element + 3'd1;
              address <= next_descending ? 9'd511 : 9'd0;
            end else begin
              element <= '0;
              address <= '0;
              {background, group} <= {background, group} + 2'd1;
            end
          end
          if (run_done) begin
            phase <= PHASE_DRAIN;
            wait_count <= 2'(DRAIN_CYCLES - 1);
          end
        end

        PHASE_DRAIN: begin
          if (wait_count == '0) begin
            phase <= PHASE_RELEASE;
            wait_count <= 2'(RELEASE_CYCLES - 1);
          end else begin
            wait_count <= wait_count - 2'd1;
          end
        end

        PHASE_RELEASE: begin
          if (wait_count == '0) begin
            phase <= PHASE_IDLE;
          end else begin
            wait_count <= wait_count - 2'd1;
          end
        end

        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // BIST PORT
  assign busy_next = phase != PHASE_IDLE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      bist_clear <= 1'b0;
      bist_active <= 1'b0;
      bist_men <= '0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      bist_invert <= 1'b0;
      bist_checker <= 1'b0;
    end else begin
      busy <= busy_next;
      bist_clear <= phase == PHASE_CLEAR;
      bist_active <= phase == PHASE_ENABLE || phase == PHASE_SETTLE || phase == PHASE_MARCH || phase == PHASE_DRAIN;
      if (phase == PHASE_MARCH) begin
        bist_men <= group ? 12'hFC0 : 12'h03F;
        bist_wen <= operation_write;
        bist_ren <= !operation_write;
      end else begin
        bist_men <= '0;
        bist_wen <= 1'b0;
        bist_ren <= 1'b0;
      end
      bist_addr <= address;
      bist_invert <= operation_invert;
      bist_checker <= background;
    end
  end

  // RESULTS
  // Taken as busy falls, three cycles after the last compare is registered.
  assign finishing = phase == PHASE_IDLE && busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      any_run_done <= 1'b0;
      any_macro_failed <= 1'b0;
      macros_done <= 1'b0;
      macro_failed <= '0;
      macro_fail_address <= '0;
    end else if (phase == PHASE_CLEAR) begin
      macros_done <= 1'b0;
      macro_failed <= '0;
      macro_fail_address <= '0;
    end else if (finishing) begin
      any_run_done <= 1'b1;
      any_macro_failed <= |bist_fail;
      macros_done <= 1'b1;
      macro_failed <= bist_fail;
      for (int m = 0; m < 12; m++) begin
        macro_fail_address[9*m +: 9] <= bist_fail[m] ? bist_fail_addr[9*m +: 9] : 9'd0;
      end
    end
  end

  // STATUS
  assign status[0] = busy;
  assign status[1] = any_run_done;
  assign status[2] = any_macro_failed;
  assign status[3] = 1'b0;

  for (genvar m = 0; m < 12; m++) begin : g_status
    assign status[4 + 11*m] = macros_done;
    assign status[5 + 11*m] = macro_failed[m];
    assign status[14 + 11*m -: 9] = macro_fail_address[9*m +: 9];
  end

  // A_BIST_EN RULE
  // The macros must be idle in the cycle before and the cycle after bist_active changes.
  // The reset in disable iff is not a synchronous use of rst_n.
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) bist_active == $past(bist_active) || (bist_men == '0 && $past(bist_men) == '0))
    else $error("bist_active changed next to a BIST access");
  assert property (@(posedge clk) disable iff (!rst_n) $past(bist_active) == $past(bist_active, 2) || bist_men == '0)
    else $error("BIST access in the cycle after a bist_active change");
  assert property (@(posedge clk) disable iff (!rst_n) busy || !(bist_active || $past(bist_active)))
    else $error("busy fell before the macros were released");
  /* verilator lint_on SYNCASYNCNET */

endmodule

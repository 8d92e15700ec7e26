// Segment encoder with parallel quantizer candidates, replay and packer.
module fbc_encoder #(
  parameter int CANDIDATES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic [23:0] pix_data,
  input  logic        pix_sof,
  input  logic        pix_sol,
  input  logic        pix_eol,
  input  logic [7:0]  cfg_budget,
  input  logic        cfg_force_en,
  input  logic [2:0]  cfg_force_step,
  input  logic        cfg_bubble,
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic        word_sof,
  output logic        word_sol,
  output logic        word_eol,
  output logic [11:0] line_cycles
);

  localparam logic [2:0] COARSEST = 3'(CANDIDATES - 1);
  localparam logic [2:0] PIXEL_LIMIT = 3'd4;  // most pixels held when ready rises
  localparam logic [11:0] CYCLES_MAX = 12'd4095;

  // INPUT REGISTER
  logic        accept;
  logic        expect_odd;
  logic        in_valid;
  logic        in_odd;
  logic [23:0] in_data;
  logic        in_sof;
  logic        in_sol;
  logic        in_eol;

  assign accept = pix_valid && pix_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_odd <= 1'b0;
      in_valid   <= 1'b0;
      in_odd     <= 1'b0;
      in_data    <= '0;
      in_sof     <= 1'b0;
      in_sol     <= 1'b0;
      in_eol     <= 1'b0;
    end else begin
      in_valid <= accept;
      if (accept) begin
        expect_odd <= pix_sol || !expect_odd;
        in_odd     <= !pix_sol && expect_odd;
        in_data    <= pix_data;
        in_sof     <= pix_sof;
        in_sol     <= pix_sol;
        in_eol     <= pix_eol;
      end
    end
  end

  // COLOUR TRANSFORM
  logic [7:0]        pixel_luma;
  logic signed [8:0] pixel_co;
  logic signed [8:0] pixel_cg;

  fbc_ycocg_forward u_forward (
    .red   (in_data[23:16]),
    .green (in_data[15:8]),
    .blue  (in_data[7:0]),
    .luma  (pixel_luma),
    .co    (pixel_co),
    .cg    (pixel_cg)
  );

  logic              even_sof;
  logic              even_sol;
  logic [7:0]        even_luma;
  logic signed [8:0] even_co;
  logic signed [8:0] even_cg;
  logic              odd_valid;
  logic              odd_eol;
  logic [7:0]        odd_luma;
  logic signed [8:0] odd_co;
  logic signed [8:0] odd_cg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_sof  <= 1'b0;
      even_sol  <= 1'b0;
      even_luma <= '0;
      even_co   <= '0;
      even_cg   <= '0;
      odd_valid <= 1'b0;
      odd_eol   <= 1'b0;
      odd_luma  <= '0;
      odd_co    <= '0;
      odd_cg    <= '0;
    end else begin
      odd_valid <= in_valid && in_odd;
      if (in_valid && !in_odd) begin
        even_sof  <= in_sof;
        even_sol  <= in_sol;
        even_luma <= pixel_luma;
        even_co   <= pixel_co;
        even_cg   <= pixel_cg;
      end
      if (in_valid && in_odd) begin
        odd_eol  <= in_eol;
        odd_luma <= pixel_luma;
        odd_co   <= pixel_co;
        odd_cg   <= pixel_cg;
      end
    end
  end

  // PAIR AVERAGE
  logic signed [8:0] co_average;
  logic signed [8:0] cg_average;
  logic [36:0]       pair_in;

  assign co_average = 9'((10'(even_co) + 10'(odd_co)) >>> 1);
  assign cg_average = 9'((10'(even_cg) + 10'(odd_cg)) >>> 1);
  assign pair_in    = {even_sof, even_sol, odd_eol, even_luma, odd_luma, co_average, cg_average};

  // PAIR QUEUE
  logic [36:0] pair_queue [2];
  logic        pair_write;
  logic        pair_read;
  logic [1:0]  pair_count;
  logic [36:0] head;
  logic        head_sof;
  logic        head_sol;
  logic        head_eol;
  logic [7:0]  head_luma_even;
  logic [7:0]  head_luma_odd;
  logic [8:0]  head_co;
  logic [8:0]  head_cg;

  assign head = pair_queue[pair_read];
  assign {head_sof, head_sol, head_eol, head_luma_even, head_luma_odd, head_co, head_cg} = head;

  always_ff @(posedge clk) begin
    if (odd_valid) begin
      pair_queue[pair_write] <= pair_in;
    end
  end

  // SAMPLE SEQUENCER
  // Four held pixels are the fewest that still allow one pixel every other cycle, and five
  // at most fit the two-pair queue with the pair being formed.
  logic       bubble_hold;
  logic       segment_zero;     // issuing segment 0 of a line
  logic       issue;
  logic [1:0] phase;
  logic       pair_pop;
  logic       line_begin;
  logic [4:0] sample_index;
  logic [4:0] issue_index;
  logic [2:0] outstanding;
  logic [2:0] outstanding_next;

  assign issue       = pair_count != 2'd0 && !bubble_hold;
  assign pair_pop    = issue && phase == 2'd3;
  assign line_begin  = issue && phase == 2'd0 && head_sol;
  assign issue_index = phase == 2'd0 && head_sol ? 5'd0 : sample_index;

  assign outstanding_next = outstanding + {2'b00, accept} - (pair_pop ? 3'd2 : 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_write   <= 1'b0;
      pair_read    <= 1'b0;
      pair_count   <= '0;
      phase        <= '0;
      sample_index <= '0;
      segment_zero <= 1'b0;
      bubble_hold  <= 1'b0;
      outstanding  <= '0;
      pix_ready    <= 1'b0;
    end else begin
      if (odd_valid) begin
        pair_write <= !pair_write;
      end
      if (pair_pop) begin
        pair_read <= !pair_read;
      end
      pair_count <= pair_count + {1'b0, odd_valid} - {1'b0, pair_pop};
      if (issue) begin
        phase        <= phase + 2'd1;
        sample_index <= issue_index + 5'd1;
      end
      if (line_begin) begin
        segment_zero <= 1'b1;
      end else if (issue && issue_index == 5'd31) begin
        segment_zero <= 1'b0;
      end

      // The bubble stalls once per line, after segment 0, and never at the end of a line.
      bubble_hold <= issue && issue_index == 5'd31 && segment_zero && !head_eol && cfg_bubble;
      outstanding <= outstanding_next;
      pix_ready   <= !pix_ready && outstanding_next <= PIXEL_LIMIT;
    end
  end

  // SAMPLE REGISTER
  logic              sample_valid;
  logic signed [8:0] sample_value;
  logic [1:0]        sample_component;
  logic [4:0]        sample_position;
  logic              sample_first;
  logic              sample_last;
  logic              sample_sof;
  logic              sample_sol;
  logic              sample_eol;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid     <= 1'b0;
      sample_value     <= '0;
      sample_component <= '0;
      sample_position  <= '0;
      sample_first     <= 1'b0;
      sample_last      <= 1'b0;
      sample_sof       <= 1'b0;
      sample_sol       <= 1'b0;
      sample_eol       <= 1'b0;
    end else begin
      sample_valid <= issue;
      if (issue) begin
        case (phase)
          2'd0:    sample_value <= signed'({1'b0, head_luma_even});
          2'd1:    sample_value <= signed'(head_co);
          2'd2:    sample_value <= signed'({1'b0, head_luma_odd});
          default: sample_value <= signed'(head_cg);
        endcase
        case (phase)
          2'd1:    sample_component <= 2'd1;
          2'd3:    sample_component <= 2'd2;
          default: sample_component <= 2'd0;
        endcase
        sample_position <= issue_index;
        sample_first    <= issue_index == 5'd0;
        sample_last     <= issue_index == 5'd31;
        sample_sof      <= head_sof;
        sample_sol      <= head_sol;
        sample_eol      <= head_eol;
      end
    end
  end

  // LINE CYCLES
  logic        line_seen;
  logic [11:0] cycle_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_seen   <= 1'b0;
      cycle_count <= '0;
      line_cycles <= '0;
    end else if (line_begin) begin
      line_seen   <= 1'b1;
      cycle_count <= 12'd1;
      if (line_seen) begin
        line_cycles <= cycle_count;
      end
    end else if ((issue || bubble_hold) && cycle_count != CYCLES_MAX) begin
      cycle_count <= cycle_count + 12'd1;
    end
  end

  // SEGMENT BANKS
  // Replay reads sample i of a bank before the segment after next writes it, because
  // the select takes fewer than 32 cycles.
  logic [8:0] bank [64];
  logic       fill_bank;
  logic [1:0] bank_sof;
  logic [1:0] bank_sol;
  logic [1:0] bank_eol;
  logic [6:0] bank_limit [2];       // largest total that fits the budget
  logic [1:0] bank_force_en;
  logic [2:0] bank_force_step [2];
  logic [6:0] budget_limit;

  // Each bank keeps the configuration of its segment, because the select of a line's
  // last segment can fall after the next line has begun.
  assign budget_limit = 7'((cfg_budget - 8'd35) >> 1);

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      bank[{fill_bank, sample_position}] <= sample_value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_bank <= 1'b0;
      bank_sof  <= '0;
      bank_sol  <= '0;
      bank_eol  <= '0;
      bank_limit[0]      <= '0;
      bank_limit[1]      <= '0;
      bank_force_en      <= '0;
      bank_force_step[0] <= '0;
      bank_force_step[1] <= '0;
    end else if (sample_valid) begin
      if (sample_first) begin
        bank_sof[fill_bank]        <= sample_sof;
        bank_sol[fill_bank]        <= sample_sol;
        bank_limit[fill_bank]      <= budget_limit;
        bank_force_en[fill_bank]   <= cfg_force_en;
        bank_force_step[fill_bank] <= cfg_force_step;
      end
      if (sample_last) begin
        bank_eol[fill_bank] <= sample_eol;
        fill_bank           <= !fill_bank;
      end
    end
  end

  // CANDIDATE LOOPS
  logic              candidate_valid;
  logic              candidate_first;
  logic              candidate_last;
  logic              candidate_bank;
  logic [8:0]        candidate_total [CANDIDATES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate_first <= 1'b0;
      candidate_last  <= 1'b0;
      candidate_bank  <= 1'b0;
    end else begin
      candidate_valid <= sample_valid;
      candidate_first <= sample_first;
      candidate_last  <= sample_last;
      candidate_bank  <= fill_bank;
    end
  end

  for (genvar k = 0; k < CANDIDATES; k++) begin : g_candidate
    logic signed [10:0] residual;
    logic [8:0]         total;

    assign candidate_total[k] = total;

    fbc_candidate_loop #(
      .COARSEST_STEP (CANDIDATES - 1)
    ) u_loop (
      .clk              (clk),
      .rst_n            (rst_n),
      .sample_valid     (sample_valid),
      .sample_value     (sample_value),
      .sample_component (sample_component),
      .sample_last      (sample_last),
      .step             (3'(k)),
      .coarsest         (k == CANDIDATES - 1),
      .residual         (residual)
    );

    fbc_code_length u_length (
      .clk            (clk),
      .rst_n          (rst_n),
      .residual_valid (candidate_valid),
      .residual_first (candidate_first),
      .residual       (residual),
      .total          (total)
    );
  end

  // STEP SELECT
  // A total is valid only in the cycle after the segment's last length and is compared in
  // that cycle. The coarsest candidate always fits because the budget is at least 163.
  logic                  totals_valid;
  logic                  totals_bank;
  logic [CANDIDATES-1:0] fits;
  logic                  fits_valid;
  logic                  fits_bank;
  logic [CANDIDATES-1:0] allowed;
  logic [CANDIDATES-1:0] eligible;
  logic [2:0]            chosen;
  logic                  select_valid;
  logic                  select_bank;
  logic [2:0]            select_step;

  always_comb begin
    for (int k = 0; k < CANDIDATES; k++) begin
      allowed[k] = !bank_force_en[fits_bank] || 3'(k) >= bank_force_step[fits_bank];
    end
  end

  assign eligible = (fits & allowed) | {1'b1, {(CANDIDATES - 1){1'b0}}};

  always_comb begin
    chosen = COARSEST;
    for (int k = CANDIDATES - 1; k >= 0; k--) begin
      if (eligible[k]) begin
        chosen = 3'(k);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      totals_valid <= 1'b0;
      totals_bank  <= 1'b0;
      fits         <= '0;
      fits_valid   <= 1'b0;
      fits_bank    <= 1'b0;
      select_valid <= 1'b0;
      select_bank  <= 1'b0;
      select_step  <= '0;
    end else begin
      totals_valid <= candidate_valid && candidate_last;
      totals_bank  <= candidate_bank;
      fits_valid   <= totals_valid;
      fits_bank    <= totals_bank;
      for (int k = 0; k < CANDIDATES; k++) begin
        if (totals_valid) begin
          fits[k] <= candidate_total[k] <= {2'b00, bank_limit[totals_bank]};
        end
      end
      select_valid <= fits_valid;
      if (fits_valid) begin
        select_bank <= fits_bank;
        select_step <= chosen;
      end
    end
  end

  // REPLAY READ
  logic       read_active;
  logic [4:0] read_index;
  logic       read_bank;
  logic [2:0] read_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_index  <= '0;
      read_bank   <= 1'b0;
      read_step   <= '0;
    end else if (select_valid) begin
      read_active <= 1'b1;
      read_index  <= '0;
      read_bank   <= select_bank;
      read_step   <= select_step;
    end else if (read_active) begin
      read_active <= read_index != 5'd31;
      read_index  <= read_index + 5'd1;
    end
  end

  // REPLAY SAMPLE
  logic              replay_valid;
  logic signed [8:0] replay_value;
  logic [1:0]        replay_component;
  logic              replay_first;
  logic              replay_last;
  logic [2:0]        replay_step;
  logic              replay_sof;
  logic              replay_sol;
  logic              replay_eol;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_valid     <= 1'b0;
      replay_value     <= '0;
      replay_component <= '0;
      replay_first     <= 1'b0;
      replay_last      <= 1'b0;
      replay_step      <= '0;
      replay_sof       <= 1'b0;
      replay_sol       <= 1'b0;
      replay_eol       <= 1'b0;
    end else begin
      replay_valid <= read_active;
      if (read_active) begin
        replay_value <= bank[{read_bank, read_index}];
        case (read_index[1:0])
          2'd1:    replay_component <= 2'd1;
          2'd3:    replay_component <= 2'd2;
          default: replay_component <= 2'd0;
        endcase
        replay_first <= read_index == 5'd0;
        replay_last  <= read_index == 5'd31;
        replay_step  <= read_step;
        replay_sof   <= bank_sof[read_bank];
        replay_sol   <= bank_sol[read_bank];
        replay_eol   <= bank_eol[read_bank];
      end
    end
  end

  // REPLAY LOOP
  logic signed [10:0] replay_residual;
  logic               code_valid;
  logic               code_first;
  logic               code_last;
  logic [2:0]         code_step;
  logic               code_sof;
  logic               code_sol;
  logic               code_eol;

  fbc_candidate_loop #(
    .COARSEST_STEP (CANDIDATES - 1)
  ) u_replay_loop (
    .clk              (clk),
    .rst_n            (rst_n),
    .sample_valid     (replay_valid),
    .sample_value     (replay_value),
    .sample_component (replay_component),
    .sample_last      (replay_last),
    .step             (replay_step),
    .coarsest         (replay_step == COARSEST),
    .residual         (replay_residual)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_valid <= 1'b0;
      code_first <= 1'b0;
      code_last  <= 1'b0;
      code_step  <= '0;
      code_sof   <= 1'b0;
      code_sol   <= 1'b0;
      code_eol   <= 1'b0;
    end else begin
      code_valid <= replay_valid;
      if (replay_valid) begin
        code_first <= replay_first;
        code_last  <= replay_last;
        code_step  <= replay_step;
        code_sof   <= replay_sof;
        code_sol   <= replay_sol;
        code_eol   <= replay_eol;
      end
    end
  end

  // PACKER
  fbc_packer u_packer (
    .clk           (clk),
    .rst_n         (rst_n),
    .code_valid    (code_valid),
    .code_residual (replay_residual),
    .code_step     (code_step),
    .code_first    (code_first),
    .code_last     (code_last),
    .code_sof      (code_sof),
    .code_sol      (code_sol),
    .code_eol      (code_eol),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_sof      (word_sof),
    .word_sol      (word_sol),
    .word_eol      (word_eol)
  );

  // CHECKS
  // The checks sample rst_n synchronously, which is harmless.
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) !(odd_valid && pair_count == 2'd2 && !pair_pop))
    else $error("encoder pair queue overflow");
  assert property (@(posedge clk) disable iff (!rst_n) !(select_valid && read_active && read_index != 5'd31))
    else $error("replay overlaps the next segment");
  /* verilator lint_on SYNCASYNCNET */

endmodule

// ----------------------------------------------------------------------------
// rs_chien_forney.sv    Chien search and Forney error values
// ----------------------------------------------------------------------------

module rs_chien_forney
  import rs_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic                           scan_en,

  // Solver results
  input  logic                           result_valid,
  output logic                           result_take,
  input  logic [LOCATOR_TERMS-1:0][7:0]  locator,
  input  logic [SYNDROMES-1:0][7:0]      evaluator,
  input  logic [4:0]                     locator_length,
  input  logic                           locator_ok,
  input  logic                           errors_only,
  input  codeword_info_t                 info_in,

  // Error store writes, by entry parity
  output logic                           store_write_even,
  output logic                           store_write_odd,
  output logic [CONTEXT_BITS-1:0]        store_bank,
  output logic [2:0]                     store_row_even,
  output logic [2:0]                     store_row_odd,
  output logic [15:0]                    store_word_even,
  output logic [15:0]                    store_word_odd,

  // Outcome of each context for the output stage
  output logic [CONTEXTS-1:0]            outcome_valid,
  output codeword_info_t [CONTEXTS-1:0]  outcome_info,
  output logic [CONTEXTS-1:0]            outcome_fail,
  output logic [CONTEXTS-1:0]            outcome_errors_only,
  output logic [CONTEXTS-1:0][4:0]       outcome_corrected,
  output logic [CONTEXTS-1:0][4:0]       outcome_count,
  input  logic [CONTEXTS-1:0]            outcome_release,

  output logic                           empty
);

  // The search runs from byte N-1 down to byte 0, two bytes a cycle, so
  // that every term starts at its own coefficient and steps by alpha^-2j
  // whatever N is. Slot 0 tests byte p and slot 1 byte p-1. The output
  // stage pops the stored corrections in byte order, the reverse of the
  // search. Codewords take the three contexts in turn, and a context is
  // loaded only when the output stage has released it, so the search
  // pipeline never stalls.

  // ==========================================================================
  // Search control
  // ==========================================================================

  logic                    busy;
  logic [7:0]              position;
  logic                    first_position;
  logic                    final_position;
  logic [CONTEXT_BITS-1:0] current_bank;
  logic [CONTEXT_BITS-1:0] next_bank;
  logic [7:0]              data_length;
  logic [CONTEXTS-1:0]     context_busy;
  logic                    last_position;
  logic                    load;
  logic [7:0]              position_start;

  // With R = 0 nothing can be found, so the search covers byte 0 only and
  // the codeword passes in one cycle
  assign position_start = (info_in.check_bytes == 5'd0) ? 8'd0 : info_in.length - 8'd1;
  assign last_position  = position[7:1] == 7'd0;
  assign load           = result_valid && !context_busy[next_bank] && final_position;
  assign result_take    = load;

  // Per-context facts of the codeword being searched
  logic [CONTEXTS-1:0][4:0] bank_length;
  logic [CONTEXTS-1:0]      bank_locator_ok;

  // Final position is high when idle or at the last pair, the two states
  // in which a new codeword may load. It is kept as its own flop because
  // it also selects the load value of every search term.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      busy                <= 1'b0;
      position            <= '0;
      first_position      <= 1'b0;
      final_position      <= 1'b1;
      current_bank        <= '0;
      next_bank           <= '0;
      data_length         <= '0;
      bank_length         <= '0;
      bank_locator_ok     <= '0;
      outcome_info        <= '0;
      outcome_errors_only <= '0;
    end else if (load) begin
      busy                           <= 1'b1;
      position                       <= position_start;
      first_position                 <= 1'b1;
      final_position                 <= position_start[7:1] == 7'd0;
      current_bank                   <= next_bank;
      next_bank                      <= (next_bank == CONTEXT_BITS'(CONTEXTS - 1)) ? '0 : next_bank + 1'b1;
      data_length                    <= info_in.length - 8'(info_in.check_bytes);
      bank_length[next_bank]         <= locator_length;
      bank_locator_ok[next_bank]     <= locator_ok;
      outcome_info[next_bank]        <= info_in;
      outcome_errors_only[next_bank] <= errors_only;
    end else if (busy) begin
      position       <= position - 8'd2;
      first_position <= 1'b0;
      final_position <= last_position || position[7:1] == 7'd1;
      if (last_position)
        busy <= 1'b0;
    end
  end

  // ==========================================================================
  // Search registers
  // ==========================================================================

  logic       search_clk;
  logic [7:0] locator_term   [LOCATOR_TERMS];
  logic [7:0] evaluator_term [SYNDROMES];
  logic [7:0] locator_half   [LOCATOR_TERMS];
  logic [7:0] evaluator_half [SYNDROMES];

  // The terms load whenever the gate opens at the final position. Without
  // a load there that is the last step of the codeword, after which the
  // terms are not used until the next load. The terms of slot 1 are those
  // of slot 0 times alpha^-j, taken from the registers by a constant
  // multiplier, and the next step is a second constant multiplier from the
  // registers, so neither chains behind the other.
  clock_gate u_search_gate (
    .clk         (clk),
    .enable      (load | busy),
    .test_enable (scan_en),
    .gated_clk   (search_clk)
  );

  for (genvar m = 0; m < LOCATOR_TERMS; m++) begin : g_locator_term
    localparam logic [7:0] HALF_STEP = alpha_power(-m);
    localparam logic [7:0] STEP      = alpha_power(-2 * m);

    logic [7:0] stepped;

    gf_multiply u_half (
      .multiplicand (locator_term[m]),
      .multiplier   (HALF_STEP),
      .product      (locator_half[m])
    );

    gf_multiply u_step (
      .multiplicand (locator_term[m]),
      .multiplier   (STEP),
      .product      (stepped)
    );

    always_ff @(posedge search_clk)
      locator_term[m] <= final_position ? locator[m] : stepped;
  end

  for (genvar m = 0; m < SYNDROMES; m++) begin : g_evaluator_term
    localparam logic [7:0] HALF_STEP = alpha_power(-m);
    localparam logic [7:0] STEP      = alpha_power(-2 * m);

    logic [7:0] stepped;

    gf_multiply u_half (
      .multiplicand (evaluator_term[m]),
      .multiplier   (HALF_STEP),
      .product      (evaluator_half[m])
    );

    gf_multiply u_step (
      .multiplicand (evaluator_term[m]),
      .multiplier   (STEP),
      .product      (stepped)
    );

    always_ff @(posedge search_clk)
      evaluator_term[m] <= final_position ? evaluator[m] : stepped;
  end

  // ==========================================================================
  // Stage A: polynomial sums
  // ==========================================================================

  logic [1:0][7:0] even_sum;
  logic [1:0][7:0] odd_sum;
  logic [1:0][7:0] evaluator_sum;

  always_comb begin
    even_sum      = '0;
    odd_sum       = '0;
    evaluator_sum = '0;
    for (int j = 0; j < LOCATOR_TERMS; j++) begin
      if (j % 2 == 0) begin
        even_sum[0] ^= locator_term[j];
        even_sum[1] ^= locator_half[j];
      end else begin
        odd_sum[0] ^= locator_term[j];
        odd_sum[1] ^= locator_half[j];
      end
    end
    for (int j = 0; j < SYNDROMES; j++) begin
      evaluator_sum[0] ^= evaluator_term[j];
      evaluator_sum[1] ^= evaluator_half[j];
    end
  end

  logic                    a_valid;
  logic                    a_second;
  logic                    a_first;
  logic                    a_last;
  logic [CONTEXT_BITS-1:0] a_bank;
  logic [1:0]              a_data;
  logic [7:0]              a_position;
  logic [1:0]              a_root;
  logic [1:0][7:0]         a_odd;
  logic [1:0][7:0]         a_evaluator;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      a_valid  <= 1'b0;
      a_second <= 1'b0;
      a_first  <= 1'b0;
      a_last   <= 1'b0;
      a_bank   <= '0;
    end else begin
      a_valid  <= busy;
      a_second <= busy && position != 8'd0;
      a_first  <= first_position;
      a_last   <= last_position;
      a_bank   <= current_bank;
    end
  end

  always_ff @(posedge clk) begin
    a_data[0]   <= position < data_length;
    a_data[1]   <= position <= data_length;
    a_position  <= position;
    a_odd       <= odd_sum;
    a_evaluator <= evaluator_sum;
    for (int s = 0; s < 2; s++)
      a_root[s] <= even_sum[s] == odd_sum[s];
  end

  // ==========================================================================
  // Stage B: inverse of the derivative term
  // ==========================================================================

  logic [1:0][7:0] odd_inverse;

  for (genvar s = 0; s < 2; s++) begin : g_inverse
    gf_inverse u_inverse (
      .value   (a_odd[s]),
      .inverse (odd_inverse[s])
    );
  end

  logic                    b_valid;
  logic                    b_second;
  logic                    b_first;
  logic                    b_last;
  logic [CONTEXT_BITS-1:0] b_bank;
  logic [1:0]              b_data;
  logic [7:0]              b_position;
  logic [1:0]              b_root;
  logic [1:0][7:0]         b_inverse;
  logic [1:0][7:0]         b_evaluator;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      b_valid  <= 1'b0;
      b_second <= 1'b0;
      b_first  <= 1'b0;
      b_last   <= 1'b0;
      b_bank   <= '0;
    end else begin
      b_valid  <= a_valid;
      b_second <= a_second;
      b_first  <= a_first;
      b_last   <= a_last;
      b_bank   <= a_bank;
    end
  end

  always_ff @(posedge clk) begin
    b_data      <= a_data;
    b_position  <= a_position;
    b_root      <= a_root;
    b_inverse   <= odd_inverse;
    b_evaluator <= a_evaluator;
  end

  // ==========================================================================
  // Stage C: error values
  // ==========================================================================

  logic [1:0][7:0] error_value;

  for (genvar s = 0; s < 2; s++) begin : g_error_value
    gf_multiply u_error_value (
      .multiplicand (b_inverse[s]),
      .multiplier   (b_evaluator[s]),
      .product      (error_value[s])
    );
  end

  logic                    c_valid;
  logic                    c_first;
  logic                    c_last;
  logic [CONTEXT_BITS-1:0] c_bank;
  logic [1:0]              c_data;
  logic [7:0]              c_position;
  logic [1:0]              c_root;
  logic [1:0]              c_correction;
  logic [1:0][7:0]         c_error;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      c_valid <= 1'b0;
      c_first <= 1'b0;
      c_last  <= 1'b0;
      c_bank  <= '0;
    end else begin
      c_valid <= b_valid;
      c_first <= b_first;
      c_last  <= b_last;
      c_bank  <= b_bank;
    end
  end

  // Slot 1 of the last pair of an odd N would test byte -1, so it is
  // cleared here and counts nothing below
  always_ff @(posedge clk) begin
    c_data          <= b_data & {b_second, 1'b1};
    c_position      <= b_position;
    c_root          <= b_root & {b_second, 1'b1};
    c_error         <= error_value;
    c_correction[0] <= b_root[0] && error_value[0] != 8'h00;
    c_correction[1] <= b_second && b_root[1] && error_value[1] != 8'h00;
  end

  // ==========================================================================
  // Stage D: counts, stores and outcome
  // ==========================================================================

  logic [4:0] root_count;
  logic [4:0] corrected_count;
  logic [4:0] store_count;
  logic [5:0] root_sum;
  logic [5:0] corrected_sum;
  logic [4:0] root_total;
  logic [4:0] corrected_total;
  logic [4:0] store_base;
  logic [4:0] store_middle;
  logic [4:0] store_total;
  logic [1:0] push;
  logic       success;

  // Counts saturate at 31, where no locator length can match them
  always_comb begin
    root_sum        = 6'(c_first ? 5'd0 : root_count) + 6'(c_root[0]) + 6'(c_root[1]);
    corrected_sum   = 6'(c_first ? 5'd0 : corrected_count) + 6'(c_correction[0]) + 6'(c_correction[1]);
    root_total      = root_sum[5] ? 5'd31 : root_sum[4:0];
    corrected_total = corrected_sum[5] ? 5'd31 : corrected_sum[4:0];
    store_base      = c_first ? 5'd0 : store_count;
    push[0]         = c_valid && c_correction[0] && c_data[0] && !store_base[4];
    store_middle    = store_base + 5'(push[0]);
    push[1]         = c_valid && c_correction[1] && c_data[1] && !store_middle[4];
    store_total     = store_middle + 5'(push[1]);
  end

  assign success = bank_locator_ok[c_bank] && root_total == bank_length[c_bank];

  // The two entries of a cycle are consecutive, so one is even and one odd
  logic       slot0_odd;
  logic [7:0] slot1_position;
  logic [4:0] slot1_index;

  assign slot0_odd      = store_base[0];
  assign slot1_position = c_position - 8'd1;
  assign slot1_index    = store_middle;

  assign store_bank       = c_bank;
  assign store_write_even = (push[0] && !slot0_odd) || (push[1] && !slot1_index[0]);
  assign store_write_odd  = (push[0] && slot0_odd) || (push[1] && slot1_index[0]);
  assign store_row_even   = (push[0] && !slot0_odd) ? store_base[3:1] : slot1_index[3:1];
  assign store_row_odd    = (push[0] && slot0_odd) ? store_base[3:1] : slot1_index[3:1];
  assign store_word_even  = (push[0] && !slot0_odd) ? {c_position, c_error[0]} : {slot1_position, c_error[1]};
  assign store_word_odd   = (push[0] && slot0_odd) ? {c_position, c_error[0]} : {slot1_position, c_error[1]};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      root_count        <= '0;
      corrected_count   <= '0;
      store_count       <= '0;
      context_busy      <= '0;
      outcome_valid     <= '0;
      outcome_fail      <= '0;
      outcome_corrected <= '0;
      outcome_count     <= '0;
    end else begin
      if (c_valid) begin
        root_count      <= root_total;
        corrected_count <= corrected_total;
        store_count     <= store_total;
        if (c_last) begin
          outcome_valid[c_bank]     <= 1'b1;
          outcome_fail[c_bank]      <= !success;
          outcome_corrected[c_bank] <= success ? corrected_total : 5'd0;
          outcome_count[c_bank]     <= store_total;
        end
      end

      for (int b = 0; b < CONTEXTS; b++) begin
        if (outcome_release[b]) begin
          outcome_valid[b] <= 1'b0;
          context_busy[b]  <= 1'b0;
        end
      end

      if (load)
        context_busy[next_bank] <= 1'b1;
    end
  end

  assign empty = !busy && !a_valid && !b_valid && !c_valid;

endmodule

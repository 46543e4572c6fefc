// ----------------------------------------------------------------------------
// output_arbiter.sv    Codeword ordering and word packing for dout
// ----------------------------------------------------------------------------

module output_arbiter
  import rosella_pkg::*;
#(
  parameter int LANES = 2
)
(
  input  logic                     clk,
  input  logic                     reset_n,

  input  logic [LINES-1:0]         line_start,

  input  logic                     lane_out_valid       [LANES],
  output logic                     lane_out_ready       [LANES],
  input  logic [15:0]              lane_out_data        [LANES],
  input  logic                     lane_out_two         [LANES],
  input  logic                     lane_out_first       [LANES],
  input  logic                     lane_out_last        [LANES],
  input  logic [LINE_BITS-1:0]     lane_out_line        [LANES],
  input  logic [SEQUENCE_BITS-1:0] lane_out_sequence    [LANES],
  input  logic                     lane_out_fail        [LANES],
  input  logic                     lane_out_errors_only [LANES],
  input  logic [4:0]               lane_out_corrected   [LANES],
  input  logic [5:0]               lane_out_erasures    [LANES],

  output logic                     dout_valid,
  input  logic                     dout_ready,
  output logic [31:0]              dout_data,
  output logic [LINE_BITS-1:0]     dout_line,
  output logic [15:0]              dout_status,

  output logic                     codeword_done_valid,
  output logic [LINE_BITS-1:0]     codeword_done_line,
  output logic                     codeword_done_fail,
  output logic [4:0]               codeword_done_corrected,

  output logic                     output_idle
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  // ==========================================================================
  // Output queue state
  // ==========================================================================

  // dout_ready is registered at the pin, so a transfer is only known one cycle
  // after it happened. Two slots let the pins move on to the next word in that
  // cycle, selected by the registered handshake.
  logic [31:0]          slot_data   [2];
  logic [LINE_BITS-1:0] slot_line   [2];
  logic [15:0]          slot_status [2];
  logic                 head;
  logic [1:0] queued;
  logic       ready_pin;
  logic       valid_shown;
  logic       taken;
  logic       room;

  assign taken = ready_pin && valid_shown;
  assign room  = (queued != 2'd2) || taken;

  // ==========================================================================
  // Per-lane packing
  // ==========================================================================

  logic [15:0]              gather_data     [LANES];
  logic                     gather_half     [LANES];
  logic                     gather_open     [LANES];
  logic [LINE_BITS-1:0]     gather_line     [LANES];
  logic [SEQUENCE_BITS-1:0] gather_sequence [LANES];
  logic                     hold_valid      [LANES];
  logic [31:0]              hold_data       [LANES];
  logic [LINE_BITS-1:0]     hold_line       [LANES];
  logic [LINES-1:0]         hold_select     [LANES];
  logic [SEQUENCE_BITS-1:0] hold_sequence   [LANES];
  logic [15:0]              hold_status     [LANES];
  logic                     hold_eligible   [LANES];

  logic                     grant           [LANES];
  logic [SEQUENCE_BITS-1:0] expected        [LINES];
  logic [SEQUENCE_BITS-1:0] expected_next   [LINES];

  for (genvar k = 0; k < LANES; k++) begin : g_pack

    logic                     accept;
    logic                     position;
    logic                     complete;
    logic [LINE_BITS-1:0]     byte_line;
    logic [LINES-1:0]         byte_select;
    logic [SEQUENCE_BITS-1:0] byte_sequence;
    logic [31:0]              word_data;
    logic [15:0]              word_status;

    // Lanes send the bytes of a codeword in pairs from its first byte, so
    // a pair fills either the low or the high half of a word. A pair that
    // leaves the word open never waits for the held word.
    assign lane_out_ready[k] = !hold_valid[k] || grant[k] || !complete;
    assign accept            = lane_out_valid[k] && lane_out_ready[k];

    assign position      = lane_out_first[k] ? 1'b0 : gather_half[k];
    assign complete      = lane_out_last[k] || position;
    assign byte_line     = lane_out_first[k] ? lane_out_line[k] : gather_line[k];
    assign byte_sequence = lane_out_first[k] ? lane_out_sequence[k] : gather_sequence[k];
    assign byte_select   = LINES'(1) << byte_line;

    // Eligibility of the next cycle
    // Whether the held word is next on its line is registered, so that the
    // grant and the wide hold enables start from flops. It is found from the
    // next held word and the next sequence numbers.
    logic [SEQUENCE_BITS-1:0] byte_expected;
    logic [SEQUENCE_BITS-1:0] held_expected;
    logic                     eligible_next;

    always_comb begin
      byte_expected = '0;
      held_expected = '0;
      for (int x = 0; x < LINES; x++) begin
        if (byte_select[x]) begin
          byte_expected = byte_expected | expected_next[x];
        end
        if (hold_select[k][x]) begin
          held_expected = held_expected | expected_next[x];
        end
      end
    end

    always_comb begin
      if (accept && complete) begin
        eligible_next = byte_sequence == byte_expected;
      end else begin
        eligible_next = hold_valid[k] && !grant[k] && (hold_sequence[k] == held_expected);
      end
    end

    // Bytes above the last one stay zero, and a lane sends the high byte
    // of a single-byte pair as zero
    assign word_data = position ? {lane_out_data[k], gather_data[k]} : {16'h0000, lane_out_data[k]};

    always_comb begin
      word_status      = '0;
      word_status[1:0] = {position, lane_out_two[k]};
      if (lane_out_last[k]) begin
        word_status[2]     = 1'b1;
        word_status[3]     = lane_out_fail[k];
        word_status[4]     = lane_out_errors_only[k];
        word_status[9:5]   = lane_out_corrected[k];
        word_status[15:10] = lane_out_erasures[k];
      end
    end

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        gather_data[k]     <= '0;
        gather_half[k]     <= 1'b0;
        gather_open[k]     <= 1'b0;
        gather_line[k]     <= '0;
        gather_sequence[k] <= '0;
        hold_valid[k]      <= 1'b0;
        hold_data[k]       <= '0;
        hold_line[k]       <= '0;
        hold_select[k]     <= '0;
        hold_eligible[k]   <= 1'b0;
        hold_sequence[k]   <= '0;
        hold_status[k]     <= '0;
      end else begin
        hold_eligible[k] <= eligible_next;

        if (grant[k]) begin
          hold_valid[k] <= 1'b0;
        end

        if (accept) begin
          gather_line[k]     <= byte_line;
          gather_sequence[k] <= byte_sequence;
          gather_open[k]     <= !lane_out_last[k];
          if (complete) begin
            gather_half[k]   <= 1'b0;
            hold_valid[k]    <= 1'b1;
            hold_data[k]     <= word_data;
            hold_line[k]     <= byte_line;
            hold_select[k]   <= byte_select;
            hold_sequence[k] <= byte_sequence;
            hold_status[k]   <= word_status;
          end else begin
            gather_half[k] <= 1'b1;
            gather_data[k] <= lane_out_data[k];
          end
        end
      end
    end

  end

  // ==========================================================================
  // Lane selection
  // ==========================================================================

  logic [LANE_BITS-1:0] last_grant;
  logic                 any_grant;
  logic [LANE_BITS-1:0] grant_lane;

  // Round robin from the lane after the last one served
  always_comb begin
    int candidate;
    any_grant  = 1'b0;
    grant_lane = last_grant;
    for (int k = 0; k < LANES; k++) begin
      grant[k] = 1'b0;
    end
    for (int step = 1; step <= LANES; step++) begin
      candidate = int'(last_grant) + step;
      if (candidate >= LANES) begin
        candidate = candidate - LANES;
      end
      if (!any_grant && room && hold_eligible[candidate]) begin
        any_grant         = 1'b1;
        grant_lane        = LANE_BITS'(candidate);
        grant[candidate]  = 1'b1;
      end
    end
  end

  logic [31:0]          granted_data;
  logic [LINE_BITS-1:0] granted_line;
  logic [15:0]          granted_status;

  assign granted_data   = hold_data[grant_lane];
  assign granted_line   = hold_line[grant_lane];
  assign granted_status = hold_status[grant_lane];

  // Next sequence number per line
  logic [LINES-1:0] line_advance;

  always_comb begin
    line_advance = '0;
    for (int k = 0; k < LANES; k++) begin
      if (grant[k] && hold_status[k][2]) begin
        line_advance = line_advance | hold_select[k];
      end
    end
    for (int x = 0; x < LINES; x++) begin
      if (line_start[x]) begin
        expected_next[x] = '0;
      end else begin
        expected_next[x] = expected[x] + SEQUENCE_BITS'(line_advance[x]);
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      last_grant <= '0;
      for (int x = 0; x < LINES; x++) begin
        expected[x] <= '0;
      end
    end else begin
      if (any_grant) begin
        last_grant <= grant_lane;
      end
      for (int x = 0; x < LINES; x++) begin
        expected[x] <= expected_next[x];
      end
    end
  end

  // ==========================================================================
  // Output queue
  // ==========================================================================

  logic shown;

  assign shown = head ^ taken;

  assign dout_valid  = taken ? (queued == 2'd2) : (queued != 2'd0);
  assign dout_data   = slot_data[shown];
  assign dout_line   = slot_line[shown];
  assign dout_status = slot_status[shown];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ready_pin   <= 1'b0;
      valid_shown <= 1'b0;
      head        <= 1'b0;
      queued      <= '0;
      for (int i = 0; i < 2; i++) begin
        slot_data[i]   <= '0;
        slot_line[i]   <= '0;
        slot_status[i] <= '0;
      end
    end else begin
      ready_pin   <= dout_ready;
      valid_shown <= dout_valid;
      head        <= shown;
      queued      <= queued - 2'(taken) + 2'(any_grant);
      if (any_grant) begin
        slot_data[head ^ queued[0]]   <= granted_data;
        slot_line[head ^ queued[0]]   <= granted_line;
        slot_status[head ^ queued[0]] <= granted_status;
      end
    end
  end

  // ==========================================================================
  // Delivery events
  // ==========================================================================

  logic pending_next;

  always_comb begin
    pending_next = (queued - 2'(taken) + 2'(any_grant)) != 2'd0;
    for (int k = 0; k < LANES; k++) begin
      if (lane_out_valid[k] || gather_open[k] || (hold_valid[k] && !grant[k])) begin
        pending_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      codeword_done_valid     <= 1'b0;
      codeword_done_line      <= '0;
      codeword_done_fail      <= 1'b0;
      codeword_done_corrected <= '0;
      output_idle             <= 1'b0;
    end else begin
      codeword_done_valid     <= taken && slot_status[head][2];
      codeword_done_line      <= slot_line[head];
      codeword_done_fail      <= slot_status[head][3];
      codeword_done_corrected <= slot_status[head][9:5];
      output_idle             <= !pending_next;
    end
  end

endmodule

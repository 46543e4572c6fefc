// ----------------------------------------------------------------------------
// rs_output.sv    Codeword read-back, correction and output queue
// ----------------------------------------------------------------------------

module rs_output
  import rs_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,

  // Outcome of each context from the Chien stage
  input  logic [CONTEXTS-1:0]           outcome_valid,
  input  codeword_info_t [CONTEXTS-1:0] outcome_info,
  input  logic [CONTEXTS-1:0]           outcome_fail,
  input  logic [CONTEXTS-1:0]           outcome_errors_only,
  input  logic [CONTEXTS-1:0][4:0]      outcome_corrected,
  input  logic [CONTEXTS-1:0][4:0]      outcome_count,
  output logic [CONTEXTS-1:0]           outcome_release,
  output logic                          word_release,
  output logic [3:0]                    set_release,

  // Error store reads
  output logic [CONTEXT_BITS-1:0]       store_bank,
  output logic [STORE_ENTRIES-1:0]      store_select,
  input  logic [7:0]                    next_position,
  input  logic [7:0]                    next_value,
  input  logic [7:0]                    second_position,
  input  logic [7:0]                    second_value,

  // Lane buffer read port
  output logic                          read_request,
  output logic                          read_enable,
  output logic [7:0]                    read_address,
  input  logic [31:0]                   read_data,

  // Lane output, two bytes a cycle
  output logic                          out_valid,
  input  logic                          out_ready,
  output logic [15:0]                   out_data,
  output logic                          out_two,
  output logic                          out_first,
  output logic                          out_last,
  output logic [2:0]                    out_line,
  output logic [2:0]                    out_sequence,
  output logic                          out_fail,
  output logic                          out_errors_only,
  output logic [4:0]                    out_corrected,
  output logic [5:0]                    out_erasures,

  output logic                          empty
);

  // The data bytes leave in pairs, bytes 2q and 2q + 1 of the codeword,
  // and only the last pair of an odd K holds one byte. Codewords start on
  // a buffer word, so a pair never spans two words, and the data words of
  // the ring are read in order, one for every two pairs. Reads go out three
  // cycles ahead of use: address register, macro access, read register.
  // The queue holds four pairs, which covers those three and the pair on
  // the output, so the lane keeps two bytes a cycle.

  // ==========================================================================
  // Issue
  // ==========================================================================

  logic [CONTEXT_BITS-1:0] issue_bank;
  logic [CONTEXTS-1:0]     issued;
  logic [6:0]              issue_pair;
  logic [7:0]              issue_position;
  logic [7:0]              data_length;
  logic [7:0]              ring_word;
  logic                    start_ready;
  logic                    credit;
  logic                    issue;
  logic                    issue_two;
  logic                    issue_last;
  logic [3:0]              set_words;
  logic [2:0]              in_flight;
  logic [2:0]              queue_count;
  logic                    pop;

  codeword_info_t issue_info;

  assign issue_info     = outcome_info[issue_bank];
  assign data_length    = issue_info.length - 8'(issue_info.check_bytes);
  assign issue_position = {issue_pair, 1'b0};
  assign start_ready    = outcome_valid[issue_bank] && !issued[issue_bank];
  assign pop            = out_valid && out_ready;
  assign credit         = (queue_count + in_flight - 3'(pop)) < 3'd4;
  assign issue          = start_ready && credit;
  assign issue_two      = 9'(issue_position) + 9'd1 < 9'(data_length);
  assign issue_last     = 9'(issue_position) + 9'd2 >= 9'(data_length);
  assign set_words      = 4'd1 + 4'(issue_info.check_bytes[4:1]);
  assign read_request   = issue && !issue_pair[0];

  logic                    t1_valid;
  logic                    t1_first;
  logic                    t1_last;
  logic                    t1_two;
  logic [CONTEXT_BITS-1:0] t1_bank;
  logic [6:0]              t1_pair;
  logic                    t2_valid;
  logic                    t2_first;
  logic                    t2_last;
  logic                    t2_two;
  logic [CONTEXT_BITS-1:0] t2_bank;
  logic                    t2_read;
  logic [6:0]              t2_pair;
  logic                    t3_valid;
  logic                    t3_first;
  logic                    t3_last;
  logic                    t3_two;
  logic [CONTEXT_BITS-1:0] t3_bank;
  logic [6:0]              t3_pair;
  logic [2:0]              t3_line;
  logic [2:0]              t3_sequence;
  logic                    t3_fail;
  logic                    t3_errors_only;
  logic [4:0]              t3_corrected;
  logic [5:0]              t3_erasures;

  assign in_flight = 3'(t1_valid) + 3'(t2_valid) + 3'(t3_valid);

  // A word goes back to the intake as its read reaches the macro, and the
  // set words behind the data as the last pair issues, long after the
  // loader read them. The intake can write them no sooner than two cycles
  // later.
  assign word_release = read_enable;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      issue_bank   <= '0;
      issued       <= '0;
      issue_pair   <= '0;
      ring_word    <= '0;
      read_enable  <= 1'b0;
      set_release  <= '0;
      read_address <= '0;
      t1_valid     <= 1'b0;
      t1_first     <= 1'b0;
      t1_last      <= 1'b0;
      t1_two       <= 1'b0;
      t1_bank      <= '0;
      t1_pair      <= '0;
    end else begin
      read_enable <= read_request;
      set_release <= (issue && issue_last) ? set_words : 4'd0;
      t1_valid    <= issue;
      if (issue) begin
        t1_first <= issue_pair == 7'd0;
        t1_last  <= issue_last;
        t1_two   <= issue_two;
        t1_bank  <= issue_bank;
        t1_pair  <= issue_pair;
        if (!issue_pair[0])
          read_address <= ring_word;
        ring_word <= ring_word + 8'(!issue_pair[0]) + (issue_last ? 8'(set_words) : 8'd0);
        if (issue_last) begin
          issue_pair         <= '0;
          issued[issue_bank] <= 1'b1;
          issue_bank         <= (issue_bank == CONTEXT_BITS'(CONTEXTS - 1)) ? '0 : issue_bank + 1'b1;
        end else begin
          issue_pair <= issue_pair + 7'd1;
        end
      end
      for (int b = 0; b < CONTEXTS; b++)
        if (outcome_release[b])
          issued[b] <= 1'b0;
    end
  end

  // ==========================================================================
  // Macro access and read register
  // ==========================================================================

  logic [31:0]    read_word;
  codeword_info_t t2_info;

  assign t2_info = outcome_info[t2_bank];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      t2_valid       <= 1'b0;
      t2_first       <= 1'b0;
      t2_last        <= 1'b0;
      t2_two         <= 1'b0;
      t2_bank        <= '0;
      t2_read        <= 1'b0;
      t2_pair        <= '0;
      t3_valid       <= 1'b0;
      t3_first       <= 1'b0;
      t3_last        <= 1'b0;
      t3_two         <= 1'b0;
      t3_bank        <= '0;
      t3_pair        <= '0;
      t3_line        <= '0;
      t3_sequence    <= '0;
      t3_fail        <= 1'b0;
      t3_errors_only <= 1'b0;
      t3_corrected   <= '0;
      t3_erasures    <= '0;
    end else begin
      t2_valid       <= t1_valid;
      t2_first       <= t1_first;
      t2_last        <= t1_last;
      t2_two         <= t1_two;
      t2_bank        <= t1_bank;
      t2_read        <= read_enable;
      t2_pair        <= t1_pair;
      t3_valid       <= t2_valid;
      t3_first       <= t2_first;
      t3_last        <= t2_last;
      t3_two         <= t2_two;
      t3_bank        <= t2_bank;
      t3_pair        <= t2_pair;
      t3_line        <= t2_info.line;
      t3_sequence    <= t2_info.sequence_number;
      t3_fail        <= t2_last && outcome_fail[t2_bank];
      t3_errors_only <= t2_last && outcome_errors_only[t2_bank];
      t3_corrected   <= t2_last ? outcome_corrected[t2_bank] : 5'd0;
      t3_erasures    <= t2_last ? t2_info.erasures : 6'd0;
    end
  end

  // Read register next to the macro, before any byte select
  always_ff @(posedge clk)
    if (t2_read)
      read_word <= read_data;

  // ==========================================================================
  // Correction
  // ==========================================================================

  // The store is read through a one-hot select that shifts down by one for
  // each match. It is loaded while the first pair of a codeword is in t2,
  // which keeps the bank select and the count decrement out of the compare
  // loop. The entry it selects is the next correction in byte order and
  // the entry below it the one after, so both bytes of a pair can match.
  logic [STORE_ENTRIES-1:0] pop_select;
  logic                     pending;
  logic [4:0]               start_count;
  logic [7:0]               position_low;
  logic [7:0]               position_high;
  logic                     second_pending;
  logic                     match_low;
  logic                     match_high;
  logic [7:0]               value_high;
  logic [1:0][7:0]          received;
  logic [1:0][7:0]          corrected;

  assign start_count    = outcome_count[t2_bank];
  assign store_bank     = t3_bank;
  assign store_select   = pop_select;
  assign position_low   = {t3_pair, 1'b0};
  assign position_high  = {t3_pair, 1'b1};
  assign second_pending = pending && !pop_select[0];
  assign received       = read_word[16*t3_pair[0] +: 16];

  always_comb begin
    match_low  = pending && next_position == position_low;
    match_high = t3_two && (match_low ? second_pending && second_position == position_high
                                      : pending && next_position == position_high);
    value_high = match_low ? second_value : next_value;
  end

  assign corrected[0] = received[0] ^ (match_low ? next_value : 8'h00);
  assign corrected[1] = t3_two ? received[1] ^ (match_high ? value_high : 8'h00) : 8'h00;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pop_select <= '0;
      pending    <= 1'b0;
    end else if (t2_valid && t2_first) begin
      pop_select <= STORE_ENTRIES'((32'd1 << start_count) >> 1);
      pending    <= start_count != 5'd0 && !outcome_fail[t2_bank];
    end else if (t3_valid && match_low && match_high) begin
      pop_select <= pop_select >> 2;
      pending    <= !pop_select[1];
    end else if (t3_valid && (match_low || match_high)) begin
      pop_select <= pop_select >> 1;
      pending    <= !pop_select[0];
    end
  end

  assign outcome_release = {CONTEXTS{t3_valid && t3_last}} & CONTEXTS'(1 << t3_bank);

  // ==========================================================================
  // Output queue
  // ==========================================================================

  typedef struct packed {
    logic [15:0] data;
    logic        two;
    logic        first;
    logic        last;
    logic [2:0]  line;
    logic [2:0]  sequence_number;
    logic        fail;
    logic        errors_only;
    logic [4:0]  corrected;
    logic [5:0]  erasures;
  } output_entry_t;

  output_entry_t queue [4];
  output_entry_t entry;
  logic [1:0]    write_pointer;
  logic [1:0]    read_pointer;
  logic          push;

  assign push = t3_valid;

  always_comb begin
    entry.data            = corrected;
    entry.two             = t3_two;
    entry.first           = t3_first;
    entry.last            = t3_last;
    entry.line            = t3_line;
    entry.sequence_number = t3_sequence;
    entry.fail            = t3_fail;
    entry.errors_only     = t3_errors_only;
    entry.corrected       = t3_corrected;
    entry.erasures        = t3_erasures;
  end

  // Entries are reset so that the output fields are known from reset on
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int i = 0; i < 4; i++)
        queue[i] <= '0;
    end else if (push) begin
      queue[write_pointer] <= entry;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_count   <= '0;
      out_valid     <= 1'b0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 2'd1;
      if (pop)
        read_pointer <= read_pointer + 2'd1;
      queue_count <= queue_count + 3'(push) - 3'(pop);
      out_valid   <= (queue_count + 3'(push) - 3'(pop)) != 3'd0;
    end
  end

  output_entry_t head;

  assign head            = queue[read_pointer];
  assign out_data        = head.data;
  assign out_two         = head.two;
  assign out_first       = head.first;
  assign out_last        = head.last;
  assign out_line        = head.line;
  assign out_sequence    = head.sequence_number;
  assign out_fail        = head.fail;
  assign out_errors_only = head.errors_only;
  assign out_corrected   = head.corrected;
  assign out_erasures    = head.erasures;

  assign empty = !t1_valid && !t2_valid && !t3_valid && queue_count == 3'd0;

endmodule

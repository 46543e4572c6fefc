// ----------------------------------------------------------------------------
// rs_lane.sv    Reed-Solomon errors-and-erasures decoder lane
// ----------------------------------------------------------------------------

module rs_lane
  import rosella_pkg::*;
  import rs_pkg::*;
(
  input  logic          clk,
  input  logic          reset_n,
  input  logic          scan_en,
  input  logic          test_mode,

  // Codeword bytes from the lane feed
  input  logic          in_valid,
  output logic          in_ready,
  input  logic [7:0]    in_byte,
  input  logic          in_erasure,
  input  logic          in_first,
  input  logic          in_last,
  input  logic [2:0]    in_line,
  input  logic [2:0]    in_sequence,
  input  logic [7:0]    in_n,
  input  logic [4:0]    in_r,

  // Corrected data bytes to the output arbiter, two a cycle
  output logic          out_valid,
  input  logic          out_ready,
  output logic [15:0]   out_data,
  output logic          out_two,
  output logic          out_first,
  output logic          out_last,
  output logic [2:0]    out_line,
  output logic [2:0]    out_sequence,
  output logic          out_fail,
  output logic          out_errors_only,
  output logic [4:0]    out_corrected,
  output logic [5:0]    out_erasures,

  output logic          idle,

  input  bist_request_t bist_request,
  output logic          bist_fail
);

  // ==========================================================================
  // Input queue
  // ==========================================================================

  typedef struct packed {
    logic [7:0] data;
    logic       erasure;
    logic       first;
    logic       last;
    logic [2:0] line;
    logic [2:0] sequence_number;
    logic [7:0] length;
    logic [4:0] check_bytes;
  } input_entry_t;

  // Two entries let in_ready come from a register without a bubble
  input_entry_t input_queue [2];
  input_entry_t arriving;
  input_entry_t head;
  logic [1:0]   input_count;
  logic         input_write_pointer;
  logic         input_read_pointer;
  logic         input_push;
  logic         accept;
  logic [1:0]   input_count_next;

  assign input_push       = in_valid && in_ready;
  assign head             = input_queue[input_read_pointer];
  assign input_count_next = input_count + 2'(input_push) - 2'(accept);

  always_comb begin
    arriving.data            = in_byte;
    arriving.erasure         = in_erasure;
    arriving.first           = in_first;
    arriving.last            = in_last;
    arriving.line            = in_line;
    arriving.sequence_number = in_sequence;
    arriving.length          = in_n;
    arriving.check_bytes     = in_r;
  end

  always_ff @(posedge clk) begin
    if (input_push)
      input_queue[input_write_pointer] <= arriving;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      input_count         <= '0;
      input_write_pointer <= 1'b0;
      input_read_pointer  <= 1'b0;
      in_ready            <= 1'b0;
    end else begin
      input_count <= input_count_next;
      in_ready    <= input_count_next != 2'd2;
      if (input_push)
        input_write_pointer <= !input_write_pointer;
      if (accept)
        input_read_pointer <= !input_read_pointer;
    end
  end

  // ==========================================================================
  // Codeword intake
  // ==========================================================================

  logic                      solver_ready;
  logic                      solver_start;
  logic                      syndrome_full;
  logic                      set_move;
  logic [1:0]                set_count;
  logic [7:0]                write_position;
  logic [7:0]                data_length;
  logic                      receiving;
  codeword_info_t            intake_info;
  logic [5:0]                erasure_count;
  logic [7:0]                byte_position;
  logic                      data_byte;
  logic                      word_start;
  logic [8:0]                free_words;
  logic [7:0]                ring_word;
  logic [7:0]                byte_word;
  logic                      word_release;
  logic [SYNDROMES-1:0][7:0] syndrome;
  logic [SYNDROMES-1:0][7:0] erasure_list;
  logic [7:0]                locator_scale;

  // Only the K data bytes go to the buffer, packed as a ring of words. Each
  // codeword starts on a word of its own, so the output stage never reads a
  // word that is being written, since the macro has no collision handling.
  // A word is taken at its first byte and given back when it has been read.
  assign byte_position = head.first ? 8'd0 : write_position;
  assign data_byte     = head.first || write_position < data_length;
  assign word_start    = data_byte && byte_position[1:0] == 2'd0;
  assign byte_word     = word_start ? ring_word + 8'd1 : ring_word;

  // A finished set leaves the syndrome registers for the queue in the
  // cycle after the last byte, and a first byte may follow in that cycle.
  assign set_move = syndrome_full && set_count != 2'(SET_QUEUE);
  assign accept   = input_count != 2'd0
                    && (!head.first || !syndrome_full || set_move)
                    && (!word_start || free_words != 9'd0);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      syndrome_full  <= 1'b0;
      write_position <= '0;
      data_length    <= '0;
      receiving      <= 1'b0;
      intake_info    <= '0;
      free_words     <= 9'(RING_WORDS);
      ring_word      <= 8'(RING_WORDS - 1);
    end else begin
      syndrome_full <= (syndrome_full && !set_move) || (accept && head.last);
      free_words    <= free_words - 9'(accept && word_start) + 9'(word_release);

      if (accept) begin
        write_position <= byte_position + 8'd1;
        receiving      <= !head.last;
        ring_word      <= byte_word;
        if (head.first) begin
          data_length                 <= head.length - 8'(head.check_bytes);
          intake_info.line            <= head.line;
          intake_info.sequence_number <= head.sequence_number;
          intake_info.length          <= head.length;
          intake_info.check_bytes     <= head.check_bytes;
        end
      end
    end
  end

  rs_syndrome u_syndrome (
    .clk           (clk),
    .scan_en       (scan_en),
    .accept        (accept),
    .data          (head.data),
    .erasure       (head.erasure),
    .first         (head.first),
    .check_bytes   (head.first ? head.check_bytes : intake_info.check_bytes),
    .syndrome      (syndrome),
    .erasure_list  (erasure_list),
    .locator_scale (locator_scale),
    .erasure_count (erasure_count)
  );

  // ==========================================================================
  // Syndrome set queue
  // ==========================================================================

  syndrome_set_t finished_set;
  syndrome_set_t solver_set;
  syndrome_set_t set_entry [SET_QUEUE];
  logic          set_write_pointer;
  logic          set_read_pointer;

  always_comb begin
    finished_set.syndrome      = syndrome;
    finished_set.erasure_list  = erasure_list;
    finished_set.locator_scale = locator_scale;
    finished_set.info          = intake_info;
    finished_set.info.erasures = erasure_count;
  end

  // Entries are written once a codeword, so each has its own clock gate
  for (genvar e = 0; e < SET_QUEUE; e++) begin : g_set
    logic          entry_clk;
    syndrome_set_t stored;

    clock_gate u_set_gate (
      .clk         (clk),
      .enable      (set_move && set_write_pointer == 1'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      stored <= finished_set;

    assign set_entry[e] = stored;
  end

  assign solver_set   = set_entry[set_read_pointer];
  assign solver_start = set_count != 2'd0 && solver_ready;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      set_count         <= '0;
      set_write_pointer <= 1'b0;
      set_read_pointer  <= 1'b0;
    end else begin
      set_count <= set_count + 2'(set_move) - 2'(solver_start);
      if (set_move)
        set_write_pointer <= !set_write_pointer;
      if (solver_start)
        set_read_pointer <= !set_read_pointer;
    end
  end

  // ==========================================================================
  // Lane buffer
  // ==========================================================================

  logic        write_enable;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic [31:0] write_mask;
  logic        read_enable;
  logic [7:0]  read_address;
  logic [31:0] read_data;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_enable  <= 1'b0;
      write_address <= '0;
      write_data    <= '0;
      write_mask    <= '0;
    end else begin
      write_enable <= accept && data_byte;
      if (accept && data_byte) begin
        write_address <= byte_word;
        write_data    <= {4{head.data}};
        for (int lane = 0; lane < 4; lane++)
          write_mask[8*lane +: 8] <= {8{byte_position[1:0] == 2'(lane)}};
      end
    end
  end

  sram_2p_256x32 u_buffer (
    .clk           (clk),
    .test_mode     (test_mode),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .bist_request  (bist_request),
    .bist_fail     (bist_fail)
  );

  // ==========================================================================
  // Key-equation solver
  // ==========================================================================

  logic                          result_valid;
  logic                          result_take;
  logic [LOCATOR_TERMS-1:0][7:0] locator;
  logic [SYNDROMES-1:0][7:0]     evaluator;
  logic [4:0]                    locator_length;
  logic                          locator_ok;
  logic                          errors_only;
  codeword_info_t                result_info;

  rs_key_solver u_solver (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .ready          (solver_ready),
    .start          (solver_start),
    .syndrome       (solver_set.syndrome),
    .erasure_list   (solver_set.erasure_list),
    .locator_scale  (solver_set.locator_scale),
    .info_in        (solver_set.info),
    .result_valid   (result_valid),
    .result_take    (result_take),
    .locator        (locator),
    .evaluator      (evaluator),
    .locator_length (locator_length),
    .locator_ok     (locator_ok),
    .errors_only    (errors_only),
    .info_out       (result_info)
  );

  // ==========================================================================
  // Chien search, Forney and error store
  // ==========================================================================

  logic                          store_write_even;
  logic                          store_write_odd;
  logic [CONTEXT_BITS-1:0]       store_write_bank;
  logic [2:0]                    store_row_even;
  logic [2:0]                    store_row_odd;
  logic [15:0]                   store_word_even;
  logic [15:0]                   store_word_odd;
  logic [CONTEXT_BITS-1:0]       store_read_bank;
  logic [STORE_ENTRIES-1:0]      store_read_select;
  logic [7:0]                    store_next_position;
  logic [7:0]                    store_next_value;
  logic [7:0]                    store_second_position;
  logic [7:0]                    store_second_value;
  logic [CONTEXTS-1:0]           outcome_valid;
  codeword_info_t [CONTEXTS-1:0] outcome_info;
  logic [CONTEXTS-1:0]           outcome_fail;
  logic [CONTEXTS-1:0]           outcome_errors_only;
  logic [CONTEXTS-1:0][4:0]      outcome_corrected;
  logic [CONTEXTS-1:0][4:0]      outcome_count;
  logic [CONTEXTS-1:0]           outcome_release;
  logic                          search_empty;
  logic                          output_empty;

  rs_chien_forney u_search (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .result_valid        (result_valid),
    .result_take         (result_take),
    .locator             (locator),
    .evaluator           (evaluator),
    .locator_length      (locator_length),
    .locator_ok          (locator_ok),
    .errors_only         (errors_only),
    .info_in             (result_info),
    .store_write_even    (store_write_even),
    .store_write_odd     (store_write_odd),
    .store_bank          (store_write_bank),
    .store_row_even      (store_row_even),
    .store_row_odd       (store_row_odd),
    .store_word_even     (store_word_even),
    .store_word_odd      (store_word_odd),
    .outcome_valid       (outcome_valid),
    .outcome_info        (outcome_info),
    .outcome_fail        (outcome_fail),
    .outcome_errors_only (outcome_errors_only),
    .outcome_corrected   (outcome_corrected),
    .outcome_count       (outcome_count),
    .outcome_release     (outcome_release),
    .empty               (search_empty)
  );

  rs_error_store u_store (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .write_even      (store_write_even),
    .write_odd       (store_write_odd),
    .write_bank      (store_write_bank),
    .write_row_even  (store_row_even),
    .write_row_odd   (store_row_odd),
    .write_word_even (store_word_even),
    .write_word_odd  (store_word_odd),
    .read_bank       (store_read_bank),
    .read_select     (store_read_select),
    .next_position   (store_next_position),
    .next_value      (store_next_value),
    .second_position (store_second_position),
    .second_value    (store_second_value)
  );

  // ==========================================================================
  // Read-back and output
  // ==========================================================================

  rs_output u_output (
    .clk                 (clk),
    .reset_n             (reset_n),
    .outcome_valid       (outcome_valid),
    .outcome_info        (outcome_info),
    .outcome_fail        (outcome_fail),
    .outcome_errors_only (outcome_errors_only),
    .outcome_corrected   (outcome_corrected),
    .outcome_count       (outcome_count),
    .outcome_release     (outcome_release),
    .word_release        (word_release),
    .store_bank          (store_read_bank),
    .store_select        (store_read_select),
    .next_position       (store_next_position),
    .next_value          (store_next_value),
    .second_position     (store_second_position),
    .second_value        (store_second_value),
    .read_enable         (read_enable),
    .read_address        (read_address),
    .read_data           (read_data),
    .out_valid           (out_valid),
    .out_ready           (out_ready),
    .out_data            (out_data),
    .out_two             (out_two),
    .out_first           (out_first),
    .out_last            (out_last),
    .out_line            (out_line),
    .out_sequence        (out_sequence),
    .out_fail            (out_fail),
    .out_errors_only     (out_errors_only),
    .out_corrected       (out_corrected),
    .out_erasures        (out_erasures),
    .empty               (output_empty)
  );

  // ==========================================================================
  // Lane status
  // ==========================================================================

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      idle <= 1'b1;
    else
      idle <= input_count == 2'd0 && !receiving && !syndrome_full && set_count == 2'd0 && solver_ready
              && !result_valid && search_empty && outcome_valid == '0 && output_empty;
  end

endmodule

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
    logic [6:0] words;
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
  logic [7:0]   arriving_data_length;

  assign input_push           = in_valid && in_ready;
  assign head                 = input_queue[input_read_pointer];
  assign input_count_next     = input_count + 2'(input_push) - 2'(accept);
  assign arriving_data_length = in_n - 8'(in_r);

  // Ring words of a codeword: its data words, then one descriptor word and
  // R/2 words of syndromes and erasure locators
  always_comb begin
    arriving.data            = in_byte;
    arriving.erasure         = in_erasure;
    arriving.first           = in_first;
    arriving.last            = in_last;
    arriving.line            = in_line;
    arriving.sequence_number = in_sequence;
    arriving.length          = in_n;
    arriving.check_bytes     = in_r;
    arriving.words           = 7'((9'(arriving_data_length) + 9'd3) >> 2) + 7'd1 + 7'(in_r[4:1]);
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
  logic                      writer_busy;
  logic [7:0]                write_position;
  logic [7:0]                data_length;
  logic                      receiving;
  codeword_info_t            intake_info;
  logic [5:0]                erasure_count;
  logic [7:0]                byte_position;
  logic [7:0]                byte_data_length;
  logic                      data_byte;
  logic                      word_done;
  logic [8:0]                free_words;
  logic [7:0]                next_word;
  logic [7:0]                data_base;
  logic [7:0]                set_base;
  logic [7:0]                byte_word;
  logic [2:0][7:0]           gathered;
  logic                      word_release;
  logic [3:0]                set_release;
  logic [SYNDROMES-1:0][7:0] syndrome;
  logic [SYNDROMES-1:0][7:0] erasure_list;
  logic [7:0]                locator_scale;

  // The buffer holds each codeword's K data bytes from a word of its own,
  // followed by its finished set. All its words are taken at the first
  // byte, and they come back in ring order as the output stage reads or
  // passes them.
  assign byte_position    = head.first ? 8'd0 : write_position;
  assign byte_data_length = head.first ? head.length - 8'(head.check_bytes) : data_length;
  assign data_byte        = head.first || write_position < data_length;
  assign word_done        = data_byte && (byte_position[1:0] == 2'd3 || byte_position + 8'd1 == byte_data_length);
  assign byte_word        = (head.first ? next_word : data_base) + 8'(byte_position[7:2]);

  // A finished set leaves the syndrome registers for the writer in the
  // cycle after the last byte, and a first byte may follow in that cycle.
  assign set_move = syndrome_full && !writer_busy;
  assign accept   = input_count != 2'd0
                    && (!head.first || ((!syndrome_full || set_move) && free_words >= 9'(head.words)));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      syndrome_full  <= 1'b0;
      write_position <= '0;
      data_length    <= '0;
      receiving      <= 1'b0;
      intake_info    <= '0;
      free_words     <= 9'(RING_WORDS);
      next_word      <= '0;
      data_base      <= '0;
      set_base       <= '0;
    end else begin
      syndrome_full <= (syndrome_full && !set_move) || (accept && head.last);
      free_words    <= free_words - ((accept && head.first) ? 9'(head.words) : 9'd0)
                       + 9'(word_release) + 9'(set_release);

      if (accept) begin
        write_position <= byte_position + 8'd1;
        receiving      <= !head.last;
        if (head.first) begin
          next_word                   <= next_word + 8'(head.words);
          data_base                   <= next_word;
          set_base                    <= next_word + 8'((9'(byte_data_length) + 9'd3) >> 2);
          data_length                 <= byte_data_length;
          intake_info.line            <= head.line;
          intake_info.sequence_number <= head.sequence_number;
          intake_info.length          <= head.length;
          intake_info.check_bytes     <= head.check_bytes;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && data_byte && byte_position[1:0] != 2'd3)
      gathered[byte_position[1:0]] <= head.data;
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
  // Set writer
  // ==========================================================================

  // The finished set goes to the buffer in 1 + R/2 words: word 0 holds the
  // descriptor and the locator scale, and word w the syndromes and erasure
  // locators 2w-2 and 2w-1. Data words go first, so the writer takes the
  // three cycles in four that the intake leaves free.
  syndrome_set_t finished_set;
  syndrome_set_t written_set;
  logic          writer_clk;
  logic [7:0]    writer_base;
  logic [3:0]    writer_last;
  logic [3:0]    writer_word;
  logic [31:0]   writer_data;
  logic          pointer_push;
  logic          pointer_full;
  logic          data_write;
  logic          set_write;

  always_comb begin
    finished_set.syndrome      = syndrome;
    finished_set.erasure_list  = erasure_list;
    finished_set.locator_scale = locator_scale;
    finished_set.info          = intake_info;
    finished_set.info.erasures = erasure_count;
  end

  clock_gate u_writer_gate (
    .clk         (clk),
    .enable      (set_move),
    .test_enable (scan_en),
    .gated_clk   (writer_clk)
  );

  always_ff @(posedge writer_clk)
    written_set <= finished_set;

  always_comb begin
    writer_data = {4'd0, written_set.locator_scale, written_set.info.erasures, written_set.info.length,
                   written_set.info.sequence_number, written_set.info.line};
    for (int w = 1; w <= SYNDROMES / 2; w++)
      if (writer_word == 4'(w))
        writer_data = {written_set.erasure_list[2*w-1], written_set.erasure_list[2*w-2],
                       written_set.syndrome[2*w-1], written_set.syndrome[2*w-2]};
  end

  assign data_write   = accept && word_done;
  assign set_write    = writer_busy && !data_write && (writer_word != writer_last || !pointer_full);
  assign pointer_push = set_write && writer_word == writer_last;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      writer_busy <= 1'b0;
      writer_base <= '0;
      writer_last <= '0;
      writer_word <= '0;
    end else if (set_move) begin
      writer_busy <= 1'b1;
      writer_base <= set_base;
      writer_last <= intake_info.check_bytes[4:1];
      writer_word <= '0;
    end else if (set_write) begin
      writer_word <= writer_word + 4'd1;
      if (pointer_push)
        writer_busy <= 1'b0;
    end
  end

  // ==========================================================================
  // Set pointer queue
  // ==========================================================================

  logic [SET_POINTERS-1:0][7:0] pointer_base;
  logic [SET_POINTERS-1:0][3:0] pointer_last;
  logic [POINTER_BITS-1:0]      pointer_write;
  logic [POINTER_BITS-1:0]      pointer_read;
  logic [POINTER_BITS:0]        pointer_count;
  logic                         pointer_pop;

  assign pointer_full = pointer_count == (POINTER_BITS+1)'(SET_POINTERS);

  always_ff @(posedge clk) begin
    if (pointer_push) begin
      pointer_base[pointer_write] <= writer_base;
      pointer_last[pointer_write] <= writer_last;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pointer_write <= '0;
      pointer_read  <= '0;
      pointer_count <= '0;
    end else begin
      pointer_count <= pointer_count + (POINTER_BITS+1)'(pointer_push) - (POINTER_BITS+1)'(pointer_pop);
      if (pointer_push)
        pointer_write <= pointer_write + 1'b1;
      if (pointer_pop)
        pointer_read <= pointer_read + 1'b1;
    end
  end

  // ==========================================================================
  // Set loader
  // ==========================================================================

  // The next set is read back into the solver's input register in the
  // cycles in which the output stage does not read. Each word is first
  // registered at the macro's pins like the output stage's read word, and
  // moves on to the solver's input register in the cycle after.
  syndrome_set_t solver_set;
  logic          output_read_request;
  logic          load_active;
  logic [7:0]    load_base;
  logic [3:0]    load_last;
  logic [3:0]    load_word;
  logic          load_issue;
  logic          set_ready;
  logic          loader_read_enable;
  logic [7:0]    loader_read_address;
  logic [3:0]    loader_read_word;
  logic          loader_read_last;
  logic          capture;
  logic [3:0]    capture_word;
  logic          capture_last;
  logic [31:0]   read_data;
  logic [31:0]   loader_word;
  logic          store;
  logic [3:0]    store_word;
  logic          store_last;
  logic          capture_pending;

  assign capture_pending = loader_read_enable || capture || store;
  assign pointer_pop  = !load_active && !set_ready && !capture_pending && pointer_count != '0;
  assign load_issue   = load_active && !output_read_request;
  assign solver_start = set_ready && solver_ready;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      load_active         <= 1'b0;
      load_base           <= '0;
      load_last           <= '0;
      load_word           <= '0;
      set_ready           <= 1'b0;
      loader_read_enable  <= 1'b0;
      loader_read_address <= '0;
      loader_read_word    <= '0;
      loader_read_last    <= 1'b0;
      capture             <= 1'b0;
      capture_word        <= '0;
      capture_last        <= 1'b0;
      store               <= 1'b0;
      store_word          <= '0;
      store_last          <= 1'b0;
    end else begin
      if (pointer_pop) begin
        load_active <= 1'b1;
        load_base   <= pointer_base[pointer_read];
        load_last   <= pointer_last[pointer_read];
        load_word   <= '0;
      end else if (load_issue) begin
        load_word <= load_word + 4'd1;
        if (load_word == load_last)
          load_active <= 1'b0;
      end

      loader_read_enable <= load_issue;
      if (load_issue) begin
        loader_read_address <= load_base + 8'(load_word);
        loader_read_word    <= load_word;
        loader_read_last    <= load_word == load_last;
      end
      capture      <= loader_read_enable;
      capture_word <= loader_read_word;
      capture_last <= loader_read_enable && loader_read_last;
      store        <= capture;
      store_word   <= capture_word;
      store_last   <= capture && capture_last;

      if (solver_start)
        set_ready <= 1'b0;
      else if (store && store_last)
        set_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk)
    if (capture)
      loader_word <= read_data;

  // Words are written once a set, so each has its own clock gate
  logic        descriptor_clk;
  logic [27:0] descriptor;
  logic [4:0]  descriptor_check_bytes;

  clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (store && store_word == 4'd0),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    descriptor             <= loader_word[27:0];
    descriptor_check_bytes <= {load_last, 1'b0};
  end

  assign {solver_set.locator_scale, solver_set.info.erasures, solver_set.info.length,
          solver_set.info.sequence_number, solver_set.info.line} = descriptor;
  assign solver_set.info.check_bytes = descriptor_check_bytes;

  for (genvar w = 1; w <= SYNDROMES / 2; w++) begin : g_set_word
    logic        word_clk;
    logic [31:0] stored;

    clock_gate u_word_gate (
      .clk         (clk),
      .enable      (store && store_word == 4'(w)),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk)
      stored <= loader_word;

    assign {solver_set.erasure_list[2*w-1], solver_set.erasure_list[2*w-2],
            solver_set.syndrome[2*w-1], solver_set.syndrome[2*w-2]} = stored;
  end

  // ==========================================================================
  // Lane buffer
  // ==========================================================================

  logic        write_enable;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic        output_read_enable;
  logic [7:0]  output_read_address;
  logic        read_enable;
  logic [7:0]  read_address;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_enable  <= 1'b0;
      write_address <= '0;
      write_data    <= '0;
    end else begin
      write_enable <= data_write || set_write;
      if (data_write) begin
        write_address <= byte_word;
        write_data    <= {head.data,
                          byte_position[1:0] == 2'd2 ? head.data : gathered[2],
                          byte_position[1:0] == 2'd1 ? head.data : gathered[1],
                          byte_position[1:0] == 2'd0 ? head.data : gathered[0]};
      end else if (set_write) begin
        write_address <= writer_base + 8'(writer_word);
        write_data    <= writer_data;
      end
    end
  end

  // The two readers never request in one cycle
  assign read_enable  = output_read_enable || loader_read_enable;
  assign read_address = loader_read_enable ? loader_read_address : output_read_address;

  sram_2p_256x32 u_buffer (
    .clk           (clk),
    .test_mode     (test_mode),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    ('1),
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
    .set_release         (set_release),
    .store_bank          (store_read_bank),
    .store_select        (store_read_select),
    .next_position       (store_next_position),
    .next_value          (store_next_value),
    .second_position     (store_second_position),
    .second_value        (store_second_value),
    .read_request        (output_read_request),
    .read_enable         (output_read_enable),
    .read_address        (output_read_address),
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
      idle <= input_count == 2'd0 && !receiving && !syndrome_full && !writer_busy && pointer_count == '0
              && !load_active && !capture_pending && !set_ready && solver_ready
              && !result_valid && search_empty && outcome_valid == '0 && output_empty;
  end

endmodule

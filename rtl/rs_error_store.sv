// ----------------------------------------------------------------------------
// rs_error_store.sv    Three banks of byte corrections
// ----------------------------------------------------------------------------

module rs_error_store
  import rs_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,

  input  logic                     write_even,
  input  logic                     write_odd,
  input  logic [CONTEXT_BITS-1:0]  write_bank,
  input  logic [2:0]               write_row_even,
  input  logic [2:0]               write_row_odd,
  input  logic [15:0]              write_word_even,
  input  logic [15:0]              write_word_odd,

  input  logic [CONTEXT_BITS-1:0]  read_bank,
  input  logic [STORE_ENTRIES-1:0] read_select,
  output logic [7:0]               next_position,
  output logic [7:0]               next_value,
  output logic [7:0]               second_position,
  output logic [7:0]               second_value
);

  // Entry 2r + 1 is row r of the odd half. The search writes up to two
  // consecutive entries a cycle, which always fall in different halves,
  // and the output stage reads the entry it selects and the one below.

  localparam int ROWS = STORE_ENTRIES / 2;

  // ==========================================================================
  // Write registers
  // ==========================================================================

  // Writes land one cycle late, with the entry select already decoded, so
  // that every entry gate sees a single flop. The output stage reads a
  // bank no sooner than three cycles after its last write.
  logic [CONTEXTS-1:0][1:0][ROWS-1:0] entry_write;
  logic [1:0][15:0]                   write_word;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      entry_write <= '0;
    end else begin
      for (int b = 0; b < CONTEXTS; b++) begin
        for (int r = 0; r < ROWS; r++) begin
          entry_write[b][0][r] <= write_even && write_bank == CONTEXT_BITS'(b) && write_row_even == 3'(r);
          entry_write[b][1][r] <= write_odd && write_bank == CONTEXT_BITS'(b) && write_row_odd == 3'(r);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_even)
      write_word[0] <= write_word_even;
    if (write_odd)
      write_word[1] <= write_word_odd;
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  // Entries are written at most 16 times a codeword, so each one gets its
  // own clock gate instead of a hold multiplexer.
  logic [15:0] entry [CONTEXTS][STORE_ENTRIES];

  for (genvar b = 0; b < CONTEXTS; b++) begin : g_bank
    for (genvar e = 0; e < STORE_ENTRIES; e++) begin : g_entry
      logic        entry_clk;
      logic [15:0] stored;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (entry_write[b][e % 2][e / 2]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk)
        stored <= write_word[e % 2];

      assign entry[b][e] = stored;
    end
  end

  // ==========================================================================
  // Read select
  // ==========================================================================

  // The selected entry and the one below it are read through the same
  // one-hot select, each half taking whichever of the two it holds.
  logic [CONTEXTS-1:0]      bank_select;
  logic [STORE_ENTRIES-1:0] pair_select;
  logic [1:0][15:0]         half_word;
  logic                     select_odd;

  always_comb begin
    for (int b = 0; b < CONTEXTS; b++)
      bank_select[b] = read_bank == CONTEXT_BITS'(b);
    for (int e = 0; e < STORE_ENTRIES; e++)
      pair_select[e] = read_select[e] || (e < STORE_ENTRIES - 1 && read_select[(e + 1) % STORE_ENTRIES]);
    half_word = '0;
    for (int b = 0; b < CONTEXTS; b++)
      for (int e = 0; e < STORE_ENTRIES; e++)
        if (bank_select[b] && pair_select[e])
          half_word[e % 2] |= entry[b][e];
    select_odd = 1'b0;
    for (int e = 1; e < STORE_ENTRIES; e += 2)
      select_odd |= read_select[e];
  end

  assign {next_position, next_value}     = half_word[select_odd];
  assign {second_position, second_value} = half_word[!select_odd];

endmodule

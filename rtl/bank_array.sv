// ----------------------------------------------------------------------------
// bank_array.sv    Deinterleaver banks, access arbitration and read registers
// ----------------------------------------------------------------------------

module bank_array
  import rosella_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  test_mode,

  // Lane reads, port 0 older than port 1
  input  logic                  read_valid  [LANES][2],
  input  logic [3:0]            read_bank   [LANES][2],
  input  logic [9:0]            read_row    [LANES][2],
  input  logic [1:0]            read_lane   [LANES][2],
  input  logic [BANKS-1:0]      read_target [LANES][2],
  input  logic                  read_share  [LANES],
  input  logic [4:0]            read_waiting [LANES],
  output logic                  read_grant  [LANES][2],
  output logic [7:0]            return_byte  [LANES][2],

  // Byte writes, up to four a chunk
  input  logic                  write_push,
  input  logic [3:0]            write_mask,
  input  logic [3:0]            write_bank  [4],
  input  logic [9:0]            write_row   [4],
  input  logic [1:0]            write_lane  [4],
  input  logic [7:0]            write_byte  [4],
  input  logic [3:0]            write_join  [4],
  input  logic [4:0]            write_tag,
  output logic                  write_ready,
  output logic                  retire_valid,
  output logic [4:0]            retire_tag,
  output logic                  write_idle,

  input  bist_request_t         bist_request,
  output logic [BANKS-1:0]      bist_fail
);

  localparam int REQUESTS   = 2 * LANES;
  localparam int OWNER_BITS = 3;

  // ==========================================================================
  // Read arbitration
  // ==========================================================================

  // Port 0 of every lane is ranked ahead of any port 1, and the first lane
  // alternates each cycle. Port 1 goes only behind its own port 0 to keep
  // each lane's reads in order. A port 1 in the word of its own port 0
  // shares that access and returns a second byte of the word, so that a
  // line with I = 1 can still read two bytes a cycle from one bank.
  logic                first_lane;
  logic [BANKS-1:0]    read_taken;
  logic [BANKS-1:0]    read_select;
  logic [9:0]          read_address [BANKS];
  logic [OWNER_BITS-1:0]  read_owner   [BANKS];
  logic [1:0]          read_byte    [BANKS];
  logic [BANKS-1:0]    read_second;
  logic [1:0]          read_second_byte [BANKS];

  // Both rankings are worked out in full and the alternating bit only picks
  // one at the end, so its fanout stays off the ranking logic.
  logic [BANKS-1:0]       ranked_taken   [2];
  logic [9:0]             ranked_address [2][BANKS];
  logic [OWNER_BITS-1:0]  ranked_owner   [2][BANKS];
  logic [1:0]             ranked_byte    [2][BANKS];
  logic [BANKS-1:0]       ranked_second  [2];
  logic [1:0]             ranked_second_byte [2][BANKS];
  logic                   ranked_grant   [2][LANES][2];

  always_comb begin
    for (int order = 0; order < 2; order++) begin
      ranked_taken[order]  = '0;
      ranked_second[order] = '0;
      for (int b = 0; b < BANKS; b++) begin
        ranked_address[order][b]     = '0;
        ranked_owner[order][b]       = '0;
        ranked_byte[order][b]        = '0;
        ranked_second_byte[order][b] = '0;
      end
      for (int k = 0; k < LANES; k++) begin
        ranked_grant[order][k][0] = 1'b0;
        ranked_grant[order][k][1] = 1'b0;
      end
      for (int rank = 0; rank < REQUESTS; rank++) begin
        int port;
        int lane;
        port = rank / LANES;
        lane = (rank % LANES + order) % LANES;
        if (port == 1 && read_valid[lane][1] && read_share[lane] && ranked_grant[order][lane][0]) begin
          ranked_grant[order][lane][1]                    = 1'b1;
          ranked_second[order][read_bank[lane][1]]        = 1'b1;
          ranked_second_byte[order][read_bank[lane][1]]   = read_lane[lane][1];
        end else if (read_valid[lane][port] && !ranked_taken[order][read_bank[lane][port]] &&
                     (port == 0 || ranked_grant[order][lane][0])) begin
          ranked_grant[order][lane][port]              = 1'b1;
          ranked_taken[order][read_bank[lane][port]]   = 1'b1;
          ranked_address[order][read_bank[lane][port]] = read_row[lane][port];
          ranked_owner[order][read_bank[lane][port]]   = OWNER_BITS'(lane * 2 + port);
          ranked_byte[order][read_bank[lane][port]]    = read_lane[lane][port];
        end
      end
    end
  end

  always_comb begin
    read_taken  = first_lane ? ranked_taken[1] : ranked_taken[0];
    read_second = first_lane ? ranked_second[1] : ranked_second[0];
    for (int b = 0; b < BANKS; b++) begin
      read_address[b]     = first_lane ? ranked_address[1][b] : ranked_address[0][b];
      read_owner[b]       = first_lane ? ranked_owner[1][b] : ranked_owner[0][b];
      read_byte[b]        = first_lane ? ranked_byte[1][b] : ranked_byte[0][b];
      read_second_byte[b] = first_lane ? ranked_second_byte[1][b] : ranked_second_byte[0][b];
    end
    for (int k = 0; k < LANES; k++) begin
      read_grant[k][0] = first_lane ? ranked_grant[1][k][0] : ranked_grant[0][k][0];
      read_grant[k][1] = first_lane ? ranked_grant[1][k][1] : ranked_grant[0][k][1];
    end
    read_select = read_taken;
  end

  // The feed with more bytes waiting for a read goes first, so that a feed
  // that lost a bank meeting catches up before its buffer runs dry. On a tie
  // the first lane alternates.
  logic waiting_tie;
  logic waiting_second;

  if (LANES == 2) begin : g_waiting
    assign waiting_tie    = read_waiting[0] == read_waiting[1];
    assign waiting_second = read_waiting[1] > read_waiting[0];
  end else begin : g_alternate
    assign waiting_tie    = 1'b1;
    assign waiting_second = 1'b0;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      first_lane <= 1'b0;
    else if (LANES > 1)
      first_lane <= waiting_tie ? !first_lane : waiting_second;
  end

  // ==========================================================================
  // Write queue
  // ==========================================================================

  localparam int SLOTS = 3;

  logic        slot_valid   [SLOTS];
  logic [3:0]  slot_pending [SLOTS];
  logic [3:0]  slot_bank    [SLOTS][4];
  logic [9:0]  slot_row     [SLOTS][4];
  logic [1:0]  slot_lane    [SLOTS][4];
  logic [7:0]  slot_byte    [SLOTS][4];
  logic [3:0]  slot_join    [SLOTS][4];
  logic [4:0]  slot_tag     [SLOTS];
  logic [1:0]  used;

  // The queue shifts on every retire, so slot 0 is always the head and
  // slot 1 the next. The bank compares then start straight from registers.
  localparam logic [1:0] HEAD   = 2'd0;
  localparam logic [1:0] SECOND = 2'd1;

  // A write keeps off every bank that a lane asks for, granted or not, which
  // keeps the read ranking out of the write path. The requested banks come
  // decoded from the feed registers, because a decode here was merged with
  // the ranked one and put the lane order on the write path.
  logic [BANKS-1:0] read_request;

  always_comb begin
    read_request = '0;
    for (int k = 0; k < LANES; k++)
      for (int port = 0; port < 2; port++)
        read_request = read_request | read_target[k][port];
  end

  // Only the two oldest slots compete for banks, head bytes 0..3 first.
  // Bytes of one slot that share a bank word go together as one masked
  // write, which lets a line with I < 4 write a whole chunk in one cycle.
  logic        candidate_want [8];
  logic [3:0]  candidate_bank [8];
  logic        candidate_go   [8];

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      logic [1:0] s;
      s = (c < 4) ? HEAD : SECOND;
      candidate_want[c] = slot_valid[s] && slot_pending[s][c % 4];
      candidate_bank[c] = slot_bank[s][c % 4];
    end
    for (int c = 0; c < 8; c++) begin
      logic [1:0] s;
      s = (c < 4) ? HEAD : SECOND;
      candidate_go[c] = candidate_want[c] && !read_request[candidate_bank[c]];
      for (int older = 0; older < c; older++)
        if (candidate_want[older] && candidate_bank[older] == candidate_bank[c] &&
            !(older / 4 == c / 4 && slot_join[s][c % 4][older % 4]))
          candidate_go[c] = 1'b0;
    end
  end

  logic [BANKS-1:0] write_select;
  logic [9:0]       write_address [BANKS];
  logic [3:0]       write_lanes   [BANKS];
  logic [31:0]      write_value   [BANKS];

  always_comb begin
    write_select = '0;
    for (int b = 0; b < BANKS; b++) begin
      write_address[b] = '0;
      write_lanes[b]   = '0;
      write_value[b]   = '0;
    end
    for (int c = 0; c < 8; c++) begin
      logic [1:0] s;
      s = (c < 4) ? HEAD : SECOND;
      for (int b = 0; b < BANKS; b++) begin
        if (candidate_go[c] && candidate_bank[c] == 4'(b)) begin
          write_select[b]  = 1'b1;
          write_address[b] = slot_row[s][c % 4];
          for (int lane = 0; lane < 4; lane++) begin
            if (slot_lane[s][c % 4] == 2'(lane)) begin
              write_lanes[b][lane]          = 1'b1;
              write_value[b][8 * lane +: 8] = slot_byte[s][c % 4];
            end
          end
        end
      end
    end
  end

  // The head slot retires in the cycle of its last write. Its bytes are then
  // in the banks before any read that its tag can release.
  logic [3:0] head_left;

  always_comb begin
    head_left = slot_pending[HEAD];
    for (int c = 0; c < 4; c++)
      if (candidate_go[c])
        head_left[c] = 1'b0;
  end

  assign write_ready  = used != 2'(SLOTS);
  assign retire_valid = slot_valid[HEAD] && head_left == 4'd0;
  assign retire_tag   = slot_tag[HEAD];
  assign write_idle   = used == 2'd0;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      used <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        slot_valid[s]   <= 1'b0;
        slot_pending[s] <= '0;
        slot_tag[s]     <= '0;
        for (int b = 0; b < 4; b++) begin
          slot_bank[s][b] <= '0;
          slot_row[s][b]  <= '0;
          slot_lane[s][b] <= '0;
          slot_byte[s][b] <= '0;
          slot_join[s][b] <= '0;
        end
      end
    end else begin
      logic [3:0] pending [SLOTS];
      logic [1:0] tail;

      pending[0] = head_left;
      pending[1] = slot_pending[1];
      pending[2] = slot_pending[2];
      for (int c = 4; c < 8; c++)
        if (candidate_go[c])
          pending[1][c % 4] = 1'b0;

      if (retire_valid) begin
        for (int s = 0; s < SLOTS - 1; s++) begin
          slot_valid[s]   <= slot_valid[s + 1];
          slot_pending[s] <= pending[s + 1];
          slot_tag[s]     <= slot_tag[s + 1];
          slot_bank[s]    <= slot_bank[s + 1];
          slot_row[s]     <= slot_row[s + 1];
          slot_lane[s]    <= slot_lane[s + 1];
          slot_byte[s]    <= slot_byte[s + 1];
          slot_join[s]    <= slot_join[s + 1];
        end
        slot_valid[SLOTS - 1] <= 1'b0;
        tail = used - 2'd1;
      end else begin
        for (int s = 0; s < SLOTS; s++)
          slot_pending[s] <= pending[s];
        tail = used;
      end

      if (write_push && write_ready) begin
        slot_valid[tail]   <= 1'b1;
        slot_pending[tail] <= write_mask;
        slot_tag[tail]     <= write_tag;
        for (int b = 0; b < 4; b++) begin
          slot_bank[tail][b] <= write_bank[b];
          slot_row[tail][b]  <= write_row[b];
          slot_lane[tail][b] <= write_lane[b];
          slot_byte[tail][b] <= write_byte[b];
          slot_join[tail][b] <= write_join[b];
        end
      end

      used <= used + 2'(write_push && write_ready) - 2'(retire_valid);
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [31:0]           bank_data    [BANKS];
  logic [BANKS-1:0]      driven_valid;
  logic [OWNER_BITS-1:0] driven_owner [BANKS];
  logic [1:0]            driven_byte  [BANKS];
  logic [BANKS-1:0]      issued_valid;
  logic [OWNER_BITS-1:0] issued_owner [BANKS];
  logic [1:0]            issued_byte  [BANKS];
  logic [BANKS-1:0]      held_valid;
  logic [OWNER_BITS-1:0] held_owner   [BANKS];
  logic [1:0]            held_byte    [BANKS];
  logic [BANKS-1:0]      driven_second;
  logic [BANKS-1:0]      issued_second;
  logic [BANKS-1:0]      held_second;
  logic [1:0]            driven_second_byte [BANKS];
  logic [1:0]            issued_second_byte [BANKS];
  logic [1:0]            held_second_byte   [BANKS];

  // The macro inputs come straight from registers, which leaves the whole
  // cycle for the wire from the arbiter to the bank strips.
  logic [BANKS-1:0]      port_enable;
  logic [BANKS-1:0]      port_write;
  logic [9:0]            port_address [BANKS];
  logic [31:0]           port_value   [BANKS];
  logic [3:0]            port_lanes   [BANKS];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      port_enable <= '0;
      port_write  <= '0;
      for (int b = 0; b < BANKS; b++) begin
        port_address[b] <= '0;
        port_value[b]   <= '0;
        port_lanes[b]   <= '0;
      end
    end else begin
      port_enable <= read_select | write_select;
      port_write  <= write_select;
      for (int b = 0; b < BANKS; b++) begin
        port_address[b] <= write_select[b] ? write_address[b] : read_address[b];
        port_value[b]   <= write_value[b];
        port_lanes[b]   <= write_lanes[b];
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [31:0] macro_data;

    sram_1024x32 u_bank (
      .clk          (clk),
      .test_mode    (test_mode),
      .enable       (port_enable[b]),
      .write_enable (port_write[b]),
      .address      (port_address[b]),
      .write_data   (port_value[b]),
      .write_mask   ({{8{port_lanes[b][3]}}, {8{port_lanes[b][2]}},
                      {8{port_lanes[b][1]}}, {8{port_lanes[b][0]}}}),
      .read_data    (macro_data),
      .bist_request (bist_request),
      .bist_fail    (bist_fail[b])
    );

    // Read register at the macro pins, a data register without reset
    always_ff @(posedge clk) begin
      if (issued_valid[b])
        bank_data[b] <= macro_data;
    end
  end

  // Owner pipeline beside the read registers
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      driven_valid  <= '0;
      issued_valid  <= '0;
      held_valid    <= '0;
      driven_second <= '0;
      issued_second <= '0;
      held_second   <= '0;
      for (int b = 0; b < BANKS; b++) begin
        driven_owner[b]       <= '0;
        driven_byte[b]        <= '0;
        issued_owner[b]       <= '0;
        issued_byte[b]        <= '0;
        held_owner[b]         <= '0;
        held_byte[b]          <= '0;
        driven_second_byte[b] <= '0;
        issued_second_byte[b] <= '0;
        held_second_byte[b]   <= '0;
      end
    end else begin
      driven_valid  <= read_select;
      issued_valid  <= driven_valid;
      held_valid    <= issued_valid;
      driven_second <= read_second;
      issued_second <= driven_second;
      held_second   <= issued_second;
      for (int b = 0; b < BANKS; b++) begin
        driven_owner[b]       <= read_owner[b];
        driven_byte[b]        <= read_byte[b];
        issued_owner[b]       <= driven_owner[b];
        issued_byte[b]        <= driven_byte[b];
        held_owner[b]         <= issued_owner[b];
        held_byte[b]          <= issued_byte[b];
        driven_second_byte[b] <= read_second_byte[b];
        issued_second_byte[b] <= driven_second_byte[b];
        held_second_byte[b]   <= issued_second_byte[b];
      end
    end
  end

  // ==========================================================================
  // Bank and byte select
  // ==========================================================================

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      for (int port = 0; port < 2; port++) begin
        return_byte[k][port]  = '0;
        for (int b = 0; b < BANKS; b++) begin
          if (held_valid[b] && held_owner[b] == OWNER_BITS'(k * 2 + port))
            return_byte[k][port] = return_byte[k][port] | bank_data[b][8*held_byte[b] +: 8];
          if (port == 1 && held_second[b] && held_owner[b] == OWNER_BITS'(k * 2))
            return_byte[k][1] = return_byte[k][1] | bank_data[b][8*held_second_byte[b] +: 8];
        end
      end
    end
  end

endmodule

// ----------------------------------------------------------------------------
// lane_feed.sv    Codeword walker, byte fetch and erasure marking for a lane
// ----------------------------------------------------------------------------

module lane_feed
  import rosella_pkg::*;
  import ag_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,

  // Codeword hand-out
  input  logic                  descriptor_valid,
  input  codeword_t             descriptor,
  output logic                  descriptor_ready,
  input  walk_settings_t        walk_settings [LINES],
  input  logic [7:0]            line_length   [LINES],
  input  logic [4:0]            line_check    [LINES],

  // Bank reads, port 0 older
  output logic                  read_valid   [2],
  output logic [3:0]            read_bank    [2],
  output logic [9:0]            read_row     [2],
  output logic [1:0]            read_lane    [2],
  output logic [BANKS-1:0]      read_target  [2],
  output logic                  read_share,
  output logic [4:0]            read_waiting,
  input  logic                  read_grant   [2],
  input  logic [7:0]            return_byte  [2],
  output logic                  read_done_valid,
  output logic [LINE_BITS-1:0]  read_done_line,
  output logic [2:0]            read_done_sequence,
  output logic                  read_part_valid,

  // Flag look-ups
  output logic                  lookup_valid,
  output logic [9:0]            lookup_address,
  input  logic                  lookup_grant,
  input  logic [15:0]           lookup_word,

  // Lane input
  output logic                  lane_valid,
  input  logic                  lane_ready,
  output logic [7:0]            lane_byte,
  output logic                  lane_erasure,
  output logic                  lane_first,
  output logic                  lane_last,
  output logic [LINE_BITS-1:0]  lane_line,
  output logic [2:0]            lane_sequence,
  output logic [7:0]            lane_n,
  output logic [4:0]            lane_r,

  output logic [8:0]            backlog,
  output logic                  current_valid,
  output logic [LINE_BITS-1:0]  current_line,
  output logic                  queued_valid,
  output logic [LINE_BITS-1:0]  queued_line,
  output logic                  idle
);

  // A byte holds its bank address and flag fields only until it has been
  // granted and flagged, so those sit in a front ring of FRONT entries
  // beside the full ring of DEPTH entries.
  localparam int DEPTH       = 16;
  localparam int INDEX       = $clog2(DEPTH);
  localparam int FRONT       = 8;
  localparam int FRONT_INDEX = $clog2(FRONT);
  localparam int OPEN        = 16;

  typedef logic [INDEX-1:0]       index_t;
  typedef logic [FRONT_INDEX-1:0] slot_t;

  // ==========================================================================
  // Descriptor slots
  // ==========================================================================

  // Slot 0 always holds the codeword being walked, and slot 1 the next one.
  codeword_t  slot [2];
  logic       slot_full [2];

  assign current_valid    = slot_full[0];
  assign current_line     = slot[0].line;
  assign queued_valid     = slot_full[1];
  assign queued_line      = slot[1].line;

  // ==========================================================================
  // Walker
  // ==========================================================================

  logic         walking;
  logic [7:0]   remaining;
  logic [7:0]   branch;
  logic [9:0]   row;
  logic [5:0]   branch_quotient;
  logic [7:0]   branch_residue;
  logic [15:0]  column;
  logic [11:0]  symbol;
  logic [15:0]  offset;
  logic         first;
  logic         before_origin;
  logic [9:0]   cached_word;
  logic         cached_valid;
  logic [3:0]   part_count;

  index_t       tail;
  logic [INDEX:0] count;
  logic [1:0]   info_count;
  logic         emit;
  logic         front_free;
  logic         start_idle;
  logic         start_next;

  // The second slot opens only for the last OPEN bytes of the walk. The
  // codeword that follows is then chosen as late as the hand-out allows,
  // so that a line near its credit limit does not wait behind a codeword
  // taken earlier.
  assign descriptor_ready = !slot_full[0] || (!slot_full[1] && walking && remaining < 8'(OPEN));

  assign emit       = walking && count < (INDEX+1)'(DEPTH) && front_free;
  assign start_next = emit && remaining == 8'd0 && slot_full[1] && info_count < 2'd2;
  assign start_idle = !walking && slot_full[0] && info_count < 2'd2;

  // Settings of the codeword being walked, taken from its line at the start
  walk_settings_t settings;
  walk_settings_t starting;
  logic [2:0]     starting_line;

  // A start from slot 1 can only follow a walk and one from slot 0 only an
  // idle walker, so the slot is known from the walking flag alone.
  assign starting_line = slot[walking].line;
  assign starting      = walk_settings[starting_line];

  // Current byte
  logic [7:0]  half;
  logic        lower;
  logic [10:0] row_offset;
  logic [9:0]  position_sum;
  logic [10:0] position_excess;
  logic [9:0]  position;
  logic [15:0] address;
  logic [16:0] edge_bits;
  logic        straddle;
  logic        crosses;
  logic [9:0]  low_word;
  logic [9:0]  high_word;
  logic        need_read;

  logic        late;

  assign half  = settings.block_length >> 1;

  // The wrapped and unwrapped positions are formed side by side, and the
  // sign of the wrapped one picks.
  always_comb begin
    row_offset      = lower ? 11'(settings.deadline_offset) + 11'(late) : 11'(branch_quotient);
    position_sum    = row + 10'(row_offset);
    position_excess = 11'(row) + row_offset - 11'(settings.column_depth);
    position        = position_excess[10] ? position_sum : 10'(position_excess);
    address         = column + 16'(position);
  end

  assign edge_bits   = 17'(offset) + 17'd7;
  assign straddle    = edge_bits >= 17'(settings.symbol_bits);
  assign crosses       = straddle && symbol[3:0] == 4'hF;
  assign low_word    = {slot[0].line, symbol[10:4]};
  assign high_word   = {slot[0].line, 7'((symbol + 12'd1) >> 4)};
  assign need_read   = first || !cached_valid || cached_word != low_word;

  // Next byte
  logic        row_end;
  logic        row_end_next;
  logic        lower_next;
  logic        late_next;
  logic [8:0]  residue_sum;
  logic        residue_carry;
  logic [7:0]  next_branch;
  logic [15:0] offset_sum;
  logic [16:0] offset_excess;
  logic [11:0] symbol_step;
  logic [15:0] bits_step;
  logic [15:0] next_offset;
  logic [11:0] next_symbol;

  // The branch compares are registered a byte ahead to keep them out of the
  // symbol walk and the address sum.
  assign row_end_next  = 9'(branch) + 9'd2 >= 9'(settings.block_length);
  assign lower_next    = next_branch < half;
  assign late_next     = next_branch >= settings.deadline_threshold;
  assign residue_sum   = 9'(branch_residue) + 9'(settings.depth_residue);
  assign residue_carry = residue_sum >= 9'(settings.block_length);
  assign next_branch   = branch + 8'd1;

  always_comb begin
    symbol_step = row_end ? settings.row_symbols : 12'(settings.branch_symbols);
    bits_step   = row_end ? settings.row_bits : settings.branch_bits;
    offset_sum    = offset + bits_step;
    offset_excess = 17'(offset) + 17'(bits_step) - 17'(settings.symbol_bits);
    if (!offset_excess[16]) begin
      next_offset = 16'(offset_excess);
      next_symbol = symbol + symbol_step + 12'd1;
    end else begin
      next_offset = offset_sum;
      next_symbol = symbol + symbol_step;
    end
  end

  // Walker update
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      walking         <= 1'b0;
      settings        <= '0;
      remaining       <= '0;
      row_end         <= 1'b0;
      lower           <= 1'b0;
      late            <= 1'b0;
      branch          <= '0;
      row             <= '0;
      branch_quotient <= '0;
      branch_residue  <= '0;
      column          <= '0;
      symbol          <= '0;
      offset          <= '0;
      first           <= 1'b0;
      before_origin   <= 1'b0;
      cached_word     <= '0;
      cached_valid    <= 1'b0;
      part_count      <= '0;
    end else if (start_idle || start_next) begin
      walking         <= 1'b1;
      settings        <= starting;
      remaining       <= line_length[starting_line] - 8'd1;
      row_end         <= starting.block_length == 8'd1;
      lower           <= starting.block_length > 8'd1;
      late            <= starting.deadline_threshold == 8'd0;
      branch          <= '0;
      row             <= slot[walking].start_row;
      branch_quotient <= '0;
      branch_residue  <= '0;
      column          <= {starting.region_base, 2'b00};
      symbol          <= slot[walking].start_symbol;
      offset          <= slot[walking].start_offset;
      first           <= 1'b1;
      before_origin   <= slot[walking].start_before_origin;
      cached_valid    <= 1'b0;
      part_count      <= '0;
    end else if (emit) begin
      cached_valid <= 1'b1;
      cached_word  <= crosses ? high_word : low_word;
      first        <= 1'b0;
      part_count   <= part_count + 4'd1;
      remaining    <= remaining - 8'd1;
      symbol       <= next_symbol;
      offset       <= next_offset;
      if (remaining == 8'd0) begin
        walking <= 1'b0;
      end else if (row_end) begin
        row_end         <= settings.block_length == 8'd1;
        lower           <= settings.block_length > 8'd1;
        late            <= settings.deadline_threshold == 8'd0;
        branch          <= '0;
        row             <= (row + 10'd1 == settings.column_depth) ? 10'd0 : row + 10'd1;
        branch_quotient <= '0;
        branch_residue  <= '0;
        column          <= {settings.region_base, 2'b00};
      end else begin
        row_end         <= row_end_next;
        lower           <= lower_next;
        late            <= late_next;
        branch          <= next_branch;
        branch_residue  <= residue_carry ? 8'(residue_sum - 9'(settings.block_length)) : 8'(residue_sum);
        branch_quotient <= branch_quotient + 6'(settings.depth_quotient) + 6'(residue_carry);
        if (next_branch < half)
          column <= column + 16'(settings.column_depth);
        else if (next_branch == half && !settings.block_length[0])
          column <= column;
        else if (next_branch == half)
          column <= column + 16'(settings.column_depth);
        else
          column <= column - 16'(settings.column_depth);
      end
    end
  end

  // Slot release at the last byte
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      slot_full[0] <= 1'b0;
      slot_full[1] <= 1'b0;
      slot[0]      <= '0;
      slot[1]      <= '0;
    end else begin
      if (emit && remaining == 8'd0) begin
        slot[0]      <= slot[1];
        slot_full[0] <= slot_full[1];
        slot_full[1] <= 1'b0;
        if (descriptor_valid && descriptor_ready) begin
          if (slot_full[1]) begin
            slot[1]      <= descriptor;
            slot_full[1] <= 1'b1;
          end else begin
            slot[0]      <= descriptor;
            slot_full[0] <= 1'b1;
          end
        end
      end else if (descriptor_valid && descriptor_ready) begin
        if (slot_full[0]) begin
          slot[1]      <= descriptor;
          slot_full[1] <= 1'b1;
        end else begin
          slot[0]      <= descriptor;
          slot_full[0] <= 1'b1;
        end
      end
    end
  end

  // Bytes still to walk in both slots
  logic descriptor_take;

  assign descriptor_take = descriptor_valid && descriptor_ready;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      backlog <= '0;
    else
      backlog <= backlog + (descriptor_take ? 9'(line_length[descriptor.line]) : 9'd0) - 9'(emit);
  end

  // ==========================================================================
  // Address stage
  // ==========================================================================

  logic         stage_valid;
  index_t       stage_index;
  logic [15:0]  stage_address;
  logic [13:0]  stage_location;

  assign stage_location = bank_location(stage_address[15:2]);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage_valid   <= 1'b0;
      stage_index   <= '0;
      stage_address <= '0;
    end else begin
      stage_valid   <= emit;
      stage_index   <= tail;
      stage_address <= address;
    end
  end

  // ==========================================================================
  // Entry ring
  // ==========================================================================

  logic [DEPTH-1:0] entry_address_valid;
  logic [DEPTH-1:0] entry_issued;
  logic [DEPTH-1:0] entry_data_valid;
  logic [DEPTH-1:0] entry_flag_issued;
  logic [DEPTH-1:0] entry_flag_valid;
  logic [7:0]       entry_byte      [DEPTH];
  logic [DEPTH-1:0] entry_erasure;
  logic [DEPTH-1:0] entry_first;
  logic [DEPTH-1:0] entry_last;

  // Front ring
  logic [3:0]       entry_bank      [FRONT];
  logic [9:0]       entry_row       [FRONT];
  logic [1:0]       entry_lane      [FRONT];
  logic [FRONT-1:0] entry_part;
  logic [FRONT-1:0] entry_need;
  logic [FRONT-1:0] entry_cross;
  logic [FRONT-1:0] entry_straddle;
  logic [FRONT-1:0] entry_low_valid;
  logic [9:0]       entry_word      [FRONT];
  logic [3:0]       entry_bit       [FRONT];

  // The tail reuses the front entry of the byte FRONT places before it, which
  // must have been granted and flagged.
  index_t           front_previous;

  assign front_previous = tail - index_t'(FRONT);
  assign front_free     = count < (INDEX+1)'(FRONT) ||
                          (entry_issued[front_previous] && entry_flag_valid[front_previous]);

  index_t           issue;
  index_t           flag_pointer;
  logic             flag_phase;
  index_t           head;
  logic             consume;

  // Fetch candidates
  index_t           issue_next;
  logic             request_valid  [2];
  logic [3:0]       request_bank   [2];
  logic [9:0]       request_row    [2];
  logic [1:0]       request_lane   [2];
  logic             request_last   [2];
  logic             request_part   [2];
  logic [BANKS-1:0] request_target [2];
  logic             request_share;

  assign issue_next = issue + index_t'(1);

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      read_valid[port]  = request_valid[port];
      read_bank[port]   = request_bank[port];
      read_row[port]    = request_row[port];
      read_lane[port]   = request_lane[port];
      read_target[port] = request_target[port];
    end
    read_share = request_share;
  end

  // Fetch state after this cycle
  logic [DEPTH-1:0] present_next;
  logic [DEPTH-1:0] issued_next;
  logic [DEPTH-1:0] last_next;
  logic [FRONT-1:0] part_next;
  logic [3:0]       bank_next [FRONT];
  logic [9:0]       row_next  [FRONT];
  logic [1:0]       lane_next [FRONT];
  index_t           issue_after;

  always_comb begin
    present_next = entry_address_valid;
    issued_next  = entry_issued;
    last_next    = entry_last;
    part_next    = entry_part;
    bank_next    = entry_bank;
    row_next     = entry_row;
    lane_next    = entry_lane;
    issue_after  = issue;
    if (emit) begin
      issued_next[tail] = 1'b0;
      last_next[tail]   = remaining == 8'd0;
      part_next[slot_t'(tail)] = part_count == 4'hF && remaining != 8'd0;
    end
    if (stage_valid) begin
      present_next[stage_index] = 1'b1;
      bank_next[slot_t'(stage_index)] = stage_location[3:0];
      row_next[slot_t'(stage_index)]  = stage_location[13:4];
      lane_next[slot_t'(stage_index)] = stage_address[1:0];
    end
    if (read_valid[0] && read_grant[0]) begin
      issued_next[issue] = 1'b1;
      if (read_valid[1] && read_grant[1]) begin
        issued_next[issue_next] = 1'b1;
        issue_after             = issue + index_t'(2);
      end else begin
        issue_after = issue_next;
      end
    end
  end

  // The requests are registered from the state after this cycle, so the bank
  // ports see them straight from flops. The four entries from the issue
  // pointer on do not depend on the grants, which only pick an offset of 0, 1
  // or 2. The hand-off to the lane is left out to keep lane ready off this
  // path, because it frees only entries that have already been read.
  logic       ahead_ready [4];
  logic       ahead_last  [4];
  logic       ahead_part  [4];
  logic [3:0] ahead_bank  [4];
  logic [9:0] ahead_row   [4];
  logic [1:0] ahead_lane  [4];
  logic [2:0] ahead_pair;
  logic [1:0] advance;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      index_t     e;
      logic       issued;
      e      = issue + index_t'(a);
      issued = entry_issued[e] && !(emit && tail == e);
      ahead_ready[a] = present_next[e] && !issued;
      ahead_last[a]  = last_next[e];
      ahead_part[a]  = part_next[slot_t'(e)];
      ahead_bank[a]  = bank_next[slot_t'(e)];
      ahead_row[a]   = row_next[slot_t'(e)];
      ahead_lane[a]  = lane_next[slot_t'(e)];
    end
    for (int a = 0; a < 3; a++)
      ahead_pair[a] = ahead_bank[a] == ahead_bank[a + 1] && ahead_row[a] == ahead_row[a + 1];
    if (read_valid[0] && read_grant[0])
      advance = (read_valid[1] && read_grant[1]) ? 2'd2 : 2'd1;
    else
      advance = 2'd0;
  end

  // Bytes walked and not yet granted. The bank array lets the feed with more
  // of them go first in the next cycle. The registered count is used, which
  // keeps the grants off the bank array's first-lane register.
  logic [INDEX:0] waiting;
  logic [INDEX:0] waiting_next;

  assign waiting_next = waiting + (INDEX+1)'(emit) - (INDEX+1)'(advance);
  assign read_waiting = 5'(waiting);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      waiting <= '0;
    else
      waiting <= waiting_next;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int port = 0; port < 2; port++) begin
        request_valid[port]  <= 1'b0;
        request_bank[port]   <= '0;
        request_row[port]    <= '0;
        request_lane[port]   <= '0;
        request_last[port]   <= 1'b0;
        request_part[port]   <= 1'b0;
        request_target[port] <= '0;
      end
      request_share <= 1'b0;
    end else begin
      logic request [2];
      request[0] = ahead_ready[advance];
      request[1] = ahead_ready[advance] && !ahead_last[advance] && ahead_ready[advance + 2'd1];
      for (int port = 0; port < 2; port++) begin
        request_valid[port]  <= request[port];
        request_target[port] <= request[port] ? BANKS'(1) << ahead_bank[advance + 2'(port)] : '0;
      end
      request_share <= request[1] && ahead_pair[advance];
      for (int port = 0; port < 2; port++) begin
        request_bank[port] <= ahead_bank[advance + 2'(port)];
        request_row[port]  <= ahead_row[advance + 2'(port)];
        request_lane[port] <= ahead_lane[advance + 2'(port)];
        request_last[port] <= ahead_last[advance + 2'(port)];
        request_part[port] <= ahead_part[advance + 2'(port)];
      end
    end
  end

  // Return tracking, three cycles from grant to byte
  logic       granted_valid [3][2];
  index_t     granted_index [3][2];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int stage = 0; stage < 3; stage++)
        for (int port = 0; port < 2; port++) begin
          granted_valid[stage][port] <= 1'b0;
          granted_index[stage][port] <= '0;
        end
    end else begin
      granted_valid[0][0] <= read_valid[0] && read_grant[0];
      granted_valid[0][1] <= read_valid[1] && read_grant[1];
      granted_index[0][0] <= issue;
      granted_index[0][1] <= issue_next;
      for (int stage = 1; stage < 3; stage++) begin
        granted_valid[stage] <= granted_valid[stage - 1];
        granted_index[stage] <= granted_index[stage - 1];
      end
    end
  end

  // Flag look-up candidate
  logic       flag_ready;
  logic [9:0] lookup_word_index;
  logic       flag_read;
  logic       flag_step;
  logic       flag_final;

  // A byte that crosses into the next flag word looks up the word after its
  // own, within the line's 128 words.
  assign flag_ready        = entry_address_valid[flag_pointer] && !entry_flag_issued[flag_pointer];
  assign flag_read         = flag_phase || entry_need[slot_t'(flag_pointer)];
  assign lookup_valid      = flag_ready && flag_read;
  assign lookup_word_index = entry_word[slot_t'(flag_pointer)];
  assign lookup_address    = flag_phase ? {lookup_word_index[9:7], lookup_word_index[6:0] + 7'd1} :
                                          lookup_word_index;
  assign flag_step         = flag_ready && (!flag_read || lookup_grant);
  assign flag_final        = flag_phase || !entry_cross[slot_t'(flag_pointer)];

  // The next entry steps beside a final step when it needs no look-up of
  // its own and does not cross, and then takes the same flag word. A look-up
  // that waits for a flag write, or the second look-up of a crossing byte,
  // would otherwise leave the flags a byte further behind for good, since
  // the bytes come one a cycle.
  index_t pair_pointer;
  logic   flag_pair;

  assign pair_pointer = flag_pointer + index_t'(1);
  assign flag_pair    = flag_step && flag_final && entry_address_valid[pair_pointer] &&
                        !entry_flag_issued[pair_pointer] && !entry_need[slot_t'(pair_pointer)] &&
                        !entry_cross[slot_t'(pair_pointer)];

  // Flag token pipeline
  logic        token_valid [2];
  index_t      token_index [2];
  logic        token_read  [2];
  logic        token_high  [2];
  logic        token_final [2];
  logic [15:0] flag_word;
  logic        flag_pending;
  logic [15:0] token_word;
  logic        low_flag;
  logic        token_flag;
  index_t      done_index;
  slot_t       done_slot;
  logic [3:0]  next_bit;
  logic        pair_valid [2];
  index_t      pair_index;
  slot_t       pair_slot;
  logic [3:0]  pair_next_bit;
  logic        pair_flag;

  assign done_index = token_index[1];
  assign token_word = token_read[1] ? lookup_word : flag_word;
  assign done_slot  = slot_t'(done_index);
  assign next_bit   = entry_bit[done_slot] + 4'd1;
  assign low_flag   = (entry_low_valid[done_slot] && token_word[entry_bit[done_slot]]) ||
                      (entry_straddle[done_slot] && !entry_cross[done_slot] && token_word[next_bit]);
  assign token_flag = token_high[1] ? (flag_pending || token_word[0]) : low_flag;

  assign pair_index    = done_index + index_t'(1);
  assign pair_slot     = slot_t'(pair_index);
  assign pair_next_bit = entry_bit[pair_slot] + 4'd1;
  assign pair_flag     = (entry_low_valid[pair_slot] && token_word[entry_bit[pair_slot]]) ||
                         (entry_straddle[pair_slot] && token_word[pair_next_bit]);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int stage = 0; stage < 2; stage++) begin
        token_valid[stage] <= 1'b0;
        token_index[stage] <= '0;
        token_read[stage]  <= 1'b0;
        token_high[stage]  <= 1'b0;
        token_final[stage] <= 1'b0;
        pair_valid[stage]  <= 1'b0;
      end
      flag_word    <= '0;
      flag_pending <= 1'b0;
    end else begin
      token_valid[0] <= flag_step;
      token_index[0] <= flag_pointer;
      token_read[0]  <= flag_read;
      token_high[0]  <= flag_phase;
      token_final[0] <= flag_final;
      token_valid[1] <= token_valid[0];
      token_index[1] <= token_index[0];
      token_read[1]  <= token_read[0];
      token_high[1]  <= token_high[0];
      token_final[1] <= token_final[0];
      pair_valid[0]  <= flag_pair;
      pair_valid[1]  <= pair_valid[0];
      if (token_valid[1] && token_read[1])
        flag_word <= lookup_word;
      if (token_valid[1] && !token_final[1])
        flag_pending <= low_flag;
    end
  end

  // Head
  logic [2:0] info_line     [2];
  logic [2:0] info_sequence [2];
  logic [7:0] info_n        [2];
  logic [4:0] info_r        [2];
  logic       info_read;
  logic       info_tail;
  logic       info_issue;

  assign lane_valid    = entry_address_valid[head] && entry_data_valid[head] && entry_flag_valid[head];
  assign lane_byte     = entry_byte[head];
  assign lane_erasure  = entry_erasure[head];
  assign lane_first    = entry_first[head];
  assign lane_last     = entry_last[head];
  assign lane_line     = info_line[info_read];
  assign lane_sequence = info_sequence[info_read];
  assign lane_n        = info_n[info_read];
  assign lane_r        = info_r[info_read];
  assign consume       = lane_valid && lane_ready;

  // Ring update
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      entry_address_valid <= '0;
      entry_issued        <= '0;
      entry_data_valid    <= '0;
      entry_flag_issued   <= '0;
      entry_flag_valid    <= '0;
      entry_erasure       <= '0;
      entry_first         <= '0;
      entry_last          <= '0;
      entry_part          <= '0;
      entry_need          <= '0;
      entry_cross         <= '0;
      entry_straddle      <= '0;
      entry_low_valid     <= '0;
      for (int e = 0; e < DEPTH; e++)
        entry_byte[e] <= '0;
      for (int e = 0; e < FRONT; e++) begin
        entry_bank[e] <= '0;
        entry_row[e]  <= '0;
        entry_lane[e] <= '0;
        entry_word[e] <= '0;
        entry_bit[e]  <= '0;
      end
      tail         <= '0;
      count        <= '0;
      issue        <= '0;
      flag_pointer <= '0;
      flag_phase   <= 1'b0;
      head         <= '0;
    end else begin
      // Fetch state
      entry_issued <= issued_next;
      entry_last   <= last_next;
      entry_part   <= part_next;
      issue        <= issue_after;
      for (int e = 0; e < FRONT; e++) begin
        entry_bank[e] <= bank_next[e];
        entry_row[e]  <= row_next[e];
        entry_lane[e] <= lane_next[e];
      end

      // Allocation, with the flag fields known at once
      if (emit) begin
        tail                     <= tail + index_t'(1);
        entry_data_valid[tail]   <= 1'b0;
        entry_flag_issued[tail]  <= 1'b0;
        entry_flag_valid[tail]   <= 1'b0;
        entry_first[tail]        <= first;
        entry_need[slot_t'(tail)]      <= need_read;
        entry_cross[slot_t'(tail)]     <= crosses;
        entry_straddle[slot_t'(tail)]  <= straddle;
        entry_low_valid[slot_t'(tail)] <= !(first && before_origin);
        entry_word[slot_t'(tail)]      <= low_word;
        entry_bit[slot_t'(tail)]       <= symbol[3:0];
      end

      // Bank location one cycle later
      if (stage_valid)
        entry_address_valid[stage_index] <= 1'b1;

      for (int port = 0; port < 2; port++) begin
        if (granted_valid[2][port]) begin
          entry_data_valid[granted_index[2][port]] <= 1'b1;
          entry_byte[granted_index[2][port]]       <= return_byte[port];
        end
      end

      // Flags
      if (flag_step) begin
        if (flag_final) begin
          entry_flag_issued[flag_pointer] <= 1'b1;
          flag_pointer                    <= flag_pointer + (flag_pair ? index_t'(2) : index_t'(1));
          flag_phase                      <= 1'b0;
        end else begin
          flag_phase <= 1'b1;
        end
      end

      if (flag_pair)
        entry_flag_issued[pair_pointer] <= 1'b1;

      if (token_valid[1] && token_final[1]) begin
        entry_flag_valid[done_index] <= 1'b1;
        entry_erasure[done_index]    <= token_flag;
      end
      if (pair_valid[1]) begin
        entry_flag_valid[pair_index] <= 1'b1;
        entry_erasure[pair_index]    <= pair_flag;
      end

      // Hand to the lane
      if (consume) begin
        entry_address_valid[head] <= 1'b0;
        head                      <= head + index_t'(1);
      end

      count <= count + (INDEX+1)'(emit) - (INDEX+1)'(consume);
    end
  end

  // ==========================================================================
  // Codeword information
  // ==========================================================================

  logic issue_last;
  logic issue_part;

  assign issue_last         = (read_valid[0] && read_grant[0] && request_last[0]) ||
                              (read_valid[1] && read_grant[1] && request_last[1]);
  assign issue_part         = (read_valid[0] && read_grant[0] && request_part[0]) ||
                              (read_valid[1] && read_grant[1] && request_part[1]);
  // The read events are registered, which returns the credit a cycle later
  // but keeps the grant off the line counters. A part event marks the read
  // of every sixteenth byte of a codeword short of its last.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_done_valid    <= 1'b0;
      read_part_valid    <= 1'b0;
      read_done_line     <= '0;
      read_done_sequence <= '0;
    end else begin
      read_done_valid    <= issue_last;
      read_part_valid    <= issue_part;
      read_done_line     <= info_line[info_issue];
      read_done_sequence <= info_sequence[info_issue];
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      info_count <= '0;
      info_read  <= 1'b0;
      info_tail  <= 1'b0;
      info_issue <= 1'b0;
      for (int i = 0; i < 2; i++) begin
        info_line[i]     <= '0;
        info_sequence[i] <= '0;
        info_n[i]        <= '0;
        info_r[i]        <= '0;
      end
    end else begin
      if (start_idle || start_next) begin
        info_line[info_tail]     <= slot[walking].line;
        info_sequence[info_tail] <= slot[walking].sequence_number;
        info_n[info_tail]        <= line_length[starting_line];
        info_r[info_tail]        <= line_check[starting_line];
        info_tail                <= !info_tail;
      end
      if (issue_last)
        info_issue <= !info_issue;
      if (consume && lane_last)
        info_read <= !info_read;
      info_count <= info_count + 2'(start_idle || start_next) - 2'(consume && lane_last);
    end
  end

  assign idle = !walking && !slot_full[0] && !slot_full[1] && count == '0;

endmodule

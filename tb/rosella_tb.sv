// ----------------------------------------------------------------------------
// rosella_tb.sv    Self-checking top-level testbench of rosella
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module rosella_tb;

  // ==========================================================================
  // Case file layout
  // ==========================================================================

  localparam int CASE_DEPTH   = 1 << 20;
  localparam int HEADER_WORDS = 16;

  localparam int DEP_NONE      = 0;
  localparam int DEP_CONTROL   = 1;
  localparam int DEP_TONE      = 2;
  localparam int DEP_DIN       = 3;
  localparam int DEP_EXPECT    = 4;
  localparam int DEP_CYCLE     = 6;

  localparam int OP_WRITE        = 8'h01;
  localparam int OP_READ         = 8'h02;
  localparam int OP_WRITE_READ   = 8'h03;
  localparam int OP_WAIT         = 8'h04;
  localparam int OP_DRAIN        = 8'h05;
  localparam int OP_CORE_RESET   = 8'h06;
  localparam int OP_AXI_RESET    = 8'h07;
  localparam int OP_TAP_RESET    = 8'h08;
  localparam int OP_RESET_ACCESS = 8'h09;
  localparam int OP_SHIFT_IR     = 8'h0A;
  localparam int OP_SHIFT_DR     = 8'h0B;
  localparam int OP_POLL_DR      = 8'h0C;
  localparam int OP_MEASURE      = 8'h0D;
  localparam int OP_GAPS         = 8'h0E;
  localparam int OP_END          = 8'h0F;
  localparam int OP_CHECK        = 8'h10;
  localparam int OP_HOLD         = 8'h11;
  localparam int OP_SYNC         = 8'h13;
  localparam int OP_CORE_RELEASE = 8'h14;
  localparam int OP_POLL         = 8'h15;
  localparam int OP_SETTLE       = 8'h16;

  localparam int FLAG_ANY_RESPONSE = 1;
  localparam int FLAG_CONDITIONAL  = 2;
  localparam int FLAG_EITHER       = 4;
  localparam int FLAG_NO_CHECK     = 8;
  localparam int FLAG_NEW_IF_DONE  = 8;
  localparam int FLAG_HOLD_RESET   = 4;
  localparam int FLAG_PAUSE        = 1;

  localparam int OKAY   = 2'b00;
  localparam int SLVERR = 2'b10;

  logic [127:0] case_memory [CASE_DEPTH];

  int control_base;
  int control_count;
  int tone_base;
  int tone_count;
  int din_base;
  int din_count;
  int expect_base;
  int expect_total;
  int expect_start [8];
  int expect_count [8];
  int watchdog_cycles;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        aclk;
  logic        aresetn;
  logic        tck;
  logic        trst_n;
  logic        tms;
  logic        tdi;
  wire         tdo;
  wire         tdo_en;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  logic        tone_valid;
  wire         tone_ready;
  logic [2:0]  tone_line;
  logic        tone_last;
  logic [19:0] tone_error;
  logic [15:0] tone_margin;

  logic        din_valid;
  wire         din_ready;
  logic [31:0] din_data;
  logic [2:0]  din_line;
  logic [13:0] din_status;

  wire         dout_valid;
  logic        dout_ready;
  wire  [31:0] dout_data;
  wire  [2:0]  dout_line;
  wire  [15:0] dout_status;

  logic        s_axi_awvalid;
  wire         s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic [2:0]  s_axi_awprot;
  logic        s_axi_wvalid;
  wire         s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  wire         s_axi_bvalid;
  logic        s_axi_bready;
  wire  [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  wire         s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic [2:0]  s_axi_arprot;
  wire         s_axi_rvalid;
  logic        s_axi_rready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;

  rosella dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .aclk          (aclk),
    .aresetn       (aresetn),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .tdo_en        (tdo_en),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .tone_valid    (tone_valid),
    .tone_ready    (tone_ready),
    .tone_line     (tone_line),
    .tone_last     (tone_last),
    .tone_error    (tone_error),
    .tone_margin   (tone_margin),
    .din_valid     (din_valid),
    .din_ready     (din_ready),
    .din_data      (din_data),
    .din_line      (din_line),
    .din_status    (din_status),
    .dout_valid    (dout_valid),
    .dout_ready    (dout_ready),
    .dout_data     (dout_data),
    .dout_line     (dout_line),
    .dout_status   (dout_status),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  // ==========================================================================
  // Failure and pass
  // ==========================================================================

  string test_name;
  bit    failed;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL %s (cycle %0d, %0t)", reason, cycle, $realtime);
      $error("%s", reason);
      $finish;
    end
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real period_ns;
  longint cycle;

  // Both clocks change in one process so that aclk flops sample the clk
  // flops' old values, as the synchronous clk/aclk paths need.
  initial begin
    clk  = 0;
    aclk = 0;
    #1;
    forever begin
      #(period_ns / 2.0);
      clk  = 1;
      aclk = ~aclk;
      #(period_ns / 2.0);
      clk  = 0;
    end
  end

  initial begin
    tck = 0;
    #7.3;
    forever #25.0 tck = ~tck;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // Reset state tracking
  // ==========================================================================

  // A synchronized reset acts two edges after the raw pin, so the bench
  // judges reset behaviour only from the third edge of a reset onward.
  localparam int RESET_LATENCY = 3;

  int  core_reset_edges;
  int  axi_reset_edges;
  int  tap_reset_edges;
  bit  core_judged;
  bit  axi_judged;
  bit  tap_judged;
  int  epoch;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_reset_edges <= core_reset_edges + 1;
    end else begin
      if (core_reset_edges >= RESET_LATENCY) core_judged <= 1;
      core_reset_edges <= 0;
    end
  end

  always @(posedge aclk) begin
    if (!aresetn) begin
      axi_reset_edges <= axi_reset_edges + 1;
    end else begin
      if (axi_reset_edges >= RESET_LATENCY) axi_judged <= 1;
      axi_reset_edges <= 0;
    end
  end

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_reset_edges <= tap_reset_edges + 1;
    end else begin
      if (tap_reset_edges >= 1) tap_judged <= 1;
      tap_reset_edges <= 0;
    end
  end

  // ==========================================================================
  // Random gaps
  // ==========================================================================

  int tone_valid_percent;
  int din_valid_percent;
  int dout_ready_percent;
  int axi_ready_percent;

  function automatic bit chance(input int percent);
    return $urandom_range(99) < percent;
  endfunction

  // ==========================================================================
  // Stream progress
  // ==========================================================================

  int     control_done;
  int     tone_sent;
  int     din_sent;
  int     expect_pointer [8];
  int     mandatory_received;
  longint din_bytes_accepted;
  longint codeword_bytes_delivered;
  longint codewords_delivered;
  longint din_held_cycles;
  longint din_idle_cycles;
  longint dout_waiting_cycles;
  longint last_din_cycle;
  longint last_progress_cycle;

  function automatic bit dependency_met(input logic [31:0] dependency);
    int kind;
    int line;
    int count;
    kind  = dependency[31:28];
    line  = dependency[26:24];
    count = dependency[23:0];
    case (kind)
      DEP_NONE:      return 1;
      DEP_CONTROL:   return control_done >= count;
      DEP_TONE:      return tone_sent >= count;
      DEP_DIN:       return din_sent >= count;
      DEP_EXPECT:    return expect_pointer[line] >= count;
      DEP_CYCLE:     return cycle >= count;
      default:       return 0;
    endcase
  endfunction

  // ==========================================================================
  // Tone and byte drivers
  // ==========================================================================

  int          tone_symbols [8];
  int          byte_symbols [8];
  longint      byte_position [8];
  longint      next_symbol_bit [8];
  bit          symbol_seen [8];
  logic [15:0] din_symbol_bits;
  logic        tone_early;

  // The interface rules are checked on the counts of earlier cycles, so both
  // streams are handled in one block and the counts are copied first.
  always @(posedge clk) begin
    logic [127:0] entry;
    int           line;
    int           bytes;
    int           tones_before;
    int           symbols_before;

    // Back pressure
    if (din_valid && !din_ready) din_held_cycles = din_held_cycles + 1;
    if (!din_valid && din_sent < din_count) din_idle_cycles = din_idle_cycles + 1;
    if (dout_valid && !dout_ready) dout_waiting_cycles = dout_waiting_cycles + 1;

    if ((din_valid && din_ready) || (tone_valid && tone_ready) || (dout_valid && dout_ready))
      last_progress_cycle = cycle;

    // Byte transfer
    if (din_valid && din_ready) begin
      last_din_cycle = cycle;
      line           = din_line;
      bytes          = din_status[1:0] + 1;
      tones_before   = tone_symbols[line];
      din_sent       = din_sent + 1;
      din_bytes_accepted = din_bytes_accepted + bytes;
      if (din_status[2]) begin
        if (byte_symbols[line] >= tones_before)
          fail($sformatf("line %0d symbol %0d bytes sent before its last tone", line, byte_symbols[line]));
        if (symbol_seen[line] && (byte_position[line] != next_symbol_bit[line] / 8 ||
                                  din_status[5:3] != next_symbol_bit[line] % 8))
          fail($sformatf("line %0d start of symbol at byte %0d off its position", line, byte_position[line]));
        byte_symbols[line]    = byte_symbols[line] + 1;
        next_symbol_bit[line] = 8 * byte_position[line] + din_status[5:3] + din_symbol_bits;
        symbol_seen[line]     = 1;
      end else if (symbol_seen[line] && byte_position[line] + bytes - 1 >= next_symbol_bit[line] / 8) begin
        fail($sformatf("line %0d word at byte %0d crosses a start of symbol", line, byte_position[line]));
      end
      byte_position[line] = byte_position[line] + bytes;
    end

    // Tone transfer
    if (tone_valid && tone_ready) begin
      line           = tone_line;
      symbols_before = byte_symbols[line] - ((din_valid && din_ready && din_line == line && din_status[2]) ? 1 : 0);
      tone_sent      = tone_sent + 1;
      // Early tones break the rule on purpose to provoke align_error
      if (tone_symbols[line] > symbols_before && !tone_early)
        fail($sformatf("line %0d tone of symbol %0d before the first byte of symbol %0d",
                       line, tone_symbols[line], tone_symbols[line] - 1));
      if (tone_last) tone_symbols[line] = tone_symbols[line] + 1;
    end

    // Next tone
    if (!tone_valid || tone_ready) begin
      tone_valid <= 0;
      if (tone_sent < tone_count) begin
        entry = case_memory[tone_base + tone_sent];
        if (dependency_met(entry[127:96]) && dependency_met(entry[95:64]) &&
            chance(tone_valid_percent)) begin
          tone_valid  <= 1;
          tone_line   <= entry[2:0];
          tone_last   <= entry[3];
          tone_error  <= entry[23:4];
          tone_margin <= entry[39:24];
          tone_early  <= entry[40];
        end
      end
    end

    // Next byte word
    if (!din_valid || din_ready) begin
      din_valid <= 0;
      if (din_sent < din_count) begin
        entry = case_memory[din_base + din_sent];
        if (dependency_met(entry[127:96]) && dependency_met(entry[95:64]) &&
            chance(din_valid_percent)) begin
          din_valid       <= 1;
          din_data        <= entry[31:0];
          din_line        <= entry[34:32];
          din_status      <= entry[48:35];
          din_symbol_bits <= {1'b0, entry[63:49]};
        end
      end
    end
  end

  // ==========================================================================
  // Output sink and scoreboard
  // ==========================================================================

  bit     measuring;
  int     measure_kind;
  longint measure_start_cycle;
  longint measure_start_din;
  longint measure_start_bytes;
  real    measure_first_end_time;
  real    measure_last_end_time;
  longint measure_first_end_bytes;
  longint measure_last_end_bytes;
  bit     measure_end_seen;
  longint measure_start_held;
  longint measure_start_idle;
  longint measure_start_waiting;
  bit     decode_measured;
  real    decode_lowest;
  int     decode_short_windows;
  string  decode_short_first;
  string  window_label;

  function automatic bit entry_optional(input int line, input int index);
    return case_memory[expect_base + expect_start[line] + index][51];
  endfunction

  function automatic int entry_epoch(input int line, input int index);
    return case_memory[expect_base + expect_start[line] + index][55:52];
  endfunction

  function automatic bit codeword_start(input int line, input int index);
    if (index == 0) return 1;
    return case_memory[expect_base + expect_start[line] + index - 1][34];
  endfunction

  // An optional codeword is one that the block may drop: it is skipped as a
  // whole when the next word does not match its first word.
  task automatic skip_codeword(input int line);
    logic [127:0] entry;
    do begin
      entry = case_memory[expect_base + expect_start[line] + expect_pointer[line]];
      expect_pointer[line] = expect_pointer[line] + 1;
    end while (!entry[34] && expect_pointer[line] < expect_count[line]);
  endtask

  task automatic retire_epochs();
    for (int line = 0; line < 8; line++) begin
      while (expect_pointer[line] < expect_count[line] &&
             entry_epoch(line, expect_pointer[line]) < epoch) begin
        if (!entry_optional(line, expect_pointer[line]))
          fail($sformatf("line %0d word %0d never delivered before reset", line, expect_pointer[line]));
        skip_codeword(line);
      end
    end
  endtask

  // Once a disabled line's busy bit has fallen, its optional codewords that
  // have not left will never leave.
  task automatic settle_line(input int line);
    if (expect_pointer[line] < expect_count[line] && !codeword_start(line, expect_pointer[line]))
      fail($sformatf("line %0d not busy inside codeword word %0d", line, expect_pointer[line]));
    while (expect_pointer[line] < expect_count[line] && entry_optional(line, expect_pointer[line]))
      skip_codeword(line);
  endtask

  task automatic check_output(input int line, input logic [31:0] data, input logic [15:0] status);
    logic [127:0] entry;
    bit matched;
    matched = 0;
    while (!matched) begin
      if (expect_pointer[line] >= expect_count[line]) begin
        fail($sformatf("line %0d unexpected word %08h status %04h", line, data, status));
        return;
      end
      entry = case_memory[expect_base + expect_start[line] + expect_pointer[line]];
      if (entry[31:0] == data && entry[47:32] == status) begin
        matched = 1;
      end else if (entry[51] && codeword_start(line, expect_pointer[line])) begin
        skip_codeword(line);
      end else begin
        fail($sformatf("line %0d word %0d is %08h status %04h, expected %08h status %04h",
                       line, expect_pointer[line], data, status, entry[31:0], entry[47:32]));
        return;
      end
    end
    expect_pointer[line] = expect_pointer[line] + 1;
    if (!entry[51]) mandatory_received = mandatory_received + 1;
    if (status[2]) begin
      codewords_delivered      = codewords_delivered + 1;
      codeword_bytes_delivered = codeword_bytes_delivered + entry[71:64];
      if (measuring) begin
        if (!measure_end_seen) begin
          measure_first_end_time  = $realtime;
          measure_first_end_bytes = codeword_bytes_delivered;
          measure_end_seen        = 1;
        end
        measure_last_end_time  = $realtime;
        measure_last_end_bytes = codeword_bytes_delivered;
      end
    end
  endtask

  always @(posedge clk) begin
    if (dout_valid && dout_ready && core_judged) begin
      check_output(dout_line, dout_data, dout_status);
    end
    dout_ready <= core_judged && chance(dout_ready_percent);
  end

  // ==========================================================================
  // Port protocol checks
  // ==========================================================================

  logic        dout_valid_held;
  logic [50:0] dout_payload_held;
  logic        bvalid_held;
  logic [1:0]  bresp_held;
  logic        rvalid_held;
  logic [33:0] rpayload_held;
  bit          hold_expected;
  int          write_outstanding;
  int          read_outstanding;

  always @(posedge clk) begin
    if (core_judged && rst_n && dout_valid_held) begin
      if (!dout_valid)
        fail("dout_valid dropped before dout_ready");
      else if ({dout_data, dout_line, dout_status} != dout_payload_held)
        fail("dout payload changed while waiting for dout_ready");
    end
    dout_valid_held   <= dout_valid && !dout_ready && rst_n;
    dout_payload_held <= {dout_data, dout_line, dout_status};

    if (core_judged && core_reset_edges >= RESET_LATENCY) begin
      if (tone_ready) fail("tone_ready high during rst_n");
      if (din_ready)  fail("din_ready high during rst_n");
      if (dout_valid) fail("dout_valid high during rst_n");
    end

    if (core_judged && rst_n && dout_valid && dout_status[2] == 0 && dout_status[15:3] != 0)
      fail("dout_status fields set on a word that is not last");

    if (hold_expected && (tone_ready || din_ready))
      fail("tone_ready or din_ready high while the core is held for BIST");

    if (core_judged && rst_n && $isunknown({tone_ready, din_ready, dout_valid}))
      fail("unknown value on a core handshake output");
  end

  // Bench requests follow the same rules
  logic        tone_valid_held;
  logic [39:0] tone_payload_held;
  logic        din_valid_held;
  logic [48:0] din_payload_held;
  logic [2:0]  request_held;
  logic [79:0] request_payload_held;

  always @(posedge clk) begin
    if (core_judged && rst_n) begin
      if (tone_valid_held && (!tone_valid || {tone_line, tone_last, tone_error, tone_margin} != tone_payload_held))
        fail("tone_valid dropped or tone payload changed before tone_ready");
      if (din_valid_held && (!din_valid || {din_data, din_line, din_status} != din_payload_held))
        fail("din_valid dropped or din payload changed before din_ready");
    end
    tone_valid_held   <= tone_valid && !tone_ready && rst_n;
    tone_payload_held <= {tone_line, tone_last, tone_error, tone_margin};
    din_valid_held    <= din_valid && !din_ready && rst_n;
    din_payload_held  <= {din_data, din_line, din_status};
  end

  always @(posedge aclk) begin
    if (axi_judged && aresetn) begin
      if (request_held[0] && (!s_axi_awvalid || s_axi_awaddr != request_payload_held[11:0]))
        fail("awvalid dropped or awaddr changed before awready");
      if (request_held[1] && (!s_axi_wvalid || {s_axi_wdata, s_axi_wstrb} != request_payload_held[47:12]))
        fail("wvalid dropped or wdata changed before wready");
      if (request_held[2] && (!s_axi_arvalid || s_axi_araddr != request_payload_held[59:48]))
        fail("arvalid dropped or araddr changed before arready");
    end
    request_held         <= {s_axi_arvalid && !s_axi_arready, s_axi_wvalid && !s_axi_wready,
                             s_axi_awvalid && !s_axi_awready} & {3{aresetn}};
    request_payload_held <= {20'b0, s_axi_araddr, s_axi_wdata, s_axi_wstrb, s_axi_awaddr};
  end

  always @(posedge aclk) begin
    if (axi_judged && aresetn) begin
      if (bvalid_held && (!s_axi_bvalid || s_axi_bresp != bresp_held))
        fail("bvalid dropped or bresp changed before bready");
      if (rvalid_held && (!s_axi_rvalid || {s_axi_rdata, s_axi_rresp} != rpayload_held))
        fail("rvalid dropped or rdata changed before rready");
      if (s_axi_bvalid && write_outstanding == 0)
        fail("bvalid without an outstanding write");
      if (s_axi_rvalid && read_outstanding == 0)
        fail("rvalid without an outstanding read");
    end
    bvalid_held   <= s_axi_bvalid && !s_axi_bready && aresetn;
    bresp_held    <= s_axi_bresp;
    rvalid_held   <= s_axi_rvalid && !s_axi_rready && aresetn;
    rpayload_held <= {s_axi_rdata, s_axi_rresp};

    if (axi_judged && axi_reset_edges >= RESET_LATENCY) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready)
        fail("AXI4-Lite ready high during aresetn");
      if (s_axi_bvalid || s_axi_rvalid)
        fail("AXI4-Lite response valid during aresetn");
    end
  end

  // TAP state follows tms so that tdo_en can be checked in every state.
  typedef enum logic [3:0] {
    TEST_LOGIC_RESET, RUN_TEST_IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR,
    EXIT2_DR, UPDATE_DR, SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state;

  function automatic tap_state_t tap_next(input tap_state_t state, input logic mode);
    case (state)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return mode ? UPDATE_IR : SHIFT_IR;
      default:          return mode ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // TDO and tdo_en are launched on the falling edge, so neither may move
  // at a rising edge.
  always @(posedge tck) begin
    logic tdo_before;
    logic tdo_en_before;
    tdo_before    = tdo;
    tdo_en_before = tdo_en;
    #1;
    if (trst_n && tap_judged && (tdo !== tdo_before || tdo_en !== tdo_en_before))
      fail("tdo or tdo_en changed on a rising edge of tck");
  end

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state <= TEST_LOGIC_RESET;
    end else begin
      if (tap_judged && tdo_en !== (tap_state == SHIFT_DR || tap_state == SHIFT_IR))
        fail($sformatf("tdo_en is %b in TAP state %s", tdo_en, tap_state.name()));
      tap_state <= tap_next(tap_state, tms);
    end
  end

  // ==========================================================================
  // Measurement
  // ==========================================================================

  task automatic measure_start(input int kind);
    measuring           = 1;
    measure_kind        = kind;
    measure_end_seen    = 0;
    measure_start_cycle = cycle;
    measure_start_din   = din_bytes_accepted;
    measure_start_bytes = codeword_bytes_delivered;
    measure_start_held  = din_held_cycles;
    measure_start_idle  = din_idle_cycles;
    measure_start_waiting = dout_waiting_cycles;
  endtask

  // A floor in hundredths of MB/s comes with the stop of a decode window
  task automatic measure_stop(input int floor_centi);
    real window_ns;
    real accepted_mbps;
    real delivered_mbps;
    real decode_mbps;
    real accesses;
    longint cycles;
    measuring = 0;
    cycles    = cycle - measure_start_cycle;
    window_ns = cycles * period_ns;
    if (!measure_end_seen || measure_last_end_time <= measure_first_end_time)
      fail("no whole codewords in the measurement window");
    decode_mbps    = 1000.0 * (measure_last_end_bytes - measure_first_end_bytes) /
                     (measure_last_end_time - measure_first_end_time);
    accepted_mbps  = 1000.0 * (din_bytes_accepted - measure_start_din) / window_ns;
    delivered_mbps = 1000.0 * (codeword_bytes_delivered - measure_start_bytes) / window_ns;
    accesses       = 1.0 * (din_bytes_accepted - measure_start_din +
                            codeword_bytes_delivered - measure_start_bytes) / cycles;
    $display("measured over %0d cycles: accepted %0.2f MB/s, delivered %0.2f MB/s, decoded %0.2f MB/s",
             cycles, accepted_mbps, delivered_mbps, decode_mbps);
    $display("din held by the block %0d cycles, din idle %0d cycles, dout held by the bench %0d cycles",
             din_held_cycles - measure_start_held, din_idle_cycles - measure_start_idle,
             dout_waiting_cycles - measure_start_waiting);
    // The decode figure is the lowest of the run's windows, given at its end
    case (measure_kind)
      1: begin
        if (!decode_measured || decode_mbps < decode_lowest) decode_lowest = decode_mbps;
        decode_measured = 1;
        if (floor_centi > 0 && 100.0 * decode_mbps < floor_centi) begin
          if (decode_short_windows == 0)
            decode_short_first = $sformatf("decoded %0.2f MB/s in window %s, under the floor of %0.2f MB/s",
                                           decode_mbps, window_label, floor_centi / 100.0);
          decode_short_windows++;
        end
      end
      2: $display("FIGURE line_mbps %0.2f", accepted_mbps < delivered_mbps ? accepted_mbps : delivered_mbps);
      3: $display("FIGURE bank_accesses_per_cycle %0.3f", accesses);
      default: ;
    endcase
  endtask

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  logic [1:0]  last_write_response;
  bit          last_write_completed;
  logic [31:0] last_captured;

  // Requests change on the falling edge of clk, which is never an edge at
  // which aclk rises, and handshakes are sampled on the rising edge of aclk.
  // One task drives both channels so that a write and a read can stand in
  // the same cycle.
  task automatic axi_access(input bit do_write, input bit do_read, input logic [11:0] address,
                            input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] write_response, output bit write_completed,
                            output logic [31:0] read_data, output logic [1:0] read_response,
                            output bit read_completed);
    bit address_done;
    bit data_done;
    bit write_done;
    bit read_address_done;
    bit read_done;
    write_completed   = 0;
    read_completed    = 0;
    write_response    = 2'bxx;
    read_response     = 2'bxx;
    read_data         = 'x;
    address_done      = !do_write;
    data_done         = !do_write;
    write_done        = !do_write;
    read_address_done = !do_read;
    read_done         = !do_read;
    @(negedge clk);
    if (do_write) begin
      s_axi_awvalid = 1;
      s_axi_awaddr  = address;
      s_axi_awprot  = 3'b000;
      s_axi_wvalid  = 1;
      s_axi_wdata   = data;
      s_axi_wstrb   = strobe;
      s_axi_bready  = 0;
      write_outstanding = 1;
    end
    if (do_read) begin
      s_axi_arvalid = 1;
      s_axi_araddr  = address;
      s_axi_arprot  = 3'b000;
      s_axi_rready  = 0;
      read_outstanding = 1;
    end
    while (!write_done || !read_done) begin
      @(posedge aclk);
      if (!aresetn) begin
        @(negedge clk);
        s_axi_awvalid = 0;
        s_axi_wvalid  = 0;
        s_axi_bready  = 0;
        s_axi_arvalid = 0;
        s_axi_rready  = 0;
        write_outstanding = 0;
        read_outstanding  = 0;
        return;
      end
      if (s_axi_awvalid && s_axi_awready) address_done = 1;
      if (s_axi_wvalid && s_axi_wready) data_done = 1;
      if (s_axi_arvalid && s_axi_arready) read_address_done = 1;
      if (s_axi_bvalid && s_axi_bready) begin
        if (!address_done || !data_done) fail("write response before address and data");
        write_response  = s_axi_bresp;
        write_completed = 1;
        write_done      = 1;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        if (!read_address_done) fail("read data before the read address");
        read_data      = s_axi_rdata;
        read_response  = s_axi_rresp;
        read_completed = 1;
        read_done      = 1;
      end
      @(negedge clk);
      if (address_done) s_axi_awvalid = 0;
      if (data_done) s_axi_wvalid = 0;
      if (read_address_done) s_axi_arvalid = 0;
      s_axi_bready = !write_done && chance(axi_ready_percent);
      s_axi_rready = !read_done && chance(axi_ready_percent);
      if (write_done) write_outstanding = 0;
      if (read_done) read_outstanding = 0;
    end
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, output logic [1:0] response,
                           output bit completed);
    logic [31:0] read_data;
    logic [1:0]  read_response;
    bit          read_completed;
    axi_access(1, 0, address, data, strobe, response, completed, read_data, read_response,
               read_completed);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data,
                          output logic [1:0] response, output bit completed);
    logic [1:0] write_response;
    bit         write_completed;
    axi_access(0, 1, address, 0, 0, write_response, write_completed, data, response, completed);
  endtask

  // ==========================================================================
  // TAP master
  // ==========================================================================

  // TMS and TDI change on the falling edge and TDO is sampled on the rising
  // edge, as IEEE 1149.1 has it on both sides of the port.
  task automatic tap_clock(input logic mode, input logic data, output logic sampled);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    sampled = tdo;
  endtask

  task automatic tap_idle();
    logic ignored;
    tap_clock(0, 0, ignored);
  endtask

  // A scan may stop in Pause after pause_at bits and then go on through
  // Exit2, or end from Exit2 when every bit is in.
  task automatic tap_shift(input logic [31:0] data, input int length, input int pause_at,
                           output logic [31:0] captured);
    logic bit_out;
    logic ignored;
    captured = 0;
    for (int i = 0; i < length; i++) begin
      tap_clock(i == length - 1 || i == pause_at - 1, data[i], bit_out);
      captured[i] = bit_out;
      last_progress_cycle = cycle;
      if (i == pause_at - 1) begin
        tap_clock(0, 0, ignored);
        tap_clock(0, 0, ignored);
        tap_clock(1, 0, ignored);
        if (i != length - 1) tap_clock(0, 0, ignored);
      end
    end
  endtask

  task automatic tap_shift_ir(input logic [3:0] instruction, input int pause_at,
                              output logic [3:0] captured);
    logic        ignored;
    logic [31:0] shifted;
    tap_clock(1, 0, ignored);
    tap_clock(1, 0, ignored);
    tap_clock(0, 0, ignored);
    tap_clock(0, 0, ignored);
    tap_shift({28'b0, instruction}, 4, pause_at, shifted);
    tap_clock(1, 0, ignored);
    tap_clock(0, 0, ignored);
    captured = shifted[3:0];
  endtask

  task automatic tap_shift_dr(input logic [31:0] data, input int length, input int pause_at,
                              output logic [31:0] captured);
    logic ignored;
    tap_clock(1, 0, ignored);
    tap_clock(0, 0, ignored);
    tap_clock(0, 0, ignored);
    tap_shift(data, length, pause_at, captured);
    tap_clock(1, 0, ignored);
    tap_clock(0, 0, ignored);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Each reset has its own driver, started by a request, so that resets of
  // several domains and an access can overlap. A reset is released just
  // after a rising edge of its clock, together with the next request of the
  // sequence, so that the request stands in the first cycle after it ends.
  int core_reset_length = 0;
  int core_reset_delay  = 0;
  bit core_reset_counts = 0;
  int axi_reset_length  = 0;
  int axi_reset_delay   = 0;
  int tap_reset_length  = 0;

  initial begin
    forever begin
      wait (core_reset_length > 0);
      repeat (core_reset_delay) @(posedge clk);
      @(negedge clk);
      rst_n = 0;
      repeat (core_reset_length - 1) @(posedge clk);
      @(posedge aclk);
      @(negedge clk);
      rst_n = 1;
      if (core_reset_counts) begin
        epoch = epoch + 1;
        retire_epochs();
      end
      core_reset_length = 0;
    end
  end

  initial begin
    forever begin
      wait (axi_reset_length > 0);
      repeat (axi_reset_delay) @(posedge clk);
      @(negedge clk);
      aresetn = 0;
      repeat (axi_reset_length) @(posedge aclk);
      @(negedge clk);
      aresetn = 1;
      axi_reset_length = 0;
    end
  end

  initial begin
    forever begin
      wait (tap_reset_length > 0);
      @(negedge tck);
      trst_n = 0;
      tms    = 1;
      repeat (tap_reset_length) @(negedge tck);
      trst_n = 1;
      tms    = 0;
      tap_reset_length = 0;
    end
  end

  task automatic start_core_reset(input int length, input int delay = 0, input bit counts = 1);
    core_reset_delay  = delay;
    core_reset_counts = counts;
    core_reset_length = length;
  endtask

  task automatic start_axi_reset(input int length, input int delay = 0);
    axi_reset_delay  = delay;
    axi_reset_length = length;
  endtask

  task automatic start_tap_reset(input int length);
    tap_reset_length = length;
  endtask

  task automatic wait_resets();
    wait (core_reset_length == 0 && axi_reset_length == 0 && tap_reset_length == 0);
  endtask

  // ==========================================================================
  // Control operations
  // ==========================================================================

  task automatic check_read(input logic [11:0] address, input logic [31:0] data,
                            input logic [1:0] response, input bit completed,
                            input logic [127:0] entry);
    logic [3:0]  flags;
    logic [31:0] expected;
    logic [31:0] mask;
    logic [1:0]  expected_response;
    flags             = entry[87:84];
    expected          = entry[63:32];
    mask              = entry[31:0];
    expected_response = entry[81:80];
    if (!completed) begin
      if (!(flags & FLAG_ANY_RESPONSE)) fail($sformatf("read of %03h lost", address));
      return;
    end
    if ((flags & FLAG_ANY_RESPONSE) && response == SLVERR) begin
      if (data != 0) fail($sformatf("read of %03h gave SLVERR with data %08h", address, data));
      return;
    end
    if (response != expected_response)
      fail($sformatf("read of %03h gave response %0d, expected %0d", address, response, expected_response));
    if ((flags & FLAG_CONDITIONAL) && !(last_write_completed && last_write_response == OKAY)) begin
      if (data != entry[31:0])
        fail($sformatf("read of %03h gave %08h, expected %08h after a write that did not complete",
                       address, data, entry[31:0]));
    end else if ((flags & FLAG_NEW_IF_DONE) && last_write_completed && last_write_response == OKAY) begin
      if (data != expected)
        fail($sformatf("read of %03h gave %08h, expected %08h after a completed write",
                       address, data, expected));
    end else if (flags & FLAG_EITHER) begin
      if (data != expected && data != entry[31:0])
        fail($sformatf("read of %03h gave %08h, expected %08h or %08h", address, data, expected, entry[31:0]));
    end else if ((data & mask) != (expected & mask)) begin
      fail($sformatf("read of %03h gave %08h, expected %08h under mask %08h", address, data, expected, mask));
    end
  endtask

  task automatic check_write(input logic [11:0] address, input logic [1:0] response,
                             input bit completed, input logic [127:0] entry);
    logic [3:0] flags;
    flags = entry[87:84];
    last_write_response  = response;
    last_write_completed = completed;
    if (flags & FLAG_ANY_RESPONSE) return;
    if (!completed) fail($sformatf("write of %03h lost", address));
    if (response != entry[1:0])
      fail($sformatf("write of %03h gave response %0d, expected %0d", address, response, entry[1:0]));
  endtask

  task automatic reset_during_access(input logic [127:0] entry);
    logic [11:0] address;
    logic [1:0]  response;
    bit          completed;
    int          delay;
    int          kind;
    int          length;
    address = entry[75:64];
    kind    = entry[83:80];
    delay   = entry[7:0];
    length  = entry[23:16];
    if (kind == 1) start_core_reset(length, delay);
    else start_axi_reset(length, delay);
    axi_write(address, entry[63:32], 4'hF, response, completed);
    wait_resets();
    last_write_response  = response;
    last_write_completed = completed;
  endtask

  task automatic run_control(input logic [127:0] entry);
    int          opcode;
    logic [3:0]  flags;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] second;
    logic [31:0] read_data;
    logic [31:0] captured;
    logic [3:0]  captured_ir;
    logic [1:0]  response;
    logic [1:0]  read_response;
    bit          completed;
    bit          read_completed;
    opcode  = entry[95:88];
    flags   = entry[87:84];
    address = entry[75:64];
    data    = entry[63:32];
    second  = entry[31:0];
    case (opcode)
      OP_WRITE: begin
        axi_write(address, data, entry[83:80], response, completed);
        check_write(address, response, completed, entry);
      end
      OP_READ: begin
        axi_read(address, read_data, response, completed);
        check_read(address, read_data, response, completed, entry);
      end
      OP_WRITE_READ: begin
        axi_access(1, 1, address, data, 4'hF, response, completed, read_data, read_response,
                   read_completed);
        if (!completed || response != OKAY) fail($sformatf("write of %03h beside a read failed", address));
        if (!read_completed || read_response != OKAY || read_data != second)
          fail($sformatf("read of %03h beside a write gave %08h, expected the new value %08h",
                         address, read_data, second));
      end
      OP_WAIT: begin
        repeat (data) @(posedge clk);
      end
      OP_DRAIN: begin
        while (mandatory_received < data) @(posedge clk);
        repeat (second) @(posedge clk);
      end
      OP_CORE_RESET: begin
        if (flags & FLAG_HOLD_RESET) begin
          @(negedge clk);
          rst_n = 0;
        end else begin
          if (flags[0]) start_axi_reset(second[15:0]);
          if (flags[1]) start_tap_reset(second[31:16]);
          start_core_reset(data);
          wait_resets();
        end
      end
      OP_CORE_RELEASE: begin
        @(posedge aclk);
        @(negedge clk);
        rst_n = 1;
        epoch = epoch + 1;
        retire_epochs();
      end
      OP_SYNC: begin
        while (tone_sent < data || din_sent < second) @(posedge clk);
      end
      OP_AXI_RESET: begin
        start_axi_reset(data);
        wait_resets();
      end
      OP_TAP_RESET: begin
        start_tap_reset(data);
        wait_resets();
      end
      OP_RESET_ACCESS: begin
        reset_during_access(entry);
      end
      OP_SHIFT_IR: begin
        tap_shift_ir(data[3:0], (flags & FLAG_PAUSE) ? entry[83:80] : 0, captured_ir);
        if (!(flags & FLAG_NO_CHECK) && captured_ir != second[3:0])
          fail($sformatf("IR capture %04b, expected %04b", captured_ir, second[3:0]));
      end
      OP_SHIFT_DR: begin
        tap_shift_dr(data, address, (flags & FLAG_PAUSE) ? entry[83:80] : 0, captured);
        if (!(flags & FLAG_NO_CHECK) && captured != second)
          fail($sformatf("DR of %0d bits captured %08h, expected %08h", address, captured, second));
      end
      OP_POLL_DR: begin
        do begin
          tap_shift_dr(0, address, 0, captured);
          last_captured = captured;
        end while ((captured & data) != (second & data));
      end
      OP_POLL: begin
        do axi_read(address, read_data, response, completed);
        while (!completed || response != OKAY || (read_data & data) != (second & data));
      end
      OP_SETTLE: begin
        settle_line(data[2:0]);
      end
      OP_MEASURE: begin
        if (entry[83:80] == 1) measure_start(data);
        else measure_stop(data);
      end
      OP_GAPS: begin
        tone_valid_percent = data[7:0];
        din_valid_percent  = data[15:8];
        dout_ready_percent = data[23:16];
        axi_ready_percent  = data[31:24];
      end
      OP_CHECK: begin
        $display("check %s", entry[63:0]);
        window_label = $sformatf("%s", entry[63:0]);
      end
      OP_HOLD: begin
        hold_expected = data[0];
      end
      default: fail($sformatf("unknown control operation %02h", opcode));
    endcase
  endtask

  // ==========================================================================
  // Flag write latency
  // ==========================================================================

  // The check is bound to the flag-history macros by module name, which
  // the kit model keeps with its pin names in the RTL and in both netlists.
  // Sign-off's bench may not reach inside the design, so the probes are
  // built only into the project's own probe check (tb/rosella_probes.sv).
  localparam int FLAG_LATENCY_LIMIT = 8;

  longint flag_writes;
  int     flag_latency_worst;
  bit     flag_probe_bound = 0;

  task automatic note_flag_write(input int latency);
    flag_writes = flag_writes + 1;
    if (latency > flag_latency_worst) flag_latency_worst = latency;
  endtask

  // ==========================================================================
  // Stuck bit for BIST
  // ==========================================================================

  // With +fault=BANK, the run ends with one more BIST run while a read data
  // bit of that bank sticks at 1, and MBIST_STATUS must name that bank alone.
  localparam logic [3:0] IR_MBIST_CONTROL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS  = 4'b1001;
  localparam logic [3:0] IR_CAPTURE       = 4'b0101;
  localparam int         STATUS_BITS      = 18;
  localparam int         BIST_CYCLES      = 60000;

  int    fault_bank;
  string fault_instance;
  bit    fault_armed      = 0;
  int    fault_placements = 0;

  task automatic note_fault_placed();
    fault_placements = fault_placements + 1;
  endtask

  task automatic bist_fault_run();
    logic [3:0]  captured_ir;
    logic [31:0] captured;
    logic [17:0] expected;

    fault_instance = $sformatf("u_banks.g_bank[%0d].u_bank.u_macro", fault_bank);
    fault_armed    = 1;
    @(posedge clk);
    if (fault_placements != 1)
      fail($sformatf("%0d bank macros end in %s, expected one", fault_placements, fault_instance));
    watchdog_cycles = int'(cycle) + BIST_CYCLES;

    // Start through the TAP
    tap_shift_ir(IR_MBIST_CONTROL, 0, captured_ir);
    if (captured_ir != IR_CAPTURE) fail($sformatf("IR capture %04b, expected %04b", captured_ir, IR_CAPTURE));
    tap_shift_dr(1, 1, 0, captured);
    tap_shift_ir(IR_MBIST_STATUS, 0, captured_ir);

    // Running, then done
    do tap_shift_dr(0, STATUS_BITS, 0, captured); while (!captured[0]);
    hold_expected = 1;
    do tap_shift_dr(0, STATUS_BITS, 0, captured); while (!captured[1]);

    // Done and fail, with the stuck bank alone
    expected = (18'd1 << (3 + fault_bank)) | 18'b110;
    tap_shift_dr(0, STATUS_BITS, 0, captured);
    if (captured[17:0] != expected)
      fail($sformatf("MBIST_STATUS %05h with bank %0d stuck, expected %05h", captured[17:0], fault_bank, expected));
    else
      $display("MBIST_STATUS %05h names bank %0d", captured[17:0], fault_bank);
    fault_armed = 0;
  endtask

  // ==========================================================================
  // Final check
  // ==========================================================================

  task automatic finish_run(input int quiet_cycles);
    bit pending;
    do begin
      @(posedge clk);
      pending = tone_sent < tone_count || din_sent < din_count;
      for (int line = 0; line < 8; line++) begin
        for (int index = expect_pointer[line]; index < expect_count[line]; index++)
          if (!entry_optional(line, index)) pending = 1;
      end
    end while (pending);
    repeat (quiet_cycles) @(posedge clk);
    if (fault_bank >= 0) bist_fault_run();
    $display("%0d codewords, %0d words checked, %0d bytes accepted in %0d cycles",
             codewords_delivered, mandatory_received, din_bytes_accepted, cycle);
    if (decode_measured) $display("FIGURE decode_mbps %0.2f", decode_lowest);
    if (decode_short_windows > 0)
      fail($sformatf("%0d decode windows under their floor, first %s", decode_short_windows, decode_short_first));
    if (flag_probe_bound)
      $display("%0d flag writes, at most %0d cycles after the last tone (limit %0d)",
               flag_writes, flag_latency_worst, FLAG_LATENCY_LIMIT);
    else
      $display("flag write latency not checked, no probe bound");
    $display("BENCH PASS");
    $finish;
    forever @(posedge clk);
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  // A run also ends when nothing has moved for a long time, so that a hung
  // run costs little. Every wait of a run is far shorter than this.
  localparam int IDLE_LIMIT = 30000;

  always @(posedge clk) begin
    if (watchdog_cycles > 0 && !failed &&
        (cycle > watchdog_cycles || cycle - last_progress_cycle > IDLE_LIMIT)) begin
      $display("stalled at tone %0d (valid %b ready %b), word %0d (valid %b ready %b, last taken in cycle %0d), dout valid %b ready %b",
               tone_sent, tone_valid, tone_ready, din_sent, din_valid, din_ready, last_din_cycle,
               dout_valid, dout_ready);
      for (int line = 0; line < 8; line++)
        $display("line %0d: %0d of %0d words out", line, expect_pointer[line], expect_count[line]);
      $display("control step %0d is %032h, last TAP capture %08h",
               control_done, case_memory[control_base + control_done], last_captured);
      fail($sformatf("watchdog after %0d cycles, %0d of them idle: %0d of %0d control steps, %0d of %0d tones, %0d of %0d words in",
                     cycle, cycle - last_progress_cycle, control_done, control_count, tone_sent,
                     tone_count, din_sent, din_count));
    end
  end

  // ==========================================================================
  // Start and sequence
  // ==========================================================================

  initial begin
    string  file_name;
    int     seed;
    int     core_length;
    int     axi_length;
    int     tap_length;
    logic [31:0]  gaps;
    logic [127:0] entry;

    failed             = 0;
    cycle              = 0;
    epoch              = 0;
    core_reset_edges   = 0;
    axi_reset_edges    = 0;
    tap_reset_edges    = 0;
    core_judged        = 0;
    axi_judged         = 0;
    tap_judged         = 0;
    control_done       = 0;
    tone_sent          = 0;
    din_sent           = 0;
    mandatory_received = 0;
    din_bytes_accepted = 0;
    codeword_bytes_delivered = 0;
    codewords_delivered      = 0;
    measuring          = 0;
    measure_end_seen   = 0;
    decode_measured    = 0;
    decode_lowest      = 0;
    decode_short_windows = 0;
    decode_short_first   = "";
    din_held_cycles    = 0;
    din_idle_cycles    = 0;
    dout_waiting_cycles = 0;
    last_din_cycle     = 0;
    last_progress_cycle = 0;
    hold_expected      = 0;
    write_outstanding  = 0;
    read_outstanding   = 0;
    dout_valid_held    = 0;
    tone_valid_held    = 0;
    din_valid_held     = 0;
    request_held       = 0;
    bvalid_held        = 0;
    rvalid_held        = 0;
    last_write_response  = OKAY;
    last_write_completed = 0;
    last_captured      = 0;
    tap_state          = TEST_LOGIC_RESET;
    watchdog_cycles    = 0;
    flag_writes        = 0;
    flag_latency_worst = 0;
    fault_armed        = 0;
    fault_placements   = 0;
    tone_valid_percent = 100;
    din_valid_percent  = 100;
    dout_ready_percent = 100;
    axi_ready_percent  = 100;
    for (int line = 0; line < 8; line++) begin
      expect_pointer[line]  = 0;
      expect_start[line]    = 0;
      expect_count[line]    = 0;
      tone_symbols[line]    = 0;
      byte_symbols[line]    = 0;
      byte_position[line]   = 0;
      next_symbol_bit[line] = 0;
      symbol_seen[line]     = 0;
    end

    rst_n         = 0;
    aresetn       = 0;
    trst_n        = 0;
    tms           = 1;
    tdi           = 0;
    scan_en       = 0;
    test_mode     = 0;
    scan_in       = 0;
    tone_valid    = 0;
    tone_line     = 0;
    tone_last     = 0;
    tone_error    = 0;
    tone_margin   = 0;
    tone_early    = 0;
    din_valid     = 0;
    din_data      = 0;
    din_line      = 0;
    din_status    = 0;
    dout_ready    = 0;
    s_axi_awvalid = 0;
    s_axi_awaddr  = 0;
    s_axi_awprot  = 0;
    s_axi_wvalid  = 0;
    s_axi_wdata   = 0;
    s_axi_wstrb   = 0;
    s_axi_bready  = 0;
    s_axi_arvalid = 0;
    s_axi_araddr  = 0;
    s_axi_arprot  = 0;
    s_axi_rready  = 0;

    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 9.708;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("fault=%d", fault_bank)) fault_bank = -1;
    if (fault_bank > 9) begin
      $display("BENCH FAIL no bank %0d to fault", fault_bank);
      $finish;
    end
    void'($urandom(seed));

    // Case file
    if (test_name == "random") file_name = $sformatf("tests/cases/random_%0d.hex", seed);
    else file_name = $sformatf("tests/cases/%s.hex", test_name);
    for (int i = 0; i < HEADER_WORDS; i++) case_memory[i] = 0;
    $readmemh(file_name, case_memory);
    entry = case_memory[0];
    if (entry[127:96] != 32'h524F_5345) begin
      $display("BENCH FAIL no case file %s", file_name);
      $finish;
    end
    control_count   = entry[31:0];
    tone_count      = entry[63:32];
    din_count       = entry[95:64];
    expect_total    = case_memory[1][31:0];
    watchdog_cycles = case_memory[1][63:32];
    control_base    = HEADER_WORDS;
    tone_base       = control_base + control_count;
    din_base        = tone_base + tone_count;
    expect_base     = din_base + din_count;
    for (int line = 0; line < 8; line++) begin
      expect_start[line] = case_memory[2 + line / 4][32 * (line % 4) +: 32];
      expect_count[line] = case_memory[4 + line / 4][32 * (line % 4) +: 32];
    end
    $display("run %s: %0d control steps, %0d tones, %0d words in, %0d words out, clk %0.3f ns",
             test_name, control_count, tone_count, din_count, expect_total, period_ns);

    // Power-up reset of every domain
    core_length = case_memory[1][79:64];
    axi_length  = case_memory[1][95:80];
    tap_length  = case_memory[1][111:96];
    gaps        = case_memory[6][31:0];
    if (core_length == 0) core_length = 20;
    if (axi_length == 0) axi_length = 10;
    if (tap_length == 0) tap_length = 3;
    if (gaps != 0) begin
      tone_valid_percent = gaps[7:0];
      din_valid_percent  = gaps[15:8];
      dout_ready_percent = gaps[23:16];
      axi_ready_percent  = gaps[31:24];
    end
    start_axi_reset(axi_length);
    start_tap_reset(tap_length);
    start_core_reset(core_length, 0, 0);
    wait_resets();
    repeat (4) @(posedge clk);
    tap_idle();

    // Control sequence
    while (control_done < control_count) begin
      entry = case_memory[control_base + control_done];
      while (!dependency_met(entry[127:96])) @(posedge clk);
      if (entry[95:88] == OP_END) finish_run(entry[63:32]);
      run_control(entry);
      control_done = control_done + 1;
      last_progress_cycle = cycle;
    end
    fail("case file has no end step");
  end

endmodule

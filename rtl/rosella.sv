// ----------------------------------------------------------------------------
// rosella.sv    Rosella-INP block top
// ----------------------------------------------------------------------------

module rosella
  import rosella_pkg::*;
#(
  parameter int LANES = 2
)
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        aclk,
  input  logic        aresetn,
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        tone_valid,
  output logic        tone_ready,
  input  logic [2:0]  tone_line,
  input  logic        tone_last,
  input  logic [19:0] tone_error,
  input  logic [15:0] tone_margin,

  input  logic        din_valid,
  output logic        din_ready,
  input  logic [31:0] din_data,
  input  logic [2:0]  din_line,
  input  logic [13:0] din_status,

  output logic        dout_valid,
  input  logic        dout_ready,
  output logic [31:0] dout_data,
  output logic [2:0]  dout_line,
  output logic [15:0] dout_status,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic reset_n;
  logic aresetn_sync;

  reset_sync u_core_reset (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (reset_n)
  );

  reset_sync u_axi_reset (
    .clk         (aclk),
    .reset_n_in  (aresetn),
    .test_mode   (test_mode),
    .reset_n_out (aresetn_sync)
  );

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Protection bits and byte offsets within a register carry no meaning here
  logic unused_ports;
  assign unused_ports = ^{scan_in, s_axi_awprot, s_axi_arprot, s_axi_awaddr[1:0], s_axi_araddr[1:0]};

  // ==========================================================================
  // Settings and events
  // ==========================================================================

  line_config_t         line_config [LINES];
  monitor_config_t      monitor_config;
  logic [LINES-1:0]     line_enable;
  logic [LINES-1:0]     line_start;
  logic                 setup_request;
  logic [LINE_BITS-1:0] setup_line;
  logic                 setup_done;
  logic                 setup_ok;
  logic [3:0]           setup_reason;
  logic [LINES-1:0]     line_busy;
  logic [LINES-1:0]     align_error;
  logic [LINES-1:0]     symbol_error;

  logic                 core_hold;
  logic                 core_idle;
  logic                 storage_idle;
  logic                 output_idle;
  bist_request_t        bist_request;

  logic                 symbol_end_valid;
  logic [LINE_BITS-1:0] symbol_end_line;
  logic                 flag_write_valid;
  logic [LINE_BITS-1:0] flag_write_line;
  logic [10:0]          flag_write_symbol;
  logic                 flag_write_value;

  logic                 codeword_done_valid;
  logic [LINE_BITS-1:0] codeword_done_line;
  logic                 codeword_done_fail;
  logic [4:0]           codeword_done_corrected;

  // ==========================================================================
  // Metric monitor
  // ==========================================================================

  metric_monitor u_monitor (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .tone_valid        (tone_valid),
    .tone_ready        (tone_ready),
    .tone_line         (tone_line),
    .tone_last         (tone_last),
    .tone_error        (tone_error),
    .tone_margin       (tone_margin),
    .hold              (core_hold),
    .monitor_config    (monitor_config),
    .line_enable       (line_enable),
    .line_start        (line_start),
    .symbol_end_valid  (symbol_end_valid),
    .symbol_end_line   (symbol_end_line),
    .flag_write_valid  (flag_write_valid),
    .flag_write_line   (flag_write_line),
    .flag_write_symbol (flag_write_symbol),
    .flag_write_value  (flag_write_value)
  );

  // ==========================================================================
  // Deinterleaver storage
  // ==========================================================================

  logic                     lane_in_valid        [LANES];
  logic                     lane_in_ready        [LANES];
  logic [7:0]               lane_in_byte         [LANES];
  logic                     lane_in_erasure      [LANES];
  logic                     lane_in_first        [LANES];
  logic                     lane_in_last         [LANES];
  logic [LINE_BITS-1:0]     lane_in_line         [LANES];
  logic [SEQUENCE_BITS-1:0] lane_in_sequence     [LANES];
  logic [7:0]               lane_in_n            [LANES];
  logic [4:0]               lane_in_r            [LANES];
  logic                     lane_idle            [LANES];
  logic                     lane_bist_fail       [LANES];
  logic [BIST_LANE_FIRST-1:0] storage_bist_fail;

  address_generator #(
    .LANES (LANES)
  ) u_storage (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .din_valid           (din_valid),
    .din_ready           (din_ready),
    .din_data            (din_data),
    .din_line            (din_line),
    .din_status          (din_status),
    .hold                (core_hold),
    .line_config         (line_config),
    .line_enable         (line_enable),
    .line_start          (line_start),
    .setup_request       (setup_request),
    .setup_line          (setup_line),
    .setup_done          (setup_done),
    .setup_ok            (setup_ok),
    .setup_reason        (setup_reason),
    .line_busy           (line_busy),
    .align_error         (align_error),
    .symbol_error        (symbol_error),
    .storage_idle        (storage_idle),
    .symbol_end_valid    (symbol_end_valid),
    .symbol_end_line     (symbol_end_line),
    .flag_write_valid    (flag_write_valid),
    .flag_write_line     (flag_write_line),
    .flag_write_symbol   (flag_write_symbol),
    .flag_write_value    (flag_write_value),
    .codeword_done_valid (codeword_done_valid),
    .codeword_done_line  (codeword_done_line),
    .lane_in_valid       (lane_in_valid),
    .lane_in_ready       (lane_in_ready),
    .lane_in_byte        (lane_in_byte),
    .lane_in_erasure     (lane_in_erasure),
    .lane_in_first       (lane_in_first),
    .lane_in_last        (lane_in_last),
    .lane_in_line        (lane_in_line),
    .lane_in_sequence    (lane_in_sequence),
    .lane_in_n           (lane_in_n),
    .lane_in_r           (lane_in_r),
    .lane_idle           (lane_idle),
    .bist_request        (bist_request),
    .bist_fail           (storage_bist_fail)
  );

  // ==========================================================================
  // Decoder lanes
  // ==========================================================================

  logic                     lane_out_valid       [LANES];
  logic                     lane_out_ready       [LANES];
  logic [15:0]              lane_out_data        [LANES];
  logic                     lane_out_two         [LANES];
  logic                     lane_out_first       [LANES];
  logic                     lane_out_last        [LANES];
  logic [LINE_BITS-1:0]     lane_out_line        [LANES];
  logic [SEQUENCE_BITS-1:0] lane_out_sequence    [LANES];
  logic                     lane_out_fail        [LANES];
  logic                     lane_out_errors_only [LANES];
  logic [4:0]               lane_out_corrected   [LANES];
  logic [5:0]               lane_out_erasures    [LANES];

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    rs_lane u_lane (
      .clk             (clk),
      .reset_n         (reset_n),
      .scan_en         (scan_en),
      .test_mode       (test_mode),
      .in_valid        (lane_in_valid[k]),
      .in_ready        (lane_in_ready[k]),
      .in_byte         (lane_in_byte[k]),
      .in_erasure      (lane_in_erasure[k]),
      .in_first        (lane_in_first[k]),
      .in_last         (lane_in_last[k]),
      .in_line         (lane_in_line[k]),
      .in_sequence     (lane_in_sequence[k]),
      .in_n            (lane_in_n[k]),
      .in_r            (lane_in_r[k]),
      .out_valid       (lane_out_valid[k]),
      .out_ready       (lane_out_ready[k]),
      .out_data        (lane_out_data[k]),
      .out_two         (lane_out_two[k]),
      .out_first       (lane_out_first[k]),
      .out_last        (lane_out_last[k]),
      .out_line        (lane_out_line[k]),
      .out_sequence    (lane_out_sequence[k]),
      .out_fail        (lane_out_fail[k]),
      .out_errors_only (lane_out_errors_only[k]),
      .out_corrected   (lane_out_corrected[k]),
      .out_erasures    (lane_out_erasures[k]),
      .idle            (lane_idle[k]),
      .bist_request    (bist_request),
      .bist_fail       (lane_bist_fail[k])
    );
  end

  // ==========================================================================
  // Output
  // ==========================================================================

  output_arbiter #(
    .LANES (LANES)
  ) u_arbiter (
    .clk                     (clk),
    .reset_n                 (reset_n),
    .line_start              (line_start),
    .lane_out_valid          (lane_out_valid),
    .lane_out_ready          (lane_out_ready),
    .lane_out_data           (lane_out_data),
    .lane_out_two            (lane_out_two),
    .lane_out_first          (lane_out_first),
    .lane_out_last           (lane_out_last),
    .lane_out_line           (lane_out_line),
    .lane_out_sequence       (lane_out_sequence),
    .lane_out_fail           (lane_out_fail),
    .lane_out_errors_only    (lane_out_errors_only),
    .lane_out_corrected      (lane_out_corrected),
    .lane_out_erasures       (lane_out_erasures),
    .dout_valid              (dout_valid),
    .dout_ready              (dout_ready),
    .dout_data               (dout_data),
    .dout_line               (dout_line),
    .dout_status             (dout_status),
    .codeword_done_valid     (codeword_done_valid),
    .codeword_done_line      (codeword_done_line),
    .codeword_done_fail      (codeword_done_fail),
    .codeword_done_corrected (codeword_done_corrected),
    .output_idle             (output_idle)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  axi_regs #(
    .LANES (LANES)
  ) u_regs (
    .aclk                    (aclk),
    .aresetn_sync            (aresetn_sync),
    .s_axi_awvalid           (s_axi_awvalid),
    .s_axi_awready           (s_axi_awready),
    .s_axi_awaddr            (s_axi_awaddr[11:2]),
    .s_axi_wvalid            (s_axi_wvalid),
    .s_axi_wready            (s_axi_wready),
    .s_axi_wdata             (s_axi_wdata),
    .s_axi_wstrb             (s_axi_wstrb),
    .s_axi_bvalid            (s_axi_bvalid),
    .s_axi_bready            (s_axi_bready),
    .s_axi_bresp             (s_axi_bresp),
    .s_axi_arvalid           (s_axi_arvalid),
    .s_axi_arready           (s_axi_arready),
    .s_axi_araddr            (s_axi_araddr[11:2]),
    .s_axi_rvalid            (s_axi_rvalid),
    .s_axi_rready            (s_axi_rready),
    .s_axi_rdata             (s_axi_rdata),
    .s_axi_rresp             (s_axi_rresp),
    .clk                     (clk),
    .reset_n                 (reset_n),
    .scan_en                 (scan_en),
    .setup_request           (setup_request),
    .setup_line              (setup_line),
    .setup_done              (setup_done),
    .setup_ok                (setup_ok),
    .setup_reason            (setup_reason),
    .line_busy               (line_busy),
    .align_error             (align_error),
    .symbol_error            (symbol_error),
    .flag_write_valid        (flag_write_valid),
    .flag_write_line         (flag_write_line),
    .flag_write_value        (flag_write_value),
    .codeword_done_valid     (codeword_done_valid),
    .codeword_done_line      (codeword_done_line),
    .codeword_done_fail      (codeword_done_fail),
    .codeword_done_corrected (codeword_done_corrected),
    .line_config             (line_config),
    .monitor_config          (monitor_config),
    .line_enable             (line_enable),
    .line_start              (line_start)
  );

  // ==========================================================================
  // Test access
  // ==========================================================================

  logic                       bist_start_request;
  logic                       bist_running;
  logic                       bist_done;
  logic                       bist_failed;
  logic [BIST_MACROS_MAX-1:0] bist_macro_fail;
  logic [LANES+11:0]          bist_fail;

  always_comb begin
    bist_fail[BIST_LANE_FIRST-1:0] = storage_bist_fail;
    for (int k = 0; k < LANES; k++) begin
      bist_fail[BIST_LANE_FIRST + k] = lane_bist_fail[k];
    end
  end

  always_comb begin
    core_idle = storage_idle && output_idle;
    for (int k = 0; k < LANES; k++) begin
      core_idle = core_idle && lane_idle[k];
    end
  end

  jtag_tap u_tap (
    .tck                (tck),
    .trst_n             (trst_n),
    .tms                (tms),
    .tdi                (tdi),
    .tdo                (tdo),
    .tdo_en             (tdo_en),
    .running            (bist_running),
    .done               (bist_done),
    .fail               (bist_failed),
    .macro_fail         (bist_macro_fail),
    .bist_start_request (bist_start_request)
  );

  mbist #(
    .LANES (LANES)
  ) u_mbist (
    .clk                (clk),
    .reset_n            (reset_n),
    .bist_start_request (bist_start_request),
    .core_idle          (core_idle),
    .bist_fail          (bist_fail),
    .core_hold          (core_hold),
    .bist_request       (bist_request),
    .running            (bist_running),
    .done               (bist_done),
    .fail               (bist_failed),
    .macro_fail         (bist_macro_fail)
  );

endmodule

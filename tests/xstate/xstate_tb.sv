// ----------------------------------------------------------------------------
// xstate_tb.sv    Unknown control outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module xstate_tb;

  localparam real CLK_PERIOD   = 9.708;
  localparam real TCK_PERIOD   = 50.0;
  localparam int  CLK_RESET    = 16;
  localparam int  ACLK_RESET   = 8;
  localparam int  TCK_RESET    = 2;
  localparam int  IDLE_CYCLES  = 400;
  localparam int  AFTER_READ   = 100;
  localparam int  READ_TIMEOUT = 200;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk = 1'b0;
  logic        aclk = 1'b0;
  logic        tck = 1'b0;
  logic        rst_n = 1'b0;
  logic        aresetn = 1'b0;
  logic        trst_n = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic        tone_valid = 1'b0;
  logic [2:0]  tone_line = '0;
  logic        tone_last = 1'b0;
  logic [19:0] tone_error = '0;
  logic [15:0] tone_margin = '0;
  logic        din_valid = 1'b0;
  logic [31:0] din_data = '0;
  logic [2:0]  din_line = '0;
  logic [13:0] din_status = '0;
  logic        dout_ready = 1'b0;
  logic        s_axi_awvalid = 1'b0;
  logic [11:0] s_axi_awaddr = '0;
  logic [2:0]  s_axi_awprot = '0;
  logic        s_axi_wvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bready = 1'b0;
  logic        s_axi_arvalid = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic [2:0]  s_axi_arprot = '0;
  logic        s_axi_rready = 1'b0;

  wire         tdo;
  wire         tdo_en;
  wire  [7:0]  scan_out;
  wire         tone_ready;
  wire         din_ready;
  wire         dout_valid;
  wire  [31:0] dout_data;
  wire  [2:0]  dout_line;
  wire  [15:0] dout_status;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire         s_axi_bvalid;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_arready;
  wire         s_axi_rvalid;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;

  rosella dut (.*);

  // One SDF file per netlist group, each annotated in its own scope
`ifdef SDF_ANNOTATE
  initial begin
`include "sdf_annotate.vh"
  end
`endif

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always #(CLK_PERIOD / 2) clk = !clk;

  // A blocking toggle keeps aclk edges in the same region as their clk edges
  always @(posedge clk) aclk = !aclk;

  // TAP clock starts off the core clock edges because it is asynchronous
  initial begin
    #3.1;
    forever #(TCK_PERIOD / 2) tck = !tck;
  end

  // ==========================================================================
  // Resets at their minimum length
  // ==========================================================================

  logic core_checked = 1'b0;
  logic axi_checked  = 1'b0;
  logic tap_checked  = 1'b0;

  // Each domain is checked from the last clock edge of its reset on, when
  // the reset must already have cleared its outputs.
  initial begin
    repeat (CLK_RESET) @(posedge clk);
    core_checked = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    repeat (ACLK_RESET) @(posedge aclk);
    axi_checked = 1'b1;
    @(negedge clk);
    aresetn = 1'b1;
  end

  initial begin
    repeat (TCK_RESET) @(posedge tck);
    tap_checked = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
  end

  // ==========================================================================
  // Output monitor
  // ==========================================================================

  int misses = 0;
  int samples = 0;

  task automatic sample(input string name, input logic value, input logic enabled);
    if (enabled) begin
      samples++;
      if ($isunknown(value)) begin
        misses++;
        if (misses <= 20) begin
          $display("XSTATE MISS %s is %b at %0.3f ns", name, value, $realtime);
        end
      end
    end
  endtask

  // Every output is sampled just after each edge of every clock and 1 ps
  // after any change, so that a settled X is seen and a delta glitch is not.
  task automatic sample_all();
    sample("tone_ready",    tone_ready,    core_checked);
    sample("din_ready",     din_ready,     core_checked);
    sample("dout_valid",    dout_valid,    core_checked);
    sample("s_axi_awready", s_axi_awready, axi_checked);
    sample("s_axi_wready",  s_axi_wready,  axi_checked);
    sample("s_axi_bvalid",  s_axi_bvalid,  axi_checked);
    sample("s_axi_arready", s_axi_arready, axi_checked);
    sample("s_axi_rvalid",  s_axi_rvalid,  axi_checked);
    sample("tdo_en",        tdo_en,        tap_checked);
  endtask

  always @(clk or tck) begin
    #0.001;
    sample_all();
  end

  always @(tone_ready or din_ready or dout_valid or s_axi_awready or s_axi_wready or
           s_axi_bvalid or s_axi_arready or s_axi_rvalid or tdo_en) begin
    #0.001;
    sample_all();
  end

  // ==========================================================================
  // Idle traffic, then one read of ID
  // ==========================================================================

  logic [31:0] read_data;
  logic [1:0]  read_response;
  logic        read_done = 1'b0;

  initial begin
    wait (rst_n && aresetn && trst_n);
    repeat (IDLE_CYCLES) @(posedge clk);

    @(negedge aclk);
    s_axi_araddr  = 12'h000;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b1;
    fork
      begin
        do @(posedge aclk); while (s_axi_arready !== 1'b1);
        @(negedge aclk) s_axi_arvalid = 1'b0;
        do @(posedge aclk); while (s_axi_rvalid !== 1'b1);
        read_data     = s_axi_rdata;
        read_response = s_axi_rresp;
        read_done     = 1'b1;
        @(negedge aclk) s_axi_rready = 1'b0;
      end
      begin
        repeat (READ_TIMEOUT) @(posedge aclk);
      end
    join_any
    disable fork;

    repeat (AFTER_READ) @(posedge clk);

    // Verdict
    if (!read_done) begin
      $display("XSTATE MISS read of ID got no response in %0d aclk cycles", READ_TIMEOUT);
      misses++;
    end else begin
      $display("XSTATE READ ID %h response %b", read_data, read_response);
      if ($isunknown(read_data) || read_response !== 2'b00 || read_data[31:8] !== 24'h525301) begin
        $display("XSTATE MISS read of ID returned %h with response %b", read_data, read_response);
        misses++;
      end
    end
    $display("XSTATE SAMPLES %0d MISSES %0d", samples, misses);
    if (misses == 0) begin
      $display("XSTATE PASS");
    end else begin
      $display("XSTATE FAIL");
    end
    $finish;
  end

endmodule

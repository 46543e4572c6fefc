// ----------------------------------------------------------------------------
// rosella_probes.sv    Flag-write and stuck-bit probes in the kit macros
// ----------------------------------------------------------------------------

bind RM_IHPSG13_1P_1024x16_c2_bm_bist flag_write_probe u_flag_probe (
  .A_CLK  (A_CLK),
  .A_MEN  (A_MEN),
  .A_WEN  (A_WEN),
  .A_ADDR (A_ADDR),
  .A_BM   (A_BM)
);

bind RM_IHPSG13_1P_1024x32_c2_bm_bist bank_fault_probe u_fault_probe ();

// Each flag write must follow a last tone of its line by at most the limit,
// and a line's flags are written in symbol order from symbol 0. Times are
// compared rather than cycle counts, because in a netlist the macro clock
// edge may be evaluated after the bench's own clock process.
module flag_write_probe (
  input logic        A_CLK,
  input logic        A_MEN,
  input logic        A_WEN,
  input logic [9:0]  A_ADDR,
  input logic [15:0] A_BM
);

  initial rosella_tb.flag_probe_bound = 1;

  real         last_tones [8][$];
  bit          written [8];
  logic [10:0] last_symbol [8];

  always @(posedge rosella_tb.clk) begin
    if (!rosella_tb.rst_n) begin
      for (int line = 0; line < 8; line++) begin
        last_tones[line].delete();
        written[line] = 0;
      end
    end else if (rosella_tb.tone_valid && rosella_tb.tone_ready && rosella_tb.tone_last) begin
      last_tones[rosella_tb.tone_line].push_back($realtime);
    end
  end

  always @(posedge A_CLK) begin
    int          line;
    int          latency;
    logic [10:0] symbol;
    real         limit_ns;

    if (rosella_tb.core_judged && rosella_tb.rst_n && A_MEN && A_WEN) begin
      line     = int'(A_ADDR[9:7]);
      symbol   = {A_ADDR[6:0], 4'($clog2(A_BM))};
      limit_ns = (rosella_tb.FLAG_LATENCY_LIMIT + 0.5) * rosella_tb.period_ns;
      if (!$onehot(A_BM))
        rosella_tb.fail($sformatf("flag write of line %0d with mask %04h", line, A_BM));

      // Last tones with no flag in time are those of lines in WAIT or disabled
      while (last_tones[line].size() > 0 && $realtime - last_tones[line][0] > limit_ns)
        void'(last_tones[line].pop_front());
      if (last_tones[line].size() == 0) begin
        rosella_tb.fail($sformatf("line %0d flag of symbol %0d written more than %0d cycles after its last tone",
                                  line, symbol, rosella_tb.FLAG_LATENCY_LIMIT));
      end else begin
        latency = $rtoi(($realtime - last_tones[line].pop_front()) / rosella_tb.period_ns + 0.5);
        rosella_tb.note_flag_write(latency);
      end

      if (written[line] && symbol != last_symbol[line] + 11'd1 && symbol != 0)
        rosella_tb.fail($sformatf("line %0d flag of symbol %0d written after that of symbol %0d",
                                  line, symbol, last_symbol[line]));
      written[line]     = 1;
      last_symbol[line] = symbol;
    end
  end

endmodule

// The force names the macro pin from inside the macro, because a netlist
// keeps the macro's instance as one escaped name at the top, which no
// hierarchical path reaches. Its printed path ends as in the RTL, while the
// flattening for gate-level runs may prefix the whole name.
module bank_fault_probe;

  localparam int STUCK_BIT = 13;

  string path;
  string tail;

  initial forever begin
    wait (rosella_tb.fault_armed);
    path = $sformatf("%m");
    tail = {rosella_tb.fault_instance, ".u_fault_probe"};
    if (path.len() >= tail.len() && path.substr(path.len() - tail.len(), path.len() - 1) == tail) begin
      rosella_tb.note_fault_placed();
      $display("A_DOUT[%0d] stuck at 1 in %s", STUCK_BIT, path.substr(0, path.len() - 15));
      force RM_IHPSG13_1P_1024x32_c2_bm_bist.A_DOUT[STUCK_BIT] = 1'b1;
      wait (!rosella_tb.fault_armed);
      release RM_IHPSG13_1P_1024x32_c2_bm_bist.A_DOUT[STUCK_BIT];
    end else begin
      wait (!rosella_tb.fault_armed);
    end
  end

endmodule

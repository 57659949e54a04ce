// ==========================================================================
// tcc_probe_tb.sv: SRAM accesses and walker clock gates
// ==========================================================================

// The probes are bound into the SRAM macros and the clock gate cells, which
// keep their instance names in the RTL and in a flattened netlist alike, and
// meet the bench through this package.
package tcc_probe_pkg;

  localparam int LANES  = 3;
  localparam int LINK   = 0;
  localparam int CELL   = 1;
  localparam int MACROS = 2 * LANES + 4;

  // Bench state, written by tcc_probe_tb
  bit          judged = 1'b0;
  realtime     clk_rise_ns = 0.0;
  realtime     clk_period_ns = 7.142;
  bit          clk_level = 1'b0;

  // Macro pins of the last falling clk edge, written by tcc_sram_probe
  bit          sram_seen  [LANES][2];
  bit          sram_read  [LANES][2];
  bit          sram_write [LANES][2];
  logic [7:0]  sram_word  [LANES][2];

  // Enable pins of every macro at the last falling edge of its clock,
  // written by tcc_enable_probe: MEN, WEN, REN, then the four BIST enables
  int          macro_count = 0;
  string       macro_name    [MACROS];
  logic [6:0]  macro_enables [MACROS];

  // Failures found inside the design, reported by tcc_probe_tb
  string       failures [$];

  function automatic int number_after(input string path, input string key);
    for (int at = 0; at + key.len() < path.len(); at++)
      if (path.substr(at, at + key.len() - 1) == key && path[at + key.len()] inside {["0":"9"]})
        return path[at + key.len()] - "0";
    return -1;
  endfunction

  function automatic bit contains(input string path, input string key);
    for (int at = 0; at + key.len() <= path.len(); at++)
      if (path.substr(at, at + key.len() - 1) == key)
        return 1'b1;
    return 1'b0;
  endfunction

endpackage

// ==========================================================================
// Probe of one 256x48 macro
// ==========================================================================
module tcc_sram_probe (
  input logic       clk,
  input logic       men,
  input logic       ren,
  input logic       wen,
  input logic [7:0] address
);

  import tcc_probe_pkg::*;

  int lane;
  int sram;

  initial begin
    lane = number_after($sformatf("%m"), "g_lane[");
    sram = contains($sformatf("%m"), "u_cell_sram") ? CELL : LINK;
    if (lane >= 0 && lane < LANES)
      sram_seen[lane][sram] = 1'b1;
  end

  // Pins are stable at the falling edge, half a cycle before the macro
  // samples them
  always @(negedge clk)
    if (lane >= 0 && lane < LANES) begin
      sram_read[lane][sram] = men && ren && !wen;
      sram_write[lane][sram] = men && wen;
      sram_word[lane][sram] = address;
    end

endmodule

// ==========================================================================
// Probe of one clock gate
// ==========================================================================
module tcc_gate_probe (
  input logic gclk
);

  import tcc_probe_pkg::*;

  localparam realtime EDGE_WINDOW_NS = 1.0;

  int    walker;
  string name;

  initial begin
    walker = contains($sformatf("%m"), "u_extractor") ? number_after($sformatf("%m"), "g_walker[") : -1;
    name = contains($sformatf("%m"), "u_top_gate") ? "outer hit" : "cell data";
  end

  // A gated clock rises only with clk. If the rise of clk is not yet
  // recorded in this time step, the last one recorded is a period old.
  always @(posedge gclk)
    if (walker >= 0 && judged) begin
      realtime late;
      late = $realtime - clk_rise_ns;
      if (!clk_level || (late > EDGE_WINDOW_NS && late < clk_period_ns - 0.001))
        failures.push_back($sformatf("walker %0d %s clock rose at %0.3f ns with clk %b, %0.3f ns after the rising clk edge",
                                     walker, name, $realtime, clk_level, late));
    end

endmodule

// ==========================================================================
// Enable probe of any SRAM macro
// ==========================================================================
module tcc_enable_probe (
  input logic clk,
  input logic men,
  input logic wen,
  input logic ren,
  input logic bist_en,
  input logic bist_men,
  input logic bist_wen,
  input logic bist_ren
);

  import tcc_probe_pkg::*;

  int    index;
  string path;

  initial begin
    path = $sformatf("%m");
    for (int at = path.len() - 1; at > 0; at--)
      if (path[at] == ".") begin
        path = path.substr(0, at - 1);
        break;
      end
    index = macro_count++;
    if (index < MACROS) begin
      macro_name[index] = path;
      macro_enables[index] = '0;
    end
  end

  always @(negedge clk)
    if (index < MACROS)
      macro_enables[index] = {bist_ren, bist_wen, bist_men, bist_en, ren, wen, men};

endmodule

bind RM_IHPSG13_1P_256x48_c2_bm_bist tcc_sram_probe sram_probe (
  .clk     (A_CLK),
  .men     (A_MEN),
  .ren     (A_REN),
  .wen     (A_WEN),
  .address (A_ADDR)
);

bind RM_IHPSG13_1P_256x48_c2_bm_bist tcc_enable_probe enable_probe (
  .clk      (A_CLK),
  .men      (A_MEN),
  .wen      (A_WEN),
  .ren      (A_REN),
  .bist_en  (A_BIST_EN),
  .bist_men (A_BIST_MEN),
  .bist_wen (A_BIST_WEN),
  .bist_ren (A_BIST_REN)
);

bind RM_IHPSG13_1P_256x16_c2_bm_bist tcc_enable_probe enable_probe (
  .clk      (A_CLK),
  .men      (A_MEN),
  .wen      (A_WEN),
  .ren      (A_REN),
  .bist_en  (A_BIST_EN),
  .bist_men (A_BIST_MEN),
  .bist_wen (A_BIST_WEN),
  .bist_ren (A_BIST_REN)
);

bind RM_IHPSG13_1P_256x64_c2_bm_bist tcc_enable_probe enable_probe (
  .clk      (A_CLK),
  .men      (A_MEN),
  .wen      (A_WEN),
  .ren      (A_REN),
  .bist_en  (A_BIST_EN),
  .bist_men (A_BIST_MEN),
  .bist_wen (A_BIST_WEN),
  .bist_ren (A_BIST_REN)
);

bind sg13g2_slgcp_1 tcc_gate_probe gate_probe (
  .gclk (GCLK)
);

// ==========================================================================
// Bench with probes
// ==========================================================================
module tcc_probe_tb;

  import tcc_probe_pkg::*;

  localparam int      WORDS = 256;
  localparam realtime SETTLE_NS = 0.1;

  string sram_name [2] = '{"link", "cell-list"};

  // The whole top-level bench, with every run and check of its own
  tcc_tb bench ();

  // ------------------------------------------------------------------------
  // Bench state for the probes
  // ------------------------------------------------------------------------
  always @(posedge bench.clk)
    clk_rise_ns = $realtime;

  always @(bench.clk) begin
    clk_level = bench.clk;
    clk_period_ns = 2.0 * bench.clk_half_ns;
    judged = bench.core_reset_seen && !bench.test_mode && bench.rst_n;
  end

  // ------------------------------------------------------------------------
  // Read rule
  // ------------------------------------------------------------------------
  // A word is written once per window by the loader, and extraction reads
  // each cell-list and link word of the window at most once, for the walk
  // that claimed the cell. Reads allowed per word and window:
  function automatic int reads_allowed(input int lane, input int sram, input int address);
    return 1;
  endfunction

  // ------------------------------------------------------------------------
  // Read monitor
  // ------------------------------------------------------------------------
  // The cell-list SRAM is read by extraction alone. A walk reads both words
  // of its cell in one cycle, so a link read is a walk's when the cell-list
  // SRAM of its lane reads the same word; the other link reads are
  // evolution's. The loader writes both words of a cell together, and the
  // counts of the cell start again there. A link write alone is not a new
  // window, because the joined-chain extraction writes link words back. A
  // core reset frees every word.
  bit          written    [LANES][2][WORDS];
  int          read_count [LANES][2][WORDS];
  int unsigned walk_reads = 0;

  task automatic free_words();
    foreach (read_count[lane, sram, word]) begin
      written[lane][sram][word] = 1'b0;
      read_count[lane][sram][word] = 0;
    end
  endtask

  initial
    free_words();

  always @(negedge bench.clk) begin
    #(SETTLE_NS);
    if (!judged) begin
      free_words();
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        bit walk;
        walk = sram_read[lane][CELL];
        if (sram_write[lane][CELL])
          for (int sram = 0; sram < 2; sram++) begin
            written[lane][sram][sram_word[lane][CELL]] = 1'b1;
            read_count[lane][sram][sram_word[lane][CELL]] = 0;
          end
        for (int sram = 0; sram < 2; sram++) begin
          logic [7:0] word;
          word = sram_word[lane][sram];
          if (sram_read[lane][sram] && walk && word == sram_word[lane][CELL]) begin
            walk_reads++;
            if (!written[lane][sram][word])
              failures.push_back($sformatf("lane %0d %s SRAM word %h read in cycle %0d before a window wrote it, which no walk asks for",
                                           lane, sram_name[sram], word, bench.cycle));
            else if (++read_count[lane][sram][word] > reads_allowed(lane, sram, int'(word)))
              failures.push_back($sformatf("lane %0d %s SRAM word %h read %0d times in cycle %0d since its window wrote it",
                                           lane, sram_name[sram], word, read_count[lane][sram][word],
                                           bench.cycle));
          end
        end
      end
    end

    while (failures.size() > 0)
      bench.fail(failures.pop_front());
  end

  // ------------------------------------------------------------------------
  // SRAM enables in test mode
  // ------------------------------------------------------------------------
  // The wrappers register the enables, so a macro is judged from the second
  // falling edge after test_mode rose, and only while it stays high.
  string       enable_name [7] = '{"A_MEN", "A_WEN", "A_REN", "A_BIST_EN", "A_BIST_MEN",
                                   "A_BIST_WEN", "A_BIST_REN"};
  bit          test_held = 1'b0;
  int unsigned test_cycles = 0;

  always @(bench.test_mode)
    test_held = 1'b0;

  always @(negedge bench.clk) begin
    #(SETTLE_NS);
    if (bench.test_mode && test_held) begin
      test_cycles++;
      for (int index = 0; index < macro_count && index < MACROS; index++)
        for (int pin = 0; pin < 7; pin++)
          if (macro_enables[index][pin] !== 1'b0)
            bench.fail($sformatf("SRAM %s %s is %b in cycle %0d with test_mode 1", macro_name[index],
                                 enable_name[pin], macro_enables[index][pin], bench.cycle));
    end
    test_held = bench.test_mode;
  end

  // Every macro must carry its probes, and a monitor that never saw a walk
  // read has judged nothing
  initial begin
    #1.0;
    foreach (sram_seen[lane, sram])
      if (!sram_seen[lane][sram])
        bench.abort($sformatf("no probe on the lane %0d %s SRAM", lane, sram_name[sram]));
    if (macro_count != MACROS)
      bench.abort($sformatf("%0d SRAM macros carry an enable probe, expected %0d", macro_count, MACROS));
  end

  final begin
    string test;
    if (walk_reads == 0)
      $display("BENCH FAIL the read monitor saw no walk read");
    if ($value$plusargs("test=%s", test) && test == "testmode" && test_cycles < bench.TEST_CYCLES)
      $display("BENCH FAIL the enable monitor judged %0d cycles in test mode, expected %0d", test_cycles,
               bench.TEST_CYCLES);
  end

endmodule
